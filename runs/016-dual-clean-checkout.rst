Run 16: ``ranger_dual`` from a clean checkout, unfinished
=========================================================

Run 16 is ``make dual-gds`` (8 threads) in the clone of run 13, whose base databases are a clean checkout's (run 13), brought to commit 40a048c, with an empty ``build/ranger_dual``: every stage of ``ranger_dual`` from the patched sources on. It started at 21:17. The clone was brought to commit f50b871 at 21:19, which adds the clock-pin clearance stage after the trim stage and changes none of the stages before it; the make process already running had read the Makefile of 40a048c, so it could not have run the new stage, and it had not reached the trim stage when this record was written.

Every database it finished is bit for bit the one in ``build/ranger_dual`` that runs 8 and 10 built stage by stage (``md5sum``):

.. code-block:: text

   synth.v     1c24ac053f4f5ea06364dfb0a9af992a   both   (run 8)
   place.odb   1abf7f0005bb3cc0c403ca0e544a691e   both   (run 8)
   resize.odb  d7a03556f758d4c402885cf77d856c11   both   (run 8)
   cts.odb     18af7be2eef06e7698bafc19ee1f3fb9   both   (run 8)
   grt.odb     3bede030a47d6048115345a21dc3f746   both   (run 8)
   route.odb   c4ab3d09523274ac883877c604c08c11   both   (run 8)

The ECO stage's reading of the routed database's extraction equals the one in ``build/ranger_dual`` (``eco_before.rpt`` alike: ``clk_core`` -1.233 ns at slow), and its first round started at 22:29.

At 02:10, when this record was written, the first round was in the second of its router-marker retries (the route after its antenna repair left markers naming 14 nets, the first retry 15); no round database had been written. The round procedure now includes those retries (commit a643033), which run 10's first round did not have, so this round's database need not equal run 10's even though the round's edits start from the same database.

Stopped
-------

The stop of the session ended the first round. In the next session the clone was brought to commit bd79f97 and ``make THREADS=8 dual-signoff`` started the ECO stage again from ``route.odb`` at 02:39 (no round database had been written). Its extraction again equalled run 8's. It was stopped at 03:05, in its first round, because commit 926bdbf places the revision anew (run 17), which makes every database from placement on out of date.

What was not done
-----------------

- The run did not finish: the ECO stage's rounds, the clock-pin, trim and clock-pin clearance stages, the final stage, the GDS, the own checks and sign-off of ``ranger_dual`` from a clean checkout are still to run. Run 17 carries on in the same clone from a new placement.
- So ``make signoff`` for both revisions from one clean checkout is still not shown. ``ranger_dual``'s released layout is run 14's, whose ECO rounds were built over runs 10 and 12 (round 2 resumed from run 10's round-1 database).
