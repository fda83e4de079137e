module rx_fifo (
    input  logic        clk_rx,
    // each reset is also sampled as data by the far side's synchronizer
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rx_rst_n,
    input  logic        write_valid,
    input  logic        write_gate,
    input  logic [26:0] write_word,
    output logic        rx_overflow,

    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        rx_word_pop,
    output logic        rx_word_valid,
    output logic [26:0] rx_word,
    output logic [4:0]  rx_high_gray
);

    localparam int DEPTH = 16;

    logic [26:0] storage [DEPTH];

    logic        core_ready;
    logic        full;
    logic        write_accept;
    logic [4:0]  write_pointer;
    logic [4:0]  write_pointer_next;
    logic [4:0]  write_gray;
    logic [4:0]  write_gray_gate;
    logic [4:0]  read_gray_gate;
    logic [3:0]  slot_gate;
    logic        full_gate;
    logic [4:0]  read_gray_sync;
    logic [4:0]  read_gray_seen;

    logic        rx_ready;
    logic [4:0]  read_pointer;
    logic [4:0]  read_pointer_next;
    logic [4:0]  read_gray;
    logic [4:0]  write_gray_sync;
    logic [4:0]  write_gray_seen;
    logic [4:0]  write_pointer_seen;
    logic [4:0]  head_slot;
    logic        head_ready;
    logic        head_load;
    logic        advance;
    logic [4:0]  level;
    logic [4:0]  high;
    logic [4:0]  high_next;

    function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
        logic [4:0] binary;
        binary[4] = gray[4];
        for (int bit_index = 3; bit_index >= 0; bit_index--) begin
            binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
        end
        return binary;
    endfunction

    // far resets and pointers
    // The far reset crosses in two stages and the far pointer in three. A far reset moves the far
    // pointer at once, in several bits, so the clear must arrive no later than that jump does.
    sync_cell core_reset_sync (
        .clk   (clk_rx),
        .rst_n (rx_rst_n),
        .d     (core_rst_n),
        .q     (core_ready)
    );

    sync_cell #(
        .WIDTH (5)
    ) read_pointer_sync (
        .clk   (clk_rx),
        .rst_n (rx_rst_n),
        .d     (read_gray),
        .q     (read_gray_sync)
    );

    sync_cell rx_reset_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (rx_rst_n),
        .q     (rx_ready)
    );

    sync_cell #(
        .WIDTH (5)
    ) write_pointer_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (write_gray),
        .q     (write_gray_sync)
    );

    // receive side
    assign full = write_gray == {~read_gray_seen[4:3], read_gray_seen[2:0]};
    assign write_accept = write_valid && core_ready && !full;
    assign write_pointer_next = write_pointer + 5'd1;

    always_ff @(posedge clk_rx or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            read_gray_seen <= 5'd0;
            write_pointer <= 5'd0;
            write_gray <= 5'd0;
            rx_overflow <= 1'b0;
        end else begin
            read_gray_seen <= read_gray_sync;
            if (!core_ready) begin
                write_pointer <= 5'd0;
                write_gray <= 5'd0;
                rx_overflow <= 1'b0;
            end else begin
                if (write_accept) begin
                    write_pointer <= write_pointer_next;
                    write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
                end
                rx_overflow <= write_valid && full;
            end
        end
    end

    // Storage is written under copies without reset of write_valid, the write pointer and the
    // pointers that decide full, which synthesis can gate (see tx_fifo). core_ready is left out:
    // while it is low the core side is in reset or has just left it, the write pointer stays at
    // slot 0, and the next accepted word replaces what a dropped one left there before the core
    // can read it.
    always_ff @(posedge clk_rx) begin
        read_gray_gate <= read_gray_sync;
        if (!core_ready) begin
            write_gray_gate <= 5'd0;
            slot_gate <= 4'd0;
        end else if (write_accept) begin
            write_gray_gate <= write_pointer_next ^ (write_pointer_next >> 1);
            slot_gate <= write_pointer_next[3:0];
        end
    end

    assign full_gate = write_gray_gate == {~read_gray_gate[4:3], read_gray_gate[2:0]};

    always_ff @(posedge clk_rx) begin
        for (int slot = 0; slot < DEPTH; slot++) begin
            if (write_gate && !full_gate && slot_gate == 4'(slot)) begin
                storage[slot] <= write_word;
            end
        end
    end

    // the copies agree with the pointers, and every accepted word is stored
    assert property (@(posedge clk_rx) disable iff (!rx_rst_n)
        slot_gate == write_pointer[3:0] && write_gray_gate == write_gray && read_gray_gate == read_gray_seen);
    assert property (@(posedge clk_rx) disable iff (!rx_rst_n) write_accept |-> write_gate && !full_gate);
    assert property (@(posedge clk_rx) disable iff (!rx_rst_n) write_gate == write_valid);

    // core side
    // rx_word holds a copy of the head slot, loaded only once the slot is seen written
    assign write_pointer_seen = gray_to_binary(write_gray_seen);
    assign advance = rx_word_valid && rx_word_pop;
    assign head_slot = rx_word_valid ? read_pointer + 5'd1 : read_pointer;
    assign head_ready = head_slot != write_pointer_seen;
    assign head_load = head_ready && (advance || !rx_word_valid);
    assign read_pointer_next = read_pointer + 5'd1;
    assign level = write_pointer_seen - read_pointer;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_gray_seen <= 5'd0;
            read_pointer <= 5'd0;
            read_gray <= 5'd0;
            rx_word_valid <= 1'b0;
        end else begin
            write_gray_seen <= write_gray_sync;
            if (!rx_ready) begin
                read_pointer <= 5'd0;
                read_gray <= 5'd0;
                rx_word_valid <= 1'b0;
            end else begin
                if (advance) begin
                    read_pointer <= read_pointer_next;
                    read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
                end
                rx_word_valid <= head_ready || (rx_word_valid && !rx_word_pop);
            end
            assert (!rx_word_pop || rx_word_valid);
        end
    end

    always_ff @(posedge clk_core) begin
        if (head_load) begin
            rx_word <= storage[head_slot[3:0]];
        end
    end

    // words-in-FIFO high-water mark, one step a cycle so that its Gray code moves one bit at a time
    assign high = gray_to_binary(rx_high_gray);
    assign high_next = high + 5'd1;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            rx_high_gray <= 5'd0;
        end else if (rx_ready && level > high) begin
            rx_high_gray <= high_next ^ (high_next >> 1);
        end
    end

endmodule
