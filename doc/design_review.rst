Design review
=============

The plan was reviewed before design work by readers who had no part in it and were given only the requirements and the plan. Each finding below came with a failing case worked through the plan. A second reading of the plan and the requirements added C1 to C4. Every row names the test or run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The only clear pass ran after a result. SRAMs power up random and keep their contents through a reset, so the first photon of a pixel after power-up or a core reset reads a stale or saturated count.
     - high
     - ``pixel_control`` leaves every core reset by the clear pass, and the lanes stay closed until it ends. The specification states the recovery time.
     - bench ``core_reset``: reset in mid-pixel, a word offered in the first cycle after release, first pixel compared with the model; gate-level runs from all ones
   * - R2
     - The 2P macro's Metal3 word lines reach both side edges at the same heights, so two abutted macros short 256 pairs of them.
     - high
     - 2 um gaps with a placement blockage between the macros of a pair; the row becomes 1,694 um.
     - floorplan check in CI (macro spacing and blockages); DRC and LVS at sign-off
   * - R3
     - A close on one lane cut off the other lane's photons, which were then counted into the next pixel.
     - medium
     - Each lane carries its own close. A lane's ready falls at its own close, and the pixel closes when both lanes have delivered theirs.
     - bench ``closes``: same-band collision before staggered closes, checked against the model's pixel membership
   * - R4
     - With fixed lane-0 priority, both lanes on one band starve lane 1, and a close on lane 1 is never taken.
     - medium
     - Queues take two words a cycle, and with room for one the lane that lost last time wins.
     - bench ``fairness``: both lanes on one band for thousands of cycles, a close on lane 1, an assertion bounding each lane's wait
   * - R5
     - With one write a cycle and one read a cycle, entries 2 to 4 of each queue were unreachable.
     - medium
     - The two-write queues of R4 fill during same-band bursts. The specification sizes the depth from that burst.
     - bench ``fairness``: bursts that fill a queue and stall the lanes; coverage of the full and almost-full branches
   * - R6
     - 16 x 16 multipliers (1,415 cells each) put the block at 38,000 to 40,000 cells.
     - medium
     - Widths set from the function: 16-bit weighted sum and 8-bit signed taps, about 640 cells a multiplier.
     - first synthesis reports cells per unit; ``TAPS`` chosen from measured counts
   * - R7
     - Search unit and template table east of centre put the east half of the spine at 67 to 76% density.
     - medium
     - Search unit and template across the centre, pile-up and its tables west of centre; every region below 60% at global placement.
     - floorplan check (density per region at global placement); congestion map at global route
   * - R8
     - 140 north pins did not fit a 60 um corridor at one pin per Metal2 track.
     - medium
     - Test pins move to the west edge (122 north pins), corridors widen to 80 um, north and south pins use Metal2 and Metal4.
     - pin script and floorplan check (pin sides and layers); global route without overflow in the corridors
   * - R9
     - The read capture margin was 1.0 ns, not 1.3 ns, and the latency at ``TAPS`` = 16 was 4,966 cycles.
     - low
     - Figures corrected; both still inside the limits.
     - placed timing of the capture paths at the slow corner; the bench's ``result_latency_cycles``
   * - C1
     - A core reset between the two lanes' closes leaves the lanes one pixel apart for good, so every later pixel mixes two pixels' photons.
     - high
     - The two close numbers are compared. On a mismatch the pixel is discarded and counted, the histograms are cleared, and the older lane drops its words through its matching close before both reopen.
     - bench ``core_reset``: reset after lane 0's close while lane 1 still sends, later pixels compared with the model, ``DISCARDS`` read back
   * - C2
     - An asynchronous core reset close to a clock edge clears the registers driving a table macro's enable and address at different moments inside its setup window, which can damage table words that are meant to survive the reset.
     - high
     - The core reset is synchronized on both edges, so every register that drives a memory pin changes only at a clock edge, with timed paths.
     - recovery and removal timing of the core reset at sign-off, which is where the hazard shows; bench ``core_reset`` checks that results after a reset in mid-pixel still match the model
   * - C3
     - A register-port reset alone clears the held address and data while the core may still be sampling them, so a wrong word is written. A core reset clears read data while its acknowledge is in flight, so the host reads 0.
     - medium
     - The held address, data and read data have no reset. The core copies the request on the cycle it sees it. The front end withdraws its request while the core is in reset and raises it again afterwards. Each reset's minimum length covers the handshake.
     - bench ``reset_minimum``: a reset of each domain in each cycle of a register transfer, with writes read back and reads compared
   * - C4
     - Pixels closed while the tables were being loaded after power-up returned normal-looking results from undefined words, and a weight write during the search pass weighted early and late bins differently.
     - medium
     - A ``RUN`` bit, 0 after reset, opens the lanes and takes effect between pixels. Table, weight, ``SHOTS`` and ``SCALE`` writes are refused unless ``STOPPED`` is 1.
     - bench ``registers``: refused writes while running, ``REFUSED`` and its clear, ``RUN`` = 0 taking effect between pixels
