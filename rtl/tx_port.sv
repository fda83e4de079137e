module tx_port (
    input  logic         clk_tx,
    input  logic         rst_tx_n,
    input  logic         test_mode,
    output logic         tx_rst_n,

    input  logic         read_clear,
    input  logic [3:0]   head_valid,
    input  logic [195:0] head_word,
    input  logic [19:0]  fifo_level,
    output logic [3:0]   pop,

    output logic [23:0]  tx_data,
    output logic [1:0]   tx_beam,
    output logic         tx_valid,
    output logic         tx_frame,
    output logic         tx_slip,
    output logic [4:0]   tx_low_gray
);

    localparam int BEAMS = 4;
    localparam int START_DELAY = 32;
    localparam int START_BIT = 48;

    typedef enum logic [1:0] {
        SEEK,
        WAIT,
        SEND
    } state_t;

    state_t      state;
    logic [4:0]  wait_count;
    logic [1:0]  slot;
    logic [5:0]  round;
    logic [3:0]  warmup;
    logic        drained;

    logic [3:0]  head_start;
    logic [3:0]  started;
    logic [48:0] head;
    logic [5:0]  sample;
    logic        even;
    logic        due;
    logic        missing;
    logic        slip;
    logic        found;
    logic        last_wait;
    logic [4:0]  fewest;
    logic [4:0]  low;
    logic [4:0]  low_next;

    function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
        logic [4:0] binary;
        binary[4] = gray[4];
        for (int bit_index = 3; bit_index >= 0; bit_index--) begin
            binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
        end
        return binary;
    endfunction

    reset_sync reset_synchronizer (
        .clk        (clk_tx),
        .rst_n      (rst_tx_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_tx_n),
        .rst_n_out  (tx_rst_n)
    );

    // beam b starts 4b rounds after beam 0
    assign started[0] = state == SEND;

    for (genvar beam = 1; beam < BEAMS; beam++) begin : beam_start
        assign started[beam] = state == SEND && warmup >= 4'(4 * beam);
    end

    for (genvar beam = 0; beam < BEAMS; beam++) begin : beam_head
        assign head_start[beam] = head_word[49*beam + START_BIT];
    end

    // slot of the current cycle
    // Beam b sends sample R - 4b of its frame in round R, so the parity of its sample is that of R.
    assign head = head_word[49*slot +: 49];
    assign sample = round - {2'b00, slot, 2'b00};
    assign even = !round[0];
    assign due = started[slot];
    assign missing = !head_valid[slot] || (even && head[START_BIT] != (sample == 6'd0));
    assign slip = due && missing;

    // After a slip the frame start may already wait behind other entries, and a start counted from
    // it would leave the FIFOs up to four pairs fuller. Beam 0's FIFO must therefore run empty
    // once before a frame-start entry counts as found.
    assign found = state == SEEK && drained && head_valid[0] && head_start[0];
    assign last_wait = state == WAIT && wait_count == 5'(START_DELAY - 2);

    // discard and send
    always_comb begin
        pop = 4'b0000;
        case (state)
            SEEK: begin
                pop[0] = head_valid[0] && !(drained && head_start[0]);
                for (int beam = 1; beam < BEAMS; beam++) begin
                    pop[beam] = head_valid[beam];
                end
            end
            WAIT: begin
                for (int beam = 1; beam < BEAMS; beam++) begin
                    pop[beam] = head_valid[beam] && !head_start[beam];
                end
            end
            default: begin
                for (int beam = 1; beam < BEAMS; beam++) begin
                    pop[beam] = !started[beam] && head_valid[beam] && !head_start[beam];
                end
                if (due && !missing && !even) begin
                    pop[slot] = 1'b1;
                end
            end
        endcase
        if (read_clear) begin
            pop = 4'b0000;
        end
    end

    always_ff @(posedge clk_tx or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            state <= SEEK;
            drained <= 1'b0;
            wait_count <= 5'd0;
            slot <= 2'd0;
            round <= 6'd0;
            warmup <= 4'd0;
            tx_slip <= 1'b0;
        end else begin
            tx_slip <= 1'b0;
            if (!head_valid[0]) begin
                drained <= 1'b1;
            end
            if (read_clear) begin
                state <= SEEK;
            end else if (found) begin
                state <= WAIT;
                wait_count <= 5'd0;
            end else if (state == WAIT) begin
                wait_count <= wait_count + 5'd1;
                if (last_wait) begin
                    state <= SEND;
                    slot <= 2'd0;
                    round <= 6'd0;
                    warmup <= 4'd0;
                end
            end else if (slip) begin
                state <= SEEK;
                drained <= 1'b0;
                tx_slip <= 1'b1;
            end else if (state == SEND) begin
                slot <= slot + 2'd1;
                if (slot == 2'd3) begin
                    round <= round + 6'd1;
                    if (warmup != 4'd12) begin
                        warmup <= warmup + 4'd1;
                    end
                end
            end
        end
    end

    // output registers
    always_ff @(posedge clk_tx or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            tx_valid <= 1'b0;
            tx_beam <= 2'd0;
            tx_data <= 24'd0;
            tx_frame <= 1'b0;
        end else if (state == SEND && !read_clear && due && !missing) begin
            tx_valid <= 1'b1;
            tx_beam <= slot;
            tx_data <= even ? head[47:24] : head[23:0];
            tx_frame <= slot == 2'd0 && round == 6'd0;
        end else begin
            tx_valid <= 1'b0;
            tx_beam <= 2'd0;
            tx_data <= 24'd0;
            tx_frame <= 1'b0;
        end
    end

    // fewest pairs in a sending beam's FIFO, set back to 16 at each start one step a cycle,
    // so that its Gray code moves one bit at a time
    always_comb begin
        fewest = 5'd16;
        for (int beam = 0; beam < BEAMS; beam++) begin
            if (started[beam] && fifo_level[5*beam +: 5] < fewest) begin
                fewest = fifo_level[5*beam +: 5];
            end
        end
    end

    assign low = gray_to_binary(tx_low_gray);

    always_comb begin
        low_next = low;
        if (state == SEND && fewest < low) begin
            low_next = low - 5'd1;
        end else if (state != SEND && low != 5'd16) begin
            low_next = low + 5'd1;
        end
    end

    always_ff @(posedge clk_tx or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            tx_low_gray <= 5'b11000;
        end else begin
            tx_low_gray <= low_next ^ (low_next >> 1);
        end
    end

endmodule
