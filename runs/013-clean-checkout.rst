Run 13: the base revision from a clean checkout
===============================================

Run 13 is ``make signoff-base`` (8 threads) on a fresh clone of commit 70edb36 with its own empty build folder: every stage of ``ranger`` from synthesis to GDS, the project's own checks and the whole sign-off run. It started at 16:25 and the GDS was written at 18:13; the checks, the proofs and sign-off ended at 18:57.

Every database that it built is bit for bit the one that the incremental runs built in ``build/ranger`` (``md5sum``):

.. code-block:: text

   synth.v     493f17223d99a509f540d72967e07ea1   both
   place.odb   cb1415dbc4cb2309e92f6e8f1d31af5b   both   (run 7)
   grt.odb     e73a9df3e037b03ef4c8f5f1bd4a9e5a   both   (run 7)
   route.odb   ac3c2f48e8cccf7104ed15b19ad83cd5   both   (run 7)
   eco.odb     f0a1ba2d42b5fbec8f4adf6e9f6f9f1b   both   (run 7)
   final.def   a33f440c566c2fa09565bd22c4c7dcb1   both   (run 9)
   final.gds   13cc936bc5ad182a3ca691cc380a2d53   both   (run 9)

So run 9's layout is what the committed flow builds from nothing at 8 threads. The ECO stage ran its one round (the base's reports have no router marker, so the marker rerouting of commit a643033 did nothing) and the clock-pin stage gave two clock pins buffers and 24 antenna-margin diodes, as in run 9.

The project's own checks, in the order ``make signoff-base`` runs them: check-final (utilization 61.5%), scan flush (8 chains of 489 and 490 flops, ``SCAN FLUSH PASS``), four-state (``PASS``), TopMetal2 spacing (0 violations, no shape wider than 5 um) and the proofs (every ``equivalent`` and ``requirement`` task passes, every ``different`` and ``below`` task fails as it must). Sign-off, on the kit's Liberty (commit 112e6bf):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 237 s
   PASS  routing      6 of 6 items passed, 473 s
   PASS  lvs          12 of 12 items passed, 656 s
   PASS  drc          3 of 3 items passed, 1617 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ranger: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The ``lock`` check was not applicable in the clone, which lies outside the folder that holds the locked limits; it passed in the runs of ``build/ranger`` (run 11).

Commit 70edb36 precedes the clock pin check (c185c01), which ``make signoff-base`` now also runs and which fails on this layout (``clock_pin_clearance`` in ``signoff/pending``), and the trim stage (9a04e49). The same clone, brought to commit 9a04e49, reran only the trim, final and GDS stages, as their inputs changed and nothing before them did. The trim stage found timing met and wrote the database unchanged (``trim: timing met, database unchanged``), and ``final.def`` and ``final.gds`` came out with the same checksums as above. Brought to commit f74918e, whose trim stage differs only where timing is missed, it reran the trim stage, whose database was byte for byte the one before, so make reran nothing after it.

What was not done
-----------------

- ``make signoff`` (both revisions) was not run from a clean checkout: ``ranger_dual``'s stages take about ten hours here (its ECO rounds one to three hours each), more than a session holds. Only the base's ``make signoff-base`` was.
- The clean run's sign-off predates the clock pin check; ``make pin-clearance`` on the same pin file fails (``signoff/pending``).
