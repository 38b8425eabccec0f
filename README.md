# Fujieda-MSR ranger

The ranger is the multispectral photon-counting depth and reflectance engine of a SPAD lidar receiver's digital die, in IHP SG13G2 at 120 MHz. It takes photon events on two 16-bit lanes, counts them into eight 512-bin band histograms held in two-port SRAMs, applies the Coates pile-up correction, correlates the weighted band sum with a pulse template, refines the depth over 16 sub-bin phases, fits each band's reflectance and sends one 128-bit result beat per pixel. It also carries the TDC's 72-bit raw-event bus across the block through two register stages on its own clock. The block holds 11 SRAM macros and about 32,000 standard cells.

![Placement of run 3](runs/place.png)

The picture is the global placement of run 3 (`runs/index.rst`): three banks on each of the north and south edges with the pass-through corridor between them, banks 3 and 7 at the east end of the spine, the pile-up tables west of centre and the template beside the corridor.

## Status

The design is **not signed off**. The RTL, the bench and the flow through global placement are in place; clock trees, routing, GDS and a whole sign-off run are not done yet. RTL freeze has not been declared, so the outline may still move.

| target | limit | measured | from |
|---|---|---|---|
| `clk_core` setup at the slow corner | 8.333 ns (120 MHz) | +0.066 ns at global placement (-0.419 ns in run 2) | run 3 |
| `clk_bus` setup | 6.25 ns (160 MHz) | +2.088 ns at global placement | run 3 |
| `clk_reg` setup | 40 ns (25 MHz) | +18.099 ns at global placement | run 3 |
| hold at the fast corner | 0 | not run (no clock tree yet) | |
| constraints: uncertainty, port budgets, drivers, loads, modes | specification | `signoff --early` sdc, constrained, exceptions PASS | run 3 |
| events accepted, both lanes on different bands | 2,000 per 1,000 cycles | 2,000 | bench `workload` |
| pixel close to result | 5,400 cycles | 4,860 | bench `workload` |
| cells | about 32,000 | 32,552 at `TAPS` = 10 (no buffers or ties) | synthesis of run 3 |
| outline | 1.5:1, long side east-west | 1,712.3 x 1,141.6 um (1.500) | run 3 |
| utilization | 50% | 49.8% | run 3 |
| densest placement region | under 60% | 55.6% | run 3 |
| scan chains | 8, balanced within one flop | 8 of 489 or 490 flops | run 3 |
| static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

The figures come from commit 2a14148, run by `.ci/run` on a clean clone; the bench figures are the same in runs 2 and 3.

## Using it

The project needs the IHP SG13G2 PDK under `$PDK_ROOT`, Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module and the `signoff` command installed on the machine, which is the project's sign-off. `build/` is a scratch folder and may be a link to a cache area.

The test command is `make ci`, which `.ci/run` calls. It runs:

- `signoff run signoff/ranger.toml --only lock,design,bench,mutants` on the RTL
- the flow through global placement (`make place`)
- `make check-floorplan`, the project's own check of utilization, outline, macro orientation and spacing, keep-outs, pin sides and layers, routing layers, region density, supply connections and scan chains
- `signoff run signoff/ranger.toml --early build/ranger/place.odb`, the constraints on the placed design
- `make four-state`, an Icarus four-state simulation in which no control output may be unknown after reset

Other targets are `make synth`, `floorplan`, `pdn` and `place`, each saving its database in `build/ranger/` and rerun only when the content of its inputs changes, and `make check-floorplan-fault`, which shows the floorplan check failing on a copy of the placement with one bank turned.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | the Verilog, one module per file |
| `model/` | the bit-exact reference model and the generator of the bench's cases |
| `tb/`, `tests/` | the self-checking testbench, its generated cases and the four-state bench |
| `sdc/` | constraints for the `func` and `shift` modes |
| `flow/` | the Tcl flow, one file per step |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

`signoff/pending` lists every item that is not met, with its figure and cause. Known weaknesses that no check fails on:

- Four mutants of 30 over all modules and four of 20 in control logic survive the bench (26 and 16 caught, against 26 and 14 needed). Two of them have no visible effect: the bank's `write_event` flag without reset is cleared by the clear after reset, and the register port's early table acknowledge is hidden by its synchronizer. The others (the register-port reset synchronizer's first stage without reset, one bit of the energy's bit length, a crossbar room flag and priority toggle, a refused table read, one reflectance store stage) still want sharper tests.
- The bench runs only at `TAPS` = 10 and at the nominal clock periods; the search unit alone was compared with the model at every `TAPS` from 8 to 16 outside the repository's bench.
- A variable part-select write in the RTL reaches the Yosys netlist as a part-select at a negative offset, which Verilator reads as 0. The RTL has none now; the mutation step would show a new one as a bench failure.
