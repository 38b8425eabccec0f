// Register port front end on clk_reg, handing each transfer to the core.
module register_port (
    input         clk,
    input         rst_n,
    input         reg_req,
    input         reg_write,
    input  [12:0] reg_addr,
    input  [15:0] reg_wdata,
    output        reg_ack,
    output [15:0] reg_rdata,
    output        request,
    output        hold_write,
    output [12:0] hold_address,
    output [15:0] hold_data,
    input         ack_core,
    input  [15:0] read_hold,
    input         core_in_reset
);

// STATES
localparam IDLE    = 3'd0;
localparam REQUEST = 3'd1;
localparam RETRY   = 3'd2;
localparam DONE    = 3'd3;
localparam RELEASE = 3'd4;

// SYNCHRONIZERS
wire ack_seen;
wire core_reset_seen;

sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_core),
    .q     (ack_seen)
);

sync_2ff u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_in_reset),
    .q     (core_reset_seen)
);

// REGISTERS
reg [2:0]  state;
reg        request_flag;
reg        ack_flag;
reg [15:0] read_data;

wire accept = reg_req & ~ack_seen & ~core_reset_seen;

// HOLDING REGISTERS
// No reset here, so that a front end reset can't change a word the core may still be copying
reg        write_flag;
reg [12:0] address;
reg [15:0] data;

always @(posedge clk) begin
    if (state == IDLE && accept) begin
        write_flag <= reg_write;
        address <= reg_addr;
        data <= reg_wdata;
    end
end

// HANDSHAKE
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        state <= IDLE;
        request_flag <= 1'b0;
        ack_flag <= 1'b0;
        read_data <= 16'd0;
    end else begin
        case (state)
            IDLE: begin
                if (accept) begin
                    request_flag <= 1'b1;
                    state <= REQUEST;
                end
            end

            // A core reset drops the request before it is acknowledged. The request is raised again
            // once the core is back and idle, so the access is done after the reset.
            REQUEST: begin
                if (core_reset_seen) begin
                    request_flag <= 1'b0;
                    state <= RETRY;
                end else if (ack_seen) begin
                    ack_flag <= 1'b1;
                    read_data <= read_hold;
                    state <= DONE;
                end
            end

            RETRY: begin
                if (!core_reset_seen && !ack_seen) begin
                    request_flag <= 1'b1;
                    state <= REQUEST;
                end
            end

            // The request also falls on a core reset here, to keep the core from repeating an access
            // that the host has already seen acknowledged.
            DONE: begin
                if (!reg_req || core_reset_seen) begin
                    request_flag <= 1'b0;
                end
                if (!reg_req) begin
                    state <= RELEASE;
                end
            end

            RELEASE: begin
                if (!ack_seen) begin
                    ack_flag <= 1'b0;
                    state <= IDLE;
                end
            end
        endcase
    end
end

assign reg_ack = ack_flag;
assign reg_rdata = read_data;
assign request = request_flag;
assign hold_write = write_flag;
assign hold_address = address;
assign hold_data = data;

endmodule
