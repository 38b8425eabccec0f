Run 1: first placement
======================

The first full RTL at ``TAPS`` = 12 went through ``make place``. Synthesis gave 34,121 cells without ABC's buffers and ties, and 525,316 um2 of standard cells once the flops were scan flops. At 50% utilization and 1.5:1 the core came out 1,687.2 um wide, 13 um short of a row of four banks, so the flow used the three-bank rows. Utilization was 49.8% and the densest region 57.9%.

Setup missed badly on ``clk_core``:

::

   setup slack clk_core     -6.488 ns
   setup slack clk_bus       2.091 ns
   setup slack clk_reg      20.193 ns

Of 475 failing endpoints, grouped by start and end:

::

    167   -6.488 u_search.state[*] -> u_search.u_datapath.band[*].product[N]
     26   -3.434 u_search.state[*] -> u_search.u_datapath.correlation[*]
    115   -1.765 res_ready -> u_result.res_data[*]
     89   -1.690 u_search.u_datapath.sample[*] -> u_search.u_datapath.chain[*]
      1   -1.381 u_register_port.hold_data[6] -> scan_out[7]
     77   -0.528 res_ready -> u_result.spare_data[*]

Causes, read from the paths:

- The band multipliers' factor select (weight, tap, reciprocal slice or zero) was decoded from the search unit's state register and reached 72 select bits through seven levels of buffers (5.9 ns) before the Booth product (6.8 ns).
- The last correlator tap's operand and addend selects were decoded the same way.
- The correlator's sample register drove every tap, 3.8 ns of fanout tree before the product and add.
- ``res_ready`` drove the load enables of all 256 data flops of the output buffer, inside its 4.2 ns input budget.
- Chain 7 ended on a ``clk_reg`` flop, so ``scan_out[7]`` was timed from ``clk_reg`` against ``clk_core`` in the functional mode.

These led to run 2. The picture of this run was not kept.
