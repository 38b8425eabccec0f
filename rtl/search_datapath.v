// Arithmetic of the search unit: band products, weighted sum, correlator and reflectance.
module search_datapath #(
    parameter TAPS       = 12,
    parameter GROUP_TAPS = 4            // taps on one copy of the sample
) (
    input                    clk,
    input                    rst_n,
    input  [127:0]           bank_read_data,
    input  [63:0]            weights,
    input  [3:0]             scale,
    input                    beyond,        // sample past bin 511, multiply by 0
    input                    fit,           // taps instead of weights, energy in the accumulator
    input                    reflect,       // reflectance step, one band a cycle
    input  [7:0]             early_tap,
    input                    add_bands,
    input  [7:0]             late_tap,
    input                    tap_load,
    input  [3:0]             tap_index,
    input  [7:0]             tap_data,
    input  [7:0]             coefficient,   // tap of the product in the last tap
    input                    search,        // search pass: the last tap keeps its loaded digits
    input                    clear,         // first product of a sum
    input  [15:0]            reciprocal,
    input  [4:0]             exponent,
    input                    store,
    output reg signed [27:0] correlation,
    output reg [95:0]        reflectance
);

    localparam integer LAST_GROUP = (TAPS - 1) / GROUP_TAPS;

    // BOOTH ARITHMETIC
    // Rows are 18-bit two's complement values with the sign bit inverted, so that no row needs
    // sign extension. OFFSET takes back the 2^17 that each of the five inverted signs adds.
    localparam [27:0] OFFSET = 28'h0000000 - 28'h0020000 - 28'h0080000 - 28'h0200000 -
                               28'h0800000 - 28'h2000000;

    function [14:0] booth_digits;      // digit i in [3i+2:3i] as {two, one, negative}
        input [9:0] factor;
        reg   [10:0] bits;
        integer i;
        begin
            bits = {factor, 1'b0};
            for (i = 0; i < 5; i = i + 1) begin
                booth_digits[3*i]   = bits[2*i+2];
                booth_digits[3*i+1] = bits[2*i+1] ^ bits[2*i];
                booth_digits[3*i+2] = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) |
                                      (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
            end
        end
    endfunction

    function [27:0] booth_product;     // addend + multiplicand x digits, modulo 2^28
        input [27:0] addend;
        input [15:0] multiplicand;
        input [14:0] digits;
        reg   [16:0] magnitude;
        reg   [27:0] total;
        integer i;
        begin
            total = addend + OFFSET;
            for (i = 0; i < 5; i = i + 1) begin
                magnitude = ({17{digits[3*i+1]}} & {1'b0, multiplicand}) |
                            ({17{digits[3*i+2]}} & {multiplicand, 1'b0});
                total = total +
                        ({10'd0, ~digits[3*i], magnitude ^ {17{digits[3*i]}}} << (2 * i)) +
                        ({27'd0, digits[3*i]} << (2 * i));
            end
            booth_product = total;
        end
    endfunction

    reg  [127:0]              counts;      // bank words, or the reciprocal in bands 0 to 3
    reg  [26:0]               weighted;
    reg  [15:0]               sample;      // W, or the tap magnitude for the energy
    reg  [29:0]               level;       // N x R without its 13 low bits

    wire [27*8-1:0]           magnitudes;  // products read as unsigned
    wire [28*9-1:0]           totals;
    wire [16*LAST_GROUP+15:0] samples;     // copy g in [16g+15:16g], g cycles old
    wire [28*(TAPS-1)-1:0]    chain;
    wire [27:0]               last_link;
    wire [11:0]               last_digits;

    assign totals[28*8 +: 28] = 28'd0;

    // INPUT STAGE
    // The reciprocal is steered into the first four multiplicands here, ahead of the register,
    // to keep the product stage free of selects.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            counts <= 128'd0;
        else if (reflect)
            counts <= {bank_read_data[127:64], {4{reciprocal}}};
        else
            counts <= bank_read_data;
    end

    // REFLECTANCE OPERANDS
    // Band sums leave through band 0 during the reflectance, and the first four multipliers take
    // its 8-bit slices. A negative sum gives a zero product and so a zero result. A zero energy
    // needs no test, because all taps are then 0 and so are the sums.
    wire [27:0] head   = totals[27:0];
    wire [31:0] slices = head[27] ? 32'd0 : {5'd0, head[26:0]};

    // BAND MULTIPLIERS AND FIT SUMS
    // The factor is chosen and Booth coded one cycle ahead, so both operands of a product come
    // straight from registers.
    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : band
            wire [8:0]  factor;

            if (b < 4) begin : shared
                assign factor = beyond  ? 9'd0 :
                                reflect ? {1'b0, slices[8*b +: 8]} :
                                fit     ? {early_tap[7], early_tap} :
                                          {1'b0, weights[8*b +: 8]};
            end else begin : plain
                assign factor = beyond ? 9'd0 :
                                fit    ? {early_tap[7], early_tap} :
                                         {1'b0, weights[8*b +: 8]};
            end

            reg  [14:0] digits;
            reg  [23:0] product;       // unsigned in the search, signed in the fit
            reg  [27:0] total;

            wire [14:0] factor_digits = booth_digits({factor[8], factor});
            wire [27:0] result        = booth_product(28'd0, counts[16*b +: 16], digits);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    digits  <= 15'd0;
                    product <= 24'd0;
                end else begin
                    digits  <= factor_digits;
                    product <= result[23:0];
                end
            end

            // The shift-out leaves every sum at 0, ready for the next pixel's fit.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    total <= 28'd0;
                else if (reflect)
                    total <= totals[28*(b+1) +: 28];
                else if (add_bands)
                    total <= total + {{4{product[23]}}, product};
            end

            assign magnitudes[27*b +: 27] = {3'd0, product};
            assign totals[28*b +: 28]     = total;
        end
    endgenerate

    // WEIGHTED SUM
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            weighted <= 27'd0;
        else
            weighted <= magnitudes[0 +: 27] + magnitudes[27 +: 27] + magnitudes[54 +: 27] +
                        magnitudes[81 +: 27] + magnitudes[108 +: 27] + magnitudes[135 +: 27] +
                        magnitudes[162 +: 27] + magnitudes[189 +: 27];
    end

    // SCALE AND SATURATE
    wire [26:0] scaled = weighted >> scale;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sample <= 16'd0;
        else if (fit)
            sample <= {8'd0, late_tap[7] ? 8'd0 - late_tap : late_tap};
        else
            sample <= (|scaled[26:16]) ? 16'hffff : scaled[15:0];
    end

    // SAMPLE COPIES
    // Each group of GROUP_TAPS taps multiplies its own copy of the sample, one cycle older than
    // the copy of the group below, which keeps the fanout of every copy local. Copies of equal
    // age would be merged again by synthesis.
    assign samples[15:0] = sample;

    genvar g;
    generate
        for (g = 1; g <= LAST_GROUP; g = g + 1) begin : copy
            reg [15:0] delayed;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    delayed <= 16'd0;
                else
                    delayed <= samples[16*(g-1) +: 16];
            end

            assign samples[16*g +: 16] = delayed;
        end
    endgenerate

    // CORRELATOR TAPS AND PARTIAL SUMS
    // Taps are kept as Booth digits. Partial sum t holds t + 1 products of 24 bits and is only
    // as wide as that needs. A group that takes a copy one cycle older gets one more register
    // in the chain below it, so every product still meets the sums of the samples before it.
    //
    // The chain runs without an enable. Whatever the refinement and the fit leave in it has
    // left again before the search compares its first correlation.
    wire [14:0] load_digits        = booth_digits({{2{tap_data[7]}}, tap_data});
    wire [14:0] coefficient_digits = booth_digits({{2{coefficient[7]}}, coefficient});
    wire        turn               = fit & coefficient[7];

    genvar t;
    generate
        for (t = 0; t < TAPS; t = t + 1) begin : stage
            localparam       WIDTH = (t < 1) ? 24 : (t < 2) ? 25 : (t < 4) ? 26 : (t < 8) ? 27 : 28;
            localparam       BELOW = (t < 2) ? 24 : (t < 3) ? 25 : (t < 5) ? 26 : (t < 9) ? 27 : 28;
            localparam       COPY  = t / GROUP_TAPS;
            localparam [3:0] INDEX = t;

            reg  [11:0] digits;
            wire [27:0] link;          // sum of the taps below

            if (t == 0) begin : first_tap
                assign link = 28'd0;
            end else if (t % GROUP_TAPS == 0) begin : regroup
                reg [BELOW-1:0] delayed;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        delayed <= {BELOW{1'b0}};
                    else
                        delayed <= chain[28*(t-1) +: BELOW];
                end

                assign link = {{(29-BELOW){delayed[BELOW-1]}}, delayed[BELOW-2:0]};
            end else begin : follow
                assign link = chain[28*(t-1) +: 28];
            end

            if (t < TAPS - 1) begin : partial_sum
                wire [27:0]      sum = booth_product(link, samples[16*COPY +: 16], {3'd0, digits});
                reg  [WIDTH-1:0] partial;

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        digits <= 12'd0;
                    else if (tap_load && tap_index == INDEX)
                        digits <= load_digits[11:0];
                end

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        partial <= {WIDTH{1'b0}};
                    else
                        partial <= sum[WIDTH-1:0];
                end

                assign chain[28*t +: 28] = {{(29-WIDTH){partial[WIDTH-1]}}, partial[WIDTH-2:0]};
            end else begin : final_tap
                // Outside the search the last tap takes the coefficient of each product. For the
                // energy the sample is the tap magnitude and the digit signs are turned for a
                // negative tap, so the product is the square.
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        digits <= 12'd0;
                    else if (tap_load && tap_index == INDEX)
                        digits <= load_digits[11:0];
                    else if (!search)
                        digits <= coefficient_digits[11:0] ^ {4{2'b00, turn}};
                end

                assign last_link   = link;
                assign last_digits = digits;
            end
        end
    endgenerate

    // ACCUMULATOR
    wire [27:0] addend   = search ? last_link :
                           clear  ? 28'd0 : correlation;
    wire [27:0] last_sum = booth_product(addend, samples[16*LAST_GROUP +: 16], {3'd0, last_digits});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            correlation <= 28'sd0;
        else
            correlation <= last_sum;
    end

    // REFLECTANCE PRODUCT
    wire [42:0] full = {19'd0, magnitudes[0 +: 24]} + {11'd0, magnitudes[27 +: 24], 8'd0} +
                       {3'd0, magnitudes[54 +: 24], 16'd0} + {magnitudes[81 +: 19], 24'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            level <= 30'd0;
        else
            level <= full[42:13];
    end

    wire [29:0] shifted = level >> exponent;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reflectance <= 96'd0;
        else if (store)
            reflectance <= {(|shifted[29:12]) ? 12'hfff : shifted[11:0], reflectance[95:12]};
    end

endmodule
