set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set middle [expr {(($core_x0 + $core_x1) / 2 / 5) * 5}]
set spine_middle [expr {(($core_y0 + $core_y1) / 2 / 5) * 5}]

set corridor [expr {round($::env(CORRIDOR) * $dbu)}]
set gap [expr {round($::env(MACRO_GAP) * $dbu)}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set channel [expr {round($::env(TABLE_CHANNEL) * $dbu)}]
set east_channel [expr {round($::env(EAST_CHANNEL) * $dbu)}]

proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] \
    -orientation $orientation -exact
}

# BANKS
# Banks 0 to 3 stand on the north edge with their pins facing south, banks 4
# to 7 on the south edge mirrored so that their pins face north. Each row is
# two pairs either side of the corridor.
set banks {}
foreach inst [instances_of RM_IHPSG13_2P_512x16_c2_bm_bist] {
  regexp {u_bank\\?\[(\d+)} [$inst getName] -> number
  dict set banks $number $inst
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set strip [expr {round($::env(BANK_STRIP) * $dbu)}]
set north [expr {$core_y1 - $bank_height}]

set row_of_four [expr {4 * $bank_width + 2 * $gap + $corridor + 2 * $halo}]
if {$core_x1 - $core_x0 >= $row_of_four} {
  set columns [list \
    [expr {$middle - $corridor / 2 - 2 * $bank_width - $gap}] \
    [expr {$middle - $corridor / 2 - $bank_width}] \
    [expr {$middle + $corridor / 2}] \
    [expr {$middle + $corridor / 2 + $bank_width + $gap}]]
  foreach column $columns north_bank {0 1 2 3} south_bank {4 5 6 7} {
    place [dict get $banks $north_bank] $column $north R0
    place [dict get $banks $south_bank] $column $core_y0 MX
  }
  set corridor_east [expr {$middle + $corridor / 2}]
} else {
  # A narrow core takes three banks a row: a pair at the west edge, the
  # corridor, and a single bank. Banks 3 and 7 stand at the east end of the
  # spine, one strip in from the rows, with their pins facing the rows.
  set columns [list $core_x0 [expr {$core_x0 + $bank_width + $gap}] \
    [expr {$core_x0 + 2 * $bank_width + $gap + $corridor}]]
  foreach column $columns north_bank {0 1 2} south_bank {4 5 6} {
    place [dict get $banks $north_bank] $column $north R0
    place [dict get $banks $south_bank] $column $core_y0 MX
  }
  # Banks 3 and 7 stand a channel in from the east edge, so that the
  # corners beside them are no dead ends for routing.
  set east [expr {(($core_x1 - $east_channel - $bank_width) / 5) * 5}]
  set upper [expr {$north - $strip - $bank_height}]
  set lower [expr {$core_y0 + $bank_height + $strip}]
  if {$upper - $lower < $bank_height + 2 * $halo} {
    error "the core is too low for banks 3 and 7 in the spine"
  }
  place [dict get $banks 3] $east $upper MX
  place [dict get $banks 7] $east $lower R0
  set corridor_east [lindex $columns 2]
}

# TABLES
# The pile-up tables stand west of centre, one above the other with their pins
# facing across a channel for the pile-up logic. The template stands east of
# the corridor at mid-height, so that the pass-through bus runs past it.
set tables [instances_of RM_IHPSG13_1P_512x16_c2_bm_bist]
set table_master [[lindex $tables 0] getMaster]
set table_width [$table_master getWidth]
set table_height [$table_master getHeight]
set table_x [expr {(($core_x0 + int(0.3 * ($core_x1 - $core_x0)) - $table_width / 2) / 5) * 5}]
foreach inst $tables {
  if {[string match *u_log* [$inst getName]]} {
    place $inst $table_x [expr {$spine_middle - $channel / 2 - $table_height}] MX
  } else {
    place $inst $table_x [expr {$spine_middle + $channel / 2}] R0
  }
}

set template [lindex [instances_of RM_IHPSG13_1P_256x16_c2_bm_bist] 0]
set template_height [[$template getMaster] getHeight]
place $template [expr {$corridor_east + $halo}] \
  [expr {(($spine_middle - $template_height / 2) / 5) * 5}] R0

# KEEP-OUTS
# Rows are cut around every macro and a placement blockage covers the halo, so
# that the pins stay reachable. The gap within a pair gets its own blockage
# because the macros' Metal3 word lines face each other there.
cut_rows -halo_width_x [um $halo] -halo_width_y [um $halo]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  create_blockage -region [list \
    [um [expr {max($core_x0, [$box xMin] - $halo)}]] [um [expr {max($core_y0, [$box yMin] - $halo)}]] \
    [um [expr {min($core_x1, [$box xMax] + $halo)}]] [um [expr {min($core_y1, [$box yMax] + $halo)}]]]
}
foreach pair {{0 1} {2 3} {4 5} {6 7}} {
  set west [[dict get $banks [lindex $pair 0]] getBBox]
  set east [[dict get $banks [lindex $pair 1]] getBBox]
  if {[$west yMin] != [$east yMin]} continue
  create_blockage -region [list [um [$west xMax]] [um [$west yMin]] [um [$east xMin]] [um [$west yMax]]]
}

