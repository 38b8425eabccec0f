Design review
=============

The plan was reviewed before design work by readers who had no part in it and were given only the requirements and the plan. Each finding below came with a failing case worked through the plan. Later readings of the plan and the requirements, and mutants that survived the bench, added C1 to C6. Every row names the test or run that covers it. Bench runs are named by their ``+test`` argument.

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
     - the flow's check of the core reset into the tables (``make reset-tables``, in ``make signoff`` for both revisions): with the clear-to-output arcs timed, every input pin of the three table macros must have a setup and a hold path from the synchronizer's second stage at the slow and fast corners, with slack, and the check fails on the placed design with those arcs left untimed (CI); recovery and removal at sign-off time the release at each clear pin; bench ``core_reset`` checks that results after a reset in mid-pixel still match the model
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
   * - C5
     - The requirement that an event's count is written at most 6 cycles after arrival without contention had no check. No output of the block shows when a count is written, so an extra stage on the event path, or a bank clock gate that missed an edge, could go unnoticed while the results stay right.
     - medium
     - The bound is proved on the event path: both lanes, the crossbar and one bank with its clock gate and SRAM write port. An event is without contention when no other photon of its band is in flight from its acceptance to its write, which also rules out a same-bin collision, and the word ahead of it in its lane, if any, finds its own band queue empty. Every such event is written exactly 5 cycles after the cycle in which it is accepted. The bench can't see the SRAM pins, because sign-off forbids a testbench that reaches inside the design.
     - proof ``event_latency`` in ``proofs/run.sh``: limits of 6 and 5 cycles proved by induction, a write after 5 cycles reached, a limit of 4 fails
   * - C6
     - Three mutants survived the bench: a bank's ``write_event`` without reset, the table word loaded in every state of the register block, and the reflectance register shifted on every enabled edge of the search unit. Nothing showed whether they change an output.
     - low
     - None changes an output in functional mode, so no bench run can catch them. Each is proved on its own module with ``test_mode`` low. The bank copy writes bin 0 through a reset, and the clear that ``pixel_control`` runs after every core reset overwrites it before any read. The register block copy changes the table address only in cycles without ``table_enable``, when no table macro is enabled. The search unit copy gives the same reflectance in every cycle with ``result_valid`` high, because the sequencer starts the unit, and the register port reaches its table, only while the unit is idle.
     - proofs ``bank_reset`` with ``clear_after_reset``, ``table_word`` and ``reflectance`` in ``proofs/run.sh``; each also fails on a deliberately broken copy

Dual return
-----------

The dual-return change was reviewed in the same way, by a reader who had no part in it and was given only the requirements and the changed specification and interface note. The cases worked through it were second peaks at the window's edges, at bin 0 and at bin 511, equal peaks, ``res_ready`` held low between the two beats, a core reset between them, the latency of the second beat at 10, 12 and 16 taps, the size against the outline, the register map and the beat format. The selection rules, the output buffer's order, the reset between beats, the address and reset values of ``DUAL`` and the field widths of the beat held in those cases. The rows below are the faults found.

A second peak exactly at ``k*`` ± ``WINDOW`` and one bin outside it is still a case the bench must take at ``WINDOW`` = 0, 1 and 15, because the tracker's text does not fix the cycle in which the delayed maximum takes the bin ``WINDOW`` + 1 behind the newest correlation.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The second-peak tracker keeps a line of the last 16 correlations and a running delayed maximum, and its description clears neither them nor the two candidates when a search pass starts. Pixel A has a local maximum of 5,000 at bin 500. Pixel B follows with ``k*`` = 20 (4,000), ``WINDOW`` = 15, ``RATIO`` = 1 and no other local maximum. When B's bin 4 arrives, the line 16 places back still holds A's bin 500, so the delayed maximum and then the left candidate take 5,000, and B reports a second return that belongs to A. In the same way A's bin 511 stands before B's bin 0, which the rules test against nothing.
     - medium
     - The specification (section "Second-peak tracker") clears the delayed maximum in the first cycle of every search pass, together with the restart of the base tracker. Bin 0 always leads at that point, so the single second candidate is reloaded from it, and the flags of the delay line are 0 outside a search. Bin 0 is flagged on ``X[0]`` ≥ ``X[1]`` alone.
     - dual bench run: back-to-back pixels, the first with its strongest peak at bin 500 and at bin 511, the next with a second peak at bin 0 and with none, ``WINDOW`` = 15, compared with the model
   * - D2
     - The size estimate is 2,300 cells, 7.1% of the 32,552 of the base, but 56,000 um2, 10.8% of its 518,746 um2, because 612 scan flops of about 63.5 um2 make up most of it. Over the 1,042,019 um2 of core less macros that gives 55.2% at global placement, above the requirements' 54% and the section "Floorplan", which still says 54%. An area growth of 8% would give 53.8%, and 54% leaves room for about 43,900 um2. All of it lands in the search unit across the centre, where every region must stay below 60%.
     - medium
     - The 16-entry line and ``WINDOW`` of 0 to 15 stay, so the ``DUAL`` format is unchanged. Synthesis gives 34,723 cells against 32,552 (+6.7%), and the specification gives about 55% utilization as an estimate, measured by the floorplan check at global placement of ``ranger_dual``. At that area the placer's pin-density inflation raised its density target from 0.56 to 0.62, and the pile-up tables' channel filled to 63.5% (run 8). The revision is now placed without the inflation, at 0.57: every region 58.0% or less (run 17, released in release 1.2).
     - synthesis of ``ranger_dual`` (cells and area of the search unit); floorplan check at global placement of ``ranger_dual`` (utilization and density per region)
   * - D3
     - With ``ENABLE`` = 0 the revisions are said to differ in ``INFO`` and address 0x0007 only. During a pixel, an access to 0x0007 is ignored in ``ranger``, where the address is unnamed, and refused in ``ranger_dual``, where ``DUAL`` is marked stopped, so ``STATUS.REFUSED`` becomes 1 in one revision and stays 0 in the other. The map's access column gives "RW, stopped" for both.
     - low
     - The interface note lists the refusal of an access to 0x0007 while ``STOPPED`` is 0 as the third difference with ``ENABLE`` = 0, and its register map shows 0x0007 as unnamed in ``ranger``, where it is never refused. The specification names the same three differences.
     - bench ``registers`` on both revisions: a write and a read of 0x0007 while running, ``STATUS`` read back
   * - D4
     - Section "Where requests meet" counts ``PIXELS`` when a result enters the output buffer, and section "Dual return" when the last beat of a pixel does. A host that reads ``PIXELS`` between the two beats of a pixel gets a different value under each rule.
     - low
     - Section "Where requests meet" and the register map now count ``PIXELS`` when a pixel's last beat enters the output buffer, which in ``ranger`` is its only beat, as section "Dual return" does.
     - dual bench run: ``PIXELS`` read between the two beats with ``res_ready`` low
   * - D5
     - The specification tells the bench that the second return is the weaker one, but ``RETURN`` orders the returns by ``X`` at whole bins only. With ``W[100]`` = 1,000, ``W[300]`` = ``W[301]`` = 900 and every other bin 0, ``T_0`` = (1, 0, ...), ``T_1`` = (1, 1, 0, ...), the other phases 0 and ``RATIO`` = 1, the first beat is bin 100 with ``STRENGTH`` 10 and the second bin 300, phase 1, with ``STRENGTH`` 11. Two equal peaks always put the lower bin first, and its refined strength can likewise be the smaller.
     - low
     - The specification (section "Second peak") and the interface note (section "Dual return") say that ``RETURN`` follows the whole-bin (phase-0) correlation and that the second beat's ``STRENGTH`` can exceed the first's.
     - dual bench run: equal and near-equal peaks with sub-bin offsets, both beats compared with the model and no check that the second is weaker
   * - D6
     - The second beat is budgeted 17 x ``TAPS`` + 38 cycles after the first. Its entry into the output buffer is counted as 1 cycle where the first beat's result step takes 2, and the cycle that loads ``k2`` is not counted, so the gap may be up to 2 cycles longer. From the specification's own steps the second beat comes 5,070 cycles after the later close at 10 taps, 5,140 at 12 and 5,280 at 16 (the text's 5,290 starts from the rounded 4,980), or at most 5,282.
     - low
     - The limit is unchanged. ``k2`` is loaded on the edge at which the output buffer takes the first beat, and the refinement at ``k2`` starts in the cycle in which the first beat is offered. The gap is 17 x ``TAPS`` + 34 + 2 x floor((``TAPS`` - 1) / 4), because both drain waits grow with the correlator's group count: 208 cycles at 10 taps, 242 at 12 and 312 at 16. The step table gives the second beat at 5,070, 5,140 and 5,285 cycles after the later close, 115 under the limit at 16.
     - dual bench run: sustained workload with ``res_ready`` high, the close-to-result figure taken at the second beat and the gap between the beats

Clock structure
---------------

The clock structure of section "Clock trees" was reviewed in the same way, by a reader who had no part in it and was given only the requirements and the changed section. The reader worked the outline from the pin's height, not from the floorplan's die of 1,712.34 x 1,141.56 um, so the lengths in K2 and K3 are larger than the layout's, and the rows give the measured figures beside them. The sink count, the bank, ``clk_bus`` and ``clk_reg`` subtrees, the gate loads, the enables' timing and the delay-optimal spacing held in the reader's cases.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The search unit's 1,548 registers need at least 17 group buffers of 96, so a search half would drive 9 to 12 loads against the fanout limit of 8, and ``ranger_dual`` adds registers to the same unit. A free half drives four regions and the bank gates of its half, which is 8 only if the banks split four and four.
     - high
     - Every level above the groups is built in groups of at most eight loads, so a half that would take more becomes two buffers at the same level, and the stage count does not change. The script stops on any driver with over eight loads. The section says so.
     - the clock tree stage of run 21 (no stop), and the tree report's fanout range on both revisions (``make clock-report``)
   * - K2
     - With the pin at y = 905.5 um and the hub near the middle of a core taken as about 1,811 um tall, the trunk would be 1,132 to 1,358 um, past the 1,160 um spacing, and its slew at the hub about 188 ps.
     - high
     - The case does not hold for this outline: the core is 1,111.32 um tall, and the hub, midway between the halves, lies 932 um from the pin on the base's placement. The script computes the length and places a repeater at every spacing if the trunk is longer. The hub's input slew was 165 ps at the slow corner on the placement estimate of the base.
     - clock tree stage of run 21: 1,108 um (base) and 1,130 um (``ranger_dual``) from pin to hub, no repeater; sign-off's slew check on the base
   * - K3
     - Only the trunk is held to 150 ps. A half drives about 2,500 um of wire to four regions and four bank gates, about 260 ps of slew, and nothing measures slew in the tree.
     - high
     - Measured on the placement estimate of the base at the slow corner: 97 ps at the halves' inputs, 165 ps at the hub's, 186 ps at the region buffers', 179 ps at a search half's, 175 ps at a bank gate's, and 207 ps at the worst input of a free group's leaf or branch, after the balance had made a branch a ``sg13g2_buf_2``. The register clock pins, which the specification limits to 150 ps at the typical corner, reached 193 ps at the slow corner. The clock-pin stage adds a buffer at any register clock pin over 140 ps at typical after routing, and sign-off checks every pin against Liberty's limits. No limit of the tree's own is set on the inner nets.
     - sign-off's slew check on run 21's base, and its clock-pin stage, which added 3 buffers. After routing, a search leaf over 202 x 242 um reached 320 ps of slew; commit c505816 holds a leaf's box to 160 um of width plus height, judged at placement only
   * - K4
     - The macro window of 0 to 0.2 ns ahead of the unit's registers is aimed at the unit's mean, so with 0.25 ns of skew a macro can be late against the unit's latest register. The bank macros hang off the free tree while their registers are behind the bank gate, and a gated bank's macros keep their clock.
     - medium
     - The macros stay on the free tree, as the RTL clocks them. Each is sized towards 0.1 ns ahead of its unit's mean, and the check holds every macro pin to 0 to 0.2 ns ahead of that mean (``scripts/clock_check.py``). The window against the single latest register is not checked.
     - ``make clock-report`` on run 21's base: 8 of 19 macro clock pins more than 0.2 ns early, up to 0.362 ns (bank 7), none late. The finding stands; commit c505816 turns an early macro leaf into a delay cell, judged at placement only
   * - K5
     - Paths balanced at the slow corner mix cell delay and wire delay differently, so skew grows at the fast corner, where hold is signed off, with the 5% derates on top.
     - medium
     - Hold is repaired by the flow at the fast corner after the tree and again on the extraction (ECO stage), and sign-off judges hold in both modes at the fast corner. ``make clock-report CLOCK_CORNER=fast`` gives the arrivals there.
     - sign-off's hold check; run 21's base at the fast corner: ``clk_core`` skew 0.257 ns against 0.456 ns at the slow corner, so the skew did not grow there
   * - K6
     - The plan does not say that the gates pass the clock in shift, nor where the shift clock enters, and a chain that steps from ``clk_reg`` (about 0.5 ns of insertion) to ``clk_core`` (up to 2 ns) needs hold buffers.
     - medium
     - Each gate's SCE is ``test_mode`` in the RTL, so every gate is open in shift. The shift clock is each clock's own pin, driven in phase by the tester (section "Test"). The chains change clock only in the last chain, behind a lockup latch, and the flow repairs hold on shift paths because it leaves ``scan_en`` and ``test_mode`` free.
     - sign-off's ``shift`` mode hold check; the scan flush on both final netlists
   * - K7
     - "No chain of more than two buffers in series" fails literally on every path, the model comparison is said to run at every corner while the check runs at the slow corner, and the mean insertion does not say which sinks it counts.
     - medium
     - A chain is a run of clock buffers each driving exactly one load, gates not counted. The mean insertion is that of the register clock pins, macros excluded. The model comparison reads the slow, typical and fast models. Both revisions build the same levels, and ``ranger_dual``'s extra search registers add only groups, branches and leaves.
     - ``make clock-check`` (its fault cases in CI: a chain of three, a mean of 2.000 ns, a model difference of 0.101 ns)
   * - K8
     - The balance target could be read per subtree or across all, moving a late group to a larger cell loads its parent and shifts its siblings, and a small unit joining the largest group can push it past 96 registers.
     - low
     - The target is one population across all of ``clk_core``'s drivers of a level. A driver moves one size at a time and each move is measured with the parent's wires estimated again, so a sibling's shift shows in the next driver's figures. Groups are cut at 96 after the small units have joined them.
     - clock tree stage log of run 21 (every move and its figures)
