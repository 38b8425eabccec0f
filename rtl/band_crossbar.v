// Eight band queues that take up to two photons a cycle from the lanes.
module band_crossbar (
    input         clk,
    input         rst_n,
    input         lane0_valid,
    input  [2:0]  lane0_band,
    input  [8:0]  lane0_bin,
    output        lane0_ready,
    input         lane1_valid,
    input  [2:0]  lane1_band,
    input  [8:0]  lane1_bin,
    output        lane1_ready,
    output [7:0]  queue_valid,
    output [71:0] queue_bin,
    input  [7:0]  queue_ready,
    output        empty
);

    wire [7:0] lane0_open;
    wire [7:0] lane1_open;

    assign lane0_ready = lane0_open[lane0_band];
    assign lane1_ready = lane1_open[lane1_band];
    assign empty       = ~|queue_valid;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : queue
            reg  [3:0]  valid;         // thermometer, entry 0 is the head
            reg  [35:0] entries;
            reg         lane1_first;   // lane 1 lost the last contest
            reg  [35:0] entries_next;
            integer     i;

            wire lane0_wants = lane0_valid & (lane0_band == b);
            wire lane1_wants = lane1_valid & (lane1_band == b);
            wire leave       = valid[0] & queue_ready[b];

            // ROOM
            wire [3:0] remaining = leave ? {1'b0, valid[3:1]} : valid;
            wire       room_one  = ~remaining[3];
            wire       room_two  = ~remaining[2];
            wire       contest   = lane0_wants & lane1_wants & room_one & ~room_two;

            assign lane0_open[b] = room_two | room_one & ~(lane1_wants & lane1_first);
            assign lane1_open[b] = room_two | room_one & ~(lane0_wants & ~lane1_first);

            wire lane0_enters = lane0_wants & lane0_open[b];
            wire lane1_enters = lane1_wants & lane1_open[b];

            // SLOTS
            wire [3:0] first_free  = ~remaining & {remaining[2:0], 1'b1};
            wire [3:0] second_free = {first_free[2:0], 1'b0};
            wire [3:0] lane0_load  = lane0_enters ? first_free : 4'b0000;
            wire [3:0] lane1_load  = ~lane1_enters ? 4'b0000 :
                                     lane0_enters  ? second_free : first_free;
            wire [35:0] shifted    = leave ? {9'd0, entries[35:9]} : entries;

            always @* begin
                for (i = 0; i < 4; i = i + 1) begin
                    if (lane0_load[i])
                        entries_next[9*i +: 9] = lane0_bin;
                    else if (lane1_load[i])
                        entries_next[9*i +: 9] = lane1_bin;
                    else
                        entries_next[9*i +: 9] = shifted[9*i +: 9];
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid       <= 4'b0000;
                    entries     <= 36'd0;
                    lane1_first <= 1'b0;
                end else begin
                    valid   <= remaining | lane0_load | lane1_load;
                    entries <= entries_next;
                    if (contest)
                        lane1_first <= ~lane1_first;
                end
            end

            assign queue_valid[b]         = valid[0];
            assign queue_bin[9*b +: 9]    = entries[8:0];
        end
    endgenerate

endmodule
