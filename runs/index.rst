Runs
====

Each row is one run of the flow. Slack is setup slack of ``clk_core`` at the slow corner with 5% derates and 0.25 ns uncertainty. Runs 1 to 3 read it after a trial ``repair_design`` on the globally placed design, run 4 after the clock tree, and runs 5, 7, 9, 11 to 15, 17 and 18 from the sign-off command on the extracted layout (from run 11 on with the kit's Liberty, the earlier ones with the flow platform's older copy). From run 6 on, TNS is read in the same analysis as WNS. Area is the die.

.. list-table::
   :header-rows: 1

   * - run
     - commit of the RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - die (um)
     - record
   * - 1
     - ``TAPS`` = 12, first full RTL
     - global placement
     - -6.488
     - not read
     - not run
     - not run
     - not run
     - 1,718.0 x 1,145.3
     - ``001-first-placement.rst``
   * - 2
     - ``TAPS`` = 10, search unit and result buffer pipelined
     - global placement
     - -0.419
     - not read
     - not run
     - not run
     - not run
     - 1,712.3 x 1,141.6
     - ``002-search-pipeline.rst``

   * - 3
     - weight writes by constant selects (commit 2a14148), a clean clone as in CI
     - global placement
     - +0.066
     - not read
     - not run
     - not run
     - not run
     - 1,712.3 x 1,141.6
     - below
   * - 4
     - as run 3 (commit 3f11784 for the flow)
     - global route, stopped
     - +0.117 (after the tree)
     - 0
     - +0.070 (fast)
     - 2,095
     - not run
     - 1,712.3 x 1,141.6
     - ``004-east-corners.rst``
   * - 5
     - RTL frozen, as run 3 (flow of commit 118d7ef)
     - GDS and a whole sign-off run
     - -6.839
     - -411.7
     - +0.065 in ``func``; -1.185 in ``shift``, met after the shift SDC fix
     - 0
     - clean
     - 1,712.3 x 1,141.6
     - ``005-first-layout.rst``
   * - 6
     - no layout: wire values fitted to run 5's extraction (flow of commit f5f8c94)
     - 
     - -6.963 extracted, -6.710 estimated on run 5's layout
     - -519.3 extracted
     - 
     - 
     - 
     - 
     - ``006-wire-correlation.rst``
   * - 7
     - RTL frozen, flow of commit e8617f7, 8 threads
     - GDS and a whole sign-off run
     - +0.142
     - 0
     - +0.078 (fast, both modes)
     - 0
     - clean
     - 1,712.3 x 1,141.6
     - ``007-correlated-layout.rst``
   * - 8
     - ``ranger_dual`` (``eco/dual_return``), flow of commit c284b04, 8 threads
     - ECO stage, stopped
     - -1.233 extracted before the ECO
     - -33.6
     - -0.188 (fast)
     - 0
     - not run
     - 1,712.3 x 1,141.6
     - ``008-dual-layout.rst``
   * - 9
     - RTL frozen, run 7's ECO database, clock-pin stage and GDS of commit 1bc64a6, 8 threads
     - GDS and a whole sign-off run
     - +0.138
     - 0
     - +0.078 (fast, both modes)
     - 0
     - clean
     - 1,712.3 x 1,141.6
     - ``009-antenna-margin.rst``
   * - 10
     - ``ranger_dual``, run 8's routed database, ECO stage of commit 09326fb, 8 threads
     - ECO stage; clock-pin stage not finished
     - -0.192 extracted after the ECO
     - -0.434
     - +0.041 (fast)
     - 0
     - not run; 10 router markers
     - 1,712.3 x 1,141.6
     - ``010-dual-eco.rst``
   * - 11
     - ``ranger``, run 9's layout judged on the kit's Liberty (configuration of commit 112e6bf)
     - whole sign-off run, ``--record``
     - +0.044
     - 0
     - +0.039 (fast, both modes)
     - 0
     - clean
     - 1,712.3 x 1,141.6
     - ``011-kit-liberty.rst``
   * - 12
     - ``ranger_dual``, run 10's first ECO round, rounds 2 and 3, clock-pin and trim stages of commits a643033 to f74918e, 8 threads
     - GDS and a whole sign-off run
     - +0.018
     - 0
     - +0.042 (fast)
     - 0
     - clean (router report: 2 double-spacing markers)
     - 1,712.3 x 1,141.6
     - ``012-dual-closure.rst``
   * - 13
     - ``ranger``, ``make signoff-base`` on a fresh clone of commit 70edb36, 8 threads
     - every stage, own checks, whole sign-off run
     - +0.044
     - 0
     - +0.039 (fast, both modes)
     - 0
     - clean
     - 1,712.3 x 1,141.6
     - ``013-clean-checkout.rst``
   * - 14
     - ``ranger`` (run 13's clone) and ``ranger_dual`` (run 12's trim database), clock-pin clearance stage of commit f50b871, 8 threads
     - GDS, own checks and a whole sign-off run of each
     - +0.044 / +0.018
     - 0 / 0
     - +0.039 (fast, both modes) / +0.042 (fast)
     - 0
     - clean, no router marker
     - 1,712.3 x 1,141.6
     - ``014-clock-pin-clearance.rst``
   * - 15
     - ``ranger``, ``make signoff-base`` on a fresh clone of commit ed30ba7 (release 1.1's flow), 8 threads
     - every stage, own checks, whole sign-off run
     - +0.044
     - 0
     - +0.039 (fast, both modes)
     - 0
     - clean, no router marker
     - 1,712.3 x 1,141.6
     - ``015-clean-release.rst``
   * - 16
     - ``ranger_dual``, ``make dual-gds`` in run 13's clone from an empty build folder, 8 threads
     - ECO stage's first round (stopped, superseded by run 17)
     - not reached
     - not reached
     - not reached
     - 0 (global route, as run 8)
     - not reached
     - 1,712.3 x 1,141.6
     - ``016-dual-clean-checkout.rst``
   * - 17
     - ``ranger_dual`` placed without pin-density inflation (commit 926bdbf), ``make dual-signoff`` in run 13's clone, 8 threads
     - every stage, own checks, whole sign-off run (record failed on moved figures; PASS with ``--record``)
     - +0.021
     - 0
     - +0.044 (fast)
     - 0
     - clean, no router marker
     - 1,712.3 x 1,141.6
     - ``017-dual-placement-density.rst``
   * - 18
     - both revisions, ``make signoff`` in run 13's clone at commit 993671b, 8 threads; ``signoff run --release`` on both (release 1.2)
     - stages whose inputs changed (every database the same), own checks, whole sign-off runs, release runs, ``ranger_dual``'s views
     - +0.044 / +0.021
     - 0 / 0
     - +0.039 (fast, both modes) / +0.044 (fast, both modes)
     - 0
     - clean, no router marker
     - 1,712.3 x 1,141.6
     - ``018-release-1.2.rst``
   * - 19
     - both revisions, ``make gds`` and ``make dual-gds`` in run 18's clone at commit b6d7ec3, 8 threads
     - ECO stage of each (every database the same as run 18's)
     - +0.044 / +0.021 (run 18)
     - 0 / 0
     - +0.039 / +0.044 (run 18)
     - 0
     - clean, no router marker (run 18)
     - 1,712.3 x 1,141.6
     - ``019-eco-stamp.rst``
   * - 20
     - both revisions of release 1.2 (commit 993671b), copies of run 18's final databases, clock scripts of commit c2e8d20, 4 threads
     - views of both revisions and the clock trees measured (``make clock-check``, 9 targets missed)
     - +0.044 / +0.021 (run 18)
     - 0 / 0
     - +0.039 / +0.044 (run 18)
     - 0
     - clean, no router marker (run 18)
     - 1,712.3 x 1,141.6
     - ``020-clock-baseline.rst``

   * - 21
     - both revisions, ``make signoff`` in a fresh clone, flow of commits 78941e1 to 8e82820 (``runs/021-clock-structure.rst``), 8 threads
     - ``ranger``: GDS, own checks and sign-off (28 passed, ``record`` failed on the moved figures); ``ranger_dual``: trim stage, stopped on a router connectivity break
     - +0.020 / -0.087 (trim stage's extraction)
     - 0 / (not read)
     - +0.047 (fast, ``func``) / -0.077 (fast, before trim)
     - 0
     - 0 router markers after detailed routing (both)
     - 1,712.3 x 1,141.6
     - ``021-clock-structure.rst``
   * - 22
     - both revisions, ``make signoff`` in a fresh clone, flow of commits 9895d89 to f957705 (``runs/022-scan-reset-views.rst``), 8 threads
     - both revisions: GDS, every own check and SIGNOFF PASS (``ranger`` with ``--release`` once its figures were recorded)
     - +0.043 / +0.068
     - 0 / 0
     - +0.027 / +0.053 (fast, ``func``)
     - 0
     - 0 (kit deck, both)
     - 1,712.3 x 1,141.6
     - ``022-scan-reset-views.rst``

``place.png`` is the placement of run 3, drawn by ``scripts/layout_picture.py`` from ``build/ranger/place.def``, ``layout.png`` the routed layout of run 14, drawn from ``build/ranger/final.def``, ``layout_dual.png`` that of run 17, from ``build/ranger_dual/final.def`` (drawn in run 18), ``layout_run21.png`` the routed base of run 21, from its ``build/ranger/final.def``, and ``layout_run22.png`` and ``layout_run22_dual.png`` the routed base and ``ranger_dual`` of run 22, from their ``final.def``. Drawn again from run 14's DEF files, both of run 14's pictures came out byte for byte as those of runs 9 and 12: the moved pin and its rerouted net are below a pixel's 1.9 um.

Run 3 is ``.ci/run`` on a fresh clone with an empty home folder, which took 11 minutes. It changed only the weight-write logic of ``config_registers`` (equal by proof), yet synthesis gave 32,552 cells against 32,351 and the placement moved: utilization 49.8%, densest region 55.6%, and ``clk_core`` +0.066 ns against -0.419 ns in run 2. The worst path is the same control path from ``u_pixel_control.older_lane`` into lane 1. The 0.5 ns swing is taken as the spread of the trial repair's sizing on that path, not as a gain, so it decides nothing by itself.
