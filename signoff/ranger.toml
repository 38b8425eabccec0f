include = "signoff/ranger.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ranger/synth.v"
odb = "build/ranger/final.odb"
gds = "build/ranger/final.gds"

# The standard cells' Liberty at each corner is the kit's own, the files
# that the flow reads. Without these entries sign-off reads an older
# revision of the same library (0.1.3 against the kit's 0.1.4), on which
# run 9's worst setup path came out 94 ps faster with the same parasitics.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["sdc/ranger_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ranger_shift.sdc"]

[[inserted]]
hold = { test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis; test_mode is 0 in every functional use, and gates the scan enable, and scan is tested by its own shift simulation"

[[allow]]
what = "latch"
names = ["scan_lockup_7_*"]
reason = "lockup latches where the last scan chain changes clock"


[[crossing]]
scheme = "synchroniser"
from = ["u_config.ack_core_reg", "u_register_port.request_reg"]
reason = "request and acknowledge of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.first_stage_reg"]
modes = ["func"]
reason = "the core reset is asserted and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_bus_n"]
to = ["u_bus_reset.first_stage_reg", "u_bus_reset.second_stage_reg"]
modes = ["func"]
reason = "the bus reset is asserted at once and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.first_stage_reg", "u_reg_reset.second_stage_reg"]
modes = ["func"]
reason = "the register-port reset is asserted at once and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage_reg"]
modes = ["func"]
reason = "the core's reset state reaches the register port only through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_address[*]_reg", "u_register_port.hold_data[*]_reg", "u_register_port.hold_write_reg"]
to = ["u_config.access_address[*]_reg", "u_config.access_data[*]_reg", "u_config.access_write_reg"]
reason = "held access words, copied by the core only after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.read_hold[*]_reg"]
to = ["u_register_port.reg_rdata[*]_reg"]
reason = "held read word, taken by the register port only after the acknowledge has passed its synchronizer"

[[coverage.exclude]]
module = "search_unit"
text = ["default: state <= IDLE;"]
reason = "state is reset to IDLE and every assignment gives one of the eleven named codes, so no input reaches the default arm"
