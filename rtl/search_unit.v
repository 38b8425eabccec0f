// Peak search, sub-bin refinement and reflectance fit of one pixel.
module search_unit #(
    parameter TAPS = 12
) (
    input              clk,
    input              rst_n,
    input              test_mode,
    input              start,
    output reg         done,
    input      [63:0]  weights,
    input      [3:0]   scale,
    output reg         bank_read_enable,
    output reg [8:0]   bank_read_bin,
    input      [127:0] bank_read_data,
    output reg         recip_enable,
    output reg [8:0]   recip_index,
    input      [15:0]  recip_data,
    output reg         result_valid,
    input              result_ready,
    output     [12:0]  depth,
    output reg [4:0]   strength,
    output     [95:0]  reflectance,
    input              table_enable,
    input              table_write,
    input      [1:0]   table_select,
    input      [8:0]   table_address,
    input      [15:0]  table_wdata,
    output reg [15:0]  table_rdata
);

    localparam [3:0] IDLE          = 4'd0;
    localparam [3:0] SEARCH        = 4'd1;
    localparam [3:0] SEARCH_DRAIN  = 4'd2;
    localparam [3:0] REFINE        = 4'd3;
    localparam [3:0] REFINE_DRAIN  = 4'd4;
    localparam [3:0] FIT           = 4'd5;
    localparam [3:0] FIT_DRAIN     = 4'd6;
    localparam [3:0] RECIPROCAL    = 4'd7;
    localparam [3:0] REFLECT       = 4'd8;
    localparam [3:0] REFLECT_DRAIN = 4'd9;
    localparam [3:0] RESULT        = 4'd10;

    localparam integer SEARCH_LAST  = 510 + TAPS;   // 512 bins and TAPS - 1 zeros
    localparam integer TAP_LAST     = TAPS - 1;
    localparam integer GROUP_TAPS   = 4;            // correlator taps on one sample copy
    localparam integer LAST_GROUP   = TAP_LAST / GROUP_TAPS;
    localparam integer LAST_STAGE   = 8 + LAST_GROUP; // stage of the correlation
    localparam [27:0] MOST_NEGATIVE = 28'h8000000;  // below every possible correlation

    function [4:0] bit_length;
        input [26:0] value;
        integer i;
        begin
            bit_length = 5'd0;
            for (i = 0; i < 27; i = i + 1)
                if (value[i])
                    bit_length = i[4:0] + 5'd1;
        end
    endfunction

    wire               gated_clk;
    wire [15:0]        template_data;
    wire signed [27:0] correlation;

    reg  [3:0]         state;
    reg  [9:0]         count;              // search sample, window tap or wait cycle
    reg  [3:0]         phase;
    reg                template_enable;
    reg                template_write;
    reg  [7:0]         template_address;
    reg  [15:0]        template_wdata;
    reg                read_pending;
    reg                searching;
    reg                fitting;
    reg                reflecting;
    reg  [3:0]         beyond_stage;
    reg  [2:1]         load_stage;
    reg  [3:0]         load_index;
    reg  [3:0]         load_index_late;
    reg  signed [27:0] best;
    reg  [8:0]         candidate;
    reg  [8:0]         peak_bin;
    reg  [3:0]         peak_phase;
    reg  [4:0]         exponent;
    reg  [15:0]        reciprocal;
    reg  [3:1]         reflect_stage;

    reg  [LAST_STAGE:0]      valid_stage;
    reg  [LAST_STAGE:0]      last_stage;
    reg  [LAST_STAGE-1:0]    first_stage;
    reg  [8*LAST_GROUP+31:0] tap_delay;    // template taps, 1 to LAST_GROUP + 4 cycles after capture

    wire refine_mode = state == REFINE || state == REFINE_DRAIN;

    assign depth = {peak_bin, peak_phase};

    // CLOCK GATE
    wire port_access  = table_enable && table_select == 2'd2;
    wire working      = state != IDLE && state != RESULT;
    wire clock_enable = start | working | (result_valid & result_ready) | done |
                        port_access | template_enable | read_pending;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (clock_enable),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
    );

    // SEQUENCE
    wire [3:0] tap           = count[3:0];
    wire       pipeline_busy = |valid_stage[LAST_STAGE-1:0];
    wire       final_stage   = valid_stage[LAST_STAGE] && last_stage[LAST_STAGE];

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            count        <= 10'd0;
            phase        <= 4'd0;
            searching    <= 1'b0;
            fitting      <= 1'b0;
            reflecting   <= 1'b0;
            result_valid <= 1'b0;
            done         <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state     <= SEARCH;
                        count     <= 10'd1;
                        searching <= 1'b1;
                    end
                end
                SEARCH: begin
                    count <= count + 10'd1;
                    if (count == SEARCH_LAST[9:0])
                        state <= SEARCH_DRAIN;
                end
                SEARCH_DRAIN: begin
                    if (!pipeline_busy) begin
                        state     <= REFINE;
                        count     <= 10'd0;
                        phase     <= 4'd0;
                        searching <= 1'b0;
                    end
                end
                REFINE: begin
                    if (tap == TAP_LAST[3:0]) begin
                        count <= 10'd0;
                        phase <= phase + 4'd1;
                        if (phase == 4'd15)
                            state <= REFINE_DRAIN;
                    end else begin
                        count <= count + 10'd1;
                    end
                end
                REFINE_DRAIN: begin
                    if (!pipeline_busy) begin
                        state   <= FIT;
                        count   <= 10'd0;
                        fitting <= 1'b1;
                    end
                end
                FIT: begin
                    count <= count + 10'd1;
                    if (tap == TAP_LAST[3:0])
                        state <= FIT_DRAIN;
                end
                FIT_DRAIN: begin
                    if (final_stage) begin
                        state   <= RECIPROCAL;
                        count   <= 10'd0;
                        fitting <= 1'b0;
                    end
                end
                RECIPROCAL: begin
                    count <= count + 10'd1;
                    if (count[1:0] == 2'd3) begin
                        state      <= REFLECT;
                        count      <= 10'd0;
                        reflecting <= 1'b1;
                    end
                end
                REFLECT: begin
                    count <= count + 10'd1;
                    if (count[2:0] == 3'd7) begin
                        state      <= REFLECT_DRAIN;
                        count      <= 10'd0;
                        reflecting <= 1'b0;
                    end
                end
                REFLECT_DRAIN: begin
                    count <= count + 10'd1;
                    if (count[1]) begin
                        state        <= RESULT;
                        count        <= 10'd0;
                        result_valid <= 1'b1;
                    end
                end
                RESULT: begin
                    if (result_ready) begin
                        state        <= IDLE;
                        result_valid <= 1'b0;
                        done         <= 1'b1;
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    // READ COMMANDS
    // The search reads every bin and then feeds TAPS - 1 zero samples. Its first read leaves in
    // the cycle after start, with count at 0 in IDLE. The refinement and the fit read the window
    // at the peak, and bins past 511 are not read but multiplied by 0.
    wire [9:0] window_bin   = {1'b0, peak_bin} + {6'd0, tap};
    wire       issue_search = state == SEARCH || (state == IDLE && start);
    wire       issue_window = state == REFINE || state == FIT;
    wire       issue        = issue_search || issue_window;
    wire [9:0] issue_bin    = issue_search ? count : window_bin;
    wire       issue_read   = issue && !issue_bin[9];
    wire       issue_first  = issue_window && tap == 4'd0;
    wire       issue_last   = issue_search ? count >= TAP_LAST[9:0] : tap == TAP_LAST[3:0];
    wire       issue_table  = issue_window || (issue_search && count <= TAP_LAST[9:0]);
    wire [3:0] issue_phase  = (state == REFINE) ? phase :
                              (state == FIT)    ? peak_phase : 4'd0;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read_enable <= 1'b0;
            bank_read_bin    <= 9'd0;
            template_enable  <= 1'b0;
            template_write   <= 1'b0;
            template_address <= 8'd0;
            template_wdata   <= 16'd0;
        end else begin
            bank_read_enable <= issue_read;
            bank_read_bin    <= issue_read ? issue_bin[8:0] : 9'd0;
            template_enable  <= port_access || issue_table;
            template_write   <= port_access && table_write;
            template_address <= port_access ? table_address[7:0] : {issue_phase, tap};
            template_wdata   <= table_wdata;
        end
    end

    // TEMPLATE TABLE
    table_ram #(
        .ADDRESS_BITS (8)
    ) u_template (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (template_enable),
        .write      (template_write),
        .address    (template_address),
        .write_data (template_wdata),
        .read_data  (template_data)
    );

    // The macro holds its output until the next read, so the capture register loads on every
    // enabled edge and has no select in front of it. read_pending keeps the clock on for the
    // edge that takes a new word.
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            table_rdata  <= 16'd0;
        end else begin
            read_pending <= template_enable && !template_write;
            table_rdata  <= template_data;
        end
    end

    // STAGE FLAGS
    // Stage 0 is the cycle of the read command. Bank words reach the datapath input register in
    // stage 4, together with the Booth digits of their factors. The band products are formed in
    // stage 5 and the sample W in stage 7. The last tap takes its copy of the sample LAST_GROUP
    // cycles later and forms the correlation in LAST_STAGE.
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_stage     <= {(LAST_STAGE+1){1'b0}};
            last_stage      <= {(LAST_STAGE+1){1'b0}};
            first_stage     <= {LAST_STAGE{1'b0}};
            beyond_stage    <= 4'd0;
            load_stage      <= 2'd0;
            load_index      <= 4'd0;
            load_index_late <= 4'd0;
            tap_delay       <= {(8*LAST_GROUP+32){1'b0}};
            reflect_stage   <= 3'd0;
        end else begin
            valid_stage     <= {valid_stage[LAST_STAGE-1:0], issue};
            last_stage      <= {last_stage[LAST_STAGE-1:0], issue_last};
            first_stage     <= {first_stage[LAST_STAGE-2:0], issue_first};
            beyond_stage    <= {beyond_stage[2:0], issue && issue_bin[9]};
            load_stage      <= {load_stage[1], template_enable && searching};
            load_index      <= template_address[3:0];
            load_index_late <= load_index;
            tap_delay       <= {tap_delay[8*LAST_GROUP+23:0], table_rdata[7:0]};
            reflect_stage   <= {reflect_stage[2:1], reflecting};
        end
    end

    // DATAPATH
    search_datapath #(
        .TAPS       (TAPS),
        .GROUP_TAPS (GROUP_TAPS)
    ) u_datapath (
        .clk            (gated_clk),
        .rst_n          (rst_n),
        .bank_read_data (bank_read_data),
        .weights        (weights),
        .scale          (scale),
        .beyond         (beyond_stage[3]),
        .fit            (fitting),
        .reflect        (reflecting),
        .early_tap      (tap_delay[7:0]),
        .add_bands      (valid_stage[5] && fitting),
        .late_tap       (tap_delay[31:24]),
        .tap_load       (load_stage[2]),
        .tap_index      (load_index_late),
        .tap_data       (table_rdata[7:0]),
        .coefficient    (tap_delay[8*LAST_GROUP+24 +: 8]),
        .search         (searching),
        .clear          (first_stage[LAST_STAGE-1]),
        .reciprocal     (reciprocal),
        .exponent       (exponent),
        .store          (reflect_stage[3]),
        .correlation    (correlation),
        .reflectance    (reflectance)
    );

    // PEAK TRACKER
    // The first correlation of a pass always wins against MOST_NEGATIVE, and a later one only
    // when strictly larger, which keeps the smallest bin or phase on ties.
    wire restart = (state == IDLE && start) || (state == REFINE && count == 10'd0 && phase == 4'd0);
    wire compare = final_stage && (searching || refine_mode);

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            best       <= 28'sd0;
            candidate  <= 9'd0;
            peak_bin   <= 9'd0;
            peak_phase <= 4'd0;
        end else if (restart) begin
            best      <= MOST_NEGATIVE;
            candidate <= 9'd0;
        end else if (compare) begin
            candidate <= candidate + 9'd1;
            if (correlation > best) begin
                best <= correlation;
                if (searching)
                    peak_bin <= candidate;
                else
                    peak_phase <= candidate[3:0];
            end
        end
    end

    wire [4:0] peak_length = bit_length(best[26:0]);

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            strength <= 5'd0;
        else if (state == FIT && count == 10'd0)
            strength <= best[27] ? 5'd0 : peak_length;
    end

    // RECIPROCAL OF THE ENERGY
    // A zero energy leaves exponent at 31, which does no harm because every band sum is then 0.
    // The pile-up unit need not hold recip_data, so it is taken in the third cycle after the
    // request.
    wire [18:0] energy        = correlation[18:0];
    wire [4:0]  energy_length = bit_length({8'd0, energy});
    wire [18:0] normalized    = energy << (5'd19 - energy_length);
    wire        finish        = state == FIT_DRAIN && final_stage;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            recip_enable <= 1'b0;
            recip_index  <= 9'd0;
            exponent     <= 5'd0;
            reciprocal   <= 16'd0;
        end else begin
            recip_enable <= finish;
            recip_index  <= finish ? normalized[17:9] : 9'd0;
            if (finish)
                exponent <= energy_length - 5'd1;
            if (state == RECIPROCAL && count[1:0] == 2'd3)
                reciprocal <= recip_data;
        end
    end

endmodule
