// Latch-based clock gate that passes the clock in test mode.
module clock_gate (
    input  clk,
    input  enable,
    input  test_mode,
    output gated_clk
);

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_mode),
        .GCLK (gated_clk)
    );

endmodule
