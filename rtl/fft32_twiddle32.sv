module fft32_twiddle32 #(
    parameter int TAG_WIDTH = 8
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 in_valid,
    input  logic [4:0]           in_index,
    input  logic                 in_inverse,
    input  logic [TAG_WIDTH-1:0] in_tag,
    input  logic signed [15:0]   in_real,
    input  logic signed [15:0]   in_imag,
    output logic                 out_valid,
    output logic [4:0]           out_index,
    output logic                 out_inverse,
    output logic [TAG_WIDTH-1:0] out_tag,
    output logic signed [15:0]   out_real,
    output logic signed [15:0]   out_imag
);

    // rounding half, less 2^(16+2i) for the sign of each of the 16 partial products
    localparam logic [31:0] OFFSET = 32'h0000_2000 - 32'haaaa_0000;

    // exponents 11, 13, 16, 17, 19 and 20 never occur
    function automatic logic signed [15:0] cosine(input logic [4:0] exponent);
        case (exponent)
            5'd0: return 16'sd16384;
            5'd1: return 16'sd16069;
            5'd2: return 16'sd15137;
            5'd3: return 16'sd13623;
            5'd4: return 16'sd11585;
            5'd5: return 16'sd9102;
            5'd6: return 16'sd6270;
            5'd7: return 16'sd3196;
            5'd8: return 16'sd0;
            5'd9: return -16'sd3196;
            5'd10: return -16'sd6270;
            5'd12: return -16'sd11585;
            5'd14: return -16'sd15137;
            5'd15: return -16'sd16069;
            5'd18: return -16'sd15137;
            5'd21: return -16'sd9102;
            default: return 16'sd0;
        endcase
    endfunction

    // forward sign, as in floor(-16384 sin + 0.5)
    function automatic logic signed [15:0] sine(input logic [4:0] exponent);
        case (exponent)
            5'd0: return 16'sd0;
            5'd1: return -16'sd3196;
            5'd2: return -16'sd6270;
            5'd3: return -16'sd9102;
            5'd4: return -16'sd11585;
            5'd5: return -16'sd13623;
            5'd6: return -16'sd15137;
            5'd7: return -16'sd16069;
            5'd8: return -16'sd16384;
            5'd9: return -16'sd16069;
            5'd10: return -16'sd15137;
            5'd12: return -16'sd11585;
            5'd14: return -16'sd6270;
            5'd15: return -16'sd3196;
            5'd18: return 16'sd6270;
            5'd21: return 16'sd13623;
            default: return 16'sd0;
        endcase
    endfunction

    // radix-4 booth digits, each {negative, two, one}
    function automatic logic [7:0][2:0] booth(input logic signed [15:0] value);
        logic [16:0] padded;
        logic [2:0] bits;
        padded = {value, 1'b0};
        for (int i = 0; i < 8; i++) begin
            bits = padded[2 * i +: 3];
            booth[i][2] = bits[2];
            booth[i][1] = bits == 3'b011 || bits == 3'b100;
            booth[i][0] = bits[1] ^ bits[0];
        end
    endfunction

    // complemented for a negative digit with its +1 in a separate row, sign bit inverted against OFFSET
    function automatic logic [31:0] partial(input logic signed [15:0] value, input logic [2:0] digit, input int shift);
        logic [16:0] magnitude;
        logic [16:0] row;
        if (digit[0]) begin
            magnitude = {value[15], value};
        end else if (digit[1]) begin
            magnitude = {value, 1'b0};
        end else begin
            magnitude = '0;
        end
        row = magnitude ^ {17{digit[2]}};
        return {15'd0, ~row[16], row[15:0]} << shift;
    endfunction

    function automatic logic [31:0] negative_bits(input logic [7:0][2:0] digits);
        negative_bits = '0;
        for (int i = 0; i < 8; i++) begin
            negative_bits[2 * i] = digits[i][2];
        end
    endfunction

    // a zero digit may turn negative, which still adds ~0 + 1 = 0
    function automatic logic [7:0][2:0] negated(input logic [7:0][2:0] digits);
        negated = digits;
        for (int i = 0; i < 8; i++) begin
            negated[i][2] = ~digits[i][2];
        end
    endfunction

    // coefficient lookup
    logic [4:0]               exponent;
    logic signed [15:0]       table_sine;

    logic                     lookup_valid;
    logic [4:0]               lookup_index;
    logic                     lookup_inverse;
    logic [TAG_WIDTH-1:0]     lookup_tag;
    logic signed [15:0]       lookup_real;
    logic signed [15:0]       lookup_imag;
    logic signed [15:0]       lookup_cosine;
    logic signed [15:0]       lookup_sine;

    assign exponent = 5'(in_index[2:0] * {in_index[3], in_index[4]});
    assign table_sine = sine(exponent);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
        end else begin
            lookup_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        lookup_index <= in_index;
        lookup_inverse <= in_inverse;
        lookup_tag <= in_tag;
        lookup_real <= in_real;
        lookup_imag <= in_imag;
        lookup_cosine <= cosine(exponent);
        lookup_sine <= in_inverse ? -table_sine : table_sine;
    end

    // partial products
    logic [7:0][2:0]          cosine_digits;
    logic [7:0][2:0]          sine_digits;
    logic [7:0][2:0]          minus_sine_digits;
    logic [17:0][31:0]        real_rows;
    logic [17:0][31:0]        imag_rows;

    assign cosine_digits = booth(lookup_cosine);
    assign sine_digits = booth(lookup_sine);
    assign minus_sine_digits = negated(sine_digits);

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            real_rows[i] = partial(lookup_real, cosine_digits[i], 2 * i);
            real_rows[8 + i] = partial(lookup_imag, minus_sine_digits[i], 2 * i);
            imag_rows[i] = partial(lookup_real, sine_digits[i], 2 * i);
            imag_rows[8 + i] = partial(lookup_imag, cosine_digits[i], 2 * i);
        end
        real_rows[16] = OFFSET | negative_bits(cosine_digits);
        real_rows[17] = negative_bits(minus_sine_digits);
        imag_rows[16] = OFFSET | negative_bits(sine_digits);
        imag_rows[17] = negative_bits(cosine_digits);
    end

    // first five adder levels
    logic [11:0][31:0]        real_level1;
    logic [7:0][31:0]         real_level2;
    logic [5:0][31:0]         real_level3;
    logic [3:0][31:0]         real_level4;
    logic [2:0][31:0]         real_level5;
    logic [11:0][31:0]        imag_level1;
    logic [7:0][31:0]         imag_level2;
    logic [5:0][31:0]         imag_level3;
    logic [3:0][31:0]         imag_level4;
    logic [2:0][31:0]         imag_level5;

    fft32_compress #(.ROWS(18)) real_compress1 (.in_rows(real_rows), .out_rows(real_level1));
    fft32_compress #(.ROWS(12)) real_compress2 (.in_rows(real_level1), .out_rows(real_level2));
    fft32_compress #(.ROWS(8)) real_compress3 (.in_rows(real_level2), .out_rows(real_level3));
    fft32_compress #(.ROWS(6)) real_compress4 (.in_rows(real_level3), .out_rows(real_level4));
    fft32_compress #(.ROWS(4)) real_compress5 (.in_rows(real_level4), .out_rows(real_level5));
    fft32_compress #(.ROWS(18)) imag_compress1 (.in_rows(imag_rows), .out_rows(imag_level1));
    fft32_compress #(.ROWS(12)) imag_compress2 (.in_rows(imag_level1), .out_rows(imag_level2));
    fft32_compress #(.ROWS(8)) imag_compress3 (.in_rows(imag_level2), .out_rows(imag_level3));
    fft32_compress #(.ROWS(6)) imag_compress4 (.in_rows(imag_level3), .out_rows(imag_level4));
    fft32_compress #(.ROWS(4)) imag_compress5 (.in_rows(imag_level4), .out_rows(imag_level5));

    logic                     partial_valid;
    logic [4:0]               partial_index;
    logic                     partial_inverse;
    logic [TAG_WIDTH-1:0]     partial_tag;
    logic [2:0][31:0]         partial_real;
    logic [2:0][31:0]         partial_imag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= lookup_valid;
        end
    end

    always_ff @(posedge clk) begin
        partial_index <= lookup_index;
        partial_inverse <= lookup_inverse;
        partial_tag <= lookup_tag;
        partial_real <= real_level5;
        partial_imag <= imag_level5;
    end

    // last adder level, carry-propagate add, scale and saturate
    logic [1:0][31:0]         real_level6;
    logic [1:0][31:0]         imag_level6;
    logic signed [31:0]       real_sum;
    logic signed [31:0]       imag_sum;

    fft32_compress #(.ROWS(3)) real_compress6 (.in_rows(partial_real), .out_rows(real_level6));
    fft32_compress #(.ROWS(3)) imag_compress6 (.in_rows(partial_imag), .out_rows(imag_level6));

    assign real_sum = signed'(real_level6[0] + real_level6[1]);
    assign imag_sum = signed'(imag_level6[0] + imag_level6[1]);

    function automatic logic signed [15:0] scale(input logic signed [31:0] sum);
        logic signed [17:0] scaled;
        scaled = 18'(sum >>> 14);
        if (scaled[17:15] != {3{scaled[15]}}) begin
            return scaled[17] ? 16'sh8000 : 16'sh7fff;
        end
        return 16'(scaled);
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= partial_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_index <= partial_index;
        out_inverse <= partial_inverse;
        out_tag <= partial_tag;
        out_real <= scale(real_sum);
        out_imag <= scale(imag_sum);
    end

endmodule
