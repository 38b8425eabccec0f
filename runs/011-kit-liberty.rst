Run 11: sign-off on the kit's Liberty, and the clock pin clearance
==================================================================

Run 11 is no new layout. It is run 9's routed ``ranger`` (``build/ranger/final.odb`` and ``final.gds`` of commit 1bc64a6's clock-pin stage, 8 threads) judged again by sign-off after a change to the sign-off configuration (commit 112e6bf), and a new check of the project's own on its pin file (commit c185c01).

The gap between the flow's slack and sign-off's
-----------------------------------------------

Run 9's flow reported +0.044 ns of setup slack at the slow corner and +0.039 ns of hold slack at the fast one (``final_summary.rpt``); sign-off gave +0.138 and +0.078 ns. The ECO stage aims at 50 ps of sign-off's figure. What was compared:

- the parasitics: sign-off's slow SPEF (``parasitics/slow_1p08V_125C.spef``) and the flow's ``final_slow.spef`` are equal except for their four header lines (``cmp``), both with ``*C_UNIT 1.12 PF``;
- the worst path of the flow, ``u_search.reflecting_reg`` to ``u_search.u_datapath.band[0].digits[5]_reg``: the same cells, loads and clock buffers in both reports, but the flow's data path from the clock pin is 7.397 ns against sign-off's 7.300 ns, about 1.3% longer, every stage a little slower (``_43783_``: 1.871 against 1.855 ns at the same 0.178 pF);
- the libraries: sign-off reads the standard cells from the flow platform's copy, revision 0.1.3 (June 2025); the flow reads the kit's own files, revision 0.1.4 (November 2025), whose input pins carry capacitance ranges (``rise_capacitance_range (0.00238449, 0.00269146)`` where 0.1.3 has one value).

One OpenSTA session at the slow corner, run 9's database and the flow's slow SPEF, read each library in turn:

.. code-block:: text

   kit 0.1.4       u_search.u_datapath.band[0].digits[5]_reg/D    slack 0.04
   platform 0.1.3  u_pileup.recip_data[10]_reg/D                  slack 0.14

The whole gap is the library revision. ``signoff/ranger.toml`` and ``signoff/ranger_dual.toml`` now name the kit's Liberty for each of the three corners (``[[corner]] lib``), so that sign-off judges the layout against the files that the flow closes on. The macros' Liberty is unchanged (the kit's, in both).

Sign-off of run 9 on the kit's Liberty
--------------------------------------

``signoff run signoff/ranger.toml --only timing`` first, then the whole run with ``--record`` (``-j 6``), then once more without it:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       22 of 22 items passed
   SIGNOFF PASS ranger: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   ...
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ranger: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 9, platform Liberty 0.1.3
     - run 11, kit Liberty 0.1.4
     - flow's final extraction
   * - setup, slow, ``func``
     - +0.138 ns
     - +0.044 ns
     - +0.044 ns
   * - setup, typical / fast / ``shift`` slow
     - +1.667 / +2.189 / +1.060 ns
     - +1.665 / +2.188 / +1.025 ns
     - not read
   * - hold, fast, both modes
     - +0.078 ns
     - +0.039 ns
     - +0.039 ns
   * - clock skew, port skew
     - 0.340, 0.160 ns
     - 0.340, 0.160 ns
     -
   * - clock-pin slew at typical
     - 135 ps
     - 139 ps
     -
   * - IR drop, power
     - 0.39%, 34.58 mW
     - 0.39%, 34.75 mW
     -

The flow's final slack now lies within a picosecond of sign-off's at both corners. ``runs/signoff.csv`` holds the new figures.

Clock pin clearance
-------------------

Found in run 5: the clock roots are routed with double spacing, so each clock pin needs two free tracks on either side. The placement (``flow/place.tcl``) fixes the clock pins and places the others again outside 2 um of them. ``scripts/pin_clearance.py`` (``make pin-clearance``) now checks the result on the final pin file: another pin on the clock pin's layer and edge closer than three pitches fails.

.. code-block:: text

   pin_clearance: clk_core (west, Metal3): no pin within three tracks (1.260 um)
   pin_clearance: clk_bus (south, Metal2): no pin within three tracks (1.440 um)
   pin_clearance: clk_reg (north, Metal2): pt_out[62] at 0.480 um, under three tracks (1.440 um)
   pin_clearance: clk_reg (north, Metal2): pt_out[15] at 0.960 um, under three tracks (1.440 um)
   pin_clearance: 1 of 3 clock pins without two free tracks beside them

The pass-through outputs are placed by their mirror constraint above their inputs on the south edge, which the north edge's exclusion does not bind. Run 9's router found a clean way out of the ``clk_reg`` pin (west along the edge on Metal2, then down); ``ranger_dual``'s did not (run 12). The pins are frozen for both revisions, so the item stays in ``signoff/pending`` as ``clock_pin_clearance``; moving the pins needs a new placement of the base and a new layout of both revisions. ``make pin-clearance-fault``, part of ``make ci``, shows the check passing one case of its own (``tests/cases/pins_clock_clear.txt``) and failing another with a Metal3 pin two tracks from a clock (``tests/cases/pins_clock_crowded.txt``).

What else was run, and what was not
-----------------------------------

- Nothing was rebuilt: the layout is run 9's. ``signoff run signoff/ranger.toml --release`` on it with the kit's Liberty gave ``SIGNOFF PASS ranger: 30 passed; not applicable: frozen, rebuilt, levels, faults`` (record among them; the kit's extra DRC rules left out at over 10,000 cells).
- The clock pin clearance was not mended.
