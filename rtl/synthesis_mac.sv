module synthesis_mac (
    input  logic          clk,
    // the reset also disables the assertions
    /* verilator lint_off SYNCASYNCNET */
    input  logic          rst_n,

    input  logic          pass_early,
    input  logic          pass_start,
    input  logic          pass_bank,
    input  logic [1:0]    pass_beam,
    input  logic [2:0]    pass_block,

    output logic          buffer_read_enable,
    output logic          buffer_read_bank,
    output logic [3:0]    buffer_read_pair,
    input  logic [31:0]   buffer_read_even,
    input  logic [31:0]   buffer_read_odd,

    output logic          coef_read_enable,
    output logic [5:0]    coef_read_index,
    input  logic [31:0]   coef_read_pair,

    input  logic          clear_active,
    input  logic          clear_gate,
    input  logic [7:0]    clear_address,

    output logic          acc0_read_enable,
    output logic [7:0]    acc0_read_address,
    input  logic [31:0]   acc0_read_data,
    output logic          acc1_read_enable,
    output logic [7:0]    acc1_read_address,
    input  logic [31:0]   acc1_read_data,

    output logic          acc0_write_enable,
    output logic [7:0]    acc0_write_address,
    output logic [31:0]   acc0_write_data,
    output logic          acc1_write_enable,
    output logic [7:0]    acc1_write_address,
    output logic [31:0]   acc1_write_data,

    output logic          tx_write,
    output logic          tx_write_gate,
    output logic [1:0]    tx_write_beam,
    output logic [48:0]   tx_write_data,
    output logic [3:0]    clip
);

    logic               running;
    logic [5:0]         pass_count;
    logic               bank;
    logic [1:0]         beam;
    logic [2:0]         block;

    logic               ahead_running;
    logic               ahead_running_next;
    logic [5:0]         ahead_count;
    logic [5:0]         ahead_count_next;
    logic               running_gate;

    logic [2:0]         stage_valid;
    logic [2:0]         stage_gate;
    logic [3:0]         stage_output;
    logic [3:0]         stage_output_next;
    logic [3:0]         output_gate;
    logic               stage_frame_start [4];
    logic [7:0]         stage_address [2];

    logic signed [15:0] coef_q [2];

    // word 2 * l + p holds part p (I or Q) of lane l
    logic signed [15:0] window_input [4];
    logic signed [15:0] ring_value [4];
    logic signed [23:0] partial_high [4];
    logic signed [24:0] partial_low [4];
    logic signed [19:0] product [4];
    logic signed [15:0] total [4];
    logic signed [15:0] total_q [4];
    logic signed [11:0] sample [4];
    logic [3:0]         clamped;

    logic               writeback_valid;
    logic               writeback_gate;

    function automatic logic signed [15:0] sat16(input logic signed [20:0] value);
        if (value > 21'sd32767) begin
            return 16'sd32767;
        end else if (value < -21'sd32768) begin
            return -16'sd32768;
        end else begin
            return value[15:0];
        end
    endfunction

    function automatic logic signed [11:0] sat12(input logic signed [14:0] value);
        if (value > 15'sd2047) begin
            return 12'sd2047;
        end else if (value < -15'sd2048) begin
            return -12'sd2048;
        end else begin
            return value[11:0];
        end
    endfunction

    function automatic logic clamps12(input logic signed [14:0] value);
        return value > 15'sd2047 || value < -15'sd2048;
    endfunction

    // pass sequence, tap row r = count[5:4], pair i = count[3:0]
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            pass_count <= 6'd0;
        end else begin
            if (pass_start) begin
                running <= 1'b1;
                pass_count <= 6'd0;
            end else if (running) begin
                pass_count <= pass_count + 6'd1;
                if (pass_count == 6'd63) begin
                    running <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pass_start) begin
            bank <= pass_bank;
            beam <= pass_beam;
            block <= pass_block;
        end
    end

    // The same sequence one cycle ahead, started by the buffer's last write, which comes one cycle
    // before pass_start. It reads the coefficient pair of each tap one cycle before the tap.
    assign ahead_running_next = pass_early || (ahead_running && ahead_count != 6'd63);
    assign ahead_count_next = pass_early ? 6'd0 : ahead_running ? ahead_count + 6'd1 : ahead_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead_running <= 1'b0;
            ahead_count <= 6'd0;
        end else begin
            ahead_running <= ahead_running_next;
            ahead_count <= ahead_count_next;
        end
    end

    // Load enables of the datapath, as copies without reset of the control flops. Synthesis gates
    // no register whose enable comes from a flop that the core reset clears, because that reset
    // is made from the software and receive resets, which it cannot time. Each copy takes the
    // next state of its original, so the two agree from the first clock edge of a reset on.
    always_ff @(posedge clk) begin
        coef_read_enable <= ahead_running_next;
        coef_read_index <= ahead_count_next;
        running_gate <= ahead_running;
        stage_gate <= {stage_valid[1:0], running};
        output_gate <= stage_output_next;
    end

    assign buffer_read_enable = running_gate;
    assign buffer_read_bank = bank;
    assign buffer_read_pair = pass_count[3:0];

    // positions n = 32r + 2i (acc0) and n + 1 (acc1) of block m sit at ring position (16m + n) mod 128
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc0_read_enable <= 1'b0;
            acc1_read_enable <= 1'b0;
        end else begin
            acc0_read_enable <= running;
            acc1_read_enable <= running;
        end
    end

    always_ff @(posedge clk) begin
        if (running_gate) begin
            acc0_read_address <= {beam, {block, 3'b000} + pass_count};
            acc1_read_address <= {beam, {block, 3'b000} + pass_count};
        end
    end

    always_ff @(posedge clk) begin
        if (running_gate) begin
            coef_q[0] <= coef_read_pair[15:0];
            coef_q[1] <= coef_read_pair[31:16];
        end
    end

    // stage control
    assign stage_output_next = {stage_output[2:0], running && pass_count < 6'd8};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 3'd0;
            stage_output <= 4'd0;
        end else begin
            stage_valid <= {stage_valid[1:0], running};
            stage_output <= stage_output_next;
        end
    end

    always_ff @(posedge clk) begin
        stage_frame_start[0] <= block[1:0] == 2'd0 && pass_count == 6'd0;
        for (int stage = 1; stage < 4; stage++) begin
            stage_frame_start[stage] <= stage_frame_start[stage-1];
        end
        stage_address[0] <= acc0_read_address;
        stage_address[1] <= stage_address[0];
    end

    assign window_input[0] = buffer_read_even[31:16];
    assign window_input[1] = buffer_read_even[15:0];
    assign window_input[2] = buffer_read_odd[31:16];
    assign window_input[3] = buffer_read_odd[15:0];

    // window products in two stages, the input split at bit 8
    always_ff @(posedge clk) begin
        for (int word = 0; word < 4; word++) begin
            if (stage_gate[0]) begin
                partial_high[word] <= coef_q[word/2] * $signed(window_input[word][15:8]);
                partial_low[word] <= coef_q[word/2] * $signed({1'b0, window_input[word][7:0]});
            end
            if (stage_gate[1]) begin
                product[word] <= 20'(((32'(partial_high[word]) <<< 8)
                    + 32'(partial_low[word]) + 32'sd2048) >>> 12);
            end
        end
    end

    // overlap-add
    assign ring_value[0] = acc0_read_data[31:16];
    assign ring_value[1] = acc0_read_data[15:0];
    assign ring_value[2] = acc1_read_data[31:16];
    assign ring_value[3] = acc1_read_data[15:0];

    always_comb begin
        for (int word = 0; word < 4; word++) begin
            total[word] = sat16(21'(ring_value[word]) + 21'(product[word]));
        end
    end

    // completed positions leave the ring and are replaced by zero
    assign writeback_valid = stage_valid[2];
    assign writeback_gate = stage_gate[2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc0_write_enable <= 1'b0;
            acc1_write_enable <= 1'b0;
        end else begin
            acc0_write_enable <= clear_active || writeback_valid;
            acc1_write_enable <= clear_active || writeback_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (clear_gate) begin
            acc0_write_address <= clear_address;
            acc0_write_data <= 32'd0;
            acc1_write_address <= clear_address;
            acc1_write_data <= 32'd0;
        end else if (writeback_gate) begin
            acc0_write_address <= stage_address[1];
            acc1_write_address <= stage_address[1];
            if (output_gate[2]) begin
                acc0_write_data <= 32'd0;
                acc1_write_data <= 32'd0;
            end else begin
                acc0_write_data <= {total[0], total[1]};
                acc1_write_data <= {total[2], total[3]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (output_gate[2]) begin
            total_q <= total;
        end
    end

    // output pair y[16m + 2i], y[16m + 2i + 1]
    always_comb begin
        for (int word = 0; word < 4; word++) begin
            sample[word] = sat12(15'((17'(total_q[word]) + 17'sd2) >>> 2));
        end
    end

    // clamps of the output saturation, by beam, in the cycle that writes the samples
    always_comb begin
        for (int word = 0; word < 4; word++) begin
            clamped[word] = clamps12(15'((17'(total_q[word]) + 17'sd2) >>> 2));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clip <= 4'd0;
        end else begin
            clip <= {4{stage_output[3] && |clamped}} & (4'd1 << beam);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_write <= 1'b0;
        end else begin
            tx_write <= stage_output[3];
        end
    end

    always_ff @(posedge clk) begin
        tx_write_gate <= stage_output[3];
    end

    always_ff @(posedge clk) begin
        if (output_gate[3]) begin
            tx_write_beam <= beam;
            tx_write_data <= {stage_frame_start[3], sample[0], sample[1], sample[2], sample[3]};
        end
    end

    // port checks
    assert property (@(posedge clk) disable iff (!rst_n) !(clear_active && writeback_valid));
    assert property (@(posedge clk) disable iff (!rst_n) !(clear_active && running));
    assert property (@(posedge clk) disable iff (!rst_n) !(pass_start && running && pass_count != 6'd63));
    assert property (@(posedge clk) disable iff (!rst_n) !(acc0_write_enable && acc0_read_enable && acc0_write_address == acc0_read_address));
    assert property (@(posedge clk) disable iff (!rst_n) !(acc1_write_enable && acc1_read_enable && acc1_write_address == acc1_read_address));

    // the sequence ahead runs exactly one cycle before the pass, and so do its coefficient reads
    assert property (@(posedge clk) disable iff (!rst_n) pass_start == (ahead_running && ahead_count == 6'd0));
    assert property (@(posedge clk) disable iff (!rst_n) ahead_running |=> running && pass_count == $past(ahead_count));
    assert property (@(posedge clk) disable iff (!rst_n) !ahead_running |=> !running);
    assert property (@(posedge clk) disable iff (!rst_n) running_gate |=> coef_q[0] == $past(coef_read_pair[15:0]) && coef_q[1] == $past(coef_read_pair[31:16]));

    // each copy agrees with its original outside reset
    assert property (@(posedge clk) disable iff (!rst_n) coef_read_enable == ahead_running);

    // no coefficient read from the second edge of a reset on, while coefficients may be written
    assert property (@(posedge clk) !rst_n && $past(!rst_n) |-> !coef_read_enable);
    assert property (@(posedge clk) disable iff (!rst_n) !coef_read_enable || coef_read_index == ahead_count);
    assert property (@(posedge clk) disable iff (!rst_n) running_gate == running);
    assert property (@(posedge clk) disable iff (!rst_n) stage_gate == stage_valid);
    assert property (@(posedge clk) disable iff (!rst_n) output_gate == stage_output);
    assert property (@(posedge clk) disable iff (!rst_n) tx_write_gate == tx_write);
    assert property (@(posedge clk) disable iff (!rst_n) clear_gate == clear_active);

endmodule
