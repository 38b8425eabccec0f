// Two-entry result buffer with registered outputs.
module result_output (
    input          clk,
    input          rst_n,
    input          in_valid,
    output         in_ready,
    input  [127:0] in_data,
    output         res_valid,
    output [127:0] res_data,
    input          res_ready
);

reg         head_valid;   // drives the port
reg [127:0] head_data;
reg         spare_valid;  // second entry, behind the head
reg [127:0] spare_data;

wire take = in_valid & in_ready;
wire leave = head_valid & res_ready;

// A taken beat leaves the head empty for one cycle before the spare moves up.
// res_ready then reaches only head_valid, and not the enables of 256 data flops,
// which the 4.2 ns input budget leaves too little time to buffer.
assign in_ready = ~spare_valid;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        head_valid <= 1'b0;
        head_data <= 128'd0;
        spare_valid <= 1'b0;
        spare_data <= 128'd0;
    end else begin
        // HEAD
        if (leave) begin
            head_valid <= 1'b0;
        end else if (~head_valid & (spare_valid | take)) begin
            head_valid <= 1'b1;
        end

        if (~head_valid & spare_valid) begin
            head_data <= spare_data;
        end else if (~head_valid & take) begin
            head_data <= in_data;
        end

        // SPARE
        if (head_valid & take) begin
            spare_valid <= 1'b1;
            spare_data <= in_data;
        end else if (~head_valid) begin
            spare_valid <= 1'b0;
        end
    end
end

assign res_valid = head_valid;
assign res_data = head_data;

endmodule
