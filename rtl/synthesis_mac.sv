module synthesis_mac (
    input  logic          clk,
    // the reset also disables the assertions
    /* verilator lint_off SYNCASYNCNET */
    input  logic          rst_n,

    input  logic          pass_start,
    input  logic          pass_bank,
    input  logic [1:0]    pass_beam,
    input  logic [2:0]    pass_block,

    output logic          buffer_read_enable,
    output logic          buffer_read_bank,
    output logic [3:0]    buffer_read_pair,
    input  logic [31:0]   buffer_read_even,
    input  logic [31:0]   buffer_read_odd,

    input  logic [2047:0] coef,

    input  logic          clear_active,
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
    output logic [1:0]    tx_write_beam,
    output logic [48:0]   tx_write_data
);

    logic               running;
    logic [5:0]         pass_count;
    logic               bank;
    logic [1:0]         beam;
    logic [2:0]         block;

    logic [2:0]         stage_valid;
    logic [3:0]         stage_output;
    logic               stage_frame_start [4];
    logic [7:0]         stage_address [2];

    logic signed [15:0] even_coef [64];
    logic signed [15:0] odd_coef [64];
    logic signed [15:0] coef_q [2];

    logic signed [15:0] window_input [2][2];
    logic signed [15:0] ring_value [2][2];
    logic signed [23:0] partial_high [2][2];
    logic signed [24:0] partial_low [2][2];
    logic signed [19:0] product [2][2];
    logic signed [15:0] total [2][2];
    logic signed [15:0] total_q [2][2];
    logic signed [11:0] sample [2][2];

    logic               writeback_valid;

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

    assign buffer_read_enable = running;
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
        if (running) begin
            acc0_read_address <= {beam, {block, 3'b000} + pass_count};
            acc1_read_address <= {beam, {block, 3'b000} + pass_count};
        end
    end

    always_comb begin
        for (int index = 0; index < 64; index++) begin
            even_coef[index] = coef[32*index +: 16];
            odd_coef[index] = coef[32*index + 16 +: 16];
        end
    end

    always_ff @(posedge clk) begin
        if (running) begin
            coef_q[0] <= even_coef[pass_count];
            coef_q[1] <= odd_coef[pass_count];
        end
    end

    // stage control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 3'd0;
            stage_output <= 4'd0;
        end else begin
            stage_valid <= {stage_valid[1:0], running};
            stage_output <= {stage_output[2:0], running && pass_count < 6'd8};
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

    assign window_input[0][0] = buffer_read_even[31:16];
    assign window_input[0][1] = buffer_read_even[15:0];
    assign window_input[1][0] = buffer_read_odd[31:16];
    assign window_input[1][1] = buffer_read_odd[15:0];

    // window products in two stages, the input split at bit 8
    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 2; lane++) begin
            for (int part = 0; part < 2; part++) begin
                if (stage_valid[0]) begin
                    partial_high[lane][part] <= coef_q[lane] * $signed(window_input[lane][part][15:8]);
                    partial_low[lane][part] <= coef_q[lane] * $signed({1'b0, window_input[lane][part][7:0]});
                end
                if (stage_valid[1]) begin
                    product[lane][part] <= 20'(((32'(partial_high[lane][part]) <<< 8)
                        + 32'(partial_low[lane][part]) + 32'sd2048) >>> 12);
                end
            end
        end
    end

    // overlap-add
    assign ring_value[0][0] = acc0_read_data[31:16];
    assign ring_value[0][1] = acc0_read_data[15:0];
    assign ring_value[1][0] = acc1_read_data[31:16];
    assign ring_value[1][1] = acc1_read_data[15:0];

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            for (int part = 0; part < 2; part++) begin
                total[lane][part] = sat16(21'(ring_value[lane][part]) + 21'(product[lane][part]));
            end
        end
    end

    // completed positions leave the ring and are replaced by zero
    assign writeback_valid = stage_valid[2];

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
        if (clear_active) begin
            acc0_write_address <= clear_address;
            acc0_write_data <= 32'd0;
            acc1_write_address <= clear_address;
            acc1_write_data <= 32'd0;
        end else if (writeback_valid) begin
            acc0_write_address <= stage_address[1];
            acc1_write_address <= stage_address[1];
            if (stage_output[2]) begin
                acc0_write_data <= 32'd0;
                acc1_write_data <= 32'd0;
            end else begin
                acc0_write_data <= {total[0][0], total[0][1]};
                acc1_write_data <= {total[1][0], total[1][1]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (stage_output[2]) begin
            total_q <= total;
        end
    end

    // output pair y[16m + 2i], y[16m + 2i + 1]
    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            for (int part = 0; part < 2; part++) begin
                sample[lane][part] = sat12(15'((17'(total_q[lane][part]) + 17'sd2) >>> 2));
            end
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
        if (stage_output[3]) begin
            tx_write_beam <= beam;
            tx_write_data <= {stage_frame_start[3], sample[0][0], sample[0][1], sample[1][0], sample[1][1]};
        end
    end

    // port checks
    assert property (@(posedge clk) disable iff (!rst_n) !(clear_active && writeback_valid));
    assert property (@(posedge clk) disable iff (!rst_n) !(clear_active && running));
    assert property (@(posedge clk) disable iff (!rst_n) !(pass_start && running && pass_count != 6'd63));
    assert property (@(posedge clk) disable iff (!rst_n) !(acc0_write_enable && acc0_read_enable && acc0_write_address == acc0_read_address));
    assert property (@(posedge clk) disable iff (!rst_n) !(acc1_write_enable && acc1_read_enable && acc1_write_address == acc1_read_address));

endmodule
