Run 2: search unit pipelined, TAPS = 10
=======================================

Fixes from run 1:

- The search unit's selects are registered flags, each band's factor is Booth-coded into its own register one cycle ahead, and each group of four correlator taps takes its own copy of the sample. The bench passes unchanged, and a pixel takes 7 cycles more.
- The result buffer empties its head for one cycle after a beat is taken, so ``res_ready`` reaches one flop.
- Chain 7 now runs ``clk_core`` flops, then the ``clk_bus`` and ``clk_reg`` flops behind lockup latches, then ``clk_core`` flops again, so every chain starts and ends on ``clk_core``.
- The lockup latches and their ties, added after the grid, are joined to the supplies (the floorplan check had found their supply pins on no net).

Synthesis gave 32,351 cells at ``TAPS`` = 10 and 34,452 at 12, and ``TAPS`` was set to 10. The die became 1,712.3 x 1,141.6 um, still in three-bank rows.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - cells (no buffers or ties)
     - 34,121
     - 32,351
   * - utilization
     - 49.8%
     - 49.7%
   * - densest region
     - 57.9%
     - 59.2%
   * - ``clk_core`` WNS
     - -6.488 ns
     - -0.419 ns
   * - ``clk_bus`` WNS
     - 2.091 ns
     - 2.090 ns
   * - ``clk_reg`` WNS
     - 20.193 ns
     - 18.365 ns
   * - bounded paths (resets, crossings)
     - 3.318 ns
     - 3.212 ns

The worst path is now a control path, from ``u_pixel_control.older_lane`` through the lane's drop select and the crossbar's ready to ``u_lane1.spare_word``. Two NAND gates of the smallest size drive 117 fF and 53 fF of wire there, with 1.09 ns slew, which the trial repair does not size for timing. The timing repair after the clock tree is expected to take it, so the RTL stays as it is. The result is within the 5% of the period (-0.42 ns) that the trial netlist was held to.

Cells per unit at ``TAPS`` = 10 (``build/ranger/synth_cells.txt``, without ABC's buffers and ties; the weight-write change that followed this run does not alter the logic):

::

   instance                 module                  cells
   u_bank[0..7].u_bank      band_bank                 503 each
   u_config                 config_registers          960
   u_crossbar               band_crossbar            2668
   u_lane0, u_lane1         event_lane                178 each
   u_pass_through           pass_through              144
   u_pileup                 pileup_unit              2827
   u_pixel_control          pixel_control             431
   u_register_port          register_port             139
   u_result                 result_output            1291
   u_search                 search_unit             19412
   three reset_sync and the top                      99
   total                    TAPS=10                 32351

Open after this run:

- ``scan_en`` reaches about 3,800 SCE pins with no buffer, because the functional SDC holds it by case analysis and the repair skips such a net (``place_electrical.rpt`` shows 39 ns of slew on SCE pins). The flow needs a constraint file with ``scan_en`` left free for its own repairs.
- No clock tree, routing, hold or drop analysis has been run.
