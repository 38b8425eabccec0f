// Core side of the register port with the register map and table access.
module config_registers #(
    parameter TAPS = 12
) (
    input         clk,
    input         rst_n,
    input         request,
    input         hold_write,
    input  [12:0] hold_address,
    input  [15:0] hold_data,
    output        ack_core,
    output [15:0] read_hold,
    output        run,
    output [15:0] shots,
    output [3:0]  scale,
    output [63:0] weights,
    input         stopped,
    input         clearing,
    input         result_pulse,
    input         discard_pulse,
    output        table_enable,
    output        table_write,
    output [1:0]  table_select,
    output [8:0]  table_address,
    output [15:0] table_wdata,
    input  [15:0] table_rdata
);

// ADDRESSES
localparam ADDRESS_INFO     = 13'h0000;
localparam ADDRESS_CONTROL  = 13'h0001;
localparam ADDRESS_STATUS   = 13'h0002;
localparam ADDRESS_SHOTS    = 13'h0003;
localparam ADDRESS_SCALE    = 13'h0004;
localparam ADDRESS_PIXELS   = 13'h0005;
localparam ADDRESS_DISCARDS = 13'h0006;

// STATES
localparam IDLE   = 2'd0;
localparam ACCESS = 2'd1;
localparam TABLE  = 2'd2;
localparam ACK    = 2'd3;

// REQUEST SYNCHRONIZER
wire request_seen;

sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
);

// REGISTERS
reg [1:0]  state;
reg        access_write;
reg [12:0] access_address;
reg [15:0] access_data;
reg        ack_flag;
reg [15:0] read_value;        // no reset
reg        run_flag;
reg [15:0] shots_value;
reg [3:0]  scale_value;
reg [63:0] weight_values;
reg        refused;
reg [15:0] pixel_count;
reg [15:0] discard_count;
reg        table_pulse;
reg        table_write_flag;
reg [1:0]  table_number;
reg [8:0]  table_word;
reg [15:0] table_data;
reg [1:0]  table_wait;

// DECODE
wire        weight_hit = (access_address[12:3] == 10'd1);
wire        table_hit = (access_address[12:9] == 4'h8) | (access_address[12:9] == 4'h9) |
                        (access_address[12:8] == 5'h14);
wire        needs_stop = (access_address == ADDRESS_SHOTS) | (access_address == ADDRESS_SCALE) |
                         weight_hit | table_hit;
wire        refuse = needs_stop & ~stopped;
wire [2:0]  weight_index = access_address[2:0];
wire [15:0] status_value = {13'd0, clearing, refused, stopped};
wire [4:0]  taps_field = TAPS;

reg [15:0] register_value;
integer    weight_byte;

always @(*) begin
    case (access_address)
        ADDRESS_INFO:     register_value = {4'd0, 4'd1, 3'd0, taps_field};
        ADDRESS_CONTROL:  register_value = {15'd0, run_flag};
        ADDRESS_STATUS:   register_value = status_value;
        ADDRESS_SHOTS:    register_value = shots_value;
        ADDRESS_SCALE:    register_value = {12'd0, scale_value};
        ADDRESS_PIXELS:   register_value = pixel_count;
        ADDRESS_DISCARDS: register_value = discard_count;
        default:          register_value = weight_hit ? {8'd0, weight_values[8*weight_index +: 8]} : 16'd0;
    endcase
end

// TRANSFER
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        state <= IDLE;
        access_write <= 1'b0;
        access_address <= 13'd0;
        access_data <= 16'd0;
        ack_flag <= 1'b0;
        run_flag <= 1'b0;
        shots_value <= 16'd0;
        scale_value <= 4'd0;
        weight_values <= 64'd0;
        refused <= 1'b0;
        table_pulse <= 1'b0;
        table_write_flag <= 1'b0;
        table_number <= 2'd0;
        table_word <= 9'd0;
        table_data <= 16'd0;
        table_wait <= 2'd0;
    end else begin
        table_pulse <= 1'b0;

        case (state)
            // The holding registers are stable from before the request rises, so they are copied
            // on the first cycle it is seen and never read again.
            IDLE: begin
                if (request_seen) begin
                    access_write <= hold_write;
                    access_address <= hold_address;
                    access_data <= hold_data;
                    state <= ACCESS;
                end
            end

            ACCESS: begin
                if (refuse) begin
                    refused <= 1'b1;
                    ack_flag <= 1'b1;
                    state <= ACK;
                end else if (table_hit) begin
                    table_pulse <= 1'b1;
                    table_write_flag <= access_write;
                    table_number <= access_address[10:9];
                    table_word <= access_address[8:0];
                    table_data <= access_data;
                    table_wait <= 2'd0;
                    state <= TABLE;
                end else begin
                    if (access_write) begin
                        case (access_address)
                            ADDRESS_CONTROL: run_flag <= access_data[0];
                            ADDRESS_STATUS:  refused <= refused & ~access_data[1];
                            ADDRESS_SHOTS:   shots_value <= access_data;
                            ADDRESS_SCALE:   scale_value <= access_data[3:0];
                            // Each weight byte is written under its own select. A write through a
                            // variable part-select reaches the Yosys netlist as a part-select at a
                            // negative offset, which Verilator reads as 0.
                            default: begin
                                for (weight_byte = 0; weight_byte < 8; weight_byte = weight_byte + 1) begin
                                    if (weight_hit && weight_index == weight_byte) begin
                                        weight_values[8*weight_byte +: 8] <= access_data[7:0];
                                    end
                                end
                            end
                        endcase
                    end
                    ack_flag <= 1'b1;
                    state <= ACK;
                end
            end

            // Read data reaches table_rdata three cycles after the command cycle
            TABLE: begin
                table_wait <= table_wait + 2'd1;
                if (table_wait == 2'd3) begin
                    ack_flag <= 1'b1;
                    state <= ACK;
                end
            end

            ACK: begin
                if (!request_seen) begin
                    ack_flag <= 1'b0;
                    state <= IDLE;
                end
            end
        endcase
    end
end

// READ DATA
always @(posedge clk) begin
    if (state == ACCESS && (refuse || !table_hit)) begin
        read_value <= (access_write | refuse) ? 16'd0 : register_value;
    end else if (state == TABLE && table_wait == 2'd3) begin
        read_value <= table_write_flag ? 16'd0 : table_rdata;
    end
end

// COUNTERS
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        pixel_count <= 16'd0;
        discard_count <= 16'd0;
    end else begin
        if (result_pulse) begin
            pixel_count <= pixel_count + 16'd1;
        end
        if (discard_pulse) begin
            discard_count <= discard_count + 16'd1;
        end
    end
end

assign ack_core = ack_flag;
assign read_hold = read_value;
assign run = run_flag;
assign shots = shots_value;
assign scale = scale_value;
assign weights = weight_values;
assign table_enable = table_pulse;
assign table_write = table_write_flag;
assign table_select = table_number;
assign table_address = table_word;
assign table_wdata = table_data;

endmodule
