// One band's histogram with the scatter-add pipeline and the pass ports.
module band_bank (
    input         clk,
    input         rst_n,
    input         test_mode,
    input         queue_valid,
    input  [8:0]  queue_bin,
    output        queue_ready,
    input         read_enable,
    input  [8:0]  read_bin,
    output [15:0] read_data,
    input         write_enable,
    input  [8:0]  write_bin,
    input  [15:0] write_data,
    output        busy
);

    wire        gated_clk;
    wire [15:0] macro_data;

    reg         read_active;   // port A enable
    reg         read_event;
    reg  [8:0]  read_address;
    reg         sample_active;
    reg         sample_event;
    reg  [8:0]  sample_bin;
    reg  [15:0] captured;
    reg         write_event;
    reg         write_pass;
    reg  [8:0]  write_address;
    reg  [15:0] write_value;
    reg         last_valid;
    reg  [8:0]  last_bin;
    reg  [15:0] last_count;
    reg         older_valid;
    reg  [8:0]  older_bin;
    reg  [15:0] older_count;

    assign queue_ready = 1'b1;
    assign read_data   = captured;
    assign busy        = read_event | sample_event | write_event;

    // CLOCK GATE
    wire clock_enable = queue_valid | read_enable | write_enable |
                        read_active | sample_active | write_event | write_pass;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (clock_enable),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
    );

    // READ ADDRESS
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active  <= 1'b0;
            read_event   <= 1'b0;
            read_address <= 9'd0;
        end else begin
            read_active  <= queue_valid | read_enable;
            read_event   <= queue_valid;
            read_address <= read_enable ? read_bin : queue_bin;
        end
    end

    // READ SAMPLED
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_active <= 1'b0;
            sample_event  <= 1'b0;
            sample_bin    <= 9'd0;
        end else begin
            sample_active <= read_active;
            sample_event  <= read_event;
            sample_bin    <= read_address;
        end
    end

    // CAPTURE
    // Load the macro output on every enabled edge, with no select in front, to keep the
    // read path free of logic. The macro holds its output until the next read.
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            captured <= 16'd0;
        else
            captured <= macro_data;
    end

    // WRITE STAGE
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_event   <= 1'b0;
            write_pass    <= 1'b0;
            write_address <= 9'd0;
            write_value   <= 16'd0;
        end else begin
            write_event   <= sample_event;
            write_pass    <= write_enable;
            write_address <= write_enable ? write_bin : sample_bin;
            write_value   <= write_data;
        end
    end

    // FORWARD AND INCREMENT
    wire        last_match    = last_valid & (last_bin == write_address);
    wire        older_match   = older_valid & (older_bin == write_address);
    wire [15:0] current_count = last_match  ? last_count  :
                                older_match ? older_count : captured;
    wire [15:0] next_count    = (&current_count) ? current_count : current_count + 16'd1;

    wire        port_b_enable = write_event | write_pass;
    wire [15:0] port_b_data   = write_event ? next_count : write_value;

    // WRITE HISTORY
    // Keep the last two port B writes, pass writes included. A read can miss only the writes
    // on its own edge and the next, and a stale count must not survive the clear.
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_valid  <= 1'b0;
            last_bin    <= 9'd0;
            last_count  <= 16'd0;
            older_valid <= 1'b0;
            older_bin   <= 9'd0;
            older_count <= 16'd0;
        end else if (port_b_enable) begin
            last_valid  <= 1'b1;
            last_bin    <= write_address;
            last_count  <= port_b_data;
            older_valid <= last_valid;
            older_bin   <= last_bin;
            older_count <= last_count;
        end
    end

    // HISTOGRAM MACRO
    hist_ram u_hist (
        .clk           (clk),
        .test_mode     (test_mode),
        .read_enable   (read_active),
        .read_address  (read_address),
        .read_data     (macro_data),
        .write_enable  (port_b_enable),
        .write_address (write_address),
        .write_data    (port_b_data)
    );

endmodule
