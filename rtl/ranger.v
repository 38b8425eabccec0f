// Top level of the ranger photon-counting depth and reflectance engine.
module ranger #(
    parameter TAPS = 10
) (
    input          clk_core,
    input          rst_core_n,
    input          ev0_valid,
    input  [15:0]  ev0_data,
    output         ev0_ready,
    input          ev1_valid,
    input  [15:0]  ev1_data,
    output         ev1_ready,
    output         res_valid,
    output [127:0] res_data,
    input          res_ready,
    input          clk_bus,
    input          rst_bus_n,
    input  [71:0]  pt_in,
    output [71:0]  pt_out,
    input          clk_reg,
    input          rst_reg_n,
    input          reg_req,
    input          reg_write,
    input  [12:0]  reg_addr,
    input  [15:0]  reg_wdata,
    output         reg_ack,
    output [15:0]  reg_rdata,
    input          test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input          scan_en,
    input  [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [7:0]   scan_out
);

    // CLOCKS AND RESETS
    wire core_rst_n;
    wire bus_rst_n;
    wire reg_rst_n;

    reset_sync #(.SYNC_ASSERT(1)) u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync #(.SYNC_ASSERT(0)) u_bus_reset (
        .clk       (clk_bus),
        .rst_in_n  (rst_bus_n),
        .test_mode (test_mode),
        .rst_out_n (bus_rst_n)
    );

    reset_sync #(.SYNC_ASSERT(0)) u_reg_reset (
        .clk       (clk_reg),
        .rst_in_n  (rst_reg_n),
        .test_mode (test_mode),
        .rst_out_n (reg_rst_n)
    );

    // EVENT LANES
    wire [1:0]   lane_enable;
    wire [1:0]   lane_reopen;
    wire [1:0]   lane_drop;
    wire [1:0]   lane_empty;
    wire [1:0]   close_valid;
    wire [23:0]  close_pixel;      // lane n in [12n+11:12n]
    wire [1:0]   close_ready;
    wire [1:0]   photon_valid;
    wire [1:0]   photon_ready;
    wire [2:0]   lane0_band;
    wire [2:0]   lane1_band;
    wire [8:0]   lane0_bin;
    wire [8:0]   lane1_bin;

    event_lane u_lane0 (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .ev_valid     (ev0_valid),
        .ev_data      (ev0_data),
        .ev_ready     (ev0_ready),
        .enable       (lane_enable[0]),
        .reopen       (lane_reopen[0]),
        .drop         (lane_drop[0]),
        .photon_valid (photon_valid[0]),
        .photon_band  (lane0_band),
        .photon_bin   (lane0_bin),
        .photon_ready (photon_ready[0]),
        .close_valid  (close_valid[0]),
        .close_pixel  (close_pixel[11:0]),
        .close_ready  (close_ready[0]),
        .empty        (lane_empty[0])
    );

    event_lane u_lane1 (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .ev_valid     (ev1_valid),
        .ev_data      (ev1_data),
        .ev_ready     (ev1_ready),
        .enable       (lane_enable[1]),
        .reopen       (lane_reopen[1]),
        .drop         (lane_drop[1]),
        .photon_valid (photon_valid[1]),
        .photon_band  (lane1_band),
        .photon_bin   (lane1_bin),
        .photon_ready (photon_ready[1]),
        .close_valid  (close_valid[1]),
        .close_pixel  (close_pixel[23:12]),
        .close_ready  (close_ready[1]),
        .empty        (lane_empty[1])
    );

    // BAND QUEUES
    wire [7:0]  queue_valid;
    wire [71:0] queue_bin;
    wire [7:0]  queue_ready;
    wire        crossbar_empty;

    band_crossbar u_crossbar (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .lane0_valid (photon_valid[0]),
        .lane0_band  (lane0_band),
        .lane0_bin   (lane0_bin),
        .lane0_ready (photon_ready[0]),
        .lane1_valid (photon_valid[1]),
        .lane1_band  (lane1_band),
        .lane1_bin   (lane1_bin),
        .lane1_ready (photon_ready[1]),
        .queue_valid (queue_valid),
        .queue_bin   (queue_bin),
        .queue_ready (queue_ready),
        .empty       (crossbar_empty)
    );

    // BANK COMMAND BUSES
    wire         pileup_read_enable;
    wire [8:0]   pileup_read_bin;
    wire [7:0]   pileup_write_enable;
    wire [8:0]   pileup_write_bin;
    wire [15:0]  pileup_write_data;
    wire         search_read_enable;
    wire [8:0]   search_read_bin;
    wire         clear_enable;
    wire [8:0]   clear_bin;

    // The sources drive zeros while idle, so plain ORs merge them. The clear writes zeros.
    wire         bank_read_enable  = pileup_read_enable | search_read_enable;
    wire [8:0]   bank_read_bin     = pileup_read_bin | search_read_bin;
    wire [7:0]   bank_write_enable = pileup_write_enable | {8{clear_enable}};
    wire [8:0]   bank_write_bin    = pileup_write_bin | clear_bin;
    wire [15:0]  bank_write_data   = pileup_write_data;
    wire [127:0] bank_read_data;   // bank b in [16b+15:16b]
    wire [7:0]   bank_busy;

    // BAND BANKS
    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : u_bank
            band_bank u_bank (
                .clk          (clk_core),
                .rst_n        (core_rst_n),
                .test_mode    (test_mode),
                .queue_valid  (queue_valid[b]),
                .queue_bin    (queue_bin[9*b +: 9]),
                .queue_ready  (queue_ready[b]),
                .read_enable  (bank_read_enable),
                .read_bin     (bank_read_bin),
                .read_data    (bank_read_data[16*b +: 16]),
                .write_enable (bank_write_enable[b]),
                .write_bin    (bank_write_bin),
                .write_data   (bank_write_data),
                .busy         (bank_busy[b])
            );
        end
    endgenerate

    // PIXEL CONTROL
    wire        run;
    wire        pileup_start;
    wire        pileup_done;
    wire        search_start;
    wire        search_done;
    wire [11:0] pixel_number;
    wire        stopped;
    wire        clearing;
    wire        discard_pulse;

    pixel_control u_pixel_control (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .run            (run),
        .lane_enable    (lane_enable),
        .lane_reopen    (lane_reopen),
        .lane_drop      (lane_drop),
        .close_valid    (close_valid),
        .close_pixel    (close_pixel),
        .close_ready    (close_ready),
        .lane_empty     (lane_empty),
        .crossbar_empty (crossbar_empty),
        .bank_busy      (bank_busy),
        .pileup_start   (pileup_start),
        .pileup_done    (pileup_done),
        .search_start   (search_start),
        .search_done    (search_done),
        .clear_enable   (clear_enable),
        .clear_bin      (clear_bin),
        .pixel_number   (pixel_number),
        .stopped        (stopped),
        .clearing       (clearing),
        .discard_pulse  (discard_pulse)
    );

    // PILE-UP AND SEARCH
    wire [15:0]  shots;
    wire [3:0]   scale;
    wire [63:0]  weights;
    wire         recip_enable;
    wire [8:0]   recip_index;
    wire [15:0]  recip_data;
    wire         table_enable;
    wire         table_write;
    wire [1:0]   table_select;   // 0 reciprocal, 1 logarithm, 2 template
    wire [8:0]   table_address;
    wire [15:0]  table_wdata;
    wire [15:0]  pileup_table_rdata;
    wire [15:0]  search_table_rdata;
    wire         result_valid;
    wire         result_ready;
    wire [12:0]  depth;
    wire [4:0]   strength;
    wire [95:0]  reflectance;

    pileup_unit u_pileup (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .test_mode         (test_mode),
        .start             (pileup_start),
        .done              (pileup_done),
        .shots             (shots),
        .bank_read_enable  (pileup_read_enable),
        .bank_read_bin     (pileup_read_bin),
        .bank_read_data    (bank_read_data),
        .bank_write_enable (pileup_write_enable),
        .bank_write_bin    (pileup_write_bin),
        .bank_write_data   (pileup_write_data),
        .recip_enable      (recip_enable),
        .recip_index       (recip_index),
        .recip_data        (recip_data),
        .table_enable      (table_enable),
        .table_write       (table_write),
        .table_select      (table_select),
        .table_address     (table_address),
        .table_wdata       (table_wdata),
        .table_rdata       (pileup_table_rdata)
    );

    search_unit #(.TAPS(TAPS)) u_search (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .start            (search_start),
        .done             (search_done),
        .weights          (weights),
        .scale            (scale),
        .bank_read_enable (search_read_enable),
        .bank_read_bin    (search_read_bin),
        .bank_read_data   (bank_read_data),
        .recip_enable     (recip_enable),
        .recip_index      (recip_index),
        .recip_data       (recip_data),
        .result_valid     (result_valid),
        .result_ready     (result_ready),
        .depth            (depth),
        .strength         (strength),
        .reflectance      (reflectance),
        .table_enable     (table_enable),
        .table_write      (table_write),
        .table_select     (table_select),
        .table_address    (table_address),
        .table_wdata      (table_wdata),
        .table_rdata      (search_table_rdata)
    );

    wire [15:0] table_rdata = (table_select == 2'd2) ? search_table_rdata : pileup_table_rdata;

    // RESULTS
    wire [127:0] result_beat = {1'b1, 1'b0, pixel_number, depth, strength, reflectance};
    wire         result_pulse = result_valid & result_ready;

    result_output u_result (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .in_valid  (result_valid),
        .in_ready  (result_ready),
        .in_data   (result_beat),
        .res_valid (res_valid),
        .res_data  (res_data),
        .res_ready (res_ready)
    );

    // REGISTER PORT
    wire        request;
    wire        hold_write;
    wire [12:0] hold_address;
    wire [15:0] hold_data;
    wire        ack_core;
    wire [15:0] read_hold;

    register_port u_register_port (
        .clk           (clk_reg),
        .rst_n         (reg_rst_n),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .request       (request),
        .hold_write    (hold_write),
        .hold_address  (hold_address),
        .hold_data     (hold_data),
        .ack_core      (ack_core),
        .read_hold     (read_hold),
        .core_in_reset (~core_rst_n)
    );

    config_registers #(.TAPS(TAPS)) u_config (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .request       (request),
        .hold_write    (hold_write),
        .hold_address  (hold_address),
        .hold_data     (hold_data),
        .ack_core      (ack_core),
        .read_hold     (read_hold),
        .run           (run),
        .shots         (shots),
        .scale         (scale),
        .weights       (weights),
        .stopped       (stopped),
        .clearing      (clearing),
        .result_pulse  (result_pulse),
        .discard_pulse (discard_pulse),
        .table_enable  (table_enable),
        .table_write   (table_write),
        .table_select  (table_select),
        .table_address (table_address),
        .table_wdata   (table_wdata),
        .table_rdata   (table_rdata)
    );

    // PASS-THROUGH
    pass_through u_pass_through (
        .clk    (clk_bus),
        .rst_n  (bus_rst_n),
        .pt_in  (pt_in),
        .pt_out (pt_out)
    );

    // SCAN
    // Scan chains are stitched in the flow, which reconnects scan_out.
    assign scan_out = 8'd0;

endmodule
