# Fujieda-MSR ranger

The ranger is the multispectral photon-counting depth and reflectance engine of a SPAD lidar receiver's digital die, in IHP SG13G2 at 120 MHz. It takes photon events on two 16-bit lanes, counts them into eight 512-bin band histograms held in two-port SRAMs, applies the Coates pile-up correction, correlates the weighted band sum with a pulse template, refines the depth over 16 sub-bin phases, fits each band's reflectance and sends one 128-bit result beat per pixel. It also carries the TDC's 72-bit raw-event bus across the block through two register stages on its own clock. The block holds 11 SRAM macros and about 32,000 standard cells.

![Routed layout of run 22](runs/layout_run22.png)

The picture is the routed base revision of run 22 (`runs/index.rst`; `runs/layout_run22_dual.png` is `ranger_dual` of the same run in the same floorplan): three banks on each of the north and south edges with the pass-through corridor between them, banks 3 and 7 at the east end of the spine 60 um in from the east edge, the pile-up tables west of centre with an 80 um channel between them, and the template beside the corridor.

Two revisions are built from one floorplan with identical pin placement, which `flow/pins.txt` holds. `ranger` is the base revision. `ranger_dual` adds dual return (a second peak outside an exclusion window around the first, its own sub-bin refinement and reflectance fit, and a second 128-bit result beat); its RTL, bench and model changes are patches in `eco/dual_return/` applied to a copy.

## Status

The RTL is frozen (`TAPS` = 10, RTL unchanged since commit 2a14148), and with it the outline: die 1,712.34 x 1,141.56 um (1.955 mm2), core 1,681.44 x 1,111.32 um.

**Release 1.2.1 is the signed-off design**: run 22's layouts of both revisions (`runs/022-scan-reset-views.rst`), built by `make signoff` in a fresh clone whose build folder began empty. The clone followed main while three faults of the flow were mended on the way, and every database is what the flow of commit f957705 builds (run record). It mends three faults of release 1.2:

- The flops' scan enable is `scan_en` AND `test_mode`, so the netlist ignores `scan_en` in normal operation, as the RTL does. Release 1.2 joined every SCE pin straight to `scan_en`. Sign-off's equivalence and gate-level runs now hold only `test_mode` at 0.
- The core reset's path into the table macros is timed. The registers at the macros' pins are cleared asynchronously right after a clock edge, and `make reset-tables` times every input pin of the three table macros from the synchronizer's second stage through those clears, at both corners. Sign-off times a clear only at its release.
- Both constraint views are written again whenever the final database changes.

The same run is the first signed-off layout of the flow's own clock trees (`flow/clock_tree.tcl`, section "Clock trees" of the specification), of the spare clusters (section "Spare cells") and of pins placed at the floorplan from `flow/pins.txt`. The pin placement is release 1.2's, and `make dual-pins` found both final pin files equal to it. The clock targets of the specification are not all met (`make clock-check`, open item `clock_targets`), and the base's setup and hold slack, +0.043 and +0.027 ns, fall short of release 1.2's +0.044 and +0.039 ns (open item `setup_under_release`).

In run 22 every own check passed on both revisions: check-final, reset-tables, the scan flush with its phase in normal operation, four-state, TopMetal2 spacing, the clock pin clearance, the comparison of the pin files, and the proofs, which read only the base's RTL. Sign-off passed in the same run on `ranger_dual` (29 passed, its figures recorded) and on `ranger` but for `record`, whose open item had to go once the figures were recorded. `signoff run --release` then gave SIGNOFF PASS on `ranger` (30 passed, lock and record among them) and on `ranger_dual` (31 passed, lock, frozen and record among them).

| target | limit | `ranger`, run 22 | `ranger_dual`, run 22 |
|---|---|---|---|
| `clk_core` setup, slow corner | 8.333 ns (120 MHz) | +0.043 ns (0 endpoints miss) | +0.068 ns (0 endpoints miss) |
| setup, typical and fast corners | | +1.598 ns typical, +2.135 ns fast; `shift` +1.041 ns slow | +1.590 ns typical, +2.147 ns fast; `shift` +1.952 ns slow |
| hold, every corner and mode | 0 | +0.027 ns (fast, both modes) | +0.053 ns (fast, `func`), +0.058 ns (fast, `shift`) |
| slew and capacitance | Liberty's and the SDC's | no miss | no miss |
| clock skew, port skew, clock-pin slew at typical | specification | 0.300 ns, 0.178 ns, 80 ps | 0.388 ns, 0.099 ns, 80 ps |
| DRC (kit deck), LVS, antennas, routing | clean | clean (DRC 0, LVS, antennas, router check 0, no router marker); stricter antenna deck 0 items (run 22's GDS) | clean (DRC 0, LVS, antennas, router check 0, no router marker); stricter antenna deck 0 items (run 22's GDS) |
| equivalence with synthesis and the RTL, gate-level bench, crossings | pass | pass | pass |
| `scan_en` with `test_mode` = 0 | no effect | no scan flop edge with SCE high or D not loaded (94,640 flop edges, 18,928 with `scan_en` high) | the same (94,960 flop edges, 18,992 with `scan_en` high) |
| core reset into the tables, setup and hold at both corners | met at every input pin of the three table macros | 83 pins timed, worst +1.001 ns setup, +1.115 ns hold | 83 pins timed, worst +1.301 ns setup, +1.064 ns hold |
| static IR drop | 3% per rail | 0.46% (5.0 mV) | 0.33% (3.6 mV) |
| power at slow_1p08V_125C, workload | | 25.62 mW (clock network 4.31 mW) | 25.99 mW (clock network 4.26 mW) |
| events accepted, both lanes on different bands | 2,000 per 1,000 cycles | 2,000 (bench `workload`) | 2,000 (bench `workload`) |
| pixel close to result | 5,400 cycles | 4,860 | first beat 4,860, second beat 5,068 (bench `dual`) |
| coverage | 90% of lines and branches | 100% and 99.7% | 100% and 99.7% |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 29 of 30, 19 of 20 |
| cells | about 32,000, and about 8% more with dual return | 32,552 after synthesis, 40,652 placed (tree, repair, spare and ECO cells included) | 34,723 after synthesis (+6.7%), 43,585 placed |
| utilization | 50%, about 54% with dual return | 50.8% at global placement with the spare cells, 57.6% routed | 55.9% at global placement, 63.6% routed |
| region density at global placement | under 60% (floorplan plan) | 56.2% highest | 59.3% highest |
| outline and pins | frozen; both revisions alike | 1,712.34 x 1,141.56 um; pins of `flow/pins.txt` | equal to the base: sign-off's frozen check and `make dual-pins` (383 lines alike, and alike with `flow/pins.txt`) |
| clock pins | two free tracks beside each | nearest same-layer pin three tracks away or more (`make pin-clearance`) | the same pins |
| scan chains | 8, balanced within one flop | 489 and 490 flops, flushed on the final netlist | 567 flops each, flushed on the final netlist |
| TopMetal2 wide-metal spacing | 5 um | no line over 5 um wide | no line over 5 um wide |
| clock trees (section "Clock trees" of the specification) | `make clock-check` | `clk_core` mean 1.630 ns met; `clk_core` skew 0.271 ns, a chain of three buffers and four macro pins up to 0.032 ns late missed | `clk_core` mean 1.658 ns met; skew 0.418 ns, a chain of three, two macro pins up to 0.015 ns late, and `clk_bus`'s model insertion up to 0.19 ns earlier than the base's missed |

The figures are sign-off's on the kit's Liberty, and `runs/signoff.csv` holds them (`make signoff SIGNOFF_FLAGS=--record` in run 22).

Release 1.2 (commit 993671b, runs 14 and 17, signed off in run 18) is replaced. Its layouts had the three faults above; its flow built its clock trees with the tool's tree builder and moved `clk_reg`'s pin after routing (`eco/release_1_2/pinclear.tcl`). Release 1.1 (commit 38b30fb) and release 1.0 (commit 8e1b988) came before it. `runs/index.rst` lists every run.

## Using it

The project needs the IHP SG13G2 PDK under `$PDK_ROOT`, Yosys, OpenROAD, Verilator, Icarus Verilog, SymbiYosys with Z3, KLayout with its Python module (`$PYTHON_EXE`) and the `signoff` command installed on the machine, which is the project's sign-off. `build/` is a scratch folder and may be a link to a cache area.

The test command is `make ci`, which `.ci/run` calls. It runs:

- `make stamp-inputs-fault`: every flow file that a stage's script reads, the pin placement file among them, must be in that stage's stamp, and the database that the script reads must be the one its stamp follows (`scripts/stamp_inputs.py`). The check must fail on copies of the Makefile whose ECO stamp leaves out the report script, whose floorplan stamp leaves out the pin placement file, or whose final stage follows the retired clock-pin clearance stage
- `signoff run signoff/ranger.toml --only lock,design,bench,coverage,mutants` on the RTL
- the flow through global placement (`make place`)
- `make check-floorplan`, the project's own check of utilization, outline, macro orientation and spacing, keep-outs, pin sides and layers, routing layers, region density, spare cells, supply connections and scan chains
- `make floorplan-pins-fault`, the floorplan's pin placement on `flow/pins.txt`, which must pass, and on copies without `res_valid` and with a port the design lacks, where it must stop
- `make check-spares-fault`, the spare-cell checks on a copy of the placed design with one cluster removed, a gate of another missing, an input of a third untied and every cluster moved 150 um east
- `signoff run signoff/ranger.toml --early build/ranger/place.odb`, the constraints on the placed design
- `make four-state`, an Icarus four-state simulation in which no control output may be unknown after reset
- the scan flush (`scripts/scan_flush.sh`) on the placed netlist: every chain's order and length, an assertion that the 31 flops whose D pins the shift constraints leave without a hold check (`u_config.access_*` and the request synchronizer's first stage) have SCE high at every shift edge, so that they take SCD, and a phase in normal operation (`test_mode` = 0, `scan_en` high at one edge in five) in which every scan flop must keep SCE low and load its D input
- `make reset-tables-fault`, the timing of the core reset into the tables (`scripts/reset_tables.tcl`) on the placed design, which must pass, and with the clear-to-output arcs left untimed, where it must fail on every pin
- `make views-stamp-check`, a dry run in which both constraint views must follow the database stamp, and a copy of `flow/views.mk` whose rules leave the stamp out, where they must not
- `make tm2-spacing-fault`, the TopMetal2 check on a case that breaks the rule and one that keeps it
- `make pin-clearance-fault`, the clock pin clearance check on a case that keeps two free tracks and one that does not
- `make pin-placement-clearance`, the clock pin clearance check on `flow/pins.txt`
- `make clock-check-fault`, the clock-tree targets' check (`scripts/clock_check.py`) on a case that meets every target at its limit, one that misses each once, and a missing report
- `make dual-src` and `signoff run signoff/ranger_dual.toml --only design,bench`, the dual-return bench on the patched copy

`make signoff` builds both revisions from a clean checkout and runs the whole sign-off of each with the project's own checks. Once the base is placed, the base's part and `ranger_dual`'s layout run side by side at 8 threads each, with their logs in `build/logs/`, and `ranger_dual`'s checks follow, since they compare it with the final base:

- `make gds`: synthesis, floorplan (with every pin where `flow/pins.txt` has it), power grid, placement with the spare clusters, tie and port buffering, the clock trees of `flow/clock_tree.tcl` (section "Clock trees" of the specification), global route with repair and antennas, detailed route, the ECO stage (repair on extracted parasitics, reroute and antennas, in up to three rounds), the clock-pin stage (a buffer for each register clock pin over 140 ps at typical, and a diode beside each gate within 10% of an antenna limit), the trim stage (where the extraction after the clock-pin stage misses timing, single size steps on the worst setup path, a `sg13g2_buf_1` ahead of each endpoint pin with at most 5 ps of hold slack at the fast corner and at least 0.3 ns of setup slack at the slow corner, and a reroute of the touched nets; otherwise nothing), fill, extraction and the GDS stream by `scripts/stream_gds.py`. The ECO and clock-pin stages also route afresh the nets that the router's markers name, up to twice; `ECO_RESUME=N` starts the ECO stage at round N+1 from its own round-N database
- `make check-final`, `make reset-tables` (every input pin of the three table macros timed from the core reset's synchronizer through the registers' clears, setup and hold at both corners), `make scan-flush`, `make four-state`, `make tm2-spacing` and `make proofs` (the formal proofs in `proofs/`, about 12 minutes)
- `make pin-clearance`, two free tracks beside each clock pin on the final pin file; its failure fails the target after sign-off has run
- `signoff run signoff/ranger.toml`, which reads the kit's own standard-cell Liberty at each corner (`[[corner]]`), the files the flow closes on
- for `ranger_dual`: the patches of `eco/dual_return/` applied to a copy of `rtl/`, `tb/` and `model/`, the same stages in `build/ranger_dual/` starting from the placed base's outline, rows, tracks and macros with the pins of `flow/pins.txt`, the same own checks, the comparison of both revisions' pin files with each other and with `flow/pins.txt` (`make dual-pins`), and `signoff run signoff/ranger_dual.toml`
- `make views` for both revisions, and `make clock-check`, which holds both revisions' trees and timing models to the clock targets of the specification (section "Clock trees")

`make signoff SIGNOFF_FLAGS=--record` passes `--record` to both sign-off runs, which renews `runs/signoff.csv` after a change that moves the recorded figures. Each stage saves its database in its build folder and reruns only when the content of its inputs changes. The thread count is part of that content and is 8 for every recorded run.

Other targets:

- `make pin-placement PIN_DB=... PIN_ORIGIN="..."` writes `flow/pins.txt` again from the database `PIN_DB`, with a first comment line that names `PIN_ORIGIN`, and keeps the old file when the new one fails the clock pin clearance. The committed file was written from release 1.2's final database, and its 382 pin lines equal both revisions' released pin files.
- `make views` builds the hand-off views of both revisions and checks that each timing model's clock-to-output delays fall from slow to typical to fast (`doc/integration.rst`).
- `make clock-plan` writes the `clk_core` trunk's repeater spacing (`flow/clock_plan.tcl`) from the fitted wire values and the repeater's slow Liberty (`scripts/clock_plan.py`).
- `make clock-report CLOCK_BUILD=build/ranger CLOCK_CORNER=slow` prints a revision's tree by level, cell and fanout with its balancing chains (`scripts/clock_tree_report.tcl`) and the clock arrivals by branch, each clock's skew and the macros against their units' registers (`scripts/clock_arrivals.tcl`); `make clock-power` sums sign-off's power of the tree's cells, and `make clock-models` compares both revisions' model insertion delays at every corner (`scripts/clock_insertion.py`).
- `make correlate` fits the layer resistance and capacitance of `flow/layer_rc.tcl` to the extraction of the routed base (`runs/006-wire-correlation.rst`).
- `make antenna-strict` runs a stricter copy of the kit's antenna deck (a driver counts only where a lower layer joins it) on the final GDS, outside CI; on run 22's GDS of each revision (with `BUILD_DIR=build/ranger_dual ANTENNA_DIR=build/antenna_dual` for `ranger_dual`) it reported nothing, as on release 1.2's and on runs 9, 12 and 14.
- `make check-floorplan-fault`, `make scan-flush-fault`, `make tm2-spacing-fault`, `make pin-compare-fault`, `make pin-clearance-fault`, `make floorplan-pins-fault`, `make check-spares-fault` and `make dual-check-floorplan-fault` show the project's own checks failing on a bad input (`make scan-flush-fault` on three: a chain one flop short, `u_config.access_write_reg` with SCE tied low, and the scan enable gate with both inputs on `scan_en`).

The functional SDC sets no limit on clock slew, so there is no clock-slew script of the project's own.

`eco/release_1_2/pinclear.tcl` is the clock-pin clearance stage that moved release 1.2's `clk_reg` pin two tracks west. The current flow places every pin from `flow/pins.txt` and does not run it. It runs at commit 993671b, where it is `flow/pinclear.tcl`, the stage between trim and final.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | the Verilog, one module per file |
| `model/` | the bit-exact reference model and the generator of the bench's cases |
| `tb/`, `tests/` | the self-checking testbench, its generated cases, the four-state bench, the scan-flush bench and the TopMetal2 cases |
| `sdc/` | constraints for the `func` and `shift` modes |
| `flow/` | the Tcl flow, one file per stage, the fitted wire values, and the make fragments for the views and the dual-return revision |
| `eco/` | the dual-return revision's RTL, bench and model changes as patches |
| `proofs/` | formal proofs of the review's findings on the frozen RTL |
| `scripts/` | the project's own checks, the GDS stream and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the table of runs, a record of each run that decided something and `signoff.csv` |

## Open items

`signoff/pending` is the one list of open items, with each item's figure and cause: the rows that sign-off reads under a check's key, and the project's own under keys without a colon (the clock targets, setup and hold under release 1.2's on the base, the spare cells' area, the clock roots' rule in incremental routing, and the known weaknesses that no check fails on).
