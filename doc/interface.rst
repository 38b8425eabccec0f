Interface of the ranger
=======================

This note gives what the neighbours see at the ranger's ports and registers. Every rule that a testbench needs is here, once. The arithmetic behind the results is in the specification (section "Processing"), which this note refers to by section name.

Ports
-----

All ports are synchronous to the clock named in the table. An input is sampled on the rising edge of its clock, and an output changes only after a rising edge of its clock. Every output is driven from a register, so no output depends combinationally on an input.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - use
   * - ``clk_core``
     - in
     - 1
     - 
     - west
     - core clock, 120 MHz (8.333 ns)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``ev0_valid``, ``ev1_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - event word offered on lane 0 or 1
   * - ``ev0_data``, ``ev1_data``
     - in
     - 16
     - ``clk_core``
     - west
     - event word (format below)
   * - ``ev0_ready``, ``ev1_ready``
     - out
     - 1
     - ``clk_core``
     - west
     - lane accepts a word in this cycle
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - result beat offered
   * - ``res_data``
     - out
     - 128
     - ``clk_core``
     - east
     - result beat (format below)
   * - ``res_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - neighbour takes the beat
   * - ``clk_bus``
     - in
     - 1
     - 
     - south
     - event bus clock, 160 MHz (6.25 ns)
   * - ``rst_bus_n``
     - in
     - 1
     - async
     - south
     - pass-through reset, active low
   * - ``pt_in``
     - in
     - 72
     - ``clk_bus``
     - south
     - raw event bus from the TDC
   * - ``pt_out``
     - out
     - 72
     - ``clk_bus``
     - north
     - ``pt_in`` two cycles later
   * - ``clk_reg``
     - in
     - 1
     - 
     - north
     - register port clock, 25 MHz (40 ns)
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - north
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - north
     - transfer request
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - north
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 13
     - ``clk_reg``
     - north
     - word address
   * - ``reg_wdata``
     - in
     - 16
     - ``clk_reg``
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - north
     - transfer done
   * - ``reg_rdata``
     - out
     - 16
     - ``clk_reg``
     - north
     - read data, valid while ``reg_ack`` is high after a read
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 1 in scan test
   * - ``scan_en``
     - in
     - 1
     - ``clk_core``
     - west
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - ``clk_core``
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk_core``
     - west
     - scan chain outputs

The three clocks are asynchronous to each other. ``test_mode`` is 0 in normal operation, and ``scan_en`` and ``scan_in`` are then ignored.

Event lanes
-----------

A word moves on a lane in each cycle in which ``evN_valid`` and ``evN_ready`` are both high. The sender holds a word and its valid until it is taken. The two lanes are independent, and the block takes two words a cycle when they go to different bands.

.. list-table:: Event word
   :header-rows: 1

   * - bits
     - photon (bit 15 = 0)
     - marker (bit 15 = 1)
   * - 15
     - 0
     - 1
   * - 14:12
     - reserved, ignored
     - marker code; code 0 closes the pixel, codes 1 to 7 are ignored
   * - 11:9
     - band, 0 to 7
     - pixel number [11:9] (close only)
   * - 8:0
     - time bin, 0 to 511, in steps of 1.04 ns
     - pixel number [8:0] (close only)

Each lane is an ordered stream of the photons of one pixel followed by that pixel's close. The rules are:

- A lane's ready falls after it has taken a close, and stays low until the block reopens both lanes, in the same cycle. Words offered meanwhile wait.
- The pixel closes when both lanes have delivered their close. Every photon taken on a lane before its close belongs to that pixel, whatever the timing of the other lane.
- When the two close numbers are equal, the pixel is processed and gives one result beat with that number.
- When they differ, the pixel is discarded and ``DISCARDS`` counts up. The histograms are cleared. Then the lane whose number is older opens alone and discards its words up to and including its first close whose number ``n`` is not older than the other lane's number ``k``, that is, (``k`` − ``n``) mod 4,096 is 0 or at least 2,048. Lane 0 is the older one when (``n1`` − ``n0``) mod 4,096 lies in 1 to 2,047, and lane 1 otherwise. During a drop, the dropping lane's ready also falls after each close that it takes, and rises again once that close has been dropped. Both lanes then reopen together. When ``RUN`` is 0 at the end of the clear, or falls during the drop, the block stops instead: the dropping lane takes no more words, its closes already taken are consumed, and the next pixel after a restart is compared again. This realigns two streams that a reset or a lost word has put out of step, at the cost of one or two pixels after a core reset or one lost close, and of as many pixels as the numbers differ when one lane's numbering jumps.
- Two photons with the same band and bin, in one cycle on both lanes or back to back, are each counted once. A count saturates at 65,535.
- A lane whose queue has room for one word only, while the other lane offers a word of the same band, gets it if it lost the previous such contest at that queue (lane 0 wins the first). A lane's word therefore waits at most one cycle at the crossbar while the block is open.
- A pixel may have no photons.

Lanes are open only while ``CONTROL.RUN`` is 1 and no pixel is in processing. Clearing ``RUN`` takes effect between pixels: the lanes stay open until both closes of the current pixel have been taken, and the block stops after that pixel's result.

Throughput is two words a cycle when the lanes carry different bands. A same-band burst on both lanes that finds the band's queue and both skid buffers empty is taken at two words a cycle for five cycles, then one word a cycle in total, the lanes taking turns.

Result port
-----------

A beat moves when ``res_valid`` and ``res_ready`` are both high. ``res_valid`` and ``res_data`` hold until the beat is taken. After a beat is taken, ``res_valid`` is low for at least one cycle before the next beat. The block buffers two results, so two pixels can finish while ``res_ready`` is low before processing stalls. With ``res_ready`` held high, a pixel's result is offered within 5,400 ``clk_core`` cycles after its later close is taken at the lane port. Section "Dual return" gives what differs when ``ranger_dual`` sends two beats for each pixel.

.. list-table:: Result beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 127
     - ``LAST``
     - 1 on the last beat of a pixel; always 1 in ``ranger``, 0 on the first of two beats in ``ranger_dual``
   * - 126
     - ``RETURN``
     - return index; 0 for the first return, 1 for the second in ``ranger_dual``
   * - 125:114
     - ``PIXEL``
     - pixel number from the close
   * - 113:101
     - ``DEPTH``
     - 16 × bin + sub-bin phase, in steps of 65 ps
   * - 100:96
     - ``STRENGTH``
     - bit length of the refined peak correlation, 0 when it is not positive
   * - 95:0
     - ``REFLECTANCE``
     - band ``b`` in bits 12\ ``b`` + 11 to 12\ ``b``, unsigned with 2 fraction bits

Register port
-------------

A transfer is a four-phase handshake on ``clk_reg``. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds all four until it sees ``reg_ack`` high. It then lowers ``reg_req``. The block lowers ``reg_ack`` when it is ready for the next transfer, and the host raises ``reg_req`` again only after it has seen ``reg_ack`` low. After a read, ``reg_rdata`` holds the value while ``reg_ack`` is high. After a write it reads 0. A transfer takes about ten ``clk_reg`` cycles, since the request and the acknowledge each pass a two-flop synchronizer. While the core is out of reset, and has been for 3 ``clk_reg`` cycles when ``reg_req`` rises, ``reg_ack`` rises after at most the fifth rising edge of ``clk_reg`` that follows the rise of ``reg_req`` (or, if later, the seventh that follows the rise of ``rst_reg_n``, one more when that rise meets the reset synchronizer's recovery window), and falls after at most the fourth that follows its fall.

Registers are 16 bits wide. Bits that the table does not name read 0, and writes to them are ignored. Addresses that the map does not name read 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ``INFO``
     - R
     - 0x01nn (0x02nn in ``ranger_dual``)
     - [4:0] ``TAPS``, the template length; [11:8] revision, 1 (2 in ``ranger_dual``)
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - [0] ``RUN``: 1 opens the lanes, 0 stops between pixels
   * - 0x0002
     - ``STATUS``
     - R, W1C
     - 0x0001
     - [0] ``STOPPED``, [1] ``REFUSED``, [2] ``CLEARING``
   * - 0x0003
     - ``SHOTS``
     - RW, stopped
     - 0
     - [15:0] laser shots per pixel, for the pile-up correction
   * - 0x0004
     - ``SCALE``
     - RW, stopped
     - 0
     - [3:0] right shift of the weighted band sum
   * - 0x0005
     - ``PIXELS``
     - R
     - 0
     - [15:0] pixels whose last beat has entered the output buffer, modulo 65,536
   * - 0x0006
     - ``DISCARDS``
     - R
     - 0
     - [15:0] pixels discarded for unequal closes, modulo 65,536
   * - 0x0007
     - ``DUAL`` in ``ranger_dual``, unnamed in ``ranger``
     - RW, stopped in ``ranger_dual``
     - 0
     - [0] ``ENABLE``, [7:4] ``WINDOW``, [10:8] ``RATIO`` (section "Dual return"). In ``ranger`` the address reads 0 and ignores writes, and is never refused.
   * - 0x0008 to 0x000F
     - ``WEIGHT0`` to ``WEIGHT7``
     - RW, stopped
     - 0
     - [7:0] unsigned weight of band 0 to 7
   * - 0x1000 to 0x11FF
     - ``RECIPROCAL``
     - RW, stopped
     - undefined
     - reciprocal table, word ``k`` at 0x1000 + ``k``
   * - 0x1200 to 0x13FF
     - ``LOG``
     - RW, stopped
     - undefined
     - logarithm table, word ``q`` at 0x1200 + ``q``
   * - 0x1400 to 0x14FF
     - ``TEMPLATE``
     - RW, stopped
     - undefined
     - tap ``t`` of phase ``p`` at 0x1400 + 16\ ``p`` + ``t``, two's complement in [7:0]; [15:8] is stored and not used

``STATUS.STOPPED`` is 1 while ``RUN`` is 0 and no pixel is in progress, so it reads 1 from reset on. A pixel is in progress from the moment the lanes open until the clear after its result. A discarded pixel is in progress until the clear after its closes ends. ``STATUS.CLEARING`` is 1 while the histograms are being cleared. After a core reset it rises one cycle after the core leaves reset, when the clear starts, so ``STATUS`` is 0x0001 only in that first cycle. No read can reach the core so early, and a read soon after a core reset returns 0x0005. ``STATUS.REFUSED`` is set by a refused access and cleared by writing 1 to bit 1 of ``STATUS``. Other bits of a ``STATUS`` write are ignored.

Where requests meet
-------------------

- An access marked "stopped" while ``STOPPED`` is 0 is refused: a write is dropped, a read returns 0, ``REFUSED`` is set, and ``reg_ack`` is given as usual. A table or weight therefore never changes during a pixel, and a pass never meets a table write.
- Reads of the registers and tables marked "stopped" are refused in the same way while ``STOPPED`` is 0.
- ``CONTROL``, ``STATUS``, ``INFO``, ``PIXELS`` and ``DISCARDS`` can be read at any time, also during a pass. ``PIXELS`` counts up when a pixel's last beat enters the output buffer. In ``ranger`` that is its only beat.
- Writing ``RUN`` = 1 while stopped opens the lanes after any clear in progress. Writing ``RUN`` = 0 during a pixel lets that pixel finish. ``STOPPED`` rises after its clear ends.
- Two photons on one bin are both counted, in either order. The order of photons within a pixel does not change the result.
- The two lanes' closes may arrive in either order and any number of cycles apart.

Resets
------

Each clock domain has its own reset. A reset of one domain alone affects that domain only, as below. A reset may be asserted at any time. Each must be held low for at least its minimum length while its clock runs.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_core_n``
     - 400 ns (48 ``clk_core`` cycles)
     - All core registers take their reset values: ``RUN`` = 0, weights, ``SHOTS`` and ``SCALE`` 0, counters 0. The pixel in progress and any buffered result are lost, and ``res_valid`` and the readies are low. The tables keep their contents. The histograms are cleared after release, which ends at most 520 cycles after ``rst_core_n`` rises, and ``CLEARING`` is 1 meanwhile. The lanes open once the clear has ended and ``RUN`` has been written 1.
   * - ``rst_reg_n``
     - 240 ns (6 ``clk_reg`` cycles)
     - The register port front end returns to idle and ``reg_ack`` is 0. A transfer in flight is either performed whole, with the address and data that the host presented, or not at all. Read it back to tell which. A request still high when the reset ends starts a new transfer.
   * - ``rst_bus_n``
     - 25 ns (4 ``clk_bus`` cycles)
     - Both pass-through stages are cleared. ``pt_out`` is 0 during the reset and after the first three rising edges of ``clk_bus`` that follow the release (two in the synchronizer, one in the first stage), then follows ``pt_in`` two cycles late.

The core reset is taken into ``clk_core`` by a synchronizer on both edges. The core enters reset right after the second rising edge of ``clk_core`` that follows the fall of ``rst_core_n``, so a word or a beat can still move at that edge, and the readies and ``res_valid`` are 0 from the third (one edge later when the fall meets the first synchronizer flop's setup window). It leaves reset two cycles after ``rst_core_n`` rises. No register that drives a memory pin changes between clock edges, so a reset never damages a table word. The other two resets act at once and are released through a synchronizer.

A core reset that meets a transfer leaves the host exactly one acknowledge. When ``reg_ack`` rises before ``rst_core_n`` rises, the access was performed before the reset: a read returns the value before it, a written register is cleared by it and a table keeps the word. Otherwise the access is performed after the core leaves reset, on the reset values. A request raised while the core is in reset is acknowledged only after ``rst_core_n`` rises. The core's minimum length covers the register port noticing the reset (two ``clk_reg`` cycles of synchronizer) and withdrawing its request before the core restarts.

No port takes a word while the logic behind it is in reset: the readies and ``res_valid`` are 0 from the core's entry into reset, ``reg_ack`` is 0 during a register port reset, and ``pt_out`` is 0 during a pass-through reset.

Dual return
-----------

``ranger_dual`` sends a second result beat for the second return of each pixel when ``DUAL.ENABLE`` is 1. Its ports, pins and every other register are those of ``ranger``. The specification (section "Dual return") gives how the second peak is chosen and computed.

.. list-table:: ``DUAL`` register (0x0007)
   :header-rows: 1

   * - bits
     - field
     - reset
     - meaning
   * - 0
     - ``ENABLE``
     - 0
     - 1 sends two beats for every pixel, 0 one beat as ``ranger``
   * - 7:4
     - ``WINDOW``
     - 0
     - half-width of the exclusion window, 0 to 15 bins. Bins ``k*`` − ``WINDOW`` to ``k*`` + ``WINDOW``, both included, hold no second peak.
   * - 10:8
     - ``RATIO``
     - 0
     - a second peak qualifies only when its correlation is at least that of the first shifted right by ``RATIO``, from 1 to 1/128 of it

``DUAL`` is marked "stopped", so it can't change during a pixel, and both beats of a pixel follow one setting.

.. list-table:: Beats of a pixel with ``ENABLE`` = 1
   :header-rows: 1

   * - beat
     - ``LAST``
     - ``RETURN``
     - ``PIXEL``
     - ``DEPTH``, ``STRENGTH``, ``REFLECTANCE``
   * - first
     - 0
     - 0
     - pixel number
     - first return, as in the single beat of ``ranger``
   * - second
     - 1
     - 1
     - same pixel number
     - second return, or all 0 when no second peak qualifies

The rules at the result port are:

- With ``ENABLE`` = 1 every pixel gives exactly two beats, the first and then the second, with no beat of another pixel between them. ``STRENGTH`` = 0 on the second beat means that the pixel has no second return. A second return that qualifies always has a ``STRENGTH`` of at least 1.
- ``RETURN`` follows the whole-bin (phase-0) correlation of the specification's section "Search", not the range and not the refined value. The second return may have a smaller ``DEPTH`` than the first, and the second beat's ``STRENGTH`` can exceed the first's.
- Each beat moves as described in section "Result port". While ``res_ready`` is low, the beat on the port stays there with ``res_valid`` high and ``res_data`` stable, and the second beat waits in the output buffer behind it.
- The two entries of the output buffer hold the two beats of one pixel, so one pixel, not two, can finish while ``res_ready`` is low. The next pixel's first beat waits in the search unit until the first of those beats is taken.
- With ``res_ready`` held high, both beats are offered within 5,400 ``clk_core`` cycles after the later close is taken at the lane port. The first comes as many cycles after the close as the single beat of ``ranger``. The lanes reopen only after the clear that follows the second beat.
- ``PIXELS`` counts a pixel when its last beat, the second, enters the output buffer (section "Where requests meet"). A read between the two beats does not yet count it.

A core reset between the two beats ends the pixel like any other. Beats still in the block are lost, so the second beat is dropped, and ``res_valid`` falls when the core enters reset. A first beat that the neighbour has already taken then has no second beat. The reset also clears ``DUAL``, so the beats after it are single beats (``LAST`` = 1, ``RETURN`` = 0) until ``ENABLE`` is written again. A neighbour that holds a beat with ``LAST`` = 0 drops it when the next beat it takes has ``RETURN`` = 0.

With ``ENABLE`` = 0, ``ranger_dual`` differs from ``ranger`` in three places only:

- ``INFO[11:8]`` reads 2.
- Address 0x0007 holds ``DUAL``, where ``ranger`` reads 0 and ignores writes.
- An access to 0x0007 while ``STOPPED`` is 0 is refused and sets ``STATUS.REFUSED``. In ``ranger`` the same access reads 0 or drops the write, as at any time, and leaves ``REFUSED`` as it was.

Each beat then carries ``LAST`` = 1 and ``RETURN`` = 0, bit for bit as in ``ranger``.

Test mode
---------

With ``test_mode`` = 1 the clock gates pass their clock, each reset synchronizer passes its reset port straight through, and the memories are disabled. ``scan_en`` = 1 then shifts the eight scan chains from ``scan_in`` to ``scan_out`` at up to 20 MHz, with all three clocks driven in phase. ``test_mode`` must be 0 in normal operation.
