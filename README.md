# Fujieda-MSR ranger

The ranger is the multispectral photon-counting depth and reflectance engine of a SPAD lidar receiver's digital die, in IHP SG13G2 at 120 MHz. It takes photon events on two 16-bit lanes, counts them into eight 512-bin band histograms held in two-port SRAMs, applies the Coates pile-up correction, correlates the weighted band sum with a pulse template, refines the depth over 16 sub-bin phases, fits each band's reflectance and sends one 128-bit result beat per pixel. It also carries the TDC's 72-bit raw-event bus across the block through two register stages on its own clock. The block holds 11 SRAM macros and about 32,000 standard cells.

![Routed layout of run 9](runs/layout.png)

The picture is the routed base revision of run 9 (`runs/index.rst`): three banks on each of the north and south edges with the pass-through corridor between them, banks 3 and 7 at the east end of the spine 60 um in from the east edge, the pile-up tables west of centre with an 80 um channel between them, and the template beside the corridor.

Two revisions are built from one floorplan with identical pin placement. `ranger` is the base revision. `ranger_dual` adds dual return (a second peak outside an exclusion window around the first, its own sub-bin refinement and reflectance fit, and a second 128-bit result beat); its RTL, bench and model changes are patches in `eco/dual_return/` applied to a copy.

## Status

The RTL is frozen (`TAPS` = 10, RTL unchanged since commit 2a14148), and with it the outline: die 1,712.34 x 1,141.56 um (1.955 mm2), core 1,681.44 x 1,111.32 um.

The base revision `ranger` is **signed off**: the whole sign-off run on the routed GDS of run 9 gave SIGNOFF PASS (29 checks passed; frozen, rebuilt, levels, faults and record not applicable), and the project's own checks passed on the same layout (check-final, scan flush, four-state, TopMetal2 spacing; the proofs, which read only the RTL, passed in run 7). The dual-return revision `ranger_dual` is **not signed off**: after its ECO stage it misses setup by 0.192 ns at four endpoints of the search unit's multiplier and its router left 10 markers, and it has no final database (below).

| target | limit | `ranger`, run 9 | `ranger_dual`, run 10 (after the ECO stage, flow's extraction) |
|---|---|---|---|
| `clk_core` setup, slow corner | 8.333 ns (120 MHz) | +0.138 ns (0 endpoints miss) | **-0.192 ns** (4 endpoints, TNS -0.434 ns; -1.233 ns before the ECO) |
| setup, typical and fast corners | | +1.667 ns typical, +2.189 ns fast; `shift` +1.060 ns slow | +2.976 ns fast; typical and `shift` not read |
| hold, every corner and mode | 0 | +0.078 ns (fast, both modes) | +0.041 ns at fast, `func` (-0.188 ns before the ECO) |
| slew and capacitance | Liberty's and the SDC's | no miss | no miss (17 slew and 5 capacitance misses before the ECO) |
| clock skew, port skew, clock-pin slew at typical | specification | 0.340 ns, 0.160 ns, 135 ps | not run |
| DRC (kit deck), LVS, antennas, routing | clean | clean (DRC 0, LVS, antennas, router check 0); stricter antenna deck 0 items | **the router left 10 markers** (shorts and a spacing at the `clk_reg` root); DRC and LVS not run |
| equivalence with synthesis and the RTL, gate-level bench, crossings | pass | pass | not run |
| static IR drop | 3% per rail | 0.39% (4.2 mV) | not run |
| power at slow_1p08V_125C, workload | | 34.58 mW | not run |
| events accepted, both lanes on different bands | 2,000 per 1,000 cycles | 2,000 (bench `workload`) | 2,000 (bench `workload`) |
| pixel close to result | 5,400 cycles | 4,860 | first beat 4,860, second beat 5,068 (bench `dual`) |
| coverage | 90% of lines and branches | 100% and 99.7% | passed (sign-off coverage on the patched copy) |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | passed; survivors 5 and 98 |
| cells | about 32,000, and about 8% more with dual return | 32,552 after synthesis, 40,602 logic cells routed (tree, repair and ECO buffers included) | 34,723 after synthesis (+6.7%) |
| utilization | 50%, about 54% with dual return | 49.8% at global placement, 61.5% routed | 54.9% at global placement |
| region density at global placement | under 60% (floorplan plan) | 54.9% highest | **63.5%** in the pile-up tables' region |
| outline and pins | frozen; both revisions alike | 1,712.34 x 1,141.56 um | equal to the base at placement (`make dual-check-floorplan`) |
| scan chains | 8, balanced within one flop | 489 and 490 flops, flushed on the final netlist | not run |
| TopMetal2 wide-metal spacing | 5 um | no line over 5 um wide | not run |

The base's figures come from run 9: run 7's database (flow of commit e8617f7 on the frozen RTL) through the ECO stage, then the clock-pin stage with its antenna margin, extraction and GDS of commit 1bc64a6. Its sign-off run is recorded in `runs/signoff.csv`. `runs/006-wire-correlation.rst`, `runs/007-correlated-layout.rst`, `runs/008-dual-layout.rst` and `runs/009-antenna-margin.rst` give the diagnosis and the fixes.

`signoff run signoff/ranger.toml --release` gave SIGNOFF PASS on run 9's GDS (30 checks passed, the record check among them; the command leaves the kit's extra DRC rules out at this size), recorded in `runs/009-antenna-margin.rst`. Release 1.0 is not declared, because `ranger_dual` is not signed off.

## Using it

The project needs the IHP SG13G2 PDK under `$PDK_ROOT`, Yosys, OpenROAD, Verilator, Icarus Verilog, SymbiYosys with Z3, KLayout with its Python module (`$PYTHON_EXE`) and the `signoff` command installed on the machine, which is the project's sign-off. `build/` is a scratch folder and may be a link to a cache area.

The test command is `make ci`, which `.ci/run` calls. It runs:

- `signoff run signoff/ranger.toml --only lock,design,bench,coverage,mutants` on the RTL
- the flow through global placement (`make place`)
- `make check-floorplan`, the project's own check of utilization, outline, macro orientation and spacing, keep-outs, pin sides and layers, routing layers, region density, supply connections and scan chains
- `signoff run signoff/ranger.toml --early build/ranger/place.odb`, the constraints on the placed design
- `make four-state`, an Icarus four-state simulation in which no control output may be unknown after reset
- the scan flush (`scripts/scan_flush.sh`) on the placed netlist
- `make tm2-spacing-fault`, the TopMetal2 check on a case that breaks the rule and one that keeps it
- `make pin-clearance-fault`, the clock pin clearance check on a case that keeps two free tracks and one that does not
- `make dual-src` and `signoff run signoff/ranger_dual.toml --only design,bench`, the dual-return bench on the patched copy

`make signoff` builds both revisions from a clean checkout and runs the whole sign-off of each with the project's own checks:

- `make gds`: synthesis, floorplan, power grid, placement, tie and port buffering, clock trees, global route with repair and antennas, detailed route, the ECO stage (repair on extracted parasitics, reroute and antennas, in up to three rounds), the clock-pin stage (a buffer for each register clock pin over 140 ps at typical, and a diode beside each gate within 10% of an antenna limit), the trim stage (where the extraction after the clock-pin stage misses timing, single size steps on the worst path and a reroute of the touched nets; otherwise nothing), fill, extraction and the GDS stream by `scripts/stream_gds.py`. The ECO and clock-pin stages also route afresh the nets that the router's markers name, up to twice; `ECO_RESUME=N` starts the ECO stage at round N+1 from its own round-N database
- `make check-final`, `make scan-flush`, `make four-state`, `make tm2-spacing` and `make proofs` (the formal proofs in `proofs/`, about 12 minutes)
- `make pin-clearance`, two free tracks beside each clock pin on the final pin file, which fails on both revisions (`clock_pin_clearance` in `signoff/pending`); its failure fails the target after sign-off has run
- `signoff run signoff/ranger.toml`, which reads the kit's own standard-cell Liberty at each corner (`[[corner]]`), the files the flow closes on
- for `ranger_dual`: the patches of `eco/dual_return/` applied to a copy of `rtl/`, `tb/` and `model/`, the same stages in `build/ranger_dual/` starting from the placed base's outline, rows, tracks, macros and pins, the same own checks, the comparison of both revisions' pin files (`make dual-pins`), and `signoff run signoff/ranger_dual.toml`

Each stage saves its database in its build folder and reruns only when the content of its inputs changes. The thread count is part of that content and is 8 for every recorded run.

Other targets:

- `make views` builds the hand-off views of both revisions (`doc/integration.rst`).
- `make correlate` fits the layer resistance and capacitance of `flow/layer_rc.tcl` to the extraction of the routed base (`runs/006-wire-correlation.rst`).
- `make antenna-strict` runs a stricter copy of the kit's antenna deck (a driver counts only where a lower layer joins it) on the final GDS, outside CI; on run 9's GDS it reported nothing.
- `make check-floorplan-fault`, `make scan-flush-fault`, `make tm2-spacing-fault`, `make pin-compare-fault`, `make pin-clearance-fault` and `make dual-check-floorplan-fault` show the project's own checks failing on a bad input.

The functional SDC sets no limit on clock slew, so there is no clock-slew script of the project's own.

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

`signoff/pending` lists every item that is not met, with its figure and cause:

- `dual_region_density`: the pile-up tables' region of `ranger_dual`'s placement is at 63.5% against the floorplan plan's 60%. At the revision's cell area the placer's own minimum feasible density is 0.614, above its 0.56 target, so it placed at 0.62 (one attempt).

Not done in this session, and therefore open:

- `ranger_dual` (run 10, `runs/010-dual-eco.rst`) is **not signed off**. Its ECO stage stopped after one round at -0.192 ns (four endpoints in the search unit's band-0 multiplier) because the stage's round check read only the first path group; that check is fixed (commit 1fd107d), but the revision's ECO stage was not run again, which make now does first. The router left 10 markers after the ECO: three Metal5 shorts in the pile-up tables' channel, four Metal2 markers between a signal and the search unit's gated clock, and three spacing markers where `pt_out[62]` runs beside the `clk_reg` root at the north edge. Its clock-pin stage stopped once at the router's connectivity check (DRT-0206 on `pt_out[48]`); make now repeats the stage with the named nets routed again; the repeat got past that check, but its antenna-margin reroutes in the crowded centre (diodes on 36 nets, then 6 gates more) were still converging, at 31 markers, when this session's work was committed. So the revision has no final database, GDS, sign-off run, hand-off views or final pin-file comparison.
- `signoff run --release` was not run on `ranger_dual`.
- `make signoff` was not run from a clean checkout. The base's stages up to the ECO are run 7's, built incrementally from the committed scripts, and run 9 reran the clock-pin stage onward; that every stage rebuilds to the same database at 8 threads is expected, not shown.

Known weaknesses that no check fails on:

- Diodes stand at macro inputs on nets over 100 um, on the assumption that every SRAM input presents at least 0.1 um2 of gate. The SRAM abstracts carry no antenna values.
- Three mutants survive the base bench (write_event without reset, a table word loaded in every state, a reflectance store stage). `proofs/run.sh` proves each equivalent in functional mode under stated conditions, part of which (idle units after reset, the table units ignoring an address without `table_enable`, the result buffer's handshake) is argued from the RTL, not proved.
- The write latency of an uncontended event (5 cycles, limit 6) is proved formally on the lanes, crossbar and one bank, not measured by the bench, because sign-off does not allow the bench to reach inside the design.
- The clock tree clocks the macros on average 0.15 ns after the registers, not balanced or slightly early as the specification plans; timing is met regardless (`runs/007-correlated-layout.rst`).
- The bench runs only at `TAPS` = 10 and at the nominal clock periods.
- The shift SDC's hold exception on the register-port captures rests on the scan flop's function (with `scan_en` high it takes SCD), which the scan flush exercises on every chain. No assertion checks those D pins in shift mode.
- The scan flush runs without delays, so it shows the chains' order and length but not their timing.
- The hand-off timing models hold no derates, and the SDC views serve the block's own timing.
