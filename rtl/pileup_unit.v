// Coates pile-up correction of the eight band histograms.
module pileup_unit (
    input              clk,
    input              rst_n,
    input              test_mode,
    input              start,
    output reg         done,
    input      [15:0]  shots,
    output reg         bank_read_enable,
    output     [8:0]   bank_read_bin,
    input      [127:0] bank_read_data,
    output reg [7:0]   bank_write_enable,
    output reg [8:0]   bank_write_bin,
    output reg [15:0]  bank_write_data,
    input              recip_enable,
    input      [8:0]   recip_index,
    output     [15:0]  recip_data,
    input              table_enable,
    input              table_write,
    input      [1:0]   table_select,
    input      [8:0]   table_address,
    input      [15:0]  table_wdata,
    output     [15:0]  table_rdata
);

    reg  [11:0] position;           // band and bin of the current read
    reg  [12:1] stage_valid;        // bit n set n cycles after a bin read
    reg  [8:0]  band_delay;         // bands of stages 1 to 3
    reg  [3:0]  first_delay;        // bin 0 marks of stages 1 to 4
    reg  [15:0] count;              // raw count, stage 4
    reg  [15:0] remaining;          // shots not yet used up by lower bins, floored at 0
    reg  [47:0] count_delay;        // raw counts of stages 5 to 7
    reg  [19:0] lead_delay;         // leading-one positions of stages 5 to 9
    reg  [23:0] product_high;       // count x reciprocal[15:8]
    reg  [23:0] product_low;        // count x reciprocal[7:0]
    reg  [31:0] product;
    reg  [11:0] write_position;

    reg         reciprocal_enable;
    reg         reciprocal_write;
    reg  [8:0]  reciprocal_address;
    reg         log_enable;
    reg         log_write;
    reg  [8:0]  log_address;
    reg  [15:0] table_data;

    wire [15:0] reciprocal_pins;
    wire [15:0] log_pins;
    reg  [15:0] reciprocal_word;
    reg  [15:0] log_word;

    // READ ISSUE

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read_enable <= 1'b0;
            position <= 12'd0;
        end else begin
            if (start)
                bank_read_enable <= 1'b1;
            else if (&position)
                bank_read_enable <= 1'b0;

            if (bank_read_enable)
                position <= position + 12'd1;
        end
    end

    assign bank_read_bin = position[8:0];

    // STAGE TAGS

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 12'd0;
            band_delay <= 9'd0;
            first_delay <= 4'd0;
        end else begin
            stage_valid <= {stage_valid[11:1], bank_read_enable};
            band_delay <= {band_delay[5:0], position[11:9]};
            first_delay <= {first_delay[2:0], position[8:0] == 9'd0};
        end
    end

    // REMAINING SHOTS

    wire [15:0] available = first_delay[3] ? shots : remaining;
    wire [16:0] difference = {1'b0, available} - {1'b0, count};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 16'd0;
            remaining <= 16'd0;
        end else begin
            count <= bank_read_data[{band_delay[8:6], 4'd0} +: 16];
            remaining <= difference[16] ? 16'd0 : difference[15:0];
        end
    end

    // NORMALIZE

    // No floor is applied to D because 0 normalizes exactly like 1 (lead 0, fraction 0).
    wire        zero8 = available[15:8] == 8'd0;
    wire [15:0] shift8 = zero8 ? {available[7:0], 8'd0} : available;
    wire        zero4 = shift8[15:12] == 4'd0;
    wire [15:3] shift4 = zero4 ? {shift8[11:0], 1'b0} : shift8[15:3];
    wire        zero2 = shift4[15:14] == 2'd0;
    wire [15:5] shift2 = zero2 ? shift4[13:3] : shift4[15:5];
    wire        zero1 = !shift2[15];
    wire [8:0]  fraction = zero1 ? shift2[13:5] : shift2[14:6];
    wire [3:0]  lead = ~{zero8, zero4, zero2, zero1};

    // OPERAND DELAY

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_delay <= 48'd0;
            lead_delay <= 20'd0;
        end else begin
            count_delay <= {count_delay[31:0], count};
            lead_delay <= {lead_delay[15:0], lead};
        end
    end

    // MULTIPLY

    // The 16 x 16 product is split over two stages because it misses the slow corner in one.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_high <= 24'd0;
            product_low <= 24'd0;
            product <= 32'd0;
        end else begin
            product_high <= {8'd0, count_delay[47:32]} * {16'd0, reciprocal_word[15:8]};
            product_low <= {8'd0, count_delay[47:32]} * {16'd0, reciprocal_word[7:0]};
            product <= {product_high, 8'd0} + {8'd0, product_low};
        end
    end

    // SCALE AND LIMIT

    wire [31:0] scaled = (product >> 6) >> lead_delay[19:16];
    wire [8:0]  quotient = (scaled[31:9] != 23'd0) ? 9'd511 : scaled[8:0];

    // TABLE COMMANDS

    wire table_reciprocal = table_enable & (table_select == 2'd0);
    wire table_log = table_enable & (table_select == 2'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reciprocal_enable <= 1'b0;
            reciprocal_write <= 1'b0;
            reciprocal_address <= 9'd0;
            log_enable <= 1'b0;
            log_write <= 1'b0;
            log_address <= 9'd0;
            table_data <= 16'd0;
        end else begin
            reciprocal_enable <= stage_valid[4] | recip_enable | table_reciprocal;
            reciprocal_write <= table_reciprocal & table_write;
            if (stage_valid[4])
                reciprocal_address <= fraction;
            else if (recip_enable)
                reciprocal_address <= recip_index;
            else
                reciprocal_address <= table_address;

            log_enable <= stage_valid[9] | table_log;
            log_write <= table_log & table_write;
            log_address <= stage_valid[9] ? quotient : table_address;

            table_data <= table_wdata;
        end
    end

    // TABLES

    table_ram #(
        .ADDRESS_BITS(9)
    ) u_reciprocal (
        .clk(clk),
        .test_mode(test_mode),
        .enable(reciprocal_enable),
        .write(reciprocal_write),
        .address(reciprocal_address),
        .write_data(table_data),
        .read_data(reciprocal_pins)
    );

    table_ram #(
        .ADDRESS_BITS(9)
    ) u_log (
        .clk(clk),
        .test_mode(test_mode),
        .enable(log_enable),
        .write(log_write),
        .address(log_address),
        .write_data(table_data),
        .read_data(log_pins)
    );

    // TABLE CAPTURE

    // These flops load every cycle without an enable to keep the macro pins free of logic.
    // The macros hold their output until the next read.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reciprocal_word <= 16'd0;
            log_word <= 16'd0;
        end else begin
            reciprocal_word <= reciprocal_pins;
            log_word <= log_pins;
        end
    end

    assign recip_data = reciprocal_word;

    // The top selects with the same table_select, which stays put until the read data is taken.
    assign table_rdata = table_select[0] ? log_word : reciprocal_word;

    // WRITE BACK

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_write_enable <= 8'd0;
            bank_write_bin <= 9'd0;
            bank_write_data <= 16'd0;
            write_position <= 12'd0;
            done <= 1'b0;
        end else begin
            if (stage_valid[12]) begin
                bank_write_enable <= 8'd1 << write_position[11:9];
                bank_write_bin <= write_position[8:0];
                bank_write_data <= log_word;
                write_position <= write_position + 12'd1;
            end else begin
                bank_write_enable <= 8'd0;
                bank_write_bin <= 9'd0;
                bank_write_data <= 16'd0;
            end

            done <= bank_write_enable[7] & (&bank_write_bin);
        end
    end

endmodule
