Run 12: the dual-return revision to a final layout
===================================================

Run 12 takes ``ranger_dual`` from run 10's first ECO round to a final database and GDS with the flow of commit a643033 (``make dual-gds ECO_RESUME=1``, 8 threads): the ECO stage's rounds 2 and 3, the clock-pin stage, final extraction and the GDS stream. The stages up to detailed routing are run 8's (flow of commit c284b04); their inputs did not change.

ECO stage, rounds 2 and 3
-------------------------

The ECO stage's round check now reads every path group (commit 1fd107d), so it runs a second round after run 10's -0.192 ns. A round of this revision takes one to three hours here, so the stage can resume: ``ECO_RESUME=1`` starts at round 2 from the stage's own round-1 database of run 10 (commit 09326fb's ECO stage, whose round procedure is unchanged since; the routed database it started from is the same). The resumed stage read the round-1 extraction again and found the same figures (``eco_round1.rpt``: -0.192 ns, TNS -0.434 ns, four endpoints).

Each round now also takes up the wires of the nets that the last route's markers name, with the nets it changed, and after its last route gives the nets of any marker left new guides and routes them again, up to twice (``flow/markers.tcl``).

.. list-table::
   :header-rows: 1

   * - round
     - repair
     - nets rerouted
     - router markers (first pass, end)
     - after antennas and the two retries
     - ``clk_core`` setup, slow (extracted)
   * - 1 (run 10)
     - 9 drivers sized for slew and capacitance, 31 cells sized, 27 hold buffers
     - 175
     - 4,753, 10
     - 10 (no retry then)
     - -0.192 ns, 4 endpoints
   * - 2
     - 4 cells sized, pins swapped on 6
     - 26, and 10 in markers
     - 370, 2
     - 4, then 6, then 8
     - -0.006 ns, 1 endpoint
   * - 3
     - pins swapped on 3
     - 6, and 2 in markers
     - 28, 10
     - 12, then 14
     - +0.005 ns

Round 3's extraction: setup +0.005 ns at slow, hold +0.041 ns at fast, no slew or capacitance miss (``eco_summary.rpt``). Round 2 took one hour and round 3 37 minutes.

The router's markers
--------------------

Round 2 cleared every marker of run 10 but one kind: the Metal5 shorts in the pile-up tables' channel and the Metal2 short against the search unit's gated clock went in its first route. What stayed, and grew with each retry, is one place:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:pt_out[62] net:clk_reg
       bbox = (888.1000, 1140.6200) - (888.3800, 1141.5600) on Layer Metal2

``clk_reg``'s pin sits at x = 888.00 um on the north edge and ``pt_out[62]``'s at 888.48 um, the next Metal2 track (``make pin-clearance``, ``runs/011-kit-liberty.rst``). The two shapes are 0.28 um apart, over the kit's Metal2 spacing of 0.21 um but under the double spacing of the ``clk_reg`` root's non-default rule, which the router applies. In the base revision (run 7's routing, kept by run 9) the router left the pin westward along the edge on Metal2 and had no marker there; here it did not find that way in any of the seven routes of rounds 2 and 3. The retries took up the two nets each time and routed them again; they moved the marker, not removed it. Sign-off's routing check holds nets with a non-default rule to the LEF's spacing (its own note), and passed the round-3 database:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 725 s
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The cause is the pin placement, which is frozen for both revisions; the item is ``clock_pin_clearance`` in ``signoff/pending``.

Clock-pin stage
---------------

The clock-pin stage (commit a643033) buffered one register clock pin (on ``clknet_6_34_0_u_search.gated_clk``) and its route ended with the same two ``clk_reg`` markers. The antenna margin then found 39 gates within 10% of a limit and put diodes on 36 nets, then 8 gates (diodes on 7 nets), and its third read found one gate still near its limit, ``output15369/A`` on ``net15366`` at a ratio of 242 against 200: a real violation that the reroutes had made. The router's own check and repair that follow mended it in one pass (``GRT-0012``: 1 antenna violation, then 0). 47 margin diodes in all. The two marker retries left 12 markers, all ``pt_out[62]`` against ``clk_reg``.

The extraction of the result gave -0.001 ns at the slow corner on the path of run 10's worst endpoint, ``band[0].digits[2]`` to ``band[0].product[23]``. The whole sign-off run (``--record``) on that GDS agreed and failed only there:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 252 s
         fail setup/func/slow_1p08V_125C: -0.000949 ns (at least 0), u_search.u_datapath.band[0].digits[2]_reg/Q to u_search.u_datapath.band[0].product[23]_reg/D; 1 of 9456 endpoints miss, by 0.000949 ns in all
   PASS  drc          3 of 3 items passed, 1704 s
   SIGNOFF FAIL ranger_dual (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record

Trim stage
----------

The ECO stage judges timing before the clock-pin stage reroutes its nets, which cost 6 ps here. A new stage after it (``flow/trim.tcl``, commits 9a04e49 and f74918e) reads the extraction of the clock-pin stage's database at both corners and, where timing is missed, sizes cells on the worst path. ``repair_timing`` failed there both ways: started after incremental global routing it rebuilt a net from the clock-pin stage's guides and stopped (``RSZ-0074`` on ``band[0].digits[12]``), and started before it, its pin swap crashed in the router's callback (signal 11 in ``grt::GlobalRouter::addDirtyNet``). The stage therefore takes each cell of the worst failing path, longest delay first, to its next size where that raises the worst setup slack at slow and leaves no hold miss at fast, until every endpoint has 10 ps:

.. code-block:: text

   trim: fanout16469 sg13g2_buf_1 -> sg13g2_buf_2, worst slack -0.0009 -> 0.0178 ns
   trim: cells sized 1
   trim: nets rerouted 2

The router's pass over the two nets ended with the two ``pt_out[62]`` / ``clk_reg`` markers. The final extraction: setup +0.018 ns at slow, hold +0.042 ns at fast, no slew or capacitance miss (``final_summary.rpt``). On ``ranger`` the stage finds timing met and writes the database unchanged: the clean clone of run 13, brought to the new commits, reran trim, final and GDS only (README).

Sign-off
--------

The project's own checks on the final layout: ``make dual-check-final`` (outline and macros as the base's, utilization 67.6%, scan chains of 567 flops), the scan flush (``SCAN FLUSH PASS 8 chains, 1701 shift cycles``), four-state on the patched RTL (``PASS``), TopMetal2 spacing (0 violations), ``make dual-pins`` (``pass 383 lines alike in build/ranger/pins.txt and build/ranger_dual/pins.txt``) pass; ``make pin-clearance`` fails on ``clk_reg`` as on the base. The whole sign-off run with ``--record``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 197 s
   PASS  slack        39 of 39 items passed, 396 s
   PASS  lvs          12 of 12 items passed, 853 s
   PASS  drc          3 of 3 items passed, 1871 s
   SIGNOFF PASS ranger_dual: 30 passed; not applicable: rebuilt, levels, faults, record

Figures: setup +0.018 ns slow (+1.609 typical, +2.152 fast, ``shift`` +0.749), hold +0.042 ns fast (``shift`` +0.048), clock skew 0.492 ns, port skew 0.256 ns, clock-pin slew 132 ps, IR drop 0.69% (7.4 mV), power 35.33 mW, DRC 0, router check 0, coverage 100% of lines and 99.7% of branches, mutants 29 of 30 and 19 of 20.

``signoff run signoff/ranger_dual.toml --release`` on the same GDS: ``SIGNOFF PASS ranger_dual: 31 passed; not applicable: rebuilt, levels, faults`` (record among them; the kit's extra DRC rules left out at over 10,000 cells). ``make views-one VIEW_BUILD=build/ranger_dual VIEW_NAME=ranger_dual`` built every view and read it back (``doc/integration.rst``).

``make antenna-strict BUILD_DIR=build/ranger_dual ANTENNA_DIR=build/antenna_dual`` (the kit's antenna deck with the stricter driver rule, 6 threads, 22 minutes) on the same GDS: ``antenna items 0``.

What was not done
-----------------

- The revision was not rebuilt from a clean checkout; its stages ran over runs 8, 10 and 12 with the flow of their commits, and the ECO stage resumed at round 2 from run 10's round-1 database.
- The two router markers at the ``clk_reg`` pin remain; mending them needs the pins moved (``clock_pin_clearance``).
- The clock skew of 0.492 ns (base 0.340 ns) was not traced to its cause.
