Run 4: first clock tree and global route
=========================================

Run 4 took the flow past global placement for the first time. Four stages were added:

- ``resize``: tie cells split, port buffers, ``repair_design`` and legalization.
- ``cts``: the clock trees, the constraints read again with propagated clocks, then setup and hold repair at the slow and fast corners.
- ``grt``: diodes beside the macros' pins, global route, repair, antennas and fill.
- ``route`` and ``final``: detailed route, outputs and extraction.

The flow reads the functional constraints with ``scan_en`` and ``test_mode`` left free, so that the scan enable gets a buffer tree and the shift paths get hold repair. The enable is bounded at 40 ns in the flow because it only changes in shift mode.

The clock tree itself was sound. After hold repair the slow corner showed ``clk_core`` +0.117 ns setup and +0.224 ns hold, with no setup or hold violators at either corner. Utilization rose from 49.8% to 60.8%, and the design grew to 40,262 cells. Of the added cells, 1,036 were hold delays and about 2,200 were buffers or port cells.

Global routing did not converge. It repeated 30 extra iterations several times over, so we stopped it. A short route of three iterations on the same database gave the overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          198626         98916           49.80%             1 /  2 / 630
   Metal3          257435        135765           52.74%             6 /  1 / 208
   Metal4          258592         48879           18.90%             1 /  5 / 962
   Metal5          323162         55634           17.22%             6 /  1 / 295
   Total          1037815        339194           32.68%            14 /  9 / 2095

The overflow was not spread over the die. We mapped the congestion report on a 20 um grid, and nearly all of it lay at the east end. Most of it was over banks 3 and 7, in gcells with no vertical capacity (1,880 of 2,274 in the first map). The nets there were the result bus. The result registers had been placed in the north-east corner beside bank 3, while the result pins and their output buffers lay in the south-east corner below bank 7. Each of the 128 nets had to climb across two macros that block Metal2 to Metal4.

The cause was the three-bank floorplan. With banks 3 and 7 flush with the east edge, each corner beside them opened to the rest of the die only through an 80 um bank strip. The placer spread search and result logic into both corners, and nothing connected them except across the macros. A placement blockage in the channel between the two banks changed nothing (2,095 against 2,274). Lower global-route derating helped. With 0.65, 0.5 and 0.15 on Metal2, Metal3 and above, overflow was 6,116. With 0.3, 0.25 and 0.1 it was 2,274.

Fix: banks 3 and 7 stand 60 um in from the east edge (``EAST_CHANNEL``). The east edge is then free over the whole spine, and the result pins can stand next to their registers anywhere along it. A three-iteration route on the new placement, with repair but no clock tree yet, gave:

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 5 (placement, before the tree)
   * - total overflow
     - 2,095
     - 8
   * - Metal2 / Metal3 usage
     - 49.8% / 52.7%
     - 43.6% / 48.5%
   * - densest region at placement
     - 58.2%
     - 59.9%
   * - ``clk_core`` WNS at placement
     - +0.144 ns
     - +0.439 ns

The densest region stays under the 60% limit, with little to spare. The global-route derating stays at 0.3, 0.25 and 0.1.
