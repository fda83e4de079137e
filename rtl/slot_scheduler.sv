module slot_scheduler (
    input  logic        clk,
    // the reset also disables the assertions
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n,

    input  logic        block_valid,
    input  logic [1:0]  block_beam,
    input  logic [2:0]  block_index,

    output logic        skip_valid,
    output logic [1:0]  skip_beam,

    output logic        slot_start,
    output logic [1:0]  slot_beam,
    output logic [2:0]  slot_block,

    output logic        buffer_read_enable,
    output logic [4:0]  buffer_read_index,
    input  logic [31:0] buffer_read_data,

    output logic        switch_read_start,
    output logic        switch_read_start_gate,
    output logic [1:0]  switch_read_beam,
    output logic [2:0]  switch_read_block,

    input  logic        inverse_valid,
    input  logic [4:0]  inverse_index,
    input  logic [4:0]  inverse_tag,
    input  logic [15:0] inverse_real,
    input  logic [15:0] inverse_imag,

    output logic        fft_in_valid,
    output logic [4:0]  fft_in_index,
    output logic        fft_in_inverse,
    output logic [4:0]  fft_in_tag,
    output logic [15:0] fft_in_real,
    output logic [15:0] fft_in_imag
);

    // slot cycle at which the analysis buffer is first read (forward input two cycles later)
    localparam int FEED_START = 42;
    // feed cycle of the switch read start, so that inverse input follows forward input directly
    localparam int SWITCH_START = 27;

    logic       pending;
    logic [1:0] pending_beam;
    logic [2:0] pending_block;
    logic       running;
    logic [5:0] phase;
    logic       candidate;
    logic       overrun;
    logic       start;

    logic       feeding;
    logic       feeding_next;
    logic       feeding_gate;
    logic [4:0] feed_count;
    logic [1:0] feed_beam;
    logic [2:0] feed_block;
    logic       forward_valid;
    logic [4:0] forward_index;
    logic [4:0] forward_tag;

    // a slot starts 64 cycles after the previous one at the earliest
    assign candidate = pending || block_valid;
    assign start = candidate && (!running || phase == 6'd63);

    // a block that completes while another still waits is skipped, which only input above the rated
    // sample rate can cause, and its beam is released so that the commutator keeps running
    assign overrun = block_valid && pending && !start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            skip_valid <= 1'b0;
            running <= 1'b0;
            phase <= 6'd0;
            slot_start <= 1'b0;
        end else begin
            pending <= (pending && block_valid) || (candidate && !start);
            slot_start <= start;
            skip_valid <= overrun;
            if (start) begin
                running <= 1'b1;
                phase <= 6'd0;
            end else if (running) begin
                phase <= phase + 6'd1;
                if (phase == 6'd63) begin
                    running <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (block_valid && !overrun) begin
            pending_beam <= block_beam;
            pending_block <= block_index;
        end
        if (overrun) begin
            skip_beam <= block_beam;
        end
        if (start) begin
            slot_beam <= pending ? pending_beam : block_beam;
            slot_block <= pending ? pending_block : block_index;
        end
    end

    // forward feed from the analysis buffer
    assign feeding_next = (running && phase == 6'(FEED_START - 1)) || (feeding && feed_count != 5'd31);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            feeding <= 1'b0;
            feed_count <= 5'd0;
            switch_read_start <= 1'b0;
            forward_valid <= 1'b0;
        end else begin
            feeding <= feeding_next;
            if (running && phase == 6'(FEED_START - 1)) begin
                feed_count <= 5'd0;
            end else if (feeding) begin
                feed_count <= feed_count + 5'd1;
            end
            switch_read_start <= feeding && feed_count == 5'(SWITCH_START - 1);
            forward_valid <= feeding;
        end
    end

    always_ff @(posedge clk) begin
        if (running && phase == 6'(FEED_START - 1)) begin
            feed_beam <= slot_beam;
            feed_block <= slot_block;
        end
        if (feeding && feed_count == 5'(SWITCH_START - 1)) begin
            switch_read_beam <= feed_beam;
            switch_read_block <= feed_block;
        end
        forward_index <= feed_count;
        forward_tag <= {feed_block, feed_beam};
    end

    // feeding and switch_read_start without reset, for the clock gates of the analysis buffer's
    // read register and of the table copy
    always_ff @(posedge clk) begin
        feeding_gate <= feeding_next;
        switch_read_start_gate <= feeding && feed_count == 5'(SWITCH_START - 1);
    end

    assign buffer_read_enable = feeding_gate;
    assign buffer_read_index = feed_count;

    // fft input, forward words then inverse words of the same slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fft_in_valid <= 1'b0;
            fft_in_inverse <= 1'b0;
        end else begin
            fft_in_valid <= forward_valid || inverse_valid;
            fft_in_inverse <= inverse_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (inverse_valid) begin
            fft_in_index <= inverse_index;
            fft_in_tag <= inverse_tag;
            fft_in_real <= inverse_real;
            fft_in_imag <= inverse_imag;
        end else begin
            fft_in_index <= forward_index;
            fft_in_tag <= forward_tag;
            fft_in_real <= buffer_read_data[31:16];
            fft_in_imag <= buffer_read_data[15:0];
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !(forward_valid && inverse_valid));
    assert property (@(posedge clk) disable iff (!rst_n) switch_read_start_gate == switch_read_start && feeding_gate == feeding);

endmodule
