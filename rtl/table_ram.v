// Single-port table SRAM wrapper.
module table_ram #(
    parameter ADDRESS_BITS = 9
) (
    input                     clk,
    input                     test_mode,
    input                     enable,
    input                     write,
    input  [ADDRESS_BITS-1:0] address,
    input  [15:0]             write_data,
    output [15:0]             read_data
);

wire memory_enable = enable & ~test_mode;

// Both branches share one block name, so the macro path is the same for either size
generate
    if (ADDRESS_BITS == 9) begin : sram
        RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
            .A_CLK       (clk),
            .A_MEN       (memory_enable),
            .A_WEN       (write),
            .A_REN       (~write),
            .A_ADDR      (address),
            .A_DIN       (write_data),
            .A_DLY       (1'b1),
            .A_DOUT      (read_data),
            .A_BM        (16'hffff),
            .A_BIST_CLK  (1'b0),
            .A_BIST_EN   (1'b0),
            .A_BIST_MEN  (1'b0),
            .A_BIST_WEN  (1'b0),
            .A_BIST_REN  (1'b0),
            .A_BIST_ADDR (9'd0),
            .A_BIST_DIN  (16'd0),
            .A_BIST_BM   (16'd0)
        );
    end else begin : sram
        RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
            .A_CLK       (clk),
            .A_MEN       (memory_enable),
            .A_WEN       (write),
            .A_REN       (~write),
            .A_ADDR      (address),
            .A_DIN       (write_data),
            .A_DLY       (1'b1),
            .A_DOUT      (read_data),
            .A_BM        (16'hffff),
            .A_BIST_CLK  (1'b0),
            .A_BIST_EN   (1'b0),
            .A_BIST_MEN  (1'b0),
            .A_BIST_WEN  (1'b0),
            .A_BIST_REN  (1'b0),
            .A_BIST_ADDR (8'd0),
            .A_BIST_DIN  (16'd0),
            .A_BIST_BM   (16'd0)
        );
    end
endgenerate

endmodule
