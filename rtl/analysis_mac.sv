module analysis_mac (
    input  logic          clk,
    // the reset also disables the assertions
    /* verilator lint_off SYNCASYNCNET */
    input  logic          rst_n,

    input  logic          slot_start,
    input  logic [1:0]    slot_beam,
    input  logic [2:0]    slot_block,

    output logic          coef_read_enable,
    output logic [5:0]    coef_read_index,
    input  logic [31:0]   coef_read_pair,

    output logic          dly0_read_enable,
    output logic [7:0]    dly0_read_address,
    input  logic [31:0]   dly0_read_data,
    output logic          dly1_read_enable,
    output logic [7:0]    dly1_read_address,
    input  logic [31:0]   dly1_read_data,

    output logic          release_valid,
    output logic          release_final,
    output logic [1:0]    release_beam,

    output logic          sum_valid,
    output logic [3:0]    sum_pair,
    output logic [31:0]   sum_even,
    output logic [31:0]   sum_odd
);

    // pipeline stages after the read address register
    localparam int STAGES = 6;

    logic               reading;
    logic               reading_next;
    logic               reading_gate;
    logic [5:0]         read_count;
    logic [1:0]         beam;
    logic [5:0]         newest;
    logic [3:0]         pair;
    logic [5:0]         tap_address;

    logic [STAGES-1:0]  stage_valid;
    logic [STAGES-1:0]  stage_gate;
    logic [5:0]         stage_count [STAGES];

    logic signed [15:0] coef_q [2];

    // word 2 * l + p holds part p (I or Q) of lane l
    logic signed [11:0] sample [4];
    logic signed [21:0] partial_high [4];
    logic signed [22:0] partial_low [4];
    logic signed [27:0] product [4];
    logic signed [29:0] acc [4];
    logic signed [15:0] branch [4];
    logic               unused_high_bits;

    function automatic logic signed [15:0] sat16(input logic signed [29:0] value);
        if (value > 30'sd32767) begin
            return 16'sd32767;
        end else if (value < -30'sd32768) begin
            return -16'sd32768;
        end else begin
            return value[15:0];
        end
    endfunction

    // pairs run from i = 15 down to 0 because the fft takes u[31 - q] as input q, so the oldest
    // taps t - 127 to t - 124 are read first and the four samples that overwrite them are
    // released after read 7, the others after the last read
    assign reading_next = slot_start || (reading && read_count != 6'd63);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            read_count <= 6'd0;
            release_valid <= 1'b0;
            release_final <= 1'b0;
        end else begin
            reading <= reading_next;
            if (slot_start) begin
                read_count <= 6'd0;
            end else if (reading) begin
                read_count <= read_count + 6'd1;
            end
            release_valid <= reading && (read_count == 6'd6 || read_count == 6'd62);
            release_final <= reading && read_count == 6'd62;
        end
    end

    // newest sample t = 16m + 4b + 15 sits at (t - 1) / 2 in both macros' beam rows
    always_ff @(posedge clk) begin
        if (slot_start) begin
            beam <= slot_beam;
            newest <= {slot_block, 3'b000} + {3'b000, slot_beam, 1'b0} + 6'd7;
        end
    end

    assign release_beam = beam;

    // taps t - 2i - 32r (dly1) and t - 2i - 1 - 32r (dly0) share one address
    assign pair = 4'd15 - read_count[5:2];
    assign tap_address = newest - {2'b00, pair} - {read_count[1:0], 4'b0000};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dly0_read_enable <= 1'b0;
            dly1_read_enable <= 1'b0;
        end else begin
            dly0_read_enable <= reading;
            dly1_read_enable <= reading;
        end
    end

    always_ff @(posedge clk) begin
        if (reading_gate) begin
            dly0_read_address <= {beam, tap_address};
            dly1_read_address <= {beam, tap_address};
        end
    end

    // stage control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[STAGES-2:0], reading};
        end
    end

    // Load enables of the datapath, as copies without reset of the control flops above. Synthesis
    // gates no register whose enable comes from a flop that the core reset clears, because that
    // reset is made from the software and receive resets, which it cannot time. Each copy takes
    // the next state of its original, so the two agree from the first clock edge of a reset on.
    always_ff @(posedge clk) begin
        reading_gate <= reading_next;
        stage_gate <= {stage_valid[STAGES-2:0], reading};
    end

    // coefficient pair h[2i + 32r] (lane 0) and h[2i + 1 + 32r] (lane 1), read one cycle ahead
    always_ff @(posedge clk) begin
        stage_count[0] <= read_count;
        for (int stage = 1; stage < STAGES; stage++) begin
            stage_count[stage] <= stage_count[stage-1];
        end
        coef_read_enable <= reading;
        coef_read_index <= {read_count[1:0], 4'd15 - read_count[5:2]};
    end

    always_ff @(posedge clk) begin
        if (stage_gate[1]) begin
            coef_q[0] <= coef_read_pair[15:0];
            coef_q[1] <= coef_read_pair[31:16];
        end
    end

    // lane 0 takes the odd samples of dly1, lane 1 the even samples of dly0
    assign sample[0] = dly1_read_data[23:12];
    assign sample[1] = dly1_read_data[11:0];
    assign sample[2] = dly0_read_data[23:12];
    assign sample[3] = dly0_read_data[11:0];
    assign unused_high_bits = ^{dly0_read_data[31:24], dly1_read_data[31:24]};

    // products in two stages, the sample split at bit 6
    always_ff @(posedge clk) begin
        for (int word = 0; word < 4; word++) begin
            if (stage_gate[2]) begin
                partial_high[word] <= coef_q[word/2] * $signed(sample[word][11:6]);
                partial_low[word] <= coef_q[word/2] * $signed({1'b0, sample[word][5:0]});
            end
            if (stage_gate[3]) begin
                product[word] <= (28'(partial_high[word]) <<< 6) + 28'(partial_low[word]);
            end
        end
    end

    // four taps per branch, rounding constant added with the first
    always_ff @(posedge clk) begin
        if (stage_gate[4]) begin
            for (int word = 0; word < 4; word++) begin
                if (stage_count[4][1:0] == 2'd0) begin
                    acc[word] <= 30'sd2048 + 30'(product[word]);
                end else begin
                    acc[word] <= acc[word] + 30'(product[word]);
                end
            end
        end
    end

    always_comb begin
        for (int word = 0; word < 4; word++) begin
            branch[word] = sat16(acc[word] >>> 12);
        end
    end

    // sum_valid only writes the analysis buffer, so it takes no reset and is flushed in the
    // first cycles of a reset like the copies above
    always_ff @(posedge clk) begin
        sum_valid <= stage_valid[5] && stage_count[5][1:0] == 2'd3;
    end

    // sums leave in fft input order, entry q holding u[31 - q]
    always_ff @(posedge clk) begin
        if (stage_gate[5] && stage_count[5][1:0] == 2'd3) begin
            sum_pair <= stage_count[5][5:2];
            sum_even <= {branch[2], branch[3]};
            sum_odd <= {branch[0], branch[1]};
        end
    end

    // each copy agrees with its original outside reset
    assert property (@(posedge clk) disable iff (!rst_n) reading_gate == reading);
    assert property (@(posedge clk) disable iff (!rst_n) stage_gate == stage_valid);
    assert property (@(posedge clk) disable iff (!rst_n) coef_read_enable == stage_valid[0]);

    // no coefficient read from the second edge of a reset on, while coefficients may be written
    assert property (@(posedge clk) !rst_n && $past(!rst_n) |-> !coef_read_enable);

endmodule
