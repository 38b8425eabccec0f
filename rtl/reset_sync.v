// Reset synchronizer with a straight path for scan test.
module reset_sync #(
    parameter SYNC_ASSERT = 0
) (
    input  clk,
    input  rst_in_n,
    input  test_mode,
    output rst_out_n
);

reg first_stage;
reg second_stage;

generate
    if (SYNC_ASSERT) begin : both_edges
        // No reset on these flops, so that the core never sees an edge of its reset between clock edges
        always @(posedge clk) begin
            first_stage <= rst_in_n;
            second_stage <= first_stage;
        end
    end else begin : release_only
        always @(posedge clk or negedge rst_in_n) begin
            if (!rst_in_n) begin
                first_stage <= 1'b0;
                second_stage <= 1'b0;
            end else begin
                first_stage <= 1'b1;
                second_stage <= first_stage;
            end
        end
    end
endgenerate

assign rst_out_n = test_mode ? rst_in_n : second_stage;

endmodule
