Run 7: layout with correlated wire values
==========================================

Run 7 is the base revision laid out again with the wire values of run 6 in every estimating stage, repair margins of 20% on slew and capacitance, a buffer at each macro output whose net runs over 100 um, and the clock pins 2 um clear of other pins. It ran at 8 threads, from the flow of commit e8617f7 on the frozen RTL.

Global route
------------

The first global route after the clock tree overflowed at both mouths of the 60 um channel between the pile-up tables, on Metal3 and Metal5, over the whole height of the channel:

.. code-block:: text

   violation type: Horizontal congestion
        srcs: net:macro_out_net_214097 net:bank_write_data\[4\] net:recip_data\[10\] ... net:u_search.u_datapath.band\[0\].factor_digits\[8\] ...
        comment: capacity:25 usage:26 overflow:1
        bbox = (626.4000, 590.4000) - (633.6000, 597.6000) on Layer -

The tables close Metal1 to Metal4, so every net between the pile-up logic, the search datapath and the banks on either side of them leaves the channel through its mouths. Metal5 was derated by 10% although it carried 15% of its capacity over the whole die. Giving Metal5 its full capacity cleared the first route (0 overflow), but repair then added buffers there and the incremental route after timing repair stopped on congestion (GRT-0232) at the same mouths. The channel is now 80 um (``TABLE_CHANNEL``), and the incremental routes report congestion instead of stopping, with the count in the stage summary. Global route then had no overflow before and after repair: Metal2 48%, Metal3 49%, Metal4 17%, Metal5 13% of the derated resources.

At global route the flow's estimate gave -0.900 ns of setup slack at the slow corner (9 endpoints, 30 slew and 2 capacitance misses). The extraction of the routed layout gave -0.883 ns, so the correlated values now predict the slack that routing delivers. Repair at global route had ended at -0.160 ns (``RSZ-0062``): its fanout trees are built from ``sg13g2_buf_1`` cells, and timing repair does not touch the enable checks of the clock gates.

Detailed route
--------------

The router cleared 18,005 markers to none. The clock pins, placed with 2 um of clearance on either side, no longer meet the root's double-spacing rule (run 5 left four markers there).

Correction, from run 11's pin clearance check (``make pin-clearance``): the 2 um clearance holds for ``clk_core`` and ``clk_bus`` but not for ``clk_reg``, whose Metal2 neighbours ``pt_out[62]`` and ``pt_out[15]`` stand one and two tracks away. The pass-through outputs follow their mirrored inputs and ignore the exclusion. This router left no marker there; run 11's routing of ``ranger_dual`` did.

ECO stage
---------

The first form of the ECO stage read the extraction per corner and ran ``repair_design`` and ``repair_timing`` on it. By its own reckoning it reached +0.043 ns. The extraction of its result gave -1.117 ns, worse than before:

.. code-block:: text

   u_bank[3].u_bank.u_clock_gate.u_cell/GATE (sg13g2_slgcp_1)    9.340   10.457   -1.117 (VIOLATED)
   ...
   13    0.442    2.264    1.819    6.759 v fanout19670/X (sg13g2_buf_1)

On an annotated design the resizer takes every new net to have no wire (``EST-0027``), so the fanout buffer that it added (``fanout19670``) was sized for a net that routed at 0.44 pF. The worst endpoint is the enable check of bank 3's clock gate, which timing repair leaves out. The clock gate sits at the root of the bank's branch, 1.0 ns earlier than the registers, so its enable has that much less time than a register path.

The ECO stage now sizes instead of buffering. Each driver behind a slew or capacitance miss takes the next stronger cell of its function, or gets a ``sg13g2_buf_4`` beside it where no stronger cell exists. Setup repair runs with buffering and cloning off, and every cell on a path that still fails, clock-gate enables included, takes the next stronger size. On the database of that first round this read +0.033 ns before rerouting. Rounds repeat while the extraction still shows a miss, up to three.

In run 7 the sizing ECO took one round. It sized 8 drivers for slew and capacitance, sized 10 cells and swapped 3 pin pairs for setup, added one hold buffer, and rerouted 45 nets. Two antenna passes added diodes on 22 and 1 nets. All figures below are the flow's own extraction, with the slow corner's capacitance raised by 12% and the fast corner's lowered by 12%, as sign-off does.

.. list-table::
   :header-rows: 1

   * - figure
     - global route (estimate)
     - routed, before the ECO
     - after the ECO
   * - ``clk_core`` setup, slow
     - -0.900 ns
     - -0.883 ns
     - +0.053 ns
   * - setup TNS, slow
     - -4.078 ns
     - -7.442 ns
     - 0
   * - setup violators
     - 9
     - 21
     - 0
   * - ``clk_core`` hold, fast
     - +0.076 ns
     - +0.012 ns
     - +0.039 ns
   * - slew and capacitance misses, slow
     - 30 and 2
     - 27 and 2
     - 0 and 0
   * - logic cells
     - 40,595
     - 
     - 40,600

The 100 worst setup endpoints before the ECO, grouped by unit, were the search unit's table and template registers into its datapath (23 endpoints, worst -0.883 ns), the register decode within ``u_config`` (18, -0.714 ns) and paths inside the search datapath (16, +0.055 ns). Every other group had at least +0.043 ns. The eight banks' read paths into the pile-up and search units were not among the failing groups.

Electrical misses of run 5
--------------------------

Run 5's worst capacitance miss, ``fanout15620`` at 650.8 fF, was a ``sg13g2_buf_1`` on the pile-up unit's write-back bit ``bank_write_data[5]``, which runs to the ``write_value`` registers of all eight banks, a net spanning 1,798 um. The register ahead of it drove 0.30 pF itself. ``u_bank[7].u_bank.write_value[5]_reg/D`` saw 4.1 ns at the far end of that net. The other misses were of the same kind: broadcast nets from the pile-up and search units to the banks, and the fanout trees of the reset and control nets, each built from ``sg13g2_buf_1`` against half the wire capacitance. With the correlated values, repair sized these trees for their wires, and the ECO cleared the last 27 slew and 2 capacitance misses.

Clock tree
----------

``scripts/clock_arrivals.tcl`` reads the clock arrival at every ``clk_core`` register and macro clock pin of the final layout at the slow corner:

.. code-block:: text

   branch                   pins      min     mean      max
   free registers           1226    2.672    2.840    2.919
   macro clock pins           19    2.891    2.995    3.110
   u_bank[0] registers       117    2.958    2.965    2.971
   u_bank[3] registers       117    2.826    2.839    2.849
   u_bank[6] registers       117    2.802    2.817    2.826
   u_search registers       1548    2.634    2.815    2.933
   all registers            3710    2.634    2.847    2.994

Each gated bank's registers lie within 25 ps of each other behind their clock gate, but the banks differ by up to 0.16 ns, because the tree builder balances the gated branches against the free ones only coarsely. The spread over all registers, 0.36 ns, comes mostly from the search unit's gated branch and the free registers. The macros are clocked on average 0.15 ns after the registers, not balanced or slightly early as the specification plans. The read capture from the banks and tables has about 1 ns to spare in the plan, and the routed layout meets setup there, so the late macro clock costs no endpoint, but the tree is not balanced as planned.

Clock-pin slew
--------------

The first whole sign-off run of the routed layout passed setup, hold, slew and capacitance at every corner and mode, and failed one clock-pin slew at the typical corner:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 179.38 ps (at most 150), u_search.u_datapath.chain[11]_reg/CLK; 1 of 3917 pins over

The tree builder hung that register straight on a branch net of the search unit's gated clock (``clknet_6_32_0``) that spans 601 um with 173 fF of wire, beside four leaf buffers. A stage after the ECO (``flow/clockfix.tcl``) now reads the typical extraction of the ECO's result and gives every register clock pin over 140 ps a ``sg13g2_buf_8`` of its own beside it: two registers in run 7. Its first form inserted the buffers before starting incremental global routing, so the two new nets got no route, and sign-off's parasitics check reported them (``clockfix_net_019660``, ``clockfix_net_119661``: no parasitics). The stage now starts incremental routing ahead of the edit and stops if any connected net is left without a wire.

Sign-off
--------

``signoff run signoff/ranger.toml --record`` on the GDS after the clock-pin stage:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       22 of 22 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed, 1717 s
   SIGNOFF PASS ranger: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack is +0.142 ns at the slow corner (+1.667 typical, +2.189 fast; +1.037 ns in ``shift``), hold +0.078 ns at the fast corner in both modes, clock skew 0.340 ns, port skew 0.160 ns, clock-pin slew 135 ps at typical, IR drop 0.39%, power 34.58 mW. The flow's own final extraction gave +0.052 ns setup and +0.039 ns hold, 90 ps and 39 ps below sign-off's, so the setup figure is outside the 50 ps that the ECO stage aims for, on the safe side. The shift-mode hold exception held in this whole run. The figures are in ``runs/signoff.csv``.

What went unchecked: the kit's stricter antenna deck (``make antenna-strict``) ran on the layout before the clock-pin stage and reported four items (Ant.b at x = 397.13 um and 767.18 um), which were not analysed or protected in this run. The ratios first quoted here, 0.60 and 2.87, are the report's Metal2 fields; the cumulative ratios on which the rule fails are 200.2 and 202.5 (``009-antenna-margin.rst``). ``make signoff`` was not run from a clean checkout; the stages ran incrementally from the committed scripts.
