Run 14: two free tracks beside every clock pin, both revisions
==============================================================

Run 14 moves ``clk_reg``'s pin on both routed layouts, by a stage of its own, so that the project's clock pin clearance check (``make pin-clearance``) passes, and signs both revisions off again.

Cause
-----

``make pin-clearance`` on run 9's and run 12's pin files (run 11's record):

.. code-block:: text

   pin_clearance: clk_reg (north, Metal2): pt_out[62] at 0.480 um, under three tracks (1.440 um)
   pin_clearance: clk_reg (north, Metal2): pt_out[15] at 0.960 um, under three tracks (1.440 um)

The placement stage places every pin, fixes the clock pins where they landed, and places the other pins again outside 2 um of each clock pin (``place_pins -exclude``). The pass-through outputs are mirrored pins: each follows its input on the south edge, where ``clk_reg`` has no exclusion, so ``pt_out[62]`` and ``pt_out[15]`` took the two tracks east of it. On the west side the nearest Metal2 pin, ``pt_out[51]``, stands 12 um away.

Fix
---

The pins of ``ranger_dual`` are frozen to the base's, and a new base placement would mean both layouts anew (about ten hours of stages for ``ranger_dual`` here). The fix is therefore an ECO on the routed databases, the same in both: a stage after the trim stage (``flow/pinclear.tcl``, commit f50b871). For each clock source port, it reads the other pins on the same edge and layer; where one stands under three pitches away, it moves the clock pin to the nearest track of that layer, within the span of the edge's pins, that has three pitches clear on both sides, takes up the pin's net and routes it again (incremental global route, detailed route, antenna check and repair, the marker retries of the other ECO stages, fill). A layout whose clock pins are clear is written unchanged. The placed revision's pins stay the placed base's, so ``make dual-check-floorplan`` now compares the placed revision with ``build/ranger/place.odb`` (commit 3b11ac4); the final revision is compared with the final base, by ``make dual-check-final`` and by sign-off's frozen check.

Its report, alike on both revisions (``pinclear.rpt``):

.. code-block:: text

   clk_core west Metal3: clear at 905.520 um
   clk_bus south Metal2: clear at 822.720 um
   clk_reg north Metal2: pt_out[15] at 0.960 um, under three tracks (1.440 um)
   clk_reg north Metal2: pt_out[62] at 0.480 um, under three tracks (1.440 um)
   clk_reg north Metal2: moved from 888.000 to 887.040 um

One net, ``clk_reg`` from the pin to ``clkbuf_0_clk_reg`` (110 um south), was routed again. The router's counts over its passes: 85, 83, 83, 5, 5, 0 on ``ranger`` and 73, 61, 61, 11, 11, 0 on ``ranger_dual``; no antenna violation, no router marker left (``pinclear_drc.rpt`` empty on both), so neither the antenna repair nor the marker retries ran. The stage took 10 minutes on each (8 threads). ``ranger_dual``'s two double-spacing markers at the ``clk_reg`` pin (run 12) are gone with it.

The runs
--------

- ``ranger``: the clone of run 13 (its databases from synthesis to trim are run 13's, built at commits 70edb36 to f74918e), brought to commit f50b871; ``make gds`` reran only the new stage, the final stage and the GDS. Then ``make signoff-base`` there (commit f50b871, 8 threads).
- ``ranger_dual``: ``make dual-gds`` in ``build/`` on run 12's trim database (commit f50b871), which reran the same three; then ``make dual-signoff`` (commit 3b11ac4). ``build/ranger`` held copies of the clone's base databases for the frozen comparison and the pin files (``final.odb`` checksums equal).

The final stage's summary of ``ranger`` against run 9's changed only in two hold figures at the slow corner (``clk_core`` 0.299 to 0.298 ns, ``clk_reg`` 0.414 to 0.415 ns).

Own checks
----------

.. code-block:: text

   ranger       floorplan check passed: die 1712.34 x 1141.56 um, utilization 61.5%, scan chains of 489 and 490 flops
                SCAN FLUSH PASS 8 chains, 1470 shift cycles, seed 1
                four_state: PASS
                ranger: 0 TopMetal2 wide-metal spacing violations, 846 shapes on 134/0, 134/2, 0 wider than 5 um
                proofs: every equivalent and requirement task passes, every different and below task fails as it must
                pin_clearance: passed, 3 clock pins
   ranger_dual  frozen floorplan compared: 11 macros and 384 ports
                floorplan check passed: die 1712.34 x 1141.56 um, utilization 67.6%, scan chains of 567 flops
                SCAN FLUSH PASS 8 chains, 1701 shift cycles, seed 1
                four_state: PASS
                ranger: 0 TopMetal2 wide-metal spacing violations, 846 shapes on 134/0, 134/2, 0 wider than 5 um
                pass 383 lines alike in build/ranger/pins.txt and build/ranger_dual/pins.txt
                pin_clearance: passed, 3 clock pins

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ranger: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ranger_dual: 31 passed; not applicable: rebuilt, levels, faults

``lock`` is not applicable in the clone, which lies outside the folder that holds the locked limits; the release run below, in ``build/``, includes it. Sign-off's figures equal run 11's and run 12's to the precision the README gives:

.. list-table::
   :header-rows: 1

   * - figure
     - ``ranger``
     - ``ranger_dual``
   * - setup, slow (``func``)
     - +0.044 ns
     - +0.018 ns
   * - setup, typical / fast / ``shift`` slow
     - +1.665 / +2.188 / +1.025 ns
     - +1.609 / +2.152 / +0.749 ns
   * - hold, fast (``func`` / ``shift``)
     - +0.039 / +0.039 ns
     - +0.042 / +0.048 ns
   * - clock skew, port skew, clock-pin slew
     - 0.340 ns, 0.160 ns, 139 ps
     - 0.492 ns, 0.256 ns, 132 ps
   * - IR drop, power
     - 0.39% (4.2 mV), 34.75 mW
     - 0.69% (7.4 mV), 35.33 mW
   * - DRC, router check
     - 0, 0
     - 0, 0

The record check passed on both against ``runs/signoff.csv``, which keeps the figures recorded in runs 11 and 12 (all within the check's 2%; ``ranger_dual``'s hold slack reads 0.042052 ns here against 0.042063 recorded).

``ranger_dual``'s clock skew
----------------------------

Sign-off gives ``ranger_dual`` 0.492 ns of clock skew against the base's 0.340 ns. ``scripts/clock_arrivals.tcl`` on both final layouts of this run (slow corner, ``final_slow.spef``, arrival at each ``clk_core`` register and macro clock pin):

.. code-block:: text

                            ranger                        ranger_dual
   branch                   pins    min    mean   max     pins    min    mean   max
   free registers           1226   2.671  2.839  2.918    1234   2.703  2.876  3.031
   macro clock pins           19   2.891  2.996  3.111      19   2.868  3.053  3.317
   u_bank[0] registers       117   2.960  2.967  2.973     117   3.120  3.131  3.137
   u_bank[1] registers       117   2.953  2.966  2.981     117   3.095  3.100  3.108
   u_bank[2] registers       117   2.914  2.926  2.939     117   2.780  2.801  2.816
   u_bank[3] registers       117   2.827  2.840  2.850     117   2.842  2.855  2.870
   u_bank[4] registers       117   2.966  2.976  2.983     117   2.890  2.907  2.917
   u_bank[5] registers       117   2.947  2.958  2.993     117   2.854  2.866  2.893
   u_bank[6] registers       117   2.801  2.817  2.825     117   2.829  2.849  2.875
   u_bank[7] registers       117   2.803  2.822  2.835     117   2.801  2.813  2.832
   u_search registers       1548   2.633  2.816  2.990    2162   2.616  2.825  3.064
   all registers            3710   2.633  2.847  2.993    4332   2.616  2.859  3.137

The wider spread comes from banks 0 and 1, whose registers arrive 0.19 to 0.34 ns after those of banks 2 to 7, and from the search unit's larger gated branch (2,162 registers with dual return, spread 0.45 ns). Traced from one register of each bank back to the port (a throwaway OpenROAD script over the same files, not committed): the west half of the top tree, which feeds banks 0 and 1, starts with a chain of nine ``sg13g2_buf_16`` balancing buffers beside the root (``delaybuf_81`` to ``delaybuf_89``, 0.92 ns from 0.52 to 1.44 ns) and two more on the way west; banks 0 and 1 reach their clock gates at 2.53 and 2.50 ns against 2.21 and 2.25 ns for banks 2 and 7, and their gated trees have one level more (a splitting buffer). Which sinks the tree builder balanced the west half against was not traced. Sign-off's clock checks pass the revision. As in the base, the macros are clocked after the registers on average (3.053 against 2.859 ns mean), not balanced or slightly early as the specification plans; this run does not change the tree.

Release
-------

``signoff run --release`` on both layouts in ``build/`` (commit 38b30fb, ``-j 8``), where the locked limits are in reach:

.. code-block:: text

   SIGNOFF PASS ranger: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ranger_dual: 31 passed; not applicable: rebuilt, levels, faults

Both with the note ``the kit's extra rules were not run: this is a release of over 10,000 cells``. Release 1.1 is declared on these results (README).

Stricter antenna deck
---------------------

``make antenna-strict`` (8 threads, 15 and 13 minutes) on both GDS files of this run, ``ANTENNA_DIR=build/antenna_dual`` for ``ranger_dual``: ``antenna items 0`` on both.

What was not done
-----------------

- The placement's exclusion still does not bind mirrored pins: a fresh placement puts ``clk_reg`` beside the pass-through outputs again, and the new stage moves it after routing. Fixing the cause in ``flow/place.tcl`` changes the base's placement and every stage after it in both revisions.
- ``make signoff`` for ``ranger_dual`` from a clean checkout: see run 16 (unfinished); run 15 rebuilt this run's base from a fresh clone bit for bit.
