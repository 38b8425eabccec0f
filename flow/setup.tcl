# KIT PATHS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir $kit/sg13g2_stdcell
set sram_dir $kit/sg13g2_sram

set tech_lef $cell_dir/lef/sg13g2_tech.lef
set cell_lef $cell_dir/lef/sg13g2_stdcell.lef

set corners {slow slow_1p08V_125C fast fast_1p32V_m40C typical typ_1p20V_25C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C typical typ_1p20V_25C}

# MACROS
set macros {
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}
set macro_lefs {}
foreach macro $macros {
  lappend macro_lefs $sram_dir/lef/$macro.lef
}

proc liberty_files {corner} {
  set files [list $::cell_dir/lib/sg13g2_stdcell_[dict get $::corners $corner].lib]
  foreach macro $::macros {
    lappend files $::sram_dir/lib/${macro}_[dict get $::sram_corners $corner].lib
  }
  return $files
}

# CELL CHOICE
# The clock gates are instanced by the RTL. Synthesis and repair add no more
# of them, and no latch gate, bus keeper or double-drive reset flop, which
# the kit's reference flow leaves out too.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
