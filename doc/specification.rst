Ranger specification
====================

The ranger turns the photon events of one scanned pixel into a depth and eight band reflectances. Events arrive on two 16-bit lanes, each word carrying a 3-bit wavelength band and a 9-bit time bin of 1.04 ns, one period of the TDC's 960 MHz reference. Eight band banks count the photons into 512-bin histograms held in two-port SRAMs. When the pixel closes, a pile-up unit applies the first-photon (Coates) correction to every bin and writes the corrected counts back. A search unit then weights and sums the bands, correlates the sum with a pulse template, refines the best depth over 16 sub-bin phases and fits each band's reflectance. One 128-bit result beat leaves on the east port.

The block is one flat level, ``ranger``, in IHP SG13G2 at 120 MHz, with 11 SRAM macros and about 32,000 standard cells. The ports, the register map and the rules at the ports are in the interface note. This document gives the structure, the arithmetic and the physical plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - origin
     - contents
   * - ``clk_core``
     - 8.333 ns
     - TDC reference divided by 8, outside the block
     - everything but the two rows below
   * - ``clk_bus``
     - 6.25 ns
     - TDC event bus
     - the two pass-through stages
   * - ``clk_reg``
     - 40 ns
     - host
     - the register port front end

The clocks are asynchronous to each other. Nothing crosses between ``clk_bus`` and the other two. The register port crosses to ``clk_core`` by a four-phase request and acknowledge, each through a two-flop synchronizer (``sync_2ff``). The address, write flag and write data are held in ``clk_reg`` registers without reset, and the core copies them in the cycle in which it first sees the request, so they are stable for as long as they are read. The read data is held in core registers without reset and taken into ``clk_reg`` when the acknowledge has passed its synchronizer. The core's reset state also crosses to ``clk_reg`` through a ``sync_2ff``.

``rst_core_n`` is synchronized on both edges (two flops without reset), because the core drives memory pins and an asynchronous clear between clock edges could open a wrong word line in a table. The registers at the table macros' pins are still cleared through their asynchronous clears, right after the edge at which the second stage falls, so the path from that stage through their clears to every input pin of the three table macros must meet setup and hold at both corners. Sign-off times a clear only at its release, so the flow checks that path itself (``make reset-tables``). ``rst_bus_n`` and ``rst_reg_n`` are asserted asynchronously and released through a two-flop ``reset_sync``. In ``test_mode`` every synchronizer passes its reset port straight through.

Minimum reset lengths are set by what each reset must clear:

- ``rst_core_n``, 400 ns. The core enters reset after the second ``clk_core`` edge that follows the pin's fall, or the third when the fall meets the first flop's setup window, so about 2 cycles after it. The register front end sees it through its synchronizer within 3 ``clk_reg`` cycles and withdraws a pending request one cycle later, and the core's request synchronizer clears 3 ``clk_core`` cycles after that: 2 × 8.3 + 4 × 40 + 3 × 8.3 = 202 ns. We double it, so that the core never restarts on a stale request.
- ``rst_reg_n``, 240 ns. A request that the core saw just before the reset is acknowledged at most 8 ``clk_core`` cycles (67 ns) later, and that acknowledge reaches the front end within 3 ``clk_reg`` cycles (120 ns). When the front end leaves reset its acknowledge synchronizer therefore shows the final state: 187 ns, rounded up to 6 cycles.
- ``rst_bus_n``, 4 ``clk_bus`` cycles. It clears only the two stages and the synchronizer.

After a core reset, ``pixel_control`` runs the clear pass (512 cycles) before the lanes can open, because the SRAMs power up random and keep their contents through a reset.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - lanes
     - ``event_lane`` x2
     - two-entry skid buffer with registered ready; photons to the crossbar, closes to ``pixel_control``; drop mode
   * - crossbar
     - ``band_crossbar``
     - eight 4-entry band queues, each taking up to two words a cycle; alternating priority on contention
   * - band bank
     - ``band_bank`` x8
     - scatter-add into its histogram with in-flight forwarding; pass read and write ports; clock gate
   * - pixel control
     - ``pixel_control``
     - run and stop, close compare, drain, passes, clear, drop, reopen
   * - pile-up
     - ``pileup_unit``
     - Coates correction, one (band, bin) a cycle; reciprocal and logarithm tables
   * - search
     - ``search_unit``
     - weighted sum, ``TAPS``-tap correlator, peak tracker, sub-bin refinement, reflectance fit; template table; clock gate; second-peak tracker in ``ranger_dual``
   * - results
     - ``result_output``
     - two-entry output buffer with registered outputs
   * - register port
     - ``register_port``, ``config_registers``
     - front end on ``clk_reg``; registers and table access on ``clk_core``
   * - pass-through
     - ``pass_through``
     - two register stages on ``clk_bus``
   * - wrappers
     - ``hist_ram``, ``table_ram``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - macros, ``sg13g2_slgcp_1``, synchronizers

``TAPS`` is the template length, 8 to 16. It is set from the first synthesis to the value whose cell count comes nearest 32,000, since the correlator holds ``TAPS`` multipliers. The counts below are Yosys's mapped cells without ABC's buffers and ties (``make synth``, section "Cell counts" of the run records). We chose ``TAPS`` = 10.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - search unit
     - block
   * - 8
     - 17,753
     - 31,062
   * - 10
     - 19,412
     - 32,351
   * - 12
     - 21,206
     - 34,452
   * - 14
     - 22,452
     - 35,523
   * - 16
     - 24,227
     - 37,609

The rows for 8, 14 and 16 come from the first synthesis. The rows for 10 and 12 were taken again after the search unit was pipelined for timing, which added about 230 cells at 10. Repeated runs of the same RTL differ by up to 200 cells in the units that ``TAPS`` does not touch, so 8 (31,062) and 10 (32,351) are close. We took 10, the longer template, since it is the nearer in the later count.

Datapath widths follow the function. Raw and corrected counts are 16 bits, band weights 8 bits unsigned, the weighted sum is scaled and saturated to 16 bits, template taps are 8 bits signed (a zero-mean template rejects background) and correlations are 28 bits signed. A 16 x 8 multiplier maps to about 640 cells, so one correlator tap with its adder is about 750 cells.

Event path
----------

Edges are counted from the one that takes the word at the lane port (edge 0), with no contention.

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - 0
     - lane skid buffer
   * - 1
     - band queue
   * - 2
     - bank address register, beside the macro
   * - 3
     - SRAM samples the read address on port A
   * - 4
     - read data captured beside the macro's pin row
   * - 5
     - compare, select and saturating increment; SRAM samples the write on port B

The write lands on edge 5, within the limit of 6 cycles after arrival. The macro's read access is 6.37 ns at the slow corner (6.69 ns with a 5% derate). That leaves about 1.0 ns after uncertainty and a scan flop's setup, so nothing but a buffer may sit between the macro's output pins and the capture register. The increment therefore works from the captured word in the next cycle.

A bin read on edge ``r`` must see every earlier write. The writes of the two events read on edges ``r`` − 1 and ``r`` − 2 land on edges ``r`` + 1 and ``r``, and the macro defines no result for a read and a write of one address on the same edge. The bank therefore keeps the bin and count of its last two writes. The increment compares its bin with both, takes the newest match or else the captured word, and adds one, saturating at 65,535. This forwarding loop closes in one cycle beside the macro.

Band queues
-----------

Each queue takes up to two words a cycle and gives one a cycle to its bank. Its room is 4 less its fill, plus one when a word leaves in the same cycle. With room for two or more, both lanes' words of that band enter, lane 0's first. With room for one, the lane that lost the previous contest at that queue wins, and lane 0 wins the first after reset.

We sized the queue from a same-band burst on both lanes. The fill then goes 2, 3, 4, so the queue takes two words a cycle for three cycles, and afterwards one word a cycle enters while one leaves. The lanes' skid buffers add two more such cycles at the port. A deeper queue would only lengthen the drain at a close. Different bands on the two lanes never put more than one word a cycle into a queue, so the lanes then run at two words a cycle without a stall.

Pixel sequence
--------------

``pixel_control`` moves through these steps. The lanes open only in ``open`` and ``drop``. Each correlation leaves the search pipeline 8 + ``G`` cycles after its read command, where ``G`` = floor((``TAPS`` − 1)/4) is the number of tap groups of four after the first (2 for ``TAPS`` 9 to 12). Every pass of the search unit waits for that pipeline to drain, so each grows by one cycle with ``G``.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - action
   * - reset clear
     - 512
     - zero every bin of every bank after a core reset
   * - idle
     -
     - stopped; waits for ``RUN``
   * - open
     -
     - lanes take words until each has delivered its close
   * - drain
     - about 12
     - wait until the lanes, queues and bank pipelines are empty; compare the close numbers
   * - pile-up pass
     - 4,096 + 14
     - Coates correction of 8 x 512 bins, band by band
   * - search pass
     - 519 + ``TAPS`` + ``G``
     - load the phase-0 taps, read all eight banks per bin, correlate, track the peak
   * - refinement
     - 16 x ``TAPS`` + 9 + ``G``
     - correlate the 16 phases at the peak
   * - reflectance fit
     - ``TAPS`` + 24 + ``G``
     - re-read the bins under the peak, reciprocal of the template energy, 8 products
   * - result
     - 2
     - result into the output buffer at the end of the first cycle, offered at the port in the second
   * - second return
     - 17 x ``TAPS`` + 34 + 2 x ``G``
     - ``ranger_dual`` with dual return enabled: refinement and fit at the second peak, second beat into the output buffer
   * - clear
     - 512
     - zero every bin; then open again, or idle when ``RUN`` is 0
   * - discard
     - 512
     - after unequal closes: clear, then ``drop``
   * - drop
     -
     - the older lane alone, dropping its words through its matching close

From the later close at the port to the result the budget is 12 + 4,110 + 531 + 171 + 36 + 2 = 4,862 cycles at ``TAPS`` = 10. In general it is 4,676 + 18 x ``TAPS`` + 3 x ``G``, which gives 4,898 at 12 and 4,973 at 16, against the limit of 5,400. The bench measures the largest close-to-result time of its workload (``FIGURE result_latency_cycles``). The pile-up pass is bound by the single-port tables, so it sets the latency. The second beat of ``ranger_dual`` comes later, and section "Dual return" gives its budget.

Both passes read eight macros spread over the die into one unit. Each bank registers its read data beside the macro, and one more register stage carries it to the shared unit. The pile-up write-back returns the same way. Bank commands are registered in the unit that issues them and again at the bank.

Processing
----------

The arithmetic below is exact: the reference model and the RTL give the same bits. ``H_b[i]`` is the raw count of band ``b`` in bin ``i``, ``RECIP``, ``LOG`` and ``TEMPLATE`` are the tables, and ``lead(x)`` is the position of the highest set bit of ``x`` > 0.

Pile-up correction
~~~~~~~~~~~~~~~~~~

For each band ``b`` and each bin ``i`` in rising order, with ``S`` the sum of the band's raw counts in the bins below ``i``:

#. ``D`` = ``SHOTS`` − ``S`` when that is at least 1, else 1 (16 bits).
#. ``p`` = ``lead(D)``; ``m`` = ``D`` << (15 − ``p``); ``R`` = ``RECIP[m[14:6]]``.
#. ``q`` = (``H_b[i]`` × ``R``) >> (6 + ``p``), limited to 511.
#. ``C_b[i]`` = ``LOG[q]`` replaces ``H_b[i]`` in the histogram.

``D`` is the number of shots still able to detect a photon at bin ``i``, and ``q`` is 512 ``H/D``. The host loads ``RECIP[k]`` ≈ 2\ :sup:`15` × 512 / (512 + ``k``) and ``LOG[q]`` ≈ −4,096 ln(1 − ``q``/512), so that ``C`` is the photon rate per shot in units of 1/4,096. Other table contents give other corrections, and the model takes the tables as loaded.

Search
~~~~~~

#. Weighted sum: ``W[i]`` = min(65,535, (Σ\ :sub:`b` ``WEIGHT_b`` × ``C_b[i]``) >> ``SCALE``), and ``W[i]`` = 0 for ``i`` ≥ 512.
#. Taps: ``T_p[t]`` = ``TEMPLATE[16p + t]``\ [7:0] as a signed byte, for ``t`` < ``TAPS``.
#. Correlation: ``X[k]`` = Σ\ :sub:`t<TAPS` ``T_0[t]`` × ``W[k + t]`` for every ``k`` in 0 to 511.
#. Peak: ``k*`` is the smallest ``k`` with the largest ``X[k]``.
#. Refinement: ``Y[p]`` = Σ\ :sub:`t<TAPS` ``T_p[t]`` × ``W[k* + t]`` for ``p`` in 0 to 15; ``p*`` is the smallest ``p`` with the largest ``Y[p]``.
#. ``DEPTH`` = 16 ``k*`` + ``p*``. ``STRENGTH`` is the bit length of ``Y[p*]`` when it is positive, else 0.

Reflectance fit
~~~~~~~~~~~~~~~

The fit is the least-squares amplitude of the refined template in each band.

#. ``E`` = Σ\ :sub:`t<TAPS` ``T_p*[t]``\ :sup:`2`, at most 19 bits.
#. ``N_b`` = Σ\ :sub:`t<TAPS` ``T_p*[t]`` × ``C_b[k* + t]``, with ``C_b`` = 0 beyond bin 511.
#. With ``e`` = ``lead(E)``, ``m`` = ``E`` << (15 − ``e``) when ``e`` ≤ 15, else ``E`` >> (``e`` − 15), and ``R`` = ``RECIP[m[14:6]]``.
#. ``REFLECTANCE_b`` = 0 when ``E`` = 0 or ``N_b`` ≤ 0, else min(4,095, (``N_b`` × ``R``) >> (13 + ``e``)).

The result has 2 fraction bits in units of ``C``. The reciprocal comes from the pile-up unit's table, which is idle during the search.

Dual return
-----------

The second revision, ``ranger_dual``, reports a second return in every pixel for canopy surveys, where one laser spot often meets foliage and the ground below it. The search unit finds the strongest peak of the correlation outside an exclusion window around the first, refines it over the 16 phases, fits its reflectances and sends it as a second beat on the result port. The ``DUAL`` register enables it and sets the window and the threshold (interface note, section "Dual return"). ``DUAL`` is 0 after reset, and with ``ENABLE`` at 0 the block behaves as ``ranger`` at every port, except for the revision number in ``INFO``, the ``DUAL`` register itself and the refusal of an access to it while a pixel is in progress (interface note, section "Dual return"). The second-peak tracker's delay line still shifts in every cycle in which the search unit's clock runs, which costs dynamic power with ``ENABLE`` at 0 but changes nothing at the ports. The outline, the pins, the macros and the power grid are those of ``ranger``.

Second peak
~~~~~~~~~~~

The arithmetic is exact in the sense of section "Processing". ``X[k]``, ``k*``, ``W`` and ``T_p`` are those of section "Search", and ``WINDOW`` and ``RATIO`` are fields of ``DUAL``. Bins never wrap around.

#. Bin ``k`` is a local maximum when ``X[k]`` > ``X[k − 1]`` and ``X[k]`` ≥ ``X[k + 1]``. Bin 0 needs only the second condition and bin 511 only the first.
#. The exclusion window holds bins ``k*`` − ``WINDOW`` to ``k*`` + ``WINDOW``, both included and limited to 0 to 511. Every local maximum outside it is a candidate.
#. ``k2`` is the smallest candidate with the largest ``X[k]``.
#. The second peak qualifies when a candidate exists, ``X[k2]`` ≥ 1 and ``X[k2]`` ≥ ``X[k*]`` >> ``RATIO``.
#. Refinement: ``Y2[p]`` = Σ\ :sub:`t<TAPS` ``T_p[t]`` × ``W[k2 + t]`` for ``p`` in 0 to 15, and ``p2`` is the smallest ``p`` with the largest ``Y2[p]``.
#. ``DEPTH2`` = 16 ``k2`` + ``p2``. ``STRENGTH2`` is the bit length of ``Y2[p2]``. ``REFLECTANCE2_b`` follows section "Reflectance fit" with ``k2`` and ``p2`` in place of ``k*`` and ``p*``.
#. When no second peak qualifies, ``DEPTH2``, ``STRENGTH2`` and every ``REFLECTANCE2_b`` are 0.

Some consequences that the bench can rely on:

- ``Y2[0]`` equals ``X[k2]``, so a second return that qualifies has a ``STRENGTH2`` of at least 1, and ``STRENGTH2`` = 0 means that none qualified.
- The test against bin ``k`` − 1 is strict and the one against ``k`` + 1 is not, so a flat top counts once, at its lowest bin.
- ``k*`` is a local maximum and always lies in the window. A candidate can equal ``X[k*]`` only above ``k*``, since ``k*`` is the smallest bin of the largest value.
- ``k2`` may lie below ``k*``. The returns are ordered by the whole-bin correlation ``X``, not by range, and ``RETURN`` follows that order.
- ``STRENGTH2`` comes from the refined correlation ``Y2[p2]``, which can exceed ``Y[p*]``, so the second beat's ``STRENGTH`` can exceed the first's. Two equal peaks put the lower bin first whatever their refined values.
- With ``k*`` = 3 and ``WINDOW`` = 8 the window covers bins 0 to 11 and candidates start at bin 12. With ``k*`` = 505 it covers bins 497 to 511 and candidates end at bin 496. ``WINDOW`` = 0 leaves out ``k*`` alone.

The local-maximum rule keeps the flanks of the first return out of the search, and ``RATIO`` keeps out the small maxima that noise leaves between returns. With the pulse and the template of the reference model, the phase-0 correlation of a single return without noise is positive only within 3 bins of its peak and has no other positive local maximum. ``WINDOW`` therefore mainly sets the smallest separation at which two returns are both reported.

Second-peak tracker
~~~~~~~~~~~~~~~~~~~

The second peak is found in the search pass, from the correlations as they leave the correlator, so the pass takes no longer than in ``ranger``. The peak tracker gains:

- a delay line of the last 16 correlations (448 flops), each with a flag that is set when it rose above the correlation before it,
- a delayed maximum, the largest local maximum at least ``WINDOW`` + 1 bins behind the newest correlation, fed from the line at the position that ``WINDOW`` selects,
- one second candidate, loaded from the delayed maximum two cycles after every change of leader, which then takes every larger local maximum more than ``WINDOW`` bins above the leader,
- a threshold register that holds ``X[k*]`` >> ``RATIO``, already shifted.

A bin in the line is a local maximum when its flag is set and the next bin's flag is not, which is known once the next correlation has arrived. Two cycles after a bin takes the lead, the delayed maximum covers the local maxima up to ``WINDOW`` + 1 bins below it. When the leader changes for the last time, at ``k*``, the candidate therefore takes the largest local maximum below ``k*`` − ``WINDOW``, and no bin below that arrives later. From then on it sees every bin above ``k*`` + ``WINDOW``, except bin ``k*`` + 1 when ``WINDOW`` is 0. That bin passes while the candidate is being loaded, and it can't be a local maximum, since it would then have taken the lead. The delayed maximum and the candidate take only strictly larger values, as the base tracker does, and the bins arrive in rising order, so the lower bin wins a tie. At the end of the pass the candidate holds ``k2``.

Nothing of the previous pixel can become a candidate. In the first cycle of the search pass, together with the restart of the base tracker, the delayed maximum is cleared to the most negative value. Bin 0 always takes the lead, so the candidate is loaded from the cleared delayed maximum two cycles later. The line itself is not cleared. Its flags are set only by search correlations and take 0 in every other cycle, and the refinement keeps the clock running for well over 16 cycles after every search pass, so no flag of the previous pixel is left when the next pass starts. Bin 0 has no left neighbour, so its flag is always set, and it is a local maximum on ``X[0]`` ≥ ``X[1]`` alone.

Bin 511 is tested in the cycle after the last correlation, which is the first cycle of the refinement. The threshold register loads the base tracker's best value shifted by ``RATIO`` in the cycle after every search correlation. The last load falls in that first refinement cycle, while the best value is still ``X[k*]``, because the refinement restarts the base tracker at the end of it. The search unit takes ``ENABLE``, ``WINDOW`` and ``RATIO`` straight from the register, which does not change during a pixel.

Sequence and latency
~~~~~~~~~~~~~~~~~~~~

The first beat leaves as many cycles after the later close as the single beat of ``ranger``. The search unit loads ``k2`` into its peak register on the clock edge at which the output buffer takes the first beat. The refinement at ``k2`` starts in the next cycle, which is the cycle in which the first beat is offered at the port, and the fit and the second beat's result step follow as for the first beat on the same hardware. When no peak qualified, the pass still runs, at bin 0 and with every bank word multiplied by 0, as the search does past bin 511. That gives the zero fields without a select in front of the beat and keeps the timing independent of the data. The clear of the histograms starts after the second beat has entered the buffer.

With ``res_ready`` held high the second beat is offered at these times after the later close. The first row is one cycle short of the first beat's latency, because the first beat enters the buffer one cycle before it is offered.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - ``TAPS`` = 10
     - 12
     - 16
   * - later close to first beat into the output buffer
     - 4,675 + 18 x ``TAPS`` + 3 x ``G``
     - 4,861
     - 4,897
     - 4,972
   * - refinement at ``k2``
     - 16 x ``TAPS`` + 9 + ``G``
     - 171
     - 203
     - 268
   * - fit at ``k2``
     - ``TAPS`` + 24 + ``G``
     - 36
     - 38
     - 43
   * - result
     - 2
     - 2
     - 2
     - 2
   * - later close to second beat
     - 4,710 + 35 x ``TAPS`` + 5 x ``G``
     - 5,070
     - 5,140
     - 5,285

The second beat is therefore offered 17 x ``TAPS`` + 34 + 2 x ``G`` cycles after the first, which is 17 x ``TAPS`` + 38 for ``TAPS`` 9 to 12 (172, 208, 242 and 312 cycles at 8, 10, 12 and 16 taps). That is one cycle less than its refinement, fit and result together, because its first refinement cycle is the first beat's last result cycle. Both beats meet the limit of 5,400, the second with 115 cycles to spare at ``TAPS`` = 16. Each pixel holds the block 208 cycles longer than in ``ranger`` at ``TAPS`` = 10, because the lanes reopen only after the clear.

When ``res_ready`` is low, the output buffer may take the first beat late, and ``k2`` is then loaded at that later edge.

Size
~~~~

We chose the cheapest scheme that meets the latency:

- A second search pass over the banks would add 519 + ``TAPS`` + ``G`` cycles and put the second beat near 5,600 cycles, over the limit.
- Keeping all 512 correlations for a later search would take 14,336 flops, and the floorplan has no macro to spare for them.
- Running the two refinements side by side would still read each bank once for every bin and phase, so it would save no cycles and would need a second accumulator.

Synthesis of ``ranger_dual`` gives the figures below, against those of the frozen base (cells without buffers and ties, areas without scan flops).

.. list-table::
   :header-rows: 1

   * - figure
     - ``ranger``
     - ``ranger_dual``
     - added
   * - cells
     - 32,552
     - 34,723
     - 2,171 (6.7%)
   * - flops
     - 3,914
     - 4,536
     - 622
   * - standard-cell area (um2)
     - 488,498
     - 535,310
     - 46,812 (9.6%)

The area grows faster than the cell count because the 622 new flops, 448 of them in the tracker's delay line, take about 30,500 um2 of the 46,812 um2 added. Scan insertion added 30,248 um2 to the base, about 7.7 um2 a flop on average, so the scan netlist of ``ranger_dual`` comes to about 570,000 um2. Over the 1,042,019 um2 of core less macros that raises the utilization from 49.8% to about 55% in the same outline, above the 54% planned for the drop. The floorplan check measures the utilization and the density of every region on the placed ``ranger_dual``. All of the added logic lands in the search unit across the centre, which must stay below 60% like every other region.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - use
   * - ``u_bank[0..7].u_hist``
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 402.61 x 219.77
     - histogram; port A reads, port B writes
   * - ``u_pileup.u_reciprocal``, ``u_pileup.u_log``
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 236.80 x 191.34
     - reciprocal and logarithm tables
   * - ``u_search.u_template``
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 236.80 x 118.78
     - 16 phases x 16 taps

Each macro sits behind a wrapper that ties ``*_DLY`` to 1, ties off the BIST inputs and holds the macro disabled in ``test_mode``. Signal pins are on Metal2 along the bottom edge, and the macros obstruct Metal1 to Metal4. Their supply pins are upright Metal4 stripes, so macros are placed R0 or MX only: a turned macro's stripes would run beside the Metal5 straps that must cross them.

Floorplan
---------

The outline is a rectangle of 1.5:1, long side east-west, set from the first synthesis and frozen at RTL freeze. Utilization is the standard-cell area of the scan-inserted netlist at global placement (no fill, taps or decaps) over the core area less the macros' footprints. The base starts at 50%. The second revision, ``ranger_dual``, adds 2,171 cells in the same outline, and we estimate that it raises the utilization to about 55% (section "Dual return"). The floorplan check measures it on the placed ``ranger_dual``.

- Bank macros stand in two rows of four along the north and south core edges: banks 0 to 3 on the north row in R0 with their pins facing south, banks 4 to 7 on the south row in MX with their pins facing north. Macros of a pair stand 2 um apart under a placement blockage, because the 2P macro's Metal3 word lines reach both side edges at the same heights and abutted macros would short them. The pairs flank an 80 um corridor at mid-width, so a row needs 4 x 402.6 + 2 x 2 + 80 = 1,694 um.
- Each bank's logic lies in a strip about 80 um deep along its macro's pin edge.
- The spine between the strips holds the shared logic from west to east: lanes, test ports and crossbar at the west edge, the pile-up unit with its two tables west of centre, the search unit and the template table across the centre where the eight read buses meet, and the result output at the east edge. No region of the spine exceeds 60% at global placement.
- The corridors carry the pass-through bus straight from the south edge to the north edge on Metal2 and Metal4. The first stage sits at the spine's south side and the second at its north side, so each stage-to-stage path gets a full 6.25 ns cycle. The register-port pins sit beside the bus pins in the north corridor, with the ``clk_reg`` logic just inside it.
- If the first synthesis gives a core narrower than 1,700 um (four macros, two 2 um gaps, the corridor and a 3 um halo at each end), a row can't hold four macros and a corridor. Rows then hold a pair at the west edge, the corridor and a single bank, and banks 3 and 7 move into the spine's east end, one bank strip in from the rows and 60 um in from the east edge.

The first synthesis gave 525,316 um2 of standard cells with scan flops at ``TAPS`` = 12 and 827,000 um2 of macros, so the core is (525,316 / 0.5 + 826,599) = 1.88 mm2. At 1.5:1 with a 15 um margin that is a die of 1,718.0 x 1,145.3 um and a core of 1,687.2 x 1,115.1 um, narrower than a row of four. We use the three-bank rows. The latency is unchanged, since every bank keeps its own register stages and the read buses keep their one transfer register. The read buses of banks 3 and 7 get shorter, because those banks now sit beside the search unit, and the longest read bus runs from bank 0 at the west edge to the search unit east of the corridor, about 1,000 um. The pile-up tables stand west of centre, one above the other with an 80 um channel between them for their pins, and the template table stands beside the corridor at mid-height, because a table across the centre would block the pass-through bus. The tables close Metal1 to Metal4, so the nets between the logic on either side of them leave the channel through its two mouths. With 60 um, global routing overflowed there on Metal3 and Metal5 once repair had added its buffers (run 7). Banks 3 and 7 keep a 60 um channel to the east edge. Flush with the edge, they closed off the corners beside them, which then opened only through the 80 um bank strips, and global routing of run 4 overflowed there (see the run records). The outline is set again from the synthesis at the chosen ``TAPS`` and frozen at RTL freeze.

The RTL is frozen at ``TAPS`` = 10, and the outline with it. Synthesis of the frozen RTL gives 32,552 cells (no buffers or ties), 518,746 um2 of standard cells with scan flops and 826,599 um2 of macros. At 50% utilization and 1.5:1 with a 15 um margin, the die is 1,712.34 x 1,141.56 um (1.955 mm2) and the core 1,681.44 x 1,111.32 um. Utilization at global placement is 49.8%, and 50.8% with the spare cells (section "Spare cells").

.. list-table:: Pins per edge
   :header-rows: 1

   * - edge
     - pins
     - contents
   * - west
     - 56
     - events, test, ``clk_core``, ``rst_core_n``
   * - east
     - 130
     - results
   * - south
     - 74
     - ``pt_in``, ``clk_bus``, ``rst_bus_n``
   * - north
     - 122
     - ``pt_out``, register port, ``clk_reg``, ``rst_reg_n``

North and south pins use Metal2 and Metal4 at one track pitch. The 122 north pins take about 40% of the corridor's vertical tracks on those layers.

The pin placement is fixed in ``flow/pins.txt``, the final pins of release 1.2, and the floorplan of both revisions places every pin from it. The floorplan stops when the file and the design do not name the same ports. The clock roots are routed with double spacing, so every clock pin keeps two free tracks of its layer on either side. No other pin of its layer and edge stands less than three pitches from it, centre to centre.

Spare cells
~~~~~~~~~~~

Clusters of spare gates stand among the standard cells for the metal-only changes that follow a release. Each cluster holds the cells below, named ``spare_<n>_<cell>`` after the kit's cell without its ``sg13g2_`` prefix (for example ``spare_12_nand2_1``). Every input is on a tie cell of the same cluster, and every output is open.

.. list-table::
   :header-rows: 1

   * - cells
     - inputs held
   * - ``sg13g2_inv_1``, ``sg13g2_inv_2``
     - low
   * - ``sg13g2_nand2_1``
     - low
   * - ``sg13g2_nor2_1``
     - high
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_2``
     - low
   * - ``sg13g2_sdfrbpq_1``
     - low, clock and reset included
   * - ``sg13g2_tielo`` x 2, ``sg13g2_tiehi``
     -

The NAND inputs are held low and the NOR inputs high, which turns off the series stack of each. The flop's clock is held low, so that the clock tree takes it for no sink, and its reset is held active. No tie cell drives more than eight inputs. A cluster is 11 cells and 154.2 um2.

Every register has a cluster within 100 um, measured in a straight line from the register's centre to the mean of the centres of the cluster's cells. A register that global placement leaves over a macro or its halo counts at the nearest edge with rows beyond it, where legalization puts it. We add the clusters after the final global placement and derive them from the registers, so that both revisions take their own. A greedy cover on a 10 um grid of sites clear of the macros takes sites until every register is within 90 um of one, which leaves 10 um for legalization. Two clusters that one site can replace are merged, and each cluster then moves, among the sites that still cover its registers, to the one that raises the density of its region least. Detailed placement in the resizer stage legalizes them with the other cells.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ranger``
     - ``ranger_dual``
   * - clusters
     - 67
     - 65
   * - spare-cell area
     - 10,333 um2 (2.0%)
     - 10,025 um2 (1.8%)
   * - farthest register from a cluster at global placement
     - 91.6 um
     - 91.1 um
   * - highest region density at global placement
     - 56.2%
     - 59.3%

The percentages are of the standard-cell area. The 100 um rule sets the count, and with the registers spread along eight bank strips as well as the spine the clusters take about 2% of the area, not the 1% of an even cover.

The combinational gates, the tie cells and their nets are dont_touch, so that repair neither removes nor resizes them. The flops are left free, because the clock tree builder stops on a dont_touch flop, and with no clock, load or timing path repair has no reason to touch them. The scan chains are stitched before the clusters are added and hold none of their flops.

Power
-----

Metal1 rails, Metal5 straps across every macro to reach its Metal4 pins, TopMetal1 and TopMetal2 straps, and a ring on both top metals. The block's supply pins are the TopMetal2 straps. Static drop is at most 3% per rail at the slow corner. A TopMetal2 line over 5 um wide keeps 5 um from any neighbour that runs beside it for over 50 um, rings included. Signals use Metal2 to Metal5 only, and no signal crosses a macro.

Clock trees
-----------

The clock trees are built by the flow's own script from the floorplan (``flow/clock_tree.tcl``), not by the tree builder, whose trees had buf_16 at every level and chains of balancing buffers. Every buffer is placed and sized by the script, and the kit's fanout limit of 8 binds every level.

``clk_core`` has 3,729 sinks in ``ranger``: 1,226 free registers, 8 bank gates with 117 registers each, the search unit's gate with 1,548 registers spread over the whole core, and the 19 macro clock pins. Every register is six cells below the root, and the levels are the same on each path:

.. list-table::
   :header-rows: 1

   * - level
     - free registers
     - bank registers
     - search registers
     - cell
   * - 1
     - hub
     - hub
     - search gate
     - ``sg13g2_buf_16``, gate ``sg13g2_slgcp_1``
   * - 2
     - half
     - half
     - search hub
     - ``sg13g2_buf_16``
   * - 3
     - region
     - bank gate
     - search half
     - ``sg13g2_buf_16``, gate ``sg13g2_slgcp_1``
   * - 4
     - group
     - gate buffer
     - search group
     - ``sg13g2_buf_8``, sized to balance
   * - 5
     - branch
     - branch
     - branch
     - ``sg13g2_buf_8``, sized to balance
   * - 6
     - leaf
     - leaf
     - leaf
     - ``sg13g2_buf_4``

- The root stands beside the west pin and drives the hub and the search gate, which stand together midway between the two halves. With the pin at y = 905.5 um and the hub near the middle of the core, this trunk is about 930 um long.
- The trunk is repeated at 1,160 um. A ``sg13g2_buf_16`` at the slow corner has 273 ohm of drive, 15.9 fF of input and 83 ps of delay unloaded. On the fitted Metal4 and Metal5 values at twice the width (0.26 ohm and 0.21 fF a micron) the delay-optimal spacing is 1,814 um, but the slew at the next repeater reaches 150 ps at 1,160 um, so the slew sets the spacing (``scripts/clock_plan.py`` writes ``flow/clock_plan.tcl``). The trunk is shorter than that, so the root drives the hub directly.
- The trunk, the hubs' and the halves' nets of ``clk_core`` and the root's and hub's nets of ``clk_bus`` carry the non-default rule ``clock_trunk``: twice the width and twice the spacing on every layer. Clock nets are routed on Metal2 to Metal5, the range set for every net. Each clock pin keeps two free tracks on either side (the committed pin file).
- The core is cut into four columns and two rows of regions. Each half (west, east) drives the region buffers of its four regions and the gates of the banks in it, so each bank's gate is one level deeper than a region buffer, and its own buffer takes the place of a group buffer.
- Each bank's gate stands at the centroid of its 117 registers, beside its gate buffer, because the gate's drive is that of a size-1 cell. The search gate drives a hub of its own, which drives two halves and one group buffer for each 96 search registers of a region.
- Free registers are grouped by unit and region, at most 96 to a group buffer (twelve leaves). A unit with under 48 registers in a region joins the region's largest group, and a group is then cut again at 96.
- Leaves take at most eight sinks within a box whose width and height add up to 160 um at most, and branches at most eight leaves. Groups are cut in halves across the longer side of their box until each fits, and each buffer stands at its loads' centroid. Without the box limit, a leaf of run 21 drove eight search registers over 202 x 242 um, with 320 ps of slew and 0.36 ns of delay after routing.
- Each macro has a leaf beside its clock pins, at the registers' depth under a branch and a group buffer of its region's macros. The read capture has about 1.0 ns to spare, and a macro must be clocked between 0 and 0.2 ns ahead of the registers of its own unit. Its path carries light loads, so its group, branch and leaf are made smaller in turn, towards 0.1 ns ahead of its unit's mean arrival, and a leaf that is still early becomes a delay cell (``sg13g2_dlygate4sd1_1`` to ``sd3_1``).
- Once the buffers are legal, the group buffers (level 4, between ``sg13g2_buf_4`` and ``sg13g2_buf_16``) and then the branches (level 5, down to ``sg13g2_buf_2``) are resized one size at a time towards the third quartile of their level's mean arrivals, and a move is kept only if it brings its registers nearer.
- ``clk_bus`` enters at the south corridor and serves the 147 sinks of the pass-through along the corridor. Its root beside the pin drives a hub at the branches' centroid, so that the nearest and farthest branches see similar wires, and both revisions have the same levels wherever their registers are placed. Its branches, then its leaves, are resized towards the third quartile of their arrivals, as ``clk_core``'s groups and branches are. ``clk_reg`` enters at the north corridor, and its root drives the single branch of the register port's 60 sinks.

The targets, on the final extraction at the slow corner and for both revisions: a mean ``clk_core`` insertion under 2.0 ns, register skew of each clock under 0.25 ns, no chain of more than two buffers in series, and each clock's insertion in the two revisions' timing models within 0.1 ns at every corner. ``make clock-check`` measures them.

Test
----

- Eight scan chains, balanced to within one flop, are stitched by placement. The ``clk_bus`` and ``clk_reg`` flops share the last chain with core flops, with a lockup latch at each change of clock. No chain ends on a synchronizer's first stage.
- The flops' scan enable is ``scan_en`` AND ``test_mode``, one gate ahead of the enable tree, so that ``scan_en`` has no effect while ``test_mode`` is 0.
- In ``shift`` the tester drives the three clocks in phase at 20 MHz with ``test_mode`` = 1 and ``scan_en`` = 1. There is no separate capture mode.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay
     - output delay
     - load
   * - events
     - ``clk_core``
     - 3.3 ns
     - 3.3 ns
     - 10 fF
   * - results
     - ``clk_core``
     - 4.2 ns
     - 4.2 ns
     - 30 fF
   * - pass-through
     - ``clk_bus``
     - 2.8 ns
     - 3.1 ns
     - 10 fF
   * - register port
     - ``clk_reg``
     - 16 ns
     - 16 ns
     - 10 fF
   * - test
     - ``clk_core``
     - 20% of the period
     - 20% of the period
     - 10 fF

Every input is driven by ``sg13g2_buf_4``. Setup uncertainty is 3% of each period (0.25, 0.1875 and 1.2 ns; 1.5 ns in ``shift``) and hold uncertainty 50 ps. Resets are bounded by ``set_max_delay`` of at most 8 ns. Timing is signed off at the slow corner (1.08 V, 125 C) and, for hold, also at the fast corner.
