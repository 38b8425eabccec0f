// Event lane with a two-entry skid buffer, close detection and drop mode.
module event_lane (
    input         clk,
    input         rst_n,
    input         ev_valid,
    input  [15:0] ev_data,
    output        ev_ready,
    input         enable,
    input         reopen,
    input         drop,
    output        photon_valid,
    output [2:0]  photon_band,
    output [8:0]  photon_bin,
    input         photon_ready,
    output        close_valid,
    output [11:0] close_pixel,
    input         close_ready,
    output        empty
);

    reg         ready;
    reg         closed;
    reg         head_valid;
    reg         head_close;
    reg  [11:0] head_word;     // band and bin, or pixel number
    reg         spare_valid;
    reg         spare_close;
    reg  [11:0] spare_word;

    assign ev_ready     = ready;
    assign photon_valid = head_valid & ~head_close & ~drop;
    assign photon_band  = head_word[11:9];
    assign photon_bin   = head_word[8:0];
    assign close_valid  = head_valid & head_close;
    assign close_pixel  = head_word;
    assign empty        = ~head_valid;

    // WORD DECODE
    wire taken       = ev_valid & ready;
    wire marker      = ev_data[15];
    wire close_code  = ev_data[14:12] == 3'd0;
    wire close_taken = taken & marker & close_code;
    wire kept        = taken & ~(marker & ~close_code);

    // HEAD DEPARTURE
    wire leave = head_valid & (head_close ? close_ready : (drop | photon_ready));

    wire head_held  = leave ? spare_valid : head_valid;
    wire spare_held = spare_valid & ~leave;

    wire head_valid_next  = head_held | kept;
    wire spare_valid_next = spare_held | (kept & head_held);
    wire closed_next      = close_taken | (closed & ~reopen);

    // BUFFER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid  <= 1'b0;
            head_close  <= 1'b0;
            head_word   <= 12'd0;
            spare_valid <= 1'b0;
            spare_close <= 1'b0;
            spare_word  <= 12'd0;
        end else begin
            head_valid  <= head_valid_next;
            spare_valid <= spare_valid_next;
            if (kept & ~head_held) begin
                head_close <= marker;
                head_word  <= ev_data[11:0];
            end else if (leave) begin
                head_close <= spare_close;
                head_word  <= spare_word;
            end
            if (kept & head_held) begin
                spare_close <= marker;
                spare_word  <= ev_data[11:0];
            end
        end
    end

    // Ready is registered, so it must already leave room for a word in the next cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready  <= 1'b0;
            closed <= 1'b0;
        end else begin
            ready  <= enable & ~closed_next & ~spare_valid_next;
            closed <= closed_next;
        end
    end

endmodule
