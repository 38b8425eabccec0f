`timescale 1ns/10ps

module scan_flush_tb;

localparam int CHAINS = 8;
localparam int MAX_CYCLES = 16384;
localparam real PERIOD = 50.0;

// EXPECTED CHAINS
// The script writes LENGTHS (16 bits a chain, chain 0 lowest) and wires
// chain_end to the Q of each chain's last flop, as the chain report names them.
// It also wires idle_select to the SCE pins of the IDLE_FLOPS flops whose D
// pins the shift constraints leave without a hold check, and names them in
// idle_name.
// A lockup latch is open while the clock of the flop before it is low, so it
// hands the bit on within the same cycle and adds nothing to the shift length.
`include "scan_chains.svh"

int length [CHAINS];
int longest = 0;
int cycles;
int seed = 1;
int first_seed;

initial begin
  for (int chain = 0; chain < CHAINS; chain++) begin
    length[chain] = LENGTHS[16 * chain +: 16];
    if (length[chain] < 1) begin
      $display("SCAN FLUSH FAIL chain %0d has no length", chain);
      $fatal(1);
    end
    if (length[chain] > longest) longest = length[chain];
  end
  void'($value$plusargs("seed=%d", seed));
  first_seed = seed;

  // three times the longest chain: one fill and at least two lengths checked
  cycles = 3 * longest;
  if (cycles + 1 > MAX_CYCLES) begin
    $display("SCAN FLUSH FAIL %0d shift cycles exceed the bench's %0d", cycles, MAX_CYCLES);
    $fatal(1);
  end
end

// DEVICE
reg clock = 1'b0;
reg reset_n = 1'b1;
reg test_mode = 1'b1;
reg scan_en = 1'b1;
reg [CHAINS-1:0] scan_in = 0;
wire [CHAINS-1:0] scan_out;

ranger dut (
  .clk_core   (clock),
  .clk_bus    (clock),
  .clk_reg    (clock),
  .rst_core_n (reset_n),
  .rst_bus_n  (reset_n),
  .rst_reg_n  (reset_n),
  .test_mode  (test_mode),
  .scan_en    (scan_en),
  .scan_in    (scan_in),
  .scan_out   (scan_out),
  .ev0_valid  (1'b0),
  .ev0_data   (16'd0),
  .ev0_ready  (),
  .ev1_valid  (1'b0),
  .ev1_data   (16'd0),
  .ev1_ready  (),
  .res_valid  (),
  .res_data   (),
  .res_ready  (1'b0),
  .pt_in      (72'd0),
  .pt_out     (),
  .reg_req    (1'b0),
  .reg_write  (1'b0),
  .reg_addr   (13'd0),
  .reg_wdata  (16'd0),
  .reg_ack    (),
  .reg_rdata  ()
);

// SHIFT
// Bits go in and are read halfway through the low phase, well after the
// lockup latches have opened.
reg [CHAINS-1:0] sent [0:MAX_CYCLES-1];
reg [CHAINS-1:0] seen [0:MAX_CYCLES-1];
reg [CHAINS-1:0] astray = 0;   // scan_out differs from the named end flop
int idle_low [IDLE_FLOPS];      // shift edges at which the flop would take D
int idle_edges = 0;

initial begin
  #1;
  for (int cycle = 0; cycle <= cycles; cycle++) begin
    #(PERIOD / 4);
    seen[cycle] = scan_out;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (scan_out[chain] !== chain_end[chain]) astray[chain] = 1'b1;
    end
    scan_in = $random(seed);
    sent[cycle] = scan_in;
    #(PERIOD / 4);
    // IDLE ASSERTION: each of these flops takes SCD, not D, at this edge.
    for (int flop = 0; flop < IDLE_FLOPS; flop++) begin
      if (idle_select[flop] !== 1'b1) idle_low[flop]++;
    end
    idle_edges++;
    clock = 1'b1;
    #(PERIOD / 2) clock = 1'b0;
  end
  normal_operation;
  check;
end

// NORMAL OPERATION
// With test_mode at 0, scan_en must have no effect. After a reset of all
// three domains, scan_en rises for one edge in every five, and the wrappers
// below check at every edge that each scan flop's enable stays low and that
// it loads its D input.
localparam int NORMAL_EDGES = 40;

bit normal = 0;
int normal_checks = 0;       // flop edges checked
int enabled_checks = 0;      // of those, with scan_en high
int differing_checks = 0;    // of those, with D unlike SCD
int select_high = 0;         // flop edges with the flop's enable not low
int not_loaded = 0;          // flop edges after which Q is not the D before them

task automatic cycle;
  #(PERIOD / 2) clock = 1'b1;
  #(PERIOD / 2) clock = 1'b0;
endtask

task automatic normal_operation;
  test_mode = 1'b0;
  scan_en = 1'b0;
  #(PERIOD / 4) reset_n = 1'b0;
  repeat (4) cycle;
  #(PERIOD / 4) reset_n = 1'b1;
  repeat (8) cycle;
  normal = 1;
  for (int edge_count = 0; edge_count < NORMAL_EDGES; edge_count++) begin
    #(PERIOD / 4);
    scan_en = edge_count % 5 == 2;
    scan_in = $random(seed);
    #(PERIOD / 4) clock = 1'b1;
    #(PERIOD / 2) clock = 1'b0;
  end
  #(PERIOD / 4);
  normal = 0;
  scan_en = 1'b0;
endtask

task automatic normal_edge(string name, logic select, logic differs, bit loaded);
  normal_checks++;
  if (scan_en === 1'b1) begin
    enabled_checks++;
    if (differs) differing_checks++;
  end
  if (select !== 1'b0) begin
    if (select_high < 4) $display("scan_flush: %s has its scan enable at %b with test_mode 0", name, select);
    select_high++;
  end
  if (!loaded) begin
    if (not_loaded < 4) $display("scan_flush: %s did not load its D input with test_mode 0", name);
    not_loaded++;
  end
endtask

// CHECK
// Before edge n the last flop of a chain of L holds the bit sent before edge n - L.
function automatic int mismatches(int chain, int delay, bit invert, int first);
  int count = 0;
  for (int cycle = first; cycle <= cycles; cycle++) begin
    if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ invert)) count++;
  end
  return count;
endfunction

function automatic int unknowns(int chain, int delay, bit due, int first);
  int count = 0;
  for (int cycle = first; cycle <= cycles; cycle++) begin
    if (sent[cycle - delay][chain] === due && seen[cycle][chain] !== 1'b0 && seen[cycle][chain] !== 1'b1)
      count++;
  end
  return count;
endfunction

// Names the delay and polarity at which a failing chain does give its bits
// back, over the second half of the run.
task automatic diagnose(int chain);
  int first = cycles / 2 + 1;

  for (int delay = 0; delay < first; delay++) begin
    for (int invert = 0; invert < 2; invert++) begin
      if (mismatches(chain, delay, invert, first) == 0) begin
        $display("  chain %0d gives its bits back %0s after %0d cycles", chain,
          invert ? "inverted" : "unchanged", delay);
        return;
      end
    end
  end
  $display("  chain %0d matches its input at no delay below %0d cycles", chain, first);
  $display("  X or Z on scan_out[%0d] where a 1 was due: %0d, where a 0 was due: %0d", chain,
    unknowns(chain, length[chain], 1'b1, length[chain]), unknowns(chain, length[chain], 1'b0, length[chain]));
endtask

task automatic check;
  int failed = 0;
  int wrong;
  int shown;

  for (int chain = 0; chain < CHAINS; chain++) begin
    wrong = mismatches(chain, length[chain], 1'b0, length[chain]);
    if (wrong == 0 && !astray[chain]) begin
      $display("scan_flush: chain %0d passes, length %0d, %0d bits compared", chain, length[chain],
        cycles + 1 - length[chain]);
      continue;
    end

    failed++;
    if (astray[chain]) begin
      $display("scan_flush: chain %0d fails, scan_out[%0d] does not follow the end flop in the report",
        chain, chain);
    end
    if (wrong == 0) continue;

    $display("scan_flush: chain %0d fails, %0d of %0d bits wrong at length %0d", chain, wrong,
      cycles + 1 - length[chain], length[chain]);
    shown = 0;
    for (int cycle = length[chain]; cycle <= cycles && shown < 4; cycle++) begin
      if (seen[cycle][chain] !== sent[cycle - length[chain]][chain]) begin
        $display("  cycle %0d: scan_out[%0d] = %b, expected %b", cycle, chain, seen[cycle][chain],
          sent[cycle - length[chain]][chain]);
        shown++;
      end
    end
    diagnose(chain);
  end

  wrong = 0;
  for (int flop = 0; flop < IDLE_FLOPS; flop++) begin
    if (idle_low[flop] != 0) begin
      $display("scan_flush: SCE of %s not high at %0d of %0d shift edges, so its D is not idle",
        idle_name(flop), idle_low[flop], idle_edges);
      wrong++;
    end
  end
  if (wrong == 0) begin
    $display("scan_flush: SCE high at all %0d shift edges on the %0d flops whose D has no hold check in shift",
      idle_edges, IDLE_FLOPS);
  end

  $display("scan_flush: test_mode 0, %0d flop edges, %0d with scan_en high, %0d of those with D unlike SCD",
    normal_checks, enabled_checks, differing_checks);
  $display("scan_flush: test_mode 0, %0d flop edges with the scan enable not low, %0d without D loaded",
    select_high, not_loaded);
  if (enabled_checks == 0) $display("scan_flush: test_mode 0, no flop edge was checked with scan_en high");

  if (failed != 0 || wrong != 0 || select_high != 0 || not_loaded != 0 || enabled_checks == 0) begin
    $display("SCAN FLUSH FAIL %0d of %0d chains, %0d of %0d flops with D not idle, %0d flop edges selecting SCD and %0d not loading D with test_mode 0",
      failed, CHAINS, wrong, IDLE_FLOPS, select_high, not_loaded);
    $fatal(1);
  end
  $display("SCAN FLUSH PASS %0d chains, %0d shift cycles, seed %0d", CHAINS, cycles, first_seed);
  $finish;
endtask

endmodule

// SCAN FLOPS WITH A CLOCK-TO-Q DELAY
// The kit's models switch in zero time, so Icarus would let a flop behind more
// clock buffers or a clock gate take its neighbour's new value in the same
// edge. The script renames every scan flop in its copy of the netlist to one
// of these wrappers, which keep the kit cell and delay its outputs. In normal
// operation each wrapper also reports its edges to the bench.
`define NORMAL_EDGE(FREE) \
  logic sampled_d; \
  logic sampled_select; \
  logic sampled_differs; \
  always @(posedge CLK) if (scan_flush_tb.normal) begin \
    sampled_d = D; \
    sampled_select = SCE; \
    sampled_differs = D !== SCD; \
    #(0.1); \
    scan_flush_tb.normal_edge($sformatf("%m"), sampled_select, sampled_differs, !(FREE) || state === sampled_d); \
  end

module delayed_sg13g2_sdfrbpq_1 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  wire state;
  sg13g2_sdfrbpq_1 u_cell (.Q(state), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  `NORMAL_EDGE(RESET_B === 1'b1)
  assign #1 Q = state;
endmodule

module delayed_sg13g2_sdfrbpq_2 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  wire state;
  sg13g2_sdfrbpq_2 u_cell (.Q(state), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  `NORMAL_EDGE(RESET_B === 1'b1)
  assign #1 Q = state;
endmodule

module delayed_sg13g2_sdfrbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD,
  input SCE);
  wire state;
  wire state_n;
  sg13g2_sdfrbp_1 u_cell (.Q(state), .Q_N(state_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD),
    .SCE(SCE));
  `NORMAL_EDGE(RESET_B === 1'b1)
  assign #1 Q = state;
  assign #1 Q_N = state_n;
endmodule

module delayed_sg13g2_sdfrbp_2 (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD,
  input SCE);
  wire state;
  wire state_n;
  sg13g2_sdfrbp_2 u_cell (.Q(state), .Q_N(state_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD),
    .SCE(SCE));
  `NORMAL_EDGE(RESET_B === 1'b1)
  assign #1 Q = state;
  assign #1 Q_N = state_n;
endmodule

module delayed_sg13g2_sdfbbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B, input SET_B,
  input SCD, input SCE);
  wire state;
  wire state_n;
  sg13g2_sdfbbp_1 u_cell (.Q(state), .Q_N(state_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SET_B(SET_B),
    .SCD(SCD), .SCE(SCE));
  `NORMAL_EDGE(RESET_B === 1'b1 && SET_B === 1'b1)
  assign #1 Q = state;
  assign #1 Q_N = state_n;
endmodule
