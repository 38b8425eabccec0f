`timescale 1ns/1ps

module four_state_tb;

// CLOCKS
reg clk_core = 1'b0;
reg clk_bus = 1'b0;
reg clk_reg = 1'b0;

always #4.1665 clk_core = ~clk_core;
always #3.125 clk_bus = ~clk_bus;
always #20 clk_reg = ~clk_reg;

// RESETS AT THEIR MINIMUM LENGTH
reg rst_core_n = 1'b0;
reg rst_bus_n = 1'b0;
reg rst_reg_n = 1'b0;

initial begin
  #25 rst_bus_n = 1'b1;
end

initial begin
  #240 rst_reg_n = 1'b1;
end

initial begin
  #400 rst_core_n = 1'b1;
end

// INPUTS
// Data is unknown whenever it is not offered, and the bus carries X until its reset ends,
// so that a stage or register without reset shows up at the outputs.
reg [71:0] pt_in = {72{1'bx}};

always @(posedge rst_bus_n) pt_in = 72'd0;

// DEVICE
wire         ev0_ready;
wire         ev1_ready;
wire         res_valid;
wire [127:0] res_data;
wire [71:0]  pt_out;
wire         reg_ack;
wire [15:0]  reg_rdata;
wire [7:0]   scan_out;

ranger u_ranger (
  .clk_core   (clk_core),
  .rst_core_n (rst_core_n),
  .ev0_valid  (1'b0),
  .ev0_data   (16'bx),
  .ev0_ready  (ev0_ready),
  .ev1_valid  (1'b0),
  .ev1_data   (16'bx),
  .ev1_ready  (ev1_ready),
  .res_valid  (res_valid),
  .res_data   (res_data),
  .res_ready  (1'b1),
  .clk_bus    (clk_bus),
  .rst_bus_n  (rst_bus_n),
  .pt_in      (pt_in),
  .pt_out     (pt_out),
  .clk_reg    (clk_reg),
  .rst_reg_n  (rst_reg_n),
  .reg_req    (1'b0),
  .reg_write  (1'bx),
  .reg_addr   (13'bx),
  .reg_wdata  (16'bx),
  .reg_ack    (reg_ack),
  .reg_rdata  (reg_rdata),
  .test_mode  (1'b0),
  .scan_en    (1'b0),
  .scan_in    (8'd0),
  .scan_out   (scan_out)
);

// CHECKS
// Each output is sampled on the falling edge of its own clock, from the end of its reset's
// minimum length to the end of the run, which covers the histogram clear after the core reset.
reg [7:0] unknown = 8'd0;   // one bit per signal, set at the first X or Z

task check;
  input       value_unknown;
  input [2:0] index;
  input [8*10-1:0] name;
  begin
    if (value_unknown && !unknown[index]) begin
      unknown[index] = 1'b1;
      $display("four_state: %0s is X or Z at %0.1f ns", name, $realtime);
    end
  end
endtask

always @(negedge clk_core) begin
  if ($time > 400) begin
    check(^ev0_ready === 1'bx, 0, "ev0_ready");
    check(^ev1_ready === 1'bx, 1, "ev1_ready");
    check(^res_valid === 1'bx, 2, "res_valid");
    check(^res_data === 1'bx, 3, "res_data");
  end
end

always @(negedge clk_reg) begin
  if ($time > 240) begin
    check(^reg_ack === 1'bx, 4, "reg_ack");
    check(^reg_rdata === 1'bx, 5, "reg_rdata");
  end
end

always @(negedge clk_bus) begin
  if ($time > 25) begin
    check(^pt_out === 1'bx, 6, "pt_out");
  end
end

initial begin
  #6000;
  if (unknown != 8'd0) begin
    $fatal(1, "four_state: FAIL");
  end
  $display("four_state: PASS");
  $finish;
end

endmodule
