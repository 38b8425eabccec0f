Run 18: both revisions from one make signoff, and release 1.2
==============================================================

Run 18 has three parts: ``make THREADS=8 signoff`` over both revisions in one clone at commit 993671b, the hand-off views and pin files of run 17's ``ranger_dual`` layout, and ``signoff run --release`` on both revisions' layouts.

make signoff in one clone
-------------------------

The clone is run 13's, a fresh clone of commit 70edb36 whose build folder began empty: runs 13 and 14 built ``ranger`` in it, runs 16 and 17 ``ranger_dual`` (``build/ranger_dual`` empty at the start of run 16). It was brought from commit 926bdbf (run 17) to 993671b, whose flow differs in ``flow/place.tcl`` and ``flow/stage_report.tcl`` (commit 9d69f89: the stage reports name the path-delay group correctly), and ``make THREADS=8 signoff`` started at 08:39.

Make reran the stages whose inputs' content had changed, for each revision: placement, the tie and port buffering stage, the clock trees, global route, the trim stage, the final stage and the GDS stream. The routing, ECO, clock-pin and clock-pin clearance stages do not read the report script, and their inputs came out unchanged, so they were not run. Every database and GDS that make wrote is bit for bit the one it replaced (``md5sum`` before and after):

.. code-block:: text

                 ranger                             ranger_dual
   place.odb     cb1415dbc4cb2309e92f6e8f1d31af5b   a5ff80bed19eac6c3e0371dafc48c078
   resize.odb    2ec295b5c13880ee597031b6a06e7bae   69e67de91b6ad50c2964312a3589a4a9
   cts.odb       29c0cd8d67e5d62d13f63299d9540e1d   8d86105a875b68c4fb54986175beec49
   grt.odb       e73a9df3e037b03ef4c8f5f1bd4a9e5a   df840995202513598702dcd032b41c34
   trim.odb      20633cc09f85f0a6100576d0b72769de   5e690f060637fb7eabde9aabdbc79554
   final.odb     2f0ac4c87a3cc760c47b764a0fa0f94f   3f0d5247d1bc6620e573906f643d96dd
   final.gds     64f9fe1c4eda869a5c4a5d8fcddab269   aee81b08bf34a97d0e1bbf1aaebc041a

The own checks of the base's half, all passed:

.. code-block:: text

   floorplan check passed: die 1712.34 x 1141.56 um, utilization 61.5%, scan chains of 489 and 490 flops
   SCAN FLUSH PASS 8 chains, 1470 shift cycles, seed 1
   four_state: PASS
   ranger: 0 TopMetal2 wide-metal spacing violations, 846 shapes on 134/0, 134/2, 0 wider than 5 um
   all proofs passed
   pin_clearance: passed, 3 clock pins

and its sign-off run:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 824 s
   PASS  drc          3 of 3 items passed, 1500 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ranger: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``ranger_dual``'s half followed: its stages (09:33 to 09:46), the own checks, all passed,

.. code-block:: text

   frozen floorplan compared: 11 macros and 384 ports
   floorplan check passed: die 1712.34 x 1141.56 um, utilization 67.6%, scan chains of 567 flops
   SCAN FLUSH PASS 8 chains, 1701 shift cycles, seed 1
   four_state: PASS
   ranger: 0 TopMetal2 wide-metal spacing violations, 846 shapes on 134/0, 134/2, 0 wider than 5 um
   pass 383 lines alike in build/ranger/pins.txt and build/ranger_dual/pins.txt
   pin_clearance: passed, 3 clock pins

and its sign-off run, whose record check compared the layout's figures with those recorded in run 17:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 190 s
   PASS  mutants      2 of 2 items passed, 896 s
   PASS  drc          3 of 3 items passed, 1619 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ranger_dual: 30 passed; not applicable: lock, rebuilt, levels, faults

``make signoff`` ended at 10:19 without error. ``lock`` is not applicable in the clone, which lies outside the folder that holds the locked limits; the release runs below passed it.

Release
-------

``signoff run --release`` ran in ``build/`` of the project at commit 993671b (``-j 6`` each, beside the clone's run). ``build/ranger`` holds run 14's layout, whose ``final.odb`` and ``final.gds`` have the checksums above, and ``build/ranger_dual`` was given run 17's databases from the clone (the same checksums), in place of run 14's:

.. code-block:: text

   SIGNOFF PASS ranger_dual: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ranger: 30 passed; not applicable: frozen, rebuilt, levels, faults

``ranger_dual``'s run (08:39 to 09:00) passed ``lock``, ``frozen`` (start at the base's final database; ports, pins, pin order and outline kept) and ``record`` (19 of 19 against run 17's figures) among the others; the base's (09:03 to 09:18) passed ``lock`` and ``record`` (17 of 17). Both note that the kit's extra DRC rules were not run at over 10,000 cells. Release 1.2 is declared on these results (README).

``ranger_dual``'s release figures: setup +0.021 ns (slow), hold +0.044 ns (fast), power 35.016 mW, wire length 2,549,490 um, cell area 704,147 um2, 27,974 timed endpoints, mutants 29 of 30 and 19 of 20 (the survivors are the base's write-event reset and table-word mutants), coverage 100% of lines and 99.7% of branches, latency 4,860 and 5,068 cycles.

Views and pin files
-------------------

``make views-one VIEW_BUILD=build/ranger_dual VIEW_NAME=ranger_dual`` on run 17's layout wrote every view, read the LEF and the three Liberty files back without a warning, and passed the corner comparison of the timing models:

.. code-block:: text

   views ranger: 384 ports, 43461 cells and macros, 39862 fill, decap and diode cells
   model corners: 456 clock-to-output tables, fast < typical < slow in each; highest fast/slow ratio at the smallest load 0.463

``make dual-pins``: ``pass 383 lines alike in build/ranger/pins.txt and build/ranger_dual/pins.txt``. The pin file of run 17's ``ranger_dual`` is line for line that of run 14's (``diff``), so release 1.2's pin files are release 1.1's. The insertion delays of the new models and the cells at the pins are in the integration notes.

``scripts/clock_arrivals.tcl`` on run 17's ``ranger_dual`` (slow corner, ``final_slow.spef``):

.. code-block:: text

   branch                   pins      min     mean      max
   free registers           1234    2.673    2.868    2.998
   macro clock pins           19    2.824    3.007    3.253
   u_bank[0] registers       117    3.031    3.036    3.042
   u_bank[1] registers       117    3.000    3.007    3.015
   u_bank[2] registers       117    2.837    2.851    2.876
   u_bank[3] registers       117    2.908    2.920    2.931
   u_bank[4] registers       117    2.775    2.786    2.797
   u_bank[5] registers       117    2.757    2.767    2.792
   u_bank[6] registers       117    2.902    2.916    2.930
   u_bank[7] registers       117    2.825    2.835    2.850
   u_search registers       2162    2.603    2.792    2.955
   all registers            4332    2.603    2.835    3.042

Sign-off's clock skew is 0.415 ns (run 14's layout: 0.492 ns) and its port skew 0.190 ns (0.256 ns). Banks 0 and 1 are still the latest, now 0.09 to 0.27 ns after banks 2 to 7, and the search unit's gated branch spreads 0.35 ns (0.45 ns). As before, the macros are clocked after the registers on average (3.007 against 2.835 ns mean). The capture clock paths of one register in bank 0 and one in bank 2 (``report_checks -format full_clock_expanded`` at the slow corner, in a throwaway OpenROAD session over ``final.odb`` and ``final_slow.spef``, not committed) show a chain of ``sg13g2_buf_16`` balancing buffers under each half of the root: ten in the west half ahead of bank 0 (``delaybuf_74`` to ``delaybuf_83``, the last two 0.16 and 0.17 ns each), nine in the east half ahead of bank 2 (``delaybuf_84`` to ``delaybuf_92``). The leaf buffer ahead of bank 0's clock gate switches 0.23 ns after that ahead of bank 2's (1.964 against 1.732 ns from the clock edge, with 0.244 ns of port latency), and bank 0's gated tree, with one level fewer, takes back 0.06 ns of it. Why the tree builder's balance ends so far apart on the extracted wires was not traced.

``runs/layout_dual.png`` is drawn again from run 17's ``final.def`` by ``scripts/layout_picture.py``.

What was not done
-----------------

- The clone's build folder was not empty at the start of run 18: its databases come from runs 13 to 17 of the committed flow in the same clone, whose build folder began empty in run 13, and make reran each stage whose inputs had changed. A ``make signoff`` of both revisions from an empty build folder would take about eight hours at 8 threads (run 13 took 2.5 hours, run 17 5 hours from placement on), longer than a working session, and has not been run in one piece.
- The release runs read ``build/`` of the project, not the clone; their layouts have the clone's checksums.
- The ECO stage's stamp left out the report script, so the ECO reports of both revisions carried the old label in this run; run 19 ran the stage again under a completed stamp.
