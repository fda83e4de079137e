module fft32_twiddle8 #(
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

    // the odd powers give 11585 * (+-i +-q), and 11585 = 2^13 + 2^11 + 2^10 + 2^8 + 2^6 + 1
    localparam int SHIFTS[6] = '{13, 11, 10, 8, 6, 0};

    // each term {use, negate}, never both negated
    function automatic logic signed [17:0] combine(input logic signed [15:0] real_part, input logic signed [15:0] imag_part,
                                                   input logic [1:0] real_term, input logic [1:0] imag_term);
        logic [17:0] real_operand;
        logic [17:0] imag_operand;
        real_operand = real_term[1] ? 18'(real_part) : 18'd0;
        imag_operand = imag_term[1] ? 18'(imag_part) : 18'd0;
        if (real_term[0]) begin
            real_operand = ~real_operand;
        end
        if (imag_term[0]) begin
            imag_operand = ~imag_operand;
        end
        return signed'(real_operand + imag_operand + 18'(real_term[0] | imag_term[0]));
    endfunction

    // -(i + q) is multiplied as ~(i + q), with 11585 added to the rounding constant
    function automatic logic [6:0][31:0] rows(input logic signed [17:0] value, input logic odd, input logic flip);
        logic signed [17:0] operand;
        logic [31:0] term;
        rows = '0;
        if (odd) begin
            operand = flip ? ~value : value;
            term = 32'(operand);
            for (int i = 0; i < 6; i++) begin
                rows[i] = term << SHIFTS[i];
            end
            rows[6] = flip ? 32'd8192 + 32'd11585 : 32'd8192;
        end else begin
            rows[0] = 32'(value) << 14;
            rows[6] = 32'd8192;
        end
    endfunction

    function automatic logic signed [15:0] scale(input logic signed [31:0] sum);
        logic signed [17:0] scaled;
        scaled = 18'(sum >>> 14);
        if (scaled[17:15] != {3{scaled[15]}}) begin
            return scaled[17] ? 16'sh8000 : 16'sh7fff;
        end
        return 16'(scaled);
    endfunction

    // term selection
    logic [1:0]           exponent;
    logic [1:0]           real_from_real;
    logic [1:0]           real_from_imag;
    logic [1:0]           imag_from_real;
    logic [1:0]           imag_from_imag;
    logic                 real_flip;
    logic                 imag_flip;

    assign exponent = in_index[0] ? {in_index[1], in_index[2]} : 2'd0;

    always_comb begin
        real_flip = 1'b0;
        imag_flip = 1'b0;
        case ({exponent, in_inverse})
            3'b010: begin  // w8^1 forward, (i + q, q - i)
                real_from_real = 2'b10;
                real_from_imag = 2'b10;
                imag_from_real = 2'b11;
                imag_from_imag = 2'b10;
            end
            3'b011: begin  // w8^1 inverse, (i - q, i + q)
                real_from_real = 2'b10;
                real_from_imag = 2'b11;
                imag_from_real = 2'b10;
                imag_from_imag = 2'b10;
            end
            3'b100: begin  // -j, (q, -i)
                real_from_real = 2'b00;
                real_from_imag = 2'b10;
                imag_from_real = 2'b11;
                imag_from_imag = 2'b00;
            end
            3'b101: begin  // +j, (-q, i)
                real_from_real = 2'b00;
                real_from_imag = 2'b11;
                imag_from_real = 2'b10;
                imag_from_imag = 2'b00;
            end
            3'b110: begin  // w8^3 forward, (q - i, -(i + q))
                real_from_real = 2'b11;
                real_from_imag = 2'b10;
                imag_from_real = 2'b10;
                imag_from_imag = 2'b10;
                imag_flip = 1'b1;
            end
            3'b111: begin  // w8^3 inverse, (-(i + q), i - q)
                real_from_real = 2'b10;
                real_from_imag = 2'b10;
                real_flip = 1'b1;
                imag_from_real = 2'b10;
                imag_from_imag = 2'b11;
            end
            default: begin  // w8^0
                real_from_real = 2'b10;
                real_from_imag = 2'b00;
                imag_from_real = 2'b00;
                imag_from_imag = 2'b10;
            end
        endcase
    end

    logic                 combined_valid;
    logic [4:0]           combined_index;
    logic                 combined_inverse;
    logic [TAG_WIDTH-1:0] combined_tag;
    logic                 combined_odd;
    logic                 combined_real_flip;
    logic                 combined_imag_flip;
    logic signed [17:0]   combined_real;
    logic signed [17:0]   combined_imag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            combined_valid <= 1'b0;
        end else begin
            combined_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        combined_index <= in_index;
        combined_inverse <= in_inverse;
        combined_tag <= in_tag;
        combined_odd <= exponent[0];
        combined_real_flip <= real_flip;
        combined_imag_flip <= imag_flip;
        combined_real <= combine(in_real, in_imag, real_from_real, real_from_imag);
        combined_imag <= combine(in_real, in_imag, imag_from_real, imag_from_imag);
    end

    // constant multiply down to two rows, an even power passes as value * 2^14
    logic [6:0][31:0]     real_rows;
    logic [6:0][31:0]     imag_rows;
    logic [4:0][31:0]     real_level1;
    logic [3:0][31:0]     real_level2;
    logic [2:0][31:0]     real_level3;
    logic [1:0][31:0]     real_level4;
    logic [4:0][31:0]     imag_level1;
    logic [3:0][31:0]     imag_level2;
    logic [2:0][31:0]     imag_level3;
    logic [1:0][31:0]     imag_level4;

    assign real_rows = rows(combined_real, combined_odd, combined_real_flip);
    assign imag_rows = rows(combined_imag, combined_odd, combined_imag_flip);

    fft32_compress #(.ROWS(7)) real_compress1 (.in_rows(real_rows), .out_rows(real_level1));
    fft32_compress #(.ROWS(5)) real_compress2 (.in_rows(real_level1), .out_rows(real_level2));
    fft32_compress #(.ROWS(4)) real_compress3 (.in_rows(real_level2), .out_rows(real_level3));
    fft32_compress #(.ROWS(3)) real_compress4 (.in_rows(real_level3), .out_rows(real_level4));
    fft32_compress #(.ROWS(7)) imag_compress1 (.in_rows(imag_rows), .out_rows(imag_level1));
    fft32_compress #(.ROWS(5)) imag_compress2 (.in_rows(imag_level1), .out_rows(imag_level2));
    fft32_compress #(.ROWS(4)) imag_compress3 (.in_rows(imag_level2), .out_rows(imag_level3));
    fft32_compress #(.ROWS(3)) imag_compress4 (.in_rows(imag_level3), .out_rows(imag_level4));

    logic                 product_valid;
    logic [4:0]           product_index;
    logic                 product_inverse;
    logic [TAG_WIDTH-1:0] product_tag;
    logic [1:0][31:0]     product_real;
    logic [1:0][31:0]     product_imag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= combined_valid;
        end
    end

    always_ff @(posedge clk) begin
        product_index <= combined_index;
        product_inverse <= combined_inverse;
        product_tag <= combined_tag;
        product_real <= real_level4;
        product_imag <= imag_level4;
    end

    // carry-propagate add, scale and saturate
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= product_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_index <= product_index;
        out_inverse <= product_inverse;
        out_tag <= product_tag;
        out_real <= scale(signed'(product_real[0] + product_real[1]));
        out_imag <= scale(signed'(product_imag[0] + product_imag[1]));
    end

endmodule
