# CORRIDOR AND SPINE
# The rows are the banks on the north and south core edges, and the spine lies
# between them. The corridor is the widest gap in the north row.
set core [$block getCoreArea]
set north_row {}
set spine_bottom [$core yMin]
set spine_top [$core yMax]
set east_blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] == [$core xMax]} {
    lappend east_blocked [list [$box yMin] [$box yMax]]
  }
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x16_c2_bm_bist"} continue
  if {[$box yMax] == [$core yMax]} {
    lappend north_row [list [$box xMin] [$box xMax]]
    set spine_top [expr {min($spine_top, [$box yMin])}]
  } elseif {[$box yMin] == [$core yMin]} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
}
set corridor_width 0
set north_row [lsort -integer -index 0 $north_row]
foreach west [lrange $north_row 0 end-1] east [lrange $north_row 1 end] {
  set width [expr {[lindex $east 0] - [lindex $west 1]}]
  if {$width > $corridor_width} {
    set corridor_width $width
    set corridor_x0 [lindex $west 1]
    set corridor_x1 [lindex $east 0]
  }
}

# The east pins take the longest stretch of the spine's east edge that no
# macro touches.
set east_y0 $spine_bottom
set east_y1 $spine_bottom
set from $spine_bottom
foreach span [concat [lsort -integer -index 0 $east_blocked] [list [list $spine_top $spine_top]]] {
  lassign $span low high
  set low [expr {min(max($low, $spine_bottom), $spine_top)}]
  if {$low - $from > $east_y1 - $east_y0} {
    set east_y0 $from
    set east_y1 $low
  }
  set from [expr {max($from, $high)}]
}

proc span {side low high} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%s:%.3f-%.3f" $side [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}

# EDGES
set west_ports [get_ports {clk_core rst_core_n ev* test_mode scan_*}]
set east_ports [get_ports {res_*}]
set south_ports [get_ports {pt_in* clk_bus rst_bus_n}]
set north_ports [get_ports {pt_out* clk_reg rst_reg_n reg_*}]

set_io_pin_constraint -pin_names $west_ports -region [span left $spine_bottom $spine_top]
set_io_pin_constraint -pin_names $east_ports -region [span right $east_y0 $east_y1]
set_io_pin_constraint -pin_names $south_ports -region [span bottom $corridor_x0 $corridor_x1]
set_io_pin_constraint -pin_names $north_ports -region [span top $corridor_x0 $corridor_x1]

# The pass-through bus runs straight across the die, each output bit above
# its input bit.
set mirrored {}
foreach port $south_ports {
  set name [get_name $port]
  if {[string match pt_in* $name]} {
    lappend mirrored $name [string map {pt_in pt_out} $name]
  }
}
set_io_pin_constraint -mirrored_pins $mirrored

# Metal5 takes half of the east pins when the east stretch is too short for
# them on Metal3 alone.
set pin_layers_across Metal3
set pitch [[[[ord::get_db] getTech] findLayer Metal3] getPitch]
if {$east_y1 - $east_y0 < 2 * [llength $east_ports] * $pitch} {
  lappend pin_layers_across Metal5
}
set pin_layers_up {Metal2 Metal4}
