// Histogram macro with port A for reads and port B for writes.
module hist_ram (
    input         clk,
    input         test_mode,
    input         read_enable,
    input  [8:0]  read_address,
    output [15:0] read_data,
    input         write_enable,
    input  [8:0]  write_address,
    input  [15:0] write_data
);

    wire [15:0] unused_port_b_data;

    RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
        // PORT A READS
        .A_CLK       (clk),
        .A_MEN       (read_enable & ~test_mode),
        .A_WEN       (1'b0),
        .A_REN       (1'b1),
        .A_ADDR      (read_address),
        .A_DIN       (16'h0000),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (16'hffff),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'h000),
        .A_BIST_DIN  (16'h0000),
        .A_BIST_BM   (16'h0000),

        // PORT B WRITES
        .B_CLK       (clk),
        .B_MEN       (write_enable & ~test_mode),
        .B_WEN       (1'b1),
        .B_REN       (1'b0),
        .B_ADDR      (write_address),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (unused_port_b_data),
        .B_BM        (16'hffff),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'h000),
        .B_BIST_DIN  (16'h0000),
        .B_BIST_BM   (16'h0000)
    );

endmodule
