module tx_fifo (
    input  logic         clk_core,
    // each reset is also sampled as data by the far side's synchronizer
    /* verilator lint_off SYNCASYNCNET */
    input  logic         core_rst_n,
    input  logic         tx_write,
    input  logic         tx_write_gate,
    input  logic [1:0]   tx_write_beam,
    input  logic [48:0]  tx_write_data,
    output logic [3:0]   tx_full,
    output logic         tx_overflow,
    output logic [4:0]   tx_high_gray,

    input  logic         clk_tx,
    input  logic         tx_rst_n,
    input  logic [3:0]   pop,
    output logic         read_clear,
    output logic [3:0]   head_valid,
    output logic [195:0] head_word,
    output logic [19:0]  fifo_level
);

    localparam int BEAMS = 4;
    localparam int DEPTH = 16;

    logic        tx_ready;
    logic [3:0]  full;
    logic [3:0]  write_accept;
    logic [4:0]  write_pointer [BEAMS];
    logic [4:0]  write_gray [BEAMS];
    logic [4:0]  read_gray_sync [BEAMS];
    logic [4:0]  read_gray_seen [BEAMS];
    logic [3:0]  above_high;
    logic [4:0]  high;
    logic [4:0]  high_next;

    logic        core_ready;
    logic [4:0]  read_pointer [BEAMS];
    logic [4:0]  read_gray [BEAMS];
    logic [4:0]  write_gray_sync [BEAMS];
    logic [4:0]  write_gray_seen [BEAMS];
    logic [4:0]  level [BEAMS];

    function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
        logic [4:0] binary;
        binary[4] = gray[4];
        for (int bit_index = 3; bit_index >= 0; bit_index--) begin
            binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
        end
        return binary;
    endfunction

    // far resets
    sync_cell tx_reset_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (tx_rst_n),
        .q     (tx_ready)
    );

    sync_cell core_reset_sync (
        .clk   (clk_tx),
        .rst_n (tx_rst_n),
        .d     (core_rst_n),
        .q     (core_ready)
    );

    assign read_clear = !core_ready;

    // Each beam's storage, read multiplexer and head register are named in its own block, so that
    // the floorplan can keep them together.
    for (genvar beam = 0; beam < BEAMS; beam++) begin : fifo
        logic [48:0] storage [DEPTH];
        logic [48:0] head_next;
        logic [48:0] head;
        logic [4:0] write_gray_gate;
        logic [4:0] read_gray_gate;
        logic [3:0] slot_gate;
        logic       full_gate;
        logic [4:0] write_pointer_next;
        logic [4:0] read_pointer_next;
        logic [4:0] write_pointer_seen;
        logic [4:0] head_slot;
        logic       head_ready;
        logic       head_load;
        logic       advance;

        // pointers cross in three stages against two for the far reset, so that the jump of a
        // far pointer at its reset is never seen before the clear that goes with it
        sync_cell #(
            .WIDTH (5)
        ) read_pointer_sync (
            .clk   (clk_core),
            .rst_n (core_rst_n),
            .d     (read_gray[beam]),
            .q     (read_gray_sync[beam])
        );

        sync_cell #(
            .WIDTH (5)
        ) write_pointer_sync (
            .clk   (clk_tx),
            .rst_n (tx_rst_n),
            .d     (write_gray[beam]),
            .q     (write_gray_sync[beam])
        );

        // core side
        assign full[beam] = write_gray[beam] == {~read_gray_seen[beam][4:3], read_gray_seen[beam][2:0]};
        assign write_accept[beam] = tx_write && tx_write_beam == beam && tx_ready && !full[beam];
        assign write_pointer_next = write_pointer[beam] + 5'd1;
        assign above_high[beam] = write_pointer[beam] - gray_to_binary(read_gray_seen[beam]) > high;

        always_ff @(posedge clk_core or negedge core_rst_n) begin
            if (!core_rst_n) begin
                read_gray_seen[beam] <= 5'd0;
                write_pointer[beam] <= 5'd0;
                write_gray[beam] <= 5'd0;
            end else begin
                read_gray_seen[beam] <= read_gray_sync[beam];
                if (!tx_ready) begin
                    write_pointer[beam] <= 5'd0;
                    write_gray[beam] <= 5'd0;
                end else if (write_accept[beam]) begin
                    write_pointer[beam] <= write_pointer_next;
                    write_gray[beam] <= write_pointer_next ^ (write_pointer_next >> 1);
                end
            end
        end

        // Storage is written under copies without reset of tx_write, the write pointer and the
        // pointers that decide full, which synthesis can gate (see analysis_mac). Each copy takes
        // the same sample as its original, so full is decided as before. tx_ready is left out: while
        // it is low the write pointer stays at slot 0, and the next accepted write replaces what a
        // dropped one left there before the transmit side can read it.
        always_ff @(posedge clk_core) begin
            read_gray_gate <= read_gray_sync[beam];
            if (!tx_ready) begin
                write_gray_gate <= 5'd0;
                slot_gate <= 4'd0;
            end else if (write_accept[beam]) begin
                write_gray_gate <= write_pointer_next ^ (write_pointer_next >> 1);
                slot_gate <= write_pointer_next[3:0];
            end
        end

        assign full_gate = write_gray_gate == {~read_gray_gate[4:3], read_gray_gate[2:0]};

        always_ff @(posedge clk_core) begin
            for (int slot = 0; slot < DEPTH; slot++) begin
                if (tx_write_gate && tx_write_beam == beam && !full_gate && slot_gate == 4'(slot)) begin
                    storage[slot] <= tx_write_data;
                end
            end
        end

        // transmit side
        // the head word is registered per beam, ahead of the beam select in tx_port
        assign write_pointer_seen = gray_to_binary(write_gray_seen[beam]);
        assign advance = head_valid[beam] && pop[beam];
        assign head_slot = head_valid[beam] ? read_pointer[beam] + 5'd1 : read_pointer[beam];
        assign head_ready = head_slot != write_pointer_seen;
        assign head_load = head_ready && (advance || !head_valid[beam]);
        assign read_pointer_next = read_pointer[beam] + 5'd1;
        assign level[beam] = write_pointer_seen - read_pointer[beam];
        assign fifo_level[5*beam +: 5] = level[beam];

        always_ff @(posedge clk_tx or negedge tx_rst_n) begin
            if (!tx_rst_n) begin
                write_gray_seen[beam] <= 5'd0;
                read_pointer[beam] <= 5'd0;
                read_gray[beam] <= 5'd0;
                head_valid[beam] <= 1'b0;
            end else begin
                write_gray_seen[beam] <= write_gray_sync[beam];
                if (!core_ready) begin
                    read_pointer[beam] <= 5'd0;
                    read_gray[beam] <= 5'd0;
                    head_valid[beam] <= 1'b0;
                end else begin
                    if (advance) begin
                        read_pointer[beam] <= read_pointer_next;
                        read_gray[beam] <= read_pointer_next ^ (read_pointer_next >> 1);
                    end
                    head_valid[beam] <= head_ready || (head_valid[beam] && !pop[beam]);
                end
                assert (!pop[beam] || head_valid[beam]);
            end
        end

        assign head_next = storage[head_slot[3:0]];

        always_ff @(posedge clk_tx) begin
            if (head_load) begin
                head <= head_next;
            end
        end

        assign head_word[49*beam +: 49] = head;

        // the copies agree with the pointers, and every accepted pair is stored
        assert property (@(posedge clk_core) disable iff (!core_rst_n)
            slot_gate == write_pointer[beam][3:0] && write_gray_gate == write_gray[beam] && read_gray_gate == read_gray_seen[beam]);
        assert property (@(posedge clk_core) disable iff (!core_rst_n)
            write_accept[beam] |-> tx_write_gate && tx_write_beam == beam && !full_gate);
    end

    assert property (@(posedge clk_core) disable iff (!core_rst_n) tx_write_gate == tx_write);

    assign tx_full = full & {BEAMS{tx_ready}};

    // a write into a full FIFO is dropped
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tx_overflow <= 1'b0;
        end else begin
            tx_overflow <= tx_write && tx_ready && full[tx_write_beam];
        end
    end

    // most pairs in any FIFO, one step a cycle so that its Gray code moves one bit at a time
    assign high = gray_to_binary(tx_high_gray);
    assign high_next = high + 5'd1;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tx_high_gray <= 5'd0;
        end else if (tx_ready && |above_high) begin
            tx_high_gray <= high_next ^ (high_next >> 1);
        end
    end

endmodule
