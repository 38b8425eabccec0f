Run 19: the ECO stage again, under its completed stamp
======================================================

The ECO stage sources ``flow/stage_report.tcl``, which writes its timing summaries, but its stamp left that file out. Commit 9d69f89 changed the file (the summaries had read the recovery checks' group under the label ``path delay``), and the stage did not run again, so the ECO reports of both revisions' released layouts kept the old label. Commit b6d7ec3 adds the file to the stamp, and ``make stamp-inputs`` (``scripts/stamp_inputs.py``, run first by ``make ci``) now follows each stage script's sourced and executed flow files and fails on any that the stage's stamp leaves out; on the Makefile before that commit it fails on the ECO stage alone:

.. code-block:: text

   stamp_inputs: FAIL stage eco reads flow/stage_report.tcl, which its stamp leaves out

On the fixed Makefile it passes (12 stages, 53 files read and stamped).

Run 19 is ``make THREADS=8 gds`` and ``make THREADS=8 dual-gds``, side by side, in run 18's clone brought to commit b6d7ec3, from 10:21. Only the ECO stage of each revision ran.

The base's ECO stage took 20 minutes (one round), ``ranger_dual``'s 73 minutes (two rounds). Each wrote its round databases and ``eco.odb`` bit for bit as before (``md5sum``: ``ranger`` eco.odb f0a1ba2d42b5fbec8f4adf6e9f6f9f1b, ``ranger_dual`` eco_round1.odb ddd15d952ff5eea717ad7f6e533362c5, eco.odb d76b03bc63e7cdd49328e28e92629536), so the clock-pin stage's stamp was unchanged and make ran nothing after it; every database and both GDS files kept run 18's checksums. The reports differ from the old ones only in the path-delay lines, now split from the recovery checks' group; ``ranger_dual``'s ``eco_summary.rpt``:

.. code-block:: text

   old                                   new
   slow setup path delay    0.468 ns     slow setup path delay    3.698 ns
                                         slow setup asynchronous    0.468 ns
   slow hold  path delay    0.871 ns     slow hold  asynchronous    0.871 ns
   fast setup path delay    5.110 ns     fast setup path delay    6.459 ns
                                         fast setup asynchronous    5.110 ns
   fast hold  path delay    0.309 ns     fast hold  asynchronous    0.309 ns

and the base's: ``path delay`` setup +4.484 ns slow and +6.701 ns fast, the recovery group +0.473 and +4.555 ns, its removal +0.985 and +0.341 ns. The path-delay group, the paths under the functional SDC's ``set_max_delay`` (reset inputs, the register port's crossings and the scan lockup latches), gives no hold line: the timer returned no hold path for it.

What was not done
-----------------

- No sign-off run was made on run 19's databases, since they are bit for bit those of run 18, which sign-off passed.
