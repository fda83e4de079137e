module rotator (
    input  logic        clk,
    // the reset also disables the assertion
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n,

    input  logic        in_valid,
    input  logic        in_gate,
    input  logic [4:0]  in_subchannel,
    input  logic [1:0]  in_beam,
    input  logic [2:0]  in_block,
    input  logic [15:0] in_real,
    input  logic [15:0] in_imag,

    output logic        out_valid,
    output logic        out_gate,
    output logic [4:0]  out_subchannel,
    output logic [1:0]  out_beam,
    output logic [2:0]  out_block,
    output logic [15:0] out_real,
    output logic [15:0] out_imag
);

    logic negate;

    function automatic logic [15:0] negated(input logic [15:0] value);
        if (value == 16'h8000) begin
            return 16'h7fff;
        end else begin
            return -value;
        end
    endfunction

    // odd subchannels of odd blocks change sign
    assign negate = in_subchannel[0] && in_block[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    // in_gate and out_gate are in_valid and out_valid without reset, for the clock gates
    always_ff @(posedge clk) begin
        out_gate <= in_gate;
    end

    always_ff @(posedge clk) begin
        if (in_gate) begin
            out_subchannel <= in_subchannel;
            out_beam <= in_beam;
            out_block <= in_block;
            out_real <= negate ? negated(in_real) : in_real;
            out_imag <= negate ? negated(in_imag) : in_imag;
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) out_gate == out_valid);

endmodule
