Run 5: first routed layout and sign-off run
============================================

Run 5 is the first run to reach a GDS. Banks 3 and 7 stand 60 um in from the east edge (run 4), and the flow runs through every stage to ``final.gds``. All stages used 8 threads.

Global route
------------

Three fixes went in before detailed routing.

- The tree builder left 14 upper branches of small trees (``clk_reg`` and the banks' gated clocks) driving 16 buffers, against the kit's fanout limit of 8. Each such net is now split into groups of eight neighbouring loads after the tree, each behind a copy of its driver.
- Diodes at every macro pin and at every gate that a macro drives (1,922 cells) made global routing overflow in front of the pins. The diodes now stand only at macro inputs on nets over 100 um (127 cells). Global route then had no overflow: Metal2 47%, Metal3 50%, Metal4 18%, Metal5 16% of the derated resources.
- Repair judged drivers, not the far ends of their wires, and left ``u_bank[3]`` ``A_MEN`` at 0.79 ns against the macro's 0.6 ns limit. Three macro inputs within 10% of the limit now get a buffer in front of them.

At global route, ``clk_core`` had +0.062 ns of setup slack at the slow corner and +0.072 ns of hold slack at the fast corner, with no setup, hold, slew or capacitance violator. Utilization was 61.0% (49.8% at global placement), with 40,373 logic cells.

Detailed route
--------------

The router cleared 16,762 markers to 4 by its fourth pass and kept those 4 through the sixteenth. All four are Metal spacing between port pins on the die edge:

.. code-block:: text

   Metal Spacing  net:scan_en net:clk_core        (0.0000, 905.2000) on Metal3
   Metal Spacing  net:scan_in[7] net:clk_core     (0.0000, 905.6200) on Metal3
   Metal Spacing  net:pt_out[15] net:clk_reg      (889.5400, 1140.6200) on Metal2
   Metal Spacing  net:pt_out[15] net:clk_reg      (889.5400, 1140.6200) on Metal2

The clock ports stand one track from their neighbours, and the tree gives the clock root a non-default rule of double spacing. An ECO that took the rule off, moved the two clock pins by two tracks and rerouted the five nets left ``clk_reg`` and ``pt_out[15]`` with a pin that the router could not reach (DRT-0206). The ECO stage now leaves the four markers alone. The fix belongs in the pin placement, with two free tracks on each side of a clock pin, and needs a new placement.

After detailed routing, ``check_antennas`` found 32 nets over the ratio. The ECO stage takes the filler out, lets ``repair_antennas`` add diodes (78, then 6), routes again and repeats while any net is over, up to three rounds, then places the filler again.

Sign-off run
------------

``signoff run signoff/ranger.toml`` ran whole on the routed GDS in 30 minutes, the kit's DRC deck taking most of it. Every check passed except timing and the electrical limits:

.. code-block:: text

   OPEN  slack        setup/func/slow_1p08V_125C: -6.8386 ns, u_search.table_rdata[1]_reg/Q to
                      u_search.u_datapath.last_digits[2]_reg/D; 526 of 8212 endpoints miss
   OPEN  slack        setup/func/typ_1p20V_25C: -0.30086 ns, 1 of 8212 endpoints miss
   OPEN  slack        hold/shift/slow_1p08V_125C: -1.1846 ns, u_register_port.request_reg/Q to
                      u_config.u_request_sync.first_stage_reg/D; 29 of 7836 endpoints miss
   OPEN  electrical   slew/func/slow_1p08V_125C: 398 pins over; worst
                      u_bank[7].u_bank.write_value[5]_reg/D 4.1 ns (at most 2.507)
   OPEN  electrical   capacitance/func/slow_1p08V_125C: 51 pins over; worst fanout15620/X 650.8 fF

DRC (the kit's main and extra rules), LVS, routing (no marker from the sign-off router check), antennas, equivalence with the synthesized netlist and with the RTL, gate-level simulation, crossings, structure, grid, IR drop and power passed. The four router markers above are spacing to the clock root's non-default rule, which the kit's rules do not ask for.

The setup and slew misses have one cause. The flow estimates wires from the technology LEF, which gives Metal3 about 0.09 fF/um (``CPERSQDIST`` 1.2e-5 and ``EDGECAPACITANCE`` 4.48e-5). Extraction gives 424 pF over 2,372,222 um of signal wire at the typical corner, about 0.18 fF/um on average. Repair at global route therefore sized long nets for half their load, and the worst path runs through ``sg13g2_buf_1`` and ``sg13g2_inv_1`` cells driving 0.18 to 0.30 pF. The next run needs layer resistance and capacitance correlated with the extraction (``set_layer_rc``) before repair, and a new placement, which also gives the clock pins their free tracks.

The shift-mode hold misses are the register port's crossings into ``clk_core``. The shift constraints time the three clocks together, and the core tree is about 2 ns later than ``clk_reg``'s. Those captures take SCD while shifting, so the shift SDC now drops hold on their D pins, as the functional SDC does. A rerun of the timing checks on the same layout then passed hold in both modes (worst +0.065 ns, ``func`` at the fast corner) along with sdc, constrained, exceptions and clocks, and ``runs/signoff.csv`` took its figures.

.. list-table::
   :header-rows: 1

   * - figure
     - at global route (flow's estimate)
     - signed off (extracted)
   * - ``clk_core`` setup, slow corner
     - +0.062 ns
     - -6.839 ns
   * - ``clk_core`` setup, typical corner
     - not read
     - -0.301 ns
   * - hold in ``func``, fast corner
     - +0.072 ns
     - +0.065 ns
   * - slew violators, slow corner
     - 0
     - 398
   * - clock skew
     - not read
     - 0.380 ns (port skew 0.156 ns)
   * - power at slow_1p08V_125C
     - not read
     - 34.67 mW (clock 13.13, macros 10.50)
   * - static IR drop
     - not read
     - 0.36% (3.9 mV)
   * - utilization
     - 61.0%
     - 78.3% by the sign-off figure (cells and macros over the core)

The project's own checks passed on the same layout: ``make check-final`` (pins, scan chains of 489 and 490 flops, utilization 61.0%), ``make scan-flush`` on ``final.v`` (8 chains, 1,470 shift cycles), ``make four-state`` and ``make tm2-spacing`` (no TopMetal2 line over 5 um wide).
