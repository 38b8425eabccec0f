// Two register stages carrying the raw event bus across the block.
module pass_through (
    input         clk,
    input         rst_n,
    input  [71:0] pt_in,
    output [71:0] pt_out
);

reg [71:0] first_stage;   // south side of the spine
reg [71:0] second_stage;  // north side of the spine

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        first_stage <= 72'd0;
        second_stage <= 72'd0;
    end else begin
        first_stage <= pt_in;
        second_stage <= first_stage;
    end
end

assign pt_out = second_stage;

endmodule
