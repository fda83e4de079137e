module fft32_quarter #(
    parameter logic [4:0] SELECT = 5'b11000,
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

    function automatic logic signed [15:0] negate(input logic signed [15:0] value);
        if (value == 16'sh8000) begin
            return 16'sh7fff;
        end
        return -value;
    endfunction

    logic rotate;
    logic signed [15:0] rotated_real;
    logic signed [15:0] rotated_imag;

    // -j forward, +j inverse
    assign rotate = (in_index & SELECT) == SELECT;

    always_comb begin
        if (!rotate) begin
            rotated_real = in_real;
            rotated_imag = in_imag;
        end else if (in_inverse) begin
            rotated_real = negate(in_imag);
            rotated_imag = in_real;
        end else begin
            rotated_real = in_imag;
            rotated_imag = negate(in_real);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_index <= in_index;
        out_inverse <= in_inverse;
        out_tag <= in_tag;
        out_real <= rotated_real;
        out_imag <= rotated_imag;
    end

endmodule
