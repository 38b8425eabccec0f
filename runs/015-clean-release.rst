Run 15: the base revision of release 1.1 from a clean checkout
==============================================================

Run 15 is ``make signoff-base`` (8 threads) on a fresh clone of commit ed30ba7, whose flow and sign-off configuration are release 1.1's (commit 38b30fb; later commits change only documents and run records), with its own empty build folder: every stage of ``ranger`` from synthesis to GDS, the project's own checks and the whole sign-off run. It started at 23:33; the GDS was written at 01:19.

Every database it built is bit for bit run 14's (``md5sum``):

.. code-block:: text

   synth.v       493f17223d99a509f540d72967e07ea1   both   (runs 7, 13)
   place.odb     cb1415dbc4cb2309e92f6e8f1d31af5b   both   (runs 7, 13)
   grt.odb       e73a9df3e037b03ef4c8f5f1bd4a9e5a   both   (runs 7, 13)
   route.odb     ac3c2f48e8cccf7104ed15b19ad83cd5   both   (runs 7, 13)
   eco.odb       f0a1ba2d42b5fbec8f4adf6e9f6f9f1b   both   (runs 7, 13)
   clockfix.odb  20633cc09f85f0a6100576d0b72769de   both   (run 13)
   trim.odb      20633cc09f85f0a6100576d0b72769de   both   (the clock-pin stage's, unchanged)
   pinclear.odb  2f0ac4c87a3cc760c47b764a0fa0f94f   both   (run 14)
   final.def     72b387015d25ee2434ea15acdec928c0   both   (run 14)
   final.gds     64f9fe1c4eda869a5c4a5d8fcddab269   both   (run 14)

So release 1.1's ``ranger`` is what the committed flow builds from nothing at 8 threads.

The project's own checks, in the order ``make signoff-base`` runs them:

.. code-block:: text

   floorplan check passed: die 1712.34 x 1141.56 um, utilization 61.5%, scan chains of 489 and 490 flops
   SCAN FLUSH PASS 8 chains, 1470 shift cycles, seed 1
   four_state: PASS
   ranger: 0 TopMetal2 wide-metal spacing violations, 846 shapes on 134/0, 134/2, 0 wider than 5 um
   proofs: every equivalent, requirement, reached, worst and design task passes; every different and below task fails, as it must
   pin_clearance: passed, 3 clock pins

Sign-off, which ended at 01:57:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 613 s
   PASS  drc          3 of 3 items passed, 1634 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ranger: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in a clone outside the folder that holds the locked limits; the release run of run 14, on the same GDS in ``build/``, passed it. The make target ended without error.

What was not done
-----------------

- This is the base's half of ``make signoff``; ``ranger_dual``'s half from a clean checkout is run 16, unfinished.
