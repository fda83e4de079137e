module fft32_stage #(
    parameter int SPAN_BIT = 4,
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

    localparam int SPAN = 1 << SPAN_BIT;

    function automatic logic signed [15:0] half_sum(input logic signed [15:0] a, input logic signed [15:0] b);
        logic signed [16:0] total;
        total = 17'(a) + 17'(b) + 17'sd1;
        return 16'(total >>> 1);
    endfunction

    // only 32767 - (-32768) leaves the 16-bit range
    function automatic logic signed [15:0] half_difference(input logic signed [15:0] a, input logic signed [15:0] b);
        logic signed [16:0] total;
        total = 17'((18'(a) - 18'(b) + 18'sd1) >>> 1);
        if (total[16] != total[15]) begin
            return 16'sh7fff;
        end
        return 16'(total);
    endfunction

    logic [SPAN-1:0]                delay_valid;
    logic [SPAN-1:0][4:0]           delay_index;
    logic [SPAN-1:0]                delay_inverse;
    logic [SPAN-1:0][TAG_WIDTH-1:0] delay_tag;
    logic [SPAN-1:0][15:0]          delay_real;
    logic [SPAN-1:0][15:0]          delay_imag;

    logic                           butterfly;
    logic signed [15:0]             upper_real;
    logic signed [15:0]             upper_imag;
    logic signed [15:0]             feedback_real;
    logic signed [15:0]             feedback_imag;
    logic signed [15:0]             result_real;
    logic signed [15:0]             result_imag;

    // butterfly on the second half of each group, otherwise store and pass
    assign butterfly = in_valid & in_index[SPAN_BIT];
    assign upper_real = signed'(delay_real[SPAN-1]);
    assign upper_imag = signed'(delay_imag[SPAN-1]);

    always_comb begin
        if (butterfly) begin
            result_real = half_sum(upper_real, in_real);
            result_imag = half_sum(upper_imag, in_imag);
            feedback_real = half_difference(upper_real, in_real);
            feedback_imag = half_difference(upper_imag, in_imag);
        end else begin
            result_real = upper_real;
            result_imag = upper_imag;
            feedback_real = in_real;
            feedback_imag = in_imag;
        end
    end

    // the tags go through the delay line unchanged in both modes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_valid <= '0;
            out_valid <= 1'b0;
        end else begin
            for (int i = SPAN - 1; i > 0; i--) begin
                delay_valid[i] <= delay_valid[i - 1];
            end
            delay_valid[0] <= in_valid;
            out_valid <= delay_valid[SPAN-1];
        end
    end

    // out_valid without reset, for the clock gates of the reader
    always_ff @(posedge clk) begin
        out_gate <= delay_valid[SPAN-1];
    end

    always_ff @(posedge clk) begin
        for (int i = SPAN - 1; i > 0; i--) begin
            delay_index[i] <= delay_index[i - 1];
            delay_inverse[i] <= delay_inverse[i - 1];
            delay_tag[i] <= delay_tag[i - 1];
            delay_real[i] <= delay_real[i - 1];
            delay_imag[i] <= delay_imag[i - 1];
        end
        delay_index[0] <= in_index;
        delay_inverse[0] <= in_inverse;
        delay_tag[0] <= in_tag;
        delay_real[0] <= feedback_real;
        delay_imag[0] <= feedback_imag;

        out_index <= delay_index[SPAN-1];
        out_inverse <= delay_inverse[SPAN-1];
        out_tag <= delay_tag[SPAN-1];
        out_real <= result_real;
        out_imag <= result_imag;
    end

    // partner word of the same transform
    assert property (@(posedge clk) disable iff (!rst_n)
        !butterfly || (delay_valid[SPAN-1] && delay_index[SPAN-1] == (in_index ^ 5'(SPAN))));
    assert property (@(posedge clk) disable iff (!rst_n)
        !butterfly || (delay_inverse[SPAN-1] == in_inverse && delay_tag[SPAN-1] == in_tag));

endmodule
