module fft32 #(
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
    output logic                 out_gate,
    output logic [4:0]           out_index,
    output logic                 out_inverse,
    output logic [TAG_WIDTH-1:0] out_tag,
    output logic signed [15:0]   out_real,
    output logic signed [15:0]   out_imag
);

    // only the last stage's out_gate is read
    logic [3:0] unused_gate;

    // the output word at position 0 comes this many cycles after the input word with index 0:
    // input register 1, stages 17 + 9 + 5 + 3 + 2, quarter rotations 2, twiddles 3 + 3
    /* verilator lint_off UNUSEDPARAM */
    localparam int LATENCY = 45;
    /* verilator lint_on UNUSEDPARAM */

    // input register
    logic                 input_valid;
    logic [4:0]           input_index;
    logic                 input_inverse;
    logic [TAG_WIDTH-1:0] input_tag;
    logic signed [15:0]   input_real;
    logic signed [15:0]   input_imag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        input_index <= in_index;
        input_inverse <= in_inverse;
        input_tag <= in_tag;
        input_real <= in_real;
        input_imag <= in_imag;
    end

    // 32 words in consecutive cycles, one direction and tag each
    assert property (@(posedge clk) disable iff (!rst_n)
        !in_valid || in_index == 5'd0 || (input_valid && in_index == input_index + 5'd1));
    assert property (@(posedge clk) disable iff (!rst_n)
        !in_valid || in_index == 5'd0 || (in_inverse == input_inverse && in_tag == input_tag));
    assert property (@(posedge clk) disable iff (!rst_n)
        !input_valid || input_index == 5'd31 || in_valid);

    // span 16
    logic                 stage1_valid;
    logic [4:0]           stage1_index;
    logic                 stage1_inverse;
    logic [TAG_WIDTH-1:0] stage1_tag;
    logic signed [15:0]   stage1_real;
    logic signed [15:0]   stage1_imag;

    fft32_stage #(
        .SPAN_BIT  (4),
        .TAG_WIDTH (TAG_WIDTH)
    ) stage1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (input_valid),
        .in_index    (input_index),
        .in_inverse  (input_inverse),
        .in_tag      (input_tag),
        .in_real     (input_real),
        .in_imag     (input_imag),
        .out_valid   (stage1_valid),
        .out_gate    (unused_gate[0]),
        .out_index   (stage1_index),
        .out_inverse (stage1_inverse),
        .out_tag     (stage1_tag),
        .out_real    (stage1_real),
        .out_imag    (stage1_imag)
    );

    // -j or +j where q4 and q3 are set
    logic                 rotate1_valid;
    logic [4:0]           rotate1_index;
    logic                 rotate1_inverse;
    logic [TAG_WIDTH-1:0] rotate1_tag;
    logic signed [15:0]   rotate1_real;
    logic signed [15:0]   rotate1_imag;

    fft32_quarter #(
        .SELECT    (5'b11000),
        .TAG_WIDTH (TAG_WIDTH)
    ) rotate1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (stage1_valid),
        .in_index    (stage1_index),
        .in_inverse  (stage1_inverse),
        .in_tag      (stage1_tag),
        .in_real     (stage1_real),
        .in_imag     (stage1_imag),
        .out_valid   (rotate1_valid),
        .out_index   (rotate1_index),
        .out_inverse (rotate1_inverse),
        .out_tag     (rotate1_tag),
        .out_real    (rotate1_real),
        .out_imag    (rotate1_imag)
    );

    // span 8
    logic                 stage2_valid;
    logic [4:0]           stage2_index;
    logic                 stage2_inverse;
    logic [TAG_WIDTH-1:0] stage2_tag;
    logic signed [15:0]   stage2_real;
    logic signed [15:0]   stage2_imag;

    fft32_stage #(
        .SPAN_BIT  (3),
        .TAG_WIDTH (TAG_WIDTH)
    ) stage2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (rotate1_valid),
        .in_index    (rotate1_index),
        .in_inverse  (rotate1_inverse),
        .in_tag      (rotate1_tag),
        .in_real     (rotate1_real),
        .in_imag     (rotate1_imag),
        .out_valid   (stage2_valid),
        .out_gate    (unused_gate[1]),
        .out_index   (stage2_index),
        .out_inverse (stage2_inverse),
        .out_tag     (stage2_tag),
        .out_real    (stage2_real),
        .out_imag    (stage2_imag)
    );

    // W32
    logic                 twiddle32_valid;
    logic [4:0]           twiddle32_index;
    logic                 twiddle32_inverse;
    logic [TAG_WIDTH-1:0] twiddle32_tag;
    logic signed [15:0]   twiddle32_real;
    logic signed [15:0]   twiddle32_imag;

    fft32_twiddle32 #(
        .TAG_WIDTH (TAG_WIDTH)
    ) twiddle32 (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (stage2_valid),
        .in_index    (stage2_index),
        .in_inverse  (stage2_inverse),
        .in_tag      (stage2_tag),
        .in_real     (stage2_real),
        .in_imag     (stage2_imag),
        .out_valid   (twiddle32_valid),
        .out_index   (twiddle32_index),
        .out_inverse (twiddle32_inverse),
        .out_tag     (twiddle32_tag),
        .out_real    (twiddle32_real),
        .out_imag    (twiddle32_imag)
    );

    // span 4
    logic                 stage3_valid;
    logic [4:0]           stage3_index;
    logic                 stage3_inverse;
    logic [TAG_WIDTH-1:0] stage3_tag;
    logic signed [15:0]   stage3_real;
    logic signed [15:0]   stage3_imag;

    fft32_stage #(
        .SPAN_BIT  (2),
        .TAG_WIDTH (TAG_WIDTH)
    ) stage3 (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (twiddle32_valid),
        .in_index    (twiddle32_index),
        .in_inverse  (twiddle32_inverse),
        .in_tag      (twiddle32_tag),
        .in_real     (twiddle32_real),
        .in_imag     (twiddle32_imag),
        .out_valid   (stage3_valid),
        .out_gate    (unused_gate[2]),
        .out_index   (stage3_index),
        .out_inverse (stage3_inverse),
        .out_tag     (stage3_tag),
        .out_real    (stage3_real),
        .out_imag    (stage3_imag)
    );

    // -j or +j where q2 and q1 are set
    logic                 rotate3_valid;
    logic [4:0]           rotate3_index;
    logic                 rotate3_inverse;
    logic [TAG_WIDTH-1:0] rotate3_tag;
    logic signed [15:0]   rotate3_real;
    logic signed [15:0]   rotate3_imag;

    fft32_quarter #(
        .SELECT    (5'b00110),
        .TAG_WIDTH (TAG_WIDTH)
    ) rotate3 (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (stage3_valid),
        .in_index    (stage3_index),
        .in_inverse  (stage3_inverse),
        .in_tag      (stage3_tag),
        .in_real     (stage3_real),
        .in_imag     (stage3_imag),
        .out_valid   (rotate3_valid),
        .out_index   (rotate3_index),
        .out_inverse (rotate3_inverse),
        .out_tag     (rotate3_tag),
        .out_real    (rotate3_real),
        .out_imag    (rotate3_imag)
    );

    // span 2
    logic                 stage4_valid;
    logic [4:0]           stage4_index;
    logic                 stage4_inverse;
    logic [TAG_WIDTH-1:0] stage4_tag;
    logic signed [15:0]   stage4_real;
    logic signed [15:0]   stage4_imag;

    fft32_stage #(
        .SPAN_BIT  (1),
        .TAG_WIDTH (TAG_WIDTH)
    ) stage4 (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (rotate3_valid),
        .in_index    (rotate3_index),
        .in_inverse  (rotate3_inverse),
        .in_tag      (rotate3_tag),
        .in_real     (rotate3_real),
        .in_imag     (rotate3_imag),
        .out_valid   (stage4_valid),
        .out_gate    (unused_gate[3]),
        .out_index   (stage4_index),
        .out_inverse (stage4_inverse),
        .out_tag     (stage4_tag),
        .out_real    (stage4_real),
        .out_imag    (stage4_imag)
    );

    // W8
    logic                 twiddle8_valid;
    logic [4:0]           twiddle8_index;
    logic                 twiddle8_inverse;
    logic [TAG_WIDTH-1:0] twiddle8_tag;
    logic signed [15:0]   twiddle8_real;
    logic signed [15:0]   twiddle8_imag;

    fft32_twiddle8 #(
        .TAG_WIDTH (TAG_WIDTH)
    ) twiddle8 (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (stage4_valid),
        .in_index    (stage4_index),
        .in_inverse  (stage4_inverse),
        .in_tag      (stage4_tag),
        .in_real     (stage4_real),
        .in_imag     (stage4_imag),
        .out_valid   (twiddle8_valid),
        .out_index   (twiddle8_index),
        .out_inverse (twiddle8_inverse),
        .out_tag     (twiddle8_tag),
        .out_real    (twiddle8_real),
        .out_imag    (twiddle8_imag)
    );

    // span 1, position q leaves with frequency index bitrev5(q)
    logic [4:0]           position;

    fft32_stage #(
        .SPAN_BIT  (0),
        .TAG_WIDTH (TAG_WIDTH)
    ) stage5 (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (twiddle8_valid),
        .in_index    (twiddle8_index),
        .in_inverse  (twiddle8_inverse),
        .in_tag      (twiddle8_tag),
        .in_real     (twiddle8_real),
        .in_imag     (twiddle8_imag),
        .out_valid   (out_valid),
        .out_gate    (out_gate),
        .out_index   (position),
        .out_inverse (out_inverse),
        .out_tag     (out_tag),
        .out_real    (out_real),
        .out_imag    (out_imag)
    );

    assign out_index = {position[0], position[1], position[2], position[3], position[4]};

endmodule
