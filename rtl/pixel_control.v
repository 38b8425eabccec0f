// Pixel sequencer for the lanes, the two passes and the histogram clears.
module pixel_control (
    input         clk,
    input         rst_n,
    input         run,
    output [1:0]  lane_enable,
    output [1:0]  lane_reopen,
    output [1:0]  lane_drop,
    input  [1:0]  close_valid,
    input  [23:0] close_pixel,
    output [1:0]  close_ready,
    input  [1:0]  lane_empty,
    input         crossbar_empty,
    input  [7:0]  bank_busy,
    output        pileup_start,
    input         pileup_done,
    output        search_start,
    input         search_done,
    output        clear_enable,
    output [8:0]  clear_bin,
    output [11:0] pixel_number,
    output        stopped,
    output        clearing,
    output        discard_pulse
);

// STATES
localparam RESET_CLEAR = 4'd0;
localparam IDLE        = 4'd1;
localparam OPEN        = 4'd2;
localparam DRAIN       = 4'd3;
localparam PILEUP      = 4'd4;
localparam SEARCH      = 4'd5;
localparam CLEAR       = 4'd6;
localparam DISCARD     = 4'd7;
localparam DROP        = 4'd8;

reg [3:0]  state;
reg [1:0]  closed;          // close taken from the lane in this opening
reg [11:0] close_number0;
reg [11:0] close_number1;
reg        older_lane;      // lane that drops after unequal closes
reg [1:0]  quiet_count;
reg        clear_active;
reg [8:0]  clear_counter;
reg [1:0]  reopen_pulse;
reg        pileup_pulse;
reg        search_pulse;
reg        discard_flag;

// LANE CONTROL
wire [1:0] open_lanes = (state == OPEN) ? ~closed : 2'b00;
wire [1:0] older_mask = older_lane ? 2'b10 : 2'b01;
wire [1:0] drop_lanes = (state == DROP) ? older_mask : 2'b00;
wire [1:0] close_taken = close_valid & close_ready;

assign lane_enable = open_lanes | (run ? drop_lanes : 2'b00);
assign close_ready = open_lanes | drop_lanes;
assign lane_reopen = reopen_pulse;
assign lane_drop = drop_lanes;

// CLOSE COMPARE
wire [11:0] close_pixel0 = close_pixel[11:0];
wire [11:0] close_pixel1 = close_pixel[23:12];
wire        closes_equal = (close_number0 == close_number1);
wire [11:0] close_distance = close_number1 - close_number0;

// DROP END
wire [11:0] dropped_pixel = older_lane ? close_pixel1 : close_pixel0;
wire [11:0] kept_pixel = older_lane ? close_number0 : close_number1;
wire [11:0] drop_distance = kept_pixel - dropped_pixel;
wire        drop_done = (drop_distance == 12'd0) | drop_distance[11];

// DRAIN CHECK
wire quiet = (&lane_empty) & crossbar_empty & ~(|bank_busy);

// SEQUENCE
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        state <= RESET_CLEAR;
        closed <= 2'b00;
        close_number0 <= 12'd0;
        close_number1 <= 12'd0;
        older_lane <= 1'b0;
        quiet_count <= 2'd0;
        clear_active <= 1'b0;
        clear_counter <= 9'd0;
        reopen_pulse <= 2'b00;
        pileup_pulse <= 1'b0;
        search_pulse <= 1'b0;
        discard_flag <= 1'b0;
    end else begin
        reopen_pulse <= 2'b00;
        pileup_pulse <= 1'b0;
        search_pulse <= 1'b0;
        discard_flag <= 1'b0;

        case (state)
            RESET_CLEAR, CLEAR, DISCARD: begin
                if (!clear_active) begin
                    clear_active <= 1'b1;
                end else begin
                    clear_counter <= clear_counter + 9'd1;
                    if (clear_counter == 9'd511) begin
                        clear_active <= 1'b0;
                        if (state == RESET_CLEAR || !run) begin
                            state <= IDLE;
                        end else if (state == CLEAR) begin
                            state <= OPEN;
                            closed <= 2'b00;
                            reopen_pulse <= 2'b11;
                        end else begin
                            state <= DROP;
                            quiet_count <= 2'd0;
                            reopen_pulse <= older_mask;
                        end
                    end
                end
            end

            IDLE: begin
                if (run) begin
                    state <= OPEN;
                    closed <= 2'b00;
                    reopen_pulse <= 2'b11;
                end
            end

            OPEN: begin
                closed <= closed | close_taken;
                if (close_taken[0]) begin
                    close_number0 <= close_pixel0;
                end
                if (close_taken[1]) begin
                    close_number1 <= close_pixel1;
                end
                if ((closed | close_taken) == 2'b11) begin
                    state <= DRAIN;
                    quiet_count <= 2'd0;
                end
            end

            // The empty flags come from different units and stages, so the block must look quiet
            // for four cycles in a row before the histograms are touched.
            DRAIN: begin
                if (!quiet) begin
                    quiet_count <= 2'd0;
                end else if (quiet_count != 2'd3) begin
                    quiet_count <= quiet_count + 2'd1;
                end else if (closes_equal) begin
                    state <= PILEUP;
                    pileup_pulse <= 1'b1;
                end else begin
                    state <= DISCARD;
                    older_lane <= close_distance[11];
                    discard_flag <= 1'b1;
                end
            end

            PILEUP: begin
                if (pileup_done) begin
                    state <= SEARCH;
                    search_pulse <= 1'b1;
                end
            end

            SEARCH: begin
                if (search_done) begin
                    state <= CLEAR;
                end
            end

            // When RUN falls here the lane stops taking words, but its closes are still taken and the
            // block goes idle only after the lane has been empty for four cycles. A close left in
            // the lane would be forgotten by the next reopen and put the lanes out of step.
            DROP: begin
                if (close_taken != 2'b00) begin
                    quiet_count <= 2'd0;
                    if (drop_done && run) begin
                        state <= OPEN;
                        closed <= 2'b00;
                        reopen_pulse <= 2'b11;
                    end else if (drop_done) begin
                        state <= IDLE;
                    end else begin
                        reopen_pulse <= older_mask;
                    end
                end else if (run || !lane_empty[older_lane]) begin
                    quiet_count <= 2'd0;
                end else if (quiet_count != 2'd3) begin
                    quiet_count <= quiet_count + 2'd1;
                end else begin
                    state <= IDLE;
                end
            end
        endcase
    end
end

// OUTPUTS
wire in_progress = (state == OPEN) | (state == DRAIN) | (state == PILEUP) | (state == SEARCH) |
                   (state == CLEAR) | (state == DISCARD);

assign stopped = ~run & ~in_progress;
assign clearing = clear_active;
assign clear_enable = clear_active;
assign clear_bin = clear_counter;
assign pileup_start = pileup_pulse;
assign search_start = search_pulse;
assign discard_pulse = discard_flag;
assign pixel_number = close_number0;

endmodule
