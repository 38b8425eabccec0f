# Fujieda-MSR ranger

The ranger is the multispectral photon-counting depth and reflectance engine of a SPAD lidar receiver's digital die, in IHP SG13G2 at 120 MHz. It takes photon events on two 16-bit lanes, counts them into eight 512-bin band histograms held in two-port SRAMs, applies the Coates pile-up correction, correlates the weighted band sum with a pulse template, refines the depth over 16 sub-bin phases, fits each band's reflectance and sends one 128-bit result beat per pixel. It also carries the TDC's 72-bit raw-event bus across the block through two register stages on its own clock. The block holds 11 SRAM macros and about 32,000 standard cells.

![Routed layout of run 14](runs/layout.png)

The picture is the routed base revision of run 14 (`runs/index.rst`; `runs/layout_dual.png` is `ranger_dual` of run 17 in the same floorplan): three banks on each of the north and south edges with the pass-through corridor between them, banks 3 and 7 at the east end of the spine 60 um in from the east edge, the pile-up tables west of centre with an 80 um channel between them, and the template beside the corridor.

Two revisions are built from one floorplan with identical pin placement, which `flow/pins.txt` holds. `ranger` is the base revision. `ranger_dual` adds dual return (a second peak outside an exclusion window around the first, its own sub-bin refinement and reflectance fit, and a second 128-bit result beat); its RTL, bench and model changes are patches in `eco/dual_return/` applied to a copy.

## Status

The RTL is frozen (`TAPS` = 10, RTL unchanged since commit 2a14148), and with it the outline: die 1,712.34 x 1,141.56 um (1.955 mm2), core 1,681.44 x 1,111.32 um.

**Release 1.2 is the signed-off design**, and the rest of this section describes it. The flow at the head of main builds new layouts of both revisions for release 1.3, which is not declared: every pin is placed from `flow/pins.txt` at the floorplan, spare clusters are added after global placement (section "Spare cells" of the specification), and the clock trees are built by `flow/clock_tree.tcl` (section "Clock trees"). Run 21 (`runs/021-clock-structure.rst`, picture `runs/layout_run21.png`) is the first layout of that flow: the base reached its GDS, its own checks passed, and sign-off passed 28 checks and failed only `record`, because power fell from 34.75 to 25.50 mW (the clock network from 13.19 to 4.20 mW, 689 clock buffers against 1,171) and the area and wire length moved with it. Its setup slack, +0.020 ns, is under release 1.2's +0.044 ns, and its `clk_core` skew (0.456 ns), the macros' timing and one chain miss the clock targets. `ranger_dual` stopped in its trim stage on a router break of a clock-root net. The flow's last clock-tree change (commit c505816) was judged at placement only. The open items are in `signoff/pending`.

Both revisions of release 1.2 are **signed off**, and the project's own checks passed on both. The layouts are release 1.2's: run 14's `ranger` (run 9's layout with `clk_reg`'s pin moved two tracks west by the clock-pin clearance stage, so that two free tracks stand beside every clock pin) and run 17's `ranger_dual`, placed without the placer's pin-density inflation so that every region of its placement stays under the floorplan plan's 60%. `make signoff` on one clone at commit 993671b (run 18) reran each stage of both whose inputs had changed (placement to global route, trim, final and the GDS), each database bit for bit the one before, ran every own check on both (check-final, scan flush, four-state, TopMetal2 spacing, clock pin clearance, the comparison of the two pin files, and the proofs, which read only the base's RTL) and gave SIGNOFF PASS on `ranger` (29 passed) and on `ranger_dual` (30 passed, frozen outline, ports, pins and pin order and record among them); the locked limits are out of reach of a clone, so `lock` is not applicable there. Sign-off reads the kit's own standard-cell Liberty at every corner, as the flow does (run 11).

| target | limit | `ranger`, run 14 | `ranger_dual`, run 17 |
|---|---|---|---|
| `clk_core` setup, slow corner | 8.333 ns (120 MHz) | +0.044 ns (0 endpoints miss) | +0.021 ns (0 endpoints miss) |
| setup, typical and fast corners | | +1.665 ns typical, +2.188 ns fast; `shift` +1.025 ns slow | +1.642 ns typical, +2.175 ns fast; `shift` +0.921 ns slow |
| hold, every corner and mode | 0 | +0.039 ns (fast, both modes) | +0.044 ns (fast, both modes) |
| slew and capacitance | Liberty's and the SDC's | no miss | no miss |
| clock skew, port skew, clock-pin slew at typical | specification | 0.340 ns, 0.160 ns, 139 ps | 0.415 ns, 0.190 ns, 96 ps |
| DRC (kit deck), LVS, antennas, routing | clean | clean (DRC 0, LVS, antennas, router check 0, no router marker); stricter antenna deck 0 items (run 14's GDS) | clean (DRC 0, LVS, antennas, router check 0, no router marker); stricter antenna deck 0 items (run 17's GDS) |
| equivalence with synthesis and the RTL, gate-level bench, crossings | pass | pass | pass |
| static IR drop | 3% per rail | 0.39% (4.2 mV) | 0.47% (5.0 mV) |
| power at slow_1p08V_125C, workload | | 34.75 mW | 35.02 mW |
| events accepted, both lanes on different bands | 2,000 per 1,000 cycles | 2,000 (bench `workload`) | 2,000 (bench `workload`) |
| pixel close to result | 5,400 cycles | 4,860 | first beat 4,860, second beat 5,068 (bench `dual`) |
| coverage | 90% of lines and branches | 100% and 99.7% | 100% and 99.7% |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 29 of 30, 19 of 20 |
| cells | about 32,000, and about 8% more with dual return | 32,552 after synthesis, 40,602 logic cells routed (tree, repair and ECO buffers included) | 34,723 after synthesis (+6.7%), 43,450 logic cells routed |
| utilization | 50%, about 54% with dual return | 49.8% at global placement, 61.5% routed | 54.9% at global placement, 67.6% routed |
| region density at global placement | under 60% (floorplan plan) | 54.9% highest | 58.0% highest (release 1.1's layout: 63.5%, placed with the placer's pin-density inflation) |
| outline and pins | frozen; both revisions alike | 1,712.34 x 1,141.56 um | equal to the base: sign-off's frozen check and `make dual-pins` (383 lines alike) |
| clock pins | two free tracks beside each (run 5) | nearest same-layer pin three tracks away or more (`make pin-clearance`) | the same pins |
| scan chains | 8, balanced within one flop | 489 and 490 flops, flushed on the final netlist | 567 flops each, flushed on the final netlist |
| TopMetal2 wide-metal spacing | 5 um | no line over 5 um wide | no line over 5 um wide |

The base's layout is run 14's: run 7's database (flow of commit e8617f7 on the frozen RTL) through the ECO stage, the clock-pin stage with its antenna margin (commit 1bc64a6, run 9), the trim stage (no change) and the clock-pin clearance stage of commit f50b871. A fresh clone of commit 70edb36 rebuilt every database up to the clock-pin stage's and run 9's GDS bit for bit (run 13), run 14 continued that clone, a fresh clone of commit ed30ba7, with release 1.1's flow, rebuilt every database of run 14 and its GDS bit for bit and signed it off (`make signoff-base`, run 15), and run 18 did so again at commit 993671b. `ranger_dual`'s layout is run 17's: every stage from placement on, with `make dual-signoff` in a clone of commit 926bdbf (the clone of runs 13 and 16, whose synthesis, floorplan and grid databases were run 16's from an empty build folder), and every database the same again in run 18's `make signoff`. The figures are sign-off's on the kit's Liberty, and `runs/signoff.csv` holds them: the base's as recorded in run 11, which run 14's equal within the record check's 2% (to the precision above, exactly), and `ranger_dual`'s as recorded in run 17. `runs/006-wire-correlation.rst` to `runs/019-eco-stamp.rst` give the diagnosis, the fixes and the clean-checkout runs; in run 19 both revisions' ECO stages ran again under a stamp that now lists the report script they read, and wrote every database bit for bit as before.

`signoff run --release` on release 1.2's layouts, with the flow and sign-off configuration of commit 993671b, gave SIGNOFF PASS on `ranger` (30 checks passed, lock and record among them) and on `ranger_dual` (31 passed, lock, frozen and record among them), in run 18. The command leaves the kit's extra DRC rules out at over 10,000 cells (its note).

**Release 1.2** is declared on these results, from commit 993671b's flow and configuration: both revisions signed off from one floorplan with identical pin placement, every own check passing on both, and both passing one `make signoff` in one clone (run 18). It replaces release 1.1 (commit 38b30fb, run 14), whose `ranger_dual` was placed with the placer's pin-density inflation and filled the pile-up tables' channel to 63.5% against the floorplan plan's 60%. The base's layout, both pin files and the base's views are release 1.1's; `ranger_dual`'s layout and views are new. Release 1.1 replaced release 1.0 (commit 8e1b988, runs 9 and 12), whose `clk_reg` pin stood one and two Metal2 tracks from `pt_out[62]` and `pt_out[15]`. Release 1.2 carries the open items below. The commits after it up to commit fbf0c4a change no layout: the ECO stage's stamp (run 19 ran the stage again, and every database came out the same) and the scan flush's assertion on the SCE pins of the flops whose D pins have no hold check in shift mode, which passes on both released final netlists (1,471 and 1,702 shift edges). The later commits place the committed pin file at the floorplan and retire the clock-pin clearance stage, which changes the placement of both revisions (open items).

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

Each stage saves its database in its build folder and reruns only when the content of its inputs changes. The thread count is part of that content and is 8 for every recorded run.

Other targets:

- `make pin-placement PIN_DB=... PIN_ORIGIN="..."` writes `flow/pins.txt` again from the database `PIN_DB`, with a first comment line that names `PIN_ORIGIN`, and keeps the old file when the new one fails the clock pin clearance. The committed file was written from release 1.2's final database, and its 382 pin lines equal both revisions' released pin files.
- `make views` builds the hand-off views of both revisions and checks that each timing model's clock-to-output delays fall from slow to typical to fast (`doc/integration.rst`).
- `make clock-plan` writes the `clk_core` trunk's repeater spacing (`flow/clock_plan.tcl`) from the fitted wire values and the repeater's slow Liberty (`scripts/clock_plan.py`).
- `make clock-report CLOCK_BUILD=build/ranger CLOCK_CORNER=slow` prints a revision's tree by level, cell and fanout with its balancing chains (`scripts/clock_tree_report.tcl`) and the clock arrivals by branch, each clock's skew and the macros against their units' registers (`scripts/clock_arrivals.tcl`); `make clock-power` sums sign-off's power of the tree's cells, and `make clock-models` compares both revisions' model insertion delays at every corner (`scripts/clock_insertion.py`).
- `make correlate` fits the layer resistance and capacitance of `flow/layer_rc.tcl` to the extraction of the routed base (`runs/006-wire-correlation.rst`).
- `make antenna-strict` runs a stricter copy of the kit's antenna deck (a driver counts only where a lower layer joins it) on the final GDS, outside CI; on release 1.2's GDS of each revision (run 14's `ranger` and run 17's `ranger_dual`, with `BUILD_DIR=build/ranger_dual ANTENNA_DIR=build/antenna_dual` for `ranger_dual`) it reported nothing, as on runs 9, 12 and 14.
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

`signoff/pending` is the one list of open items, with each item's figure and cause: the rows that sign-off reads under a check's key, and the project's own under keys without a colon (the new layouts not yet signed off, the clock targets, the spare cells' area, and the known weaknesses that no check fails on).
