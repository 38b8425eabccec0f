Integration notes
=================

These notes are for the chip-level team that places the ranger beside its neighbours. The ports and the rules at them are in the interface note. The outline, pins and supply straps below are those of the current floorplan, and they are frozen at RTL freeze.

Outline and pins
----------------

The block is a rectangle of 1.5:1 with the long side east-west. Its size follows from the first synthesis at 50% utilization (specification, section Floorplan). Pins sit on the edge of their interface:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
   * - west
     - ``ev0_*``, ``ev1_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``clk_core``, ``rst_core_n``
     - Metal3 and Metal5
   * - east
     - ``res_valid``, ``res_data``, ``res_ready``
     - Metal3 and Metal5
   * - south
     - ``pt_in``, ``clk_bus``, ``rst_bus_n``, inside the 80 um corridor
     - Metal2 and Metal4
   * - north
     - ``pt_out``, the register port, ``clk_reg``, ``rst_reg_n``, inside the 80 um corridor
     - Metal2 and Metal4

``pt_in`` and ``pt_out`` are mirrored across the block, so bit ``n`` enters and leaves at the same x position and the neighbours' bus runs straight through.

Clocks and resets
-----------------

- ``clk_core`` is the TDC reference divided by 8 outside the block, 120 MHz. It must be a clean clock at the pin. The divider's phase does not matter to the block.
- ``clk_bus`` (160 MHz) and ``clk_reg`` (25 MHz) are asynchronous to ``clk_core`` and to each other.
- Each reset is active low and may be asserted asynchronously. It must stay low for its minimum length with its clock running (interface note, section Resets). ``rst_core_n`` needs ``clk_core`` running to take effect, because it is synchronized on both edges.

Port timing
-----------

The block is constrained with the budgets in the specification (section Port budgets), measured from the mean clock arrival at the block's registers. A neighbour's register must meet its own part of the same budget: 3.3 ns for the event lanes, 4.2 ns for the results (30 fF of route to the far neighbour), 2.8 ns in and 3.1 ns out for the pass-through and 16 ns for the register port.

Supplies
--------

``VDD`` and ``VSS`` are reached on the TopMetal2 straps, which are the block's supply pins. The static drop inside the block is held to its share of the 3% per rail limit, since the chip's own drop adds to it.

Test
----

In scan test the tester drives ``test_mode`` = 1 and ``scan_en`` = 1 and the three clocks in phase at up to 20 MHz. There are eight chains, balanced to within one flop, from ``scan_in[n]`` to ``scan_out[n]``. Chain 7 holds the ``clk_bus`` and ``clk_reg`` flops between two runs of ``clk_core`` flops, with a lockup latch at each change of clock. The memories are disabled in test mode and are not in any chain.
