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
     - Metal3
   * - east
     - ``res_valid``, ``res_data``, ``res_ready``
     - Metal3
   * - south
     - ``pt_in``, ``clk_bus``, ``rst_bus_n``, inside the 80 um corridor
     - Metal2 and Metal4
   * - north
     - ``pt_out``, the register port, ``clk_reg``, ``rst_reg_n``, inside the 80 um corridor
     - Metal2 and Metal4

``pt_in`` and ``pt_out`` are mirrored across the block, so bit ``n`` enters and leaves at the same x position and the neighbours' bus runs straight through. The pin placement file (section Hand-off views) gives the place, layer and size of every pin.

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

The block's figure of 0.39% (4.2 mV on ``VDD`` at the slow corner, from the whole sign-off runs of runs 9 and 14) rests on a feed model. Our sign-off configuration names no feed points, so the sign-off command feeds each supply net over its block pins on their highest layer. Every TopMetal2 pin shape is then an ideal supply over its whole length: 18 shapes on ``VDD`` and 17 on ``VSS``. These are the horizontal straps, 2.2 um wide with ``VDD`` and ``VSS`` alternating every 37.8 um, and the 4 um rails of the ring. The figure holds only when the chip's grid contacts every TopMetal2 strap of the block along its length. Where the chip feeds a strap at fewer points, for example only at its east and west ends, the drop along the strap from those points must be added to the block's figure.

Test
----

In scan test the tester drives ``test_mode`` = 1 and ``scan_en`` = 1 and the three clocks in phase at up to 20 MHz. There are eight chains, balanced to within one flop, from ``scan_in[n]`` to ``scan_out[n]``. Chain 7 holds the ``clk_bus`` and ``clk_reg`` flops between two runs of ``clk_core`` flops, with a lockup latch at each change of clock. The memories are disabled in test mode and are not in any chain.

Hand-off views
--------------

We hand over the views below for each revision. ``make views-one`` writes them from the revision's final database and GDS, which it reads as they stand and never rebuilds. ``VIEW_BUILD`` names the revision's build folder and ``VIEW_NAME`` the file prefix (``ranger`` or ``ranger_dual``), and the files go to ``views/`` in the build folder. The target then reads the LEF back in OpenROAD and every Liberty file in OpenSTA, and fails on any warning or error.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - layout
     - ``ranger.gds``
     - a copy of the flow's GDS of the routed block, with the kit's cell and SRAM layouts
   * - netlist
     - ``ranger.v``
     - ``write_verilog`` of the final database, with the scan chains and without supply ports
   * - abstract
     - ``ranger.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - parasitics
     - ``ranger_slow.spef``, ``ranger_typical.spef``, ``ranger_fast.spef``
     - ``extract_parasitics`` with the kit's OpenRCX rules, run once and written under each corner's name
   * - timing models
     - ``ranger_slow.lib``, ``ranger_typical.lib``, ``ranger_fast.lib``
     - ``write_timing_model``, in an OpenROAD session of its own for each corner
   * - constraints
     - ``ranger_func.sdc``, ``ranger_shift.sdc``
     - each mode's constraints as read on the final layout, written out by ``write_sdc``
   * - model constraints
     - ``ranger_model.sdc``
     - the ``func`` SDC without its ``set_driving_cell`` and ``set_load`` lines
   * - pin placement
     - ``ranger_pins.txt``
     - ``make pin-file`` on the final database

The kit has one set of OpenRCX rules, so one extraction serves all three corners. The slow and fast SPEF files carry it with the capacitance unit scaled by 1.12 and 0.88, as the block's sign-off times those corners, and the typical file as extracted. Each timing model is written in a session that loads only its own corner's Liberty files of cells and SRAMs, so that no arc can take its figures from another corner. ``make views-one`` then compares the three models' clock-to-output tables (``scripts/model_corners.py``): each of the 456 tables must be present in all three, and each value must be smaller at the fast corner than at the typical and smaller at the typical than at the slow. Both revisions' models pass; at the smallest load the fast delay is at most 0.463 of the slow one (release 1.2's views of both revisions; 0.465 in release 1.1's ``ranger_dual``). ``make model-corners-fault`` shows the comparison failing when the slow model stands in for the fast one. The session reads the extracted SPEF and the model constraints, and times the clock trees as built. The model constraints drive no port and load no port. With the driving cell, the model writer adds the delay of that driver at every input, the clock ports included, to the arcs (up to 0.29 ns at the slow corner). With the loads, it gives ``res_ready`` the 30 fF outside load as its own capacitance (0.0357 pF against 0.0057 pF). The port delays and derates of the SDC are set aside by the model writer itself.

The views of the run 14 layout of ``ranger`` contain:

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - abstract
     - ``ranger``, 1,712.34 x 1,141.56 um, 384 pins (382 signal bits, ``VDD`` and ``VSS`` on the TopMetal2 straps), Metal1 to TopMetal2 obstructed over the whole outline
   * - netlist
     - 85,508 instances: 40,602 standard cells, 11 SRAM macros, 329 diodes and 44,566 fill cells
   * - parasitics
     - 40,932 nets, coupling under 0.1 fF grounded
   * - timing models
     - cell ``ranger`` with 382 signal pins and the supply pins, and 529 timing groups at each corner: 149 setup, 146 hold, 228 clock-to-output and 6 clock insertion (minimum and maximum for each clock)
   * - pin placement
     - 382 pins: 56 west, 130 east, 74 south, 122 north

Release 1.2's pin placement files are release 1.1's, line for line, for both revisions; its ``ranger`` views are written from the same layout as release 1.1's, and its ``ranger_dual`` views from run 17's layout. The pin placement file of release 1.1 differs from release 1.0's in one line: ``clk_reg``'s Metal2 pin on the north edge moved from x = 888.000 um to 887.040 um, so that two free tracks stand on each side of it (run 14). The net from that pin was routed again, and the router may have moved wires beside it; the netlist's instance counts are unchanged, and the insertion delays below are release 1.0's to the picosecond for ``ranger`` and within 1 ps for ``ranger_dual``.

The models give each clock's insertion delay from its pin to the registers and macros, which the chip's trees must allow for:

.. list-table:: Clock insertion delay in the run 14 models of ``ranger`` (ns, minimum to maximum clock tree path at the table's smallest input slew)
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``clk_core``
     - 2.143 to 2.653
     - 1.390 to 1.747
     - 0.972 to 1.255
   * - ``clk_bus``
     - 0.713 to 0.791
     - 0.472 to 0.523
     - 0.337 to 0.380
   * - ``clk_reg``
     - 0.345 to 0.372
     - 0.219 to 0.243
     - 0.151 to 0.172

The views of the run 17 layout of ``ranger_dual`` (release 1.2) have the base's outline, pins and timing groups (384 LEF pins, 382 signal pins in the pin file, 529 timing groups at each corner), with a netlist of 83,323 instances (43,450 standard cells, 11 SRAM macros, 308 diodes and 39,554 fill cells) and parasitics of 43,780 nets. Its models' clock insertion delays:

.. list-table:: Clock insertion delay in the run 17 models of ``ranger_dual`` (ns, as above)
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``clk_core``
     - 2.125 to 2.799
     - 1.386 to 1.809
     - 0.971 to 1.271
   * - ``clk_bus``
     - 0.458 to 0.491
     - 0.294 to 0.318
     - 0.205 to 0.225
   * - ``clk_reg``
     - 0.345 to 0.371
     - 0.220 to 0.241
     - 0.151 to 0.170

``clk_core``'s spread at slow is 0.67 ns against the base's 0.51 ns, and ``clk_bus`` arrives about 0.25 ns earlier than in the base at slow, so a chip built for one revision must check its tree's balance against the other revision's models before swapping them. Release 1.1's ``ranger_dual`` (run 14's layout, placed in run 8) gave 2.123 to 2.845 ns for ``clk_core`` and 0.461 to 0.544 ns for ``clk_bus`` at slow, and 0.345 to 0.384 ns for ``clk_reg``. Its IR figure from the whole sign-off runs of run 17 and the release run is 0.47% (5.0 mV), on the same feed model as the base's.

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

- The abstract carries no antenna values. Every signal pin connects to one buffer or delay cell of the block (two buffers for ``clk_core``), and three inputs of ``ranger_dual`` also to a diode, so the chip's antenna check must take the areas from the table below.
- The abstract obstructs every layer from Metal1 to TopMetal2 over the whole outline, the pins included, so the chip routes nothing across the block. A chip grid that joins the TopMetal2 straps along their length (section Supplies) overlaps that obstruction and must be checked against the GDS.
- The timing models cover the ``func`` mode only. ``test_mode`` is held at 0, which also gates ``scan_en`` off, and neither has an arc. ``scan_in`` and ``scan_out`` are timed against ``clk_core`` at the functional period, and no model is written for ``shift``.
- Each reset pin has a setup arc (recovery) to its own clock and no hold arc, because the SDC checks no hold on the asynchronous reset paths.
- Setup and hold are single values, with no dependence on the slew at the pin or at the clock. They assume a sharp edge at the pin, since the model constraints drive no port.
- The models hold no timing derate. The model writer sets aside the SDC's 5% early and late derates, so a margin in the model is smaller than the block's own derated figure. In the run 5 models ``ev0_valid`` had a setup of 0.571 ns at the slow corner, against 0.801 ns on the same path with the derates.
- The models hold no clock uncertainty, no power or leakage, and no slew or capacitance limit at the pins. An input's capacitance is its pin and the wire inside the block at that corner.
- The fast models join the cells at -40 C with the SRAMs at -55 C, the kit's only fast SRAM corner.
- The SDC views give the port budgets as numbers against a register clock pin inside the block (``-reference_pin``), as the block's own constraints resolve them after the tree. They serve the block's own timing, not the chip's.
- The netlist has no supply ports. It holds the fill cells and diodes as instances.

.. list-table:: Cells at the pins of release 1.2's layouts, read from each final database by a short OpenROAD script outside the flow
   :header-rows: 1

   * - pins
     - cell
     - gate or diffusion area (um2, Metal1)
     - ``ranger``
     - ``ranger_dual``
   * - inputs
     - ``sg13g2_dlygate4sd3_1``
     - gate 0.1092
     - 57
     - 106
   * - inputs
     - ``sg13g2_dlygate4sd3_1`` and ``sg13g2_antennanp``
     - gate 0.1092, diffusion 2.0154
     - 0
     - 3
   * - inputs
     - ``sg13g2_buf_4``
     - gate 0.3146
     - 94
     - 42
   * - ``clk_bus``, ``clk_reg``
     - ``sg13g2_buf_16``
     - gate 1.4508
     - 2
     - 2
   * - ``clk_core``
     - two ``sg13g2_buf_16``
     - gate 2.9016
     - 1
     - 1
   * - outputs
     - ``sg13g2_buf_4``
     - diffusion 1.4136
     - 228
     - 228

The two revisions differ in which inputs have a delay cell at the pin rather than a buffer, as their repairs left them. This table until release 1.1 gave 76 delay cells and 75 buffers, the counts of an earlier layout, and no diode; release 1.1's ``ranger_dual`` had 110 delay cells, 30 of them with one or two diodes, and 41 buffers.

Figures that rest on an abstract or on a model without the block's own detail are estimates:

- The antenna result at the SRAM inputs rests on the SRAM abstracts, which carry no antenna values. The SRAMs' timing and power come from the kit's Liberty at each corner, and no figure of the block rests on a typical-only SRAM model.
- At the chip, interface timing from these models is an estimate, without the block's derates. Antenna and routing checks against the abstract see none of the block's wiring. Timing the block flat, with its netlist and SPEF and the derates, gives the chip the block's own figures.

Pin placement file
~~~~~~~~~~~~~~~~~~

``make pin-file`` writes ``pins.txt`` in the revision's build folder from its final database, and the views carry a copy. After a header line it has one line per signal pin bit, sorted by name in dictionary order (``res_data[2]`` before ``res_data[10]``). The supply pins are left to the LEF. Lines that start with ``#`` are comments.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``port``
     - port name with its bit index
   * - ``direction``
     - ``input`` or ``output``
   * - ``edge``
     - ``north``, ``south``, ``east`` or ``west``, the die edge nearest the pin shape
   * - ``layer``
     - layer of the pin shape
   * - ``x_um``, ``y_um``
     - centre of the pin shape from the die's lower left corner, in um
   * - ``width_um``, ``height_um``
     - size of the pin shape, in um

Both revisions must have the same pin placement, the one committed in ``flow/pins.txt``, which both floorplans place. ``make pin-compare`` compares ``PINS_A`` with ``PINS_B`` (by default the ``pins.txt`` of ``ranger`` and of ``ranger_dual``) and fails when any line differs, naming the first ten ports whose lines differ. ``make dual-pins`` compares the two revisions' files with each other and each with ``flow/pins.txt``. ``make pin-compare-fault`` checks the comparison on ``flow/pins.txt`` against itself and on a copy of seven of its lines with ``res_valid`` moved one track north, where it must fail on ``res_valid`` alone.
