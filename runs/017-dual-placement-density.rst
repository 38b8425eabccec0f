Run 17: ``ranger_dual`` placed under 60% in every region, from a clean checkout
==============================================================================

Run 17 places ``ranger_dual`` without the placer's pin-density inflation, so that no region of its global placement is at 60% density or more (the floorplan plan, section "Floorplan"; the design review's finding on centre congestion), and builds the revision from that placement on in the clone of run 13, which is a clean checkout. It replaces run 16, whose placement was run 8's.

Cause
-----

Run 8's placement (``build/ranger_dual/place.log``, final global placement):

.. code-block:: text

   [INFO GPL-0018] Movable instances area:     618303.803 um^2
   [INFO GPL-0035] Pin density area adjust:     46437.583 um^2
   [WARNING GPL-0302] Target density 0.5600 is too low for the available free area.
   Automatically adjusting to uniform density 0.6200.
   [INFO GPL-1003] Available Free Area         1007202.4704

The placer adds area to each cell for the density of its pins, 46,438 um2 in all, so its cells count 618,304 um2 against 571,866 um2 of cells, over 1,007,202 um2 of free area: 0.614. It therefore raised its target from the flow's 0.56 to 0.62 and filled every region it could to that. By the cells' own area, as the floorplan check counts, full regions read 56 to 59%. The one at 63.5%, spine region 2,1 (x 436 to 646 um, y 485 to 655 um), is mostly the 80 um channel between the two pile-up tables. It holds 3,937 um2 of the pile-up unit's cells and 1,969 um2 of the search unit's, against 2,794 and 635 um2 in the base's placement: the larger search unit spills west into the channel, which the placer then filled past its target. The base's cells (with the inflation) need only 0.557, under its target of 0.56, and its densest region is 54.9%.

Attempts
--------

Each attempt is the placement stage of ``flow/place.tcl`` with one more option on the final global placement, on run 8's power-grid database of the revision, in a scratch folder at 3 threads. The densest region and the trial repair's ``clk_core`` setup slack at the slow corner (``place_summary.rpt``), against run 8:

.. list-table::
   :header-rows: 1

   * - option
     - placer's target
     - densest region
     - spine 2,1
     - setup (trial repair)
   * - none (run 8)
     - 0.62
     - 63.5% (spine 2,1)
     - 63.5%
     - -1.824 ns
   * - ``-overflow 0.05``: spread until 5% of the cells overlap, not 10%
     - 0.62
     - 62.2% (spine 2,1)
     - 62.2%
     - -1.808 ns
   * - ``-routability_driven``: inflate cells where routing is crowded
     - 0.62
     - 62.5% (bank 4 strip)
     - 59.2%
     - -1.791 ns
   * - ``-disable_pin_density_adjust``
     - 0.57
     - 58.0% (spine 4,1)
     - 57.7%
     - -2.033 ns
   * - ``-disable_pin_density_adjust -overflow 0.05``
     - 0.57
     - 58.2%
     - 57.4%
     - -2.292 ns

Only the two without the inflation meet the limit, because only they lower the target. The trial repair's slack after placement varies by about 0.5 ns from one placement to the next (run 3's note in the runs table), so the third option was carried on to global route (resize, clock tree and global route stages unchanged, 4 threads) and judged there. Against run 8's global route of the revision (``grt_summary.rpt``, after repair):

.. code-block:: text

                                   run 8     without the inflation
   slow setup clk_core            -0.872       -0.083 ns
   slow recovery (see below)      -0.247       +0.191 ns
   fast hold  clk_core            -0.153       +0.073 ns
   setup tns                     -20.617       -0.193 ns
   setup / hold violators          46 / 26      3 / 0
   slew / capacitance violators     9 / 4       0 / 1
   utilization                     67.5%        67.5%
   overflowing gcells               0            0

The line the stage reports label ``path delay`` is the recovery and removal checks' group: the flow asked the timer for the group by a bare name that it reads as two unknown names, and took the first path of every group's that it returned (fixed in commit 9d69f89). The clone runs commit 926bdbf's scripts throughout, so every stage report of this run carries the old label.

The cost of the inflation's absence would be crowding of pins, which global route does not show as overflow; the router's markers and run time below show none.

Fix
---

``flow/place.tcl`` passes ``PLACE_ARGS`` to the final global placement, empty for the base, and ``flow/dual.mk`` gives the revision ``-disable_pin_density_adjust`` (commit 926bdbf). The setting is part of the placement stage's stamp. The base's placement, run again at 8 threads with the changed script, gave the same ``place.odb`` as before (``cb1415dbc4cb2309e92f6e8f1d31af5b``), so none of the base's later stages ran again.

The run
-------

``make THREADS=8 dual-signoff`` in run 13's clone, brought to commit 926bdbf at 03:07, with run 16's databases of the revision in place: its synthesis and power grid stood, and every stage from placement on ran. The placement, resize, clock tree and global route databases are bit for bit those of the scratch attempt, though that ran at 3 and 4 threads (``md5sum``):

.. code-block:: text

   place.odb   a5ff80bed19eac6c3e0371dafc48c078
   resize.odb  69e67de91b6ad50c2964312a3589a4a9
   cts.odb     8d86105a875b68c4fb54986175beec49
   grt.odb     df840995202513598702dcd032b41c34

The floorplan check on the revision's placement (``scripts/check_floorplan.tcl`` with the settings of ``make dual-check-floorplan``, against the base's placed database):

.. code-block:: text

   utilization 54.9%
   frozen floorplan compared: 11 macros and 384 ports
   floorplan check passed: die 1712.34 x 1141.56 um, utilization 54.9%, scan chains of 567 flops

The routing stage took 42 minutes (03:17 to 03:59), 39 of them in the detailed router, and ended with two markers, both Metal2 spacing between ``pt_out[62]`` and the ``clk_reg`` root at the north pin edge, the pair that the clock-pin clearance stage parts (run 14); its antenna check found 27 nets, which the ECO stage repairs. The ECO stage's extraction of the routed layout (``eco_before.rpt``), against run 8's:

.. code-block:: text

                                   run 8     run 17
   slow setup clk_core            -1.233     -0.419 ns
   fast hold  clk_core            -0.188     +0.034 ns
   setup tns                     -33.587     -4.451 ns
   hold tns                       -2.532      0.000 ns
   setup / hold violators          94 / 27    23 / 0
   slew / capacitance violators    17 / 5      3 / 2

ECO stage
---------

The ECO stage (04:00 to 05:31, 8 threads) needed two rounds, against run 16's first round alone, which had not ended after more than three and a half hours:

.. code-block:: text

   round 1  4 drivers sized for slew and capacitance, 15 cells resized and 4 pin swaps by setup repair,
            58 nets and the 2 marked nets routed again, 51 minutes
            slow setup clk_core -0.046 ns (1 endpoint), fast hold clk_core +0.042 ns
   round 2  1 cell resized, 3 nets and 1 marked net routed again, 39 minutes
            slow setup clk_core +0.036 ns, fast hold clk_core +0.042 ns,
            no setup, hold, slew or capacitance miss; 0 antenna violations

In both rounds the router's two retries left the ``clk_reg`` pin's Metal2 spacing markers, as in run 12; the clock-pin clearance stage moves that pin.

Base revision under the changed scripts
---------------------------------------

Commits 926bdbf (placement options) and 9d69f89 (path groups in the stage reports) change scripts in the stamps of the base's placement, resize, clock tree, global route, trim and final stages. ``make THREADS=8 gds`` in ``build/`` ran those six stages again (04:33 to 04:55): every database from ``place.odb`` to ``final.odb`` and ``final.gds`` has the same md5sum as before. The routing, ECO, clock and clock-pin clearance stages did not run again; the GDS was streamed again, byte for byte the same. The base's final summary now reads the path-delay group at +4.482 ns slow setup and the recovery group at +0.496 ns, where its old ``path delay`` line stood for the latter.

Clock-pin stage
---------------

The clock-pin stage (05:31 to 06:59) buffered one register clock pin, on ``clknet_6_46_0_u_search.gated_clk``. Its antenna margin put diodes on 33 nets, then on 6, and its third read found 3 gates still within 10% of their limits (40 margin diodes in all; run 12 had 47). The two marker retries left 11 markers, all Metal2 spacing at the ``clk_reg`` pin, 10 of them against ``pt_out[62]``.

Trim stage
----------

The trim stage read the clock-pin stage's extraction at both corners: slow setup ``clk_core`` +0.021 ns, fast hold +0.042 ns, no setup, hold, slew or capacitance miss, so it wrote the database unchanged (``trim: timing met, database unchanged``; 0 antenna violations).

Clock-pin clearance, final stage and GDS
----------------------------------------

The trim stage itself took one minute (06:59 to 07:00). The clock-pin clearance stage (07:01 to 07:09) found ``pt_out[15]`` and ``pt_out[62]`` under three tracks from ``clk_reg``, as in run 14, moved the pin from 888.000 to 887.040 um, routed its net again and left no router marker and no antenna violation. The final stage and the GDS followed by 07:10. The final summary: slow setup ``clk_core`` +0.021 ns, fast hold +0.042 ns, no miss, utilization 67.6%, 43,450 cells.

The own checks of ``make dual-signoff``, all passed:

.. code-block:: text

   frozen floorplan compared: 11 macros and 384 ports
   floorplan check passed: die 1712.34 x 1141.56 um, utilization 67.6%, scan chains of 567 flops
   SCAN FLUSH PASS 8 chains, 1701 shift cycles, seed 1
   four_state: PASS
   ranger: 0 TopMetal2 wide-metal spacing violations, 846 shapes on 134/0, 134/2, 0 wider than 5 um
   pass 383 lines alike in build/ranger/pins.txt and build/ranger_dual/pins.txt
   pin_clearance: passed, 3 clock pins

Sign-off
--------

``signoff run signoff/ranger_dual.toml -j 8`` (07:16 to 07:41, the last step of ``make dual-signoff``) passed 29 checks and failed one, ``record``: the layout's figures had moved from those that ``runs/signoff.csv`` holds for run 12's layout beyond the check's 2%.

.. code-block:: text

   FAIL  record       17 of 19 items passed, 0 s
           fail excepted_endpoints: 9139, recorded as 9143 (within 0.02)
           fail wire_length_um: 2.5495e+06, recorded as 2.6226e+06 (within 5.25e+04)
   SIGNOFF FAIL ranger_dual (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

Every design check passed, ``drc``, ``lvs``, ``antenna``, ``slack``, ``electrical``, ``clocks`` and ``frozen`` among them. Its figures against those recorded for the revision's released layout (``runs/signoff.csv``, run 12; run 14's equal them within the record check's 2%):

.. code-block:: text

                                 recorded      run 17
   setup slack (slow)              +0.018      +0.021 ns
   hold slack (fast)               +0.042      +0.044 ns
   power                            35.33      35.02 mW
   wire length                  2,622,570   2,549,500 um
   cell area                      703,955     704,150 um2
   IR drop, VDD / VSS                          0.47% (5.04 mV) / 0.41% (4.41 mV)
   port skew clk_core (slow)                   0.190 ns
   clock-pin slew (typical)                    95.8 ps

The layout's shorter wiring is what the record check caught. The project's procedure for a change that moves the figures is a run with ``--record`` and the renewed file committed: ``signoff run signoff/ranger_dual.toml --record -j 8`` started at 07:41 in the same clone, with its own output folder.

That run (07:41 to 08:09) passed the same 29 checks and wrote the figures; ``runs/signoff.csv`` now holds them for ``ranger_dual`` (commit of this record):

.. code-block:: text

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ranger_dual: 29 passed; not applicable: lock, rebuilt, levels, faults, record

So ``ranger_dual``'s layout from a clean checkout of commit 926bdbf's flow is signed off. A whole run with the record compared (``make dual-signoff`` again, or ``make signoff``) has not been made on it since.

The stricter antenna deck (``make antenna-strict``, 6 threads) on this GDS: ``antenna items 0``.

What was not done
-----------------

- The run is ``make dual-signoff`` in a clone whose base was built by ``make signoff-base`` (runs 13 and 14), not one ``make signoff`` for both revisions. After this session's later commits (9d69f89 and after), which change the stage reports' scripts, the clone's stamps run the placement, resize, clock tree, global route, trim and final stages of both revisions again; the base's came out bit for bit as before in ``build/``, and the revision's were not yet run so.
- The views of this layout were not written, ``signoff run --release`` was not run on it, and its clock skew was not read. ``runs/signoff.csv`` now holds this layout's figures, so a sign-off run on run 14's layout of the revision would fail its record check on wire length. ``ranger_dual``'s released layout is still run 14's, placed at 63.5%, and ``dual_region_density`` stays in ``signoff/pending`` until this layout is released.
