module synthesis_buffer (
    input  logic        clk,
    // the reset also disables the assertions
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n,

    input  logic        fft_out_valid,
    input  logic        fft_out_gate,
    input  logic        fft_out_inverse,
    input  logic [4:0]  fft_out_index,
    input  logic [4:0]  fft_out_tag,
    input  logic [15:0] fft_out_real,
    input  logic [15:0] fft_out_imag,

    output logic        ready_early,
    output logic        ready,
    output logic        ready_bank,
    output logic [1:0]  ready_beam,
    output logic [2:0]  ready_block,

    input  logic        read_enable,
    input  logic        read_bank,
    input  logic [3:0]  read_pair,
    output logic [31:0] read_even,
    output logic [31:0] read_odd
);

    // entry 32 * bank + index
    logic [31:0] entry [64];
    logic        write_bank;
    logic        write_bank_gate;
    logic        write_valid;
    logic        write_last;

    // inverse output arrives bit-reversed and ends with index 31
    assign write_valid = fft_out_valid && fft_out_inverse;
    assign write_last = write_valid && fft_out_index == 5'd31;
    assign ready_early = write_last;

    // written under copies without reset of fft_out_valid and write_bank, which synthesis can
    // gate, see analysis_mac
    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 2; bank++) begin
            for (int index = 0; index < 32; index++) begin
                if (fft_out_gate && fft_out_inverse && write_bank_gate == 1'(bank) && fft_out_index == 5'(index)) begin
                    entry[32*bank+index] <= {fft_out_real, fft_out_imag};
                end
            end
        end
    end

    // the next transform fills the other bank while the synthesis pass reads this one
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_bank <= 1'b0;
            ready <= 1'b0;
        end else begin
            ready <= write_last;
            if (write_last) begin
                write_bank <= !write_bank;
            end
        end
    end

    always_ff @(posedge clk) begin
        write_bank_gate <= write_last ? !write_bank : write_bank;
    end

    always_ff @(posedge clk) begin
        if (write_last) begin
            ready_bank <= write_bank;
            ready_beam <= fft_out_tag[1:0];
            ready_block <= fft_out_tag[4:2];
        end
    end

    always_ff @(posedge clk) begin
        if (read_enable) begin
            read_even <= entry[{read_bank, read_pair, 1'b0}];
            read_odd <= entry[{read_bank, read_pair, 1'b1}];
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) fft_out_gate == fft_out_valid);
    assert property (@(posedge clk) disable iff (!rst_n) write_bank_gate == write_bank);

endmodule
