`timescale 1ns/1ps

module core_tb;

    localparam real CORE_PERIOD = 11.112;
    localparam int MAX_WORDS = 1 << 16;
    localparam int MAX_PAIRS = 1 << 14;
    localparam int FIFO_DEPTH = 16;

    // case settings, from the files that make_cases.py writes
    string       case_dir;
    int          word_total;
    int          marker_word;
    int          swap_word [2];
    int          reset_word;
    int          realign_word;
    int          expect_overflow;
    int          expect_hold;
    int          expect_order_errors;
    int          expect_marker_errors;
    logic [31:0] arrival_cycle [MAX_WORDS];
    int          expected_total [2][4];

    logic [26:0] words [MAX_WORDS];
    logic [15:0] coef_words [128];
    logic [7:0]  table_first [128];
    logic [7:0]  table_swap_0 [128];
    logic [7:0]  table_swap_1 [128];
    logic [48:0] expected [2][4][MAX_PAIRS];

    // clocks and reset
    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst_n = 1'b0;

    always #(CORE_PERIOD / 2.0) clk = !clk;
    always #10.0 hclk = !hclk;

    // core
    logic          rx_word_valid;
    logic [26:0]   rx_word;
    logic          rx_word_pop;
    logic          store_hclk = 1'b0;
    logic          store_pending = 1'b0;
    logic [9:0]    store_word = '0;
    logic [15:0]   store_data = '0;
    logic          swap_request;
    logic          swap_acknowledge;
    logic          tx_write;
    logic          tx_write_gate;
    logic [1:0]    tx_write_beam;
    logic [48:0]   tx_write_data;
    logic          aligned;
    logic          rx_order_error;
    logic          rx_marker_error;
    logic          hold_overflow;
    logic [2:0]    hold_high_gray;

    logic          dly0_write_enable, dly1_write_enable;
    logic [7:0]    dly0_write_address, dly1_write_address;
    logic [31:0]   dly0_write_data, dly1_write_data;
    logic          dly0_read_enable, dly1_read_enable;
    logic [7:0]    dly0_read_address, dly1_read_address;
    logic [31:0]   dly0_read_data, dly1_read_data;
    logic          sw0_write_enable, sw1_write_enable;
    logic [8:0]    sw0_write_address, sw1_write_address;
    logic [31:0]   sw0_write_data, sw1_write_data;
    logic          sw0_read_enable, sw1_read_enable;
    logic [8:0]    sw0_read_address, sw1_read_address;
    logic [31:0]   sw0_read_data, sw1_read_data;
    logic          acc0_write_enable, acc1_write_enable;
    logic [7:0]    acc0_write_address, acc1_write_address;
    logic [31:0]   acc0_write_data, acc1_write_data;
    logic          acc0_read_enable, acc1_read_enable;
    logic [7:0]    acc0_read_address, acc1_read_address;
    logic [31:0]   acc0_read_data, acc1_read_data;

    logic          clear_active;
    logic          clear_gate;
    logic [7:0]    clear_address;
    logic          release_valid;
    logic          release_final;
    logic [1:0]    release_beam;
    logic          skip_valid;
    logic [1:0]    skip_beam;
    logic          block_valid;
    logic [1:0]    block_beam;
    logic [2:0]    block_index;
    logic          table_load;
    logic          table_load_gate;
    logic          table_copy;
    logic          table_read_enable;
    logic [6:0]    table_read_index;
    logic [7:0]    table_entry;
    logic          analysis_coef_enable;
    logic [5:0]    analysis_coef_index;
    logic [31:0]   analysis_coef_pair;
    logic          synthesis_coef_enable;
    logic [5:0]    synthesis_coef_index;
    logic [31:0]   synthesis_coef_pair;
    logic          slot_start;
    logic [1:0]    slot_beam;
    logic [2:0]    slot_block;
    logic          sum_valid;
    logic [3:0]    sum_pair;
    logic [31:0]   sum_even, sum_odd;
    logic          buffer_read_enable;
    logic [4:0]    buffer_read_index;
    logic [31:0]   buffer_read_data;
    logic          switch_read_start;
    logic          switch_read_start_gate;
    logic [1:0]    switch_read_beam;
    logic [2:0]    switch_read_block;
    logic          feed_valid;
    logic [4:0]    feed_index;
    logic [4:0]    feed_tag;
    logic [15:0]   feed_real, feed_imag;
    logic          fft_in_valid, fft_in_inverse;
    logic [4:0]    fft_in_index, fft_in_tag;
    logic [15:0]   fft_in_real, fft_in_imag;
    logic          fft_out_valid, fft_out_gate, fft_out_inverse;
    logic [4:0]    fft_out_index, fft_out_tag;
    logic [15:0]   fft_out_real, fft_out_imag;
    logic          pass_early, pass_start, pass_bank;
    logic [1:0]    pass_beam;
    logic [2:0]    pass_block;
    logic          synthesis_read_enable, synthesis_read_bank;
    logic [3:0]    synthesis_read_pair;
    logic [31:0]   synthesis_read_even, synthesis_read_odd;

    commutator commutator (
        .clk                (clk),
        .rst_n              (rst_n),
        .rx_word_valid      (rx_word_valid),
        .rx_word            (rx_word),
        .rx_word_pop        (rx_word_pop),
        .release_valid      (release_valid),
        .release_final      (release_final),
        .release_beam       (release_beam),
        .skip_valid         (skip_valid),
        .skip_beam          (skip_beam),
        .dly0_write_enable  (dly0_write_enable),
        .dly0_write_address (dly0_write_address),
        .dly0_write_data    (dly0_write_data),
        .dly1_write_enable  (dly1_write_enable),
        .dly1_write_address (dly1_write_address),
        .dly1_write_data    (dly1_write_data),
        .clear_active       (clear_active),
        .clear_gate         (clear_gate),
        .clear_address      (clear_address),
        .block_valid        (block_valid),
        .block_beam         (block_beam),
        .block_index        (block_index),
        .aligned            (aligned),
        .table_load         (table_load),
        .table_load_gate    (table_load_gate),
        .rx_order_error     (rx_order_error),
        .rx_marker_error    (rx_marker_error),
        .hold_overflow      (hold_overflow),
        .hold_high_gray     (hold_high_gray)
    );

    slot_scheduler slot_scheduler (
        .clk                (clk),
        .rst_n              (rst_n),
        .block_valid        (block_valid),
        .block_beam         (block_beam),
        .block_index        (block_index),
        .skip_valid         (skip_valid),
        .skip_beam          (skip_beam),
        .slot_start         (slot_start),
        .slot_beam          (slot_beam),
        .slot_block         (slot_block),
        .buffer_read_enable (buffer_read_enable),
        .buffer_read_index  (buffer_read_index),
        .buffer_read_data   (buffer_read_data),
        .switch_read_start  (switch_read_start),
        .switch_read_start_gate (switch_read_start_gate),
        .switch_read_beam   (switch_read_beam),
        .switch_read_block  (switch_read_block),
        .inverse_valid      (feed_valid),
        .inverse_index      (feed_index),
        .inverse_tag        (feed_tag),
        .inverse_real       (feed_real),
        .inverse_imag       (feed_imag),
        .fft_in_valid       (fft_in_valid),
        .fft_in_index       (fft_in_index),
        .fft_in_inverse     (fft_in_inverse),
        .fft_in_tag         (fft_in_tag),
        .fft_in_real        (fft_in_real),
        .fft_in_imag        (fft_in_imag)
    );

    analysis_mac analysis_mac (
        .clk               (clk),
        .rst_n             (rst_n),
        .slot_start        (slot_start),
        .slot_beam         (slot_beam),
        .slot_block        (slot_block),
        .coef_read_enable  (analysis_coef_enable),
        .coef_read_index   (analysis_coef_index),
        .coef_read_pair    (analysis_coef_pair),
        .dly0_read_enable  (dly0_read_enable),
        .dly0_read_address (dly0_read_address),
        .dly0_read_data    (dly0_read_data),
        .dly1_read_enable  (dly1_read_enable),
        .dly1_read_address (dly1_read_address),
        .dly1_read_data    (dly1_read_data),
        .release_valid     (release_valid),
        .release_final     (release_final),
        .release_beam      (release_beam),
        .sum_valid         (sum_valid),
        .sum_pair          (sum_pair),
        .sum_even          (sum_even),
        .sum_odd           (sum_odd)
    );

    analysis_buffer analysis_buffer (
        .clk         (clk),
        .write_valid (sum_valid),
        .write_pair  (sum_pair),
        .write_even  (sum_even),
        .write_odd   (sum_odd),
        .read_enable (buffer_read_enable),
        .read_index  (buffer_read_index),
        .read_data   (buffer_read_data)
    );

    fft32 #(
        .TAG_WIDTH (5)
    ) fft (
        .clk         (clk),
        .rst_n       (rst_n),
        .in_valid    (fft_in_valid),
        .in_index    (fft_in_index),
        .in_inverse  (fft_in_inverse),
        .in_tag      (fft_in_tag),
        .in_real     (fft_in_real),
        .in_imag     (fft_in_imag),
        .out_valid   (fft_out_valid),
        .out_gate    (fft_out_gate),
        .out_index   (fft_out_index),
        .out_inverse (fft_out_inverse),
        .out_tag     (fft_out_tag),
        .out_real    (fft_out_real),
        .out_imag    (fft_out_imag)
    );

    frame_switch frame_switch (
        .clk               (clk),
        .rst_n             (rst_n),
        .swap_request      (swap_request),
        .swap_acknowledge  (swap_acknowledge),
        .table_load        (table_load),
        .table_load_gate   (table_load_gate),
        .table_copy        (table_copy),
        .table_read_enable (table_read_enable),
        .table_read_index  (table_read_index),
        .table_entry       (table_entry),
        .fft_out_valid     (fft_out_valid),
        .fft_out_gate      (fft_out_gate),
        .fft_out_inverse   (fft_out_inverse),
        .fft_out_index     (fft_out_index),
        .fft_out_tag       (fft_out_tag),
        .fft_out_real      (fft_out_real),
        .fft_out_imag      (fft_out_imag),
        .sw0_write_enable  (sw0_write_enable),
        .sw0_write_address (sw0_write_address),
        .sw0_write_data    (sw0_write_data),
        .sw1_write_enable  (sw1_write_enable),
        .sw1_write_address (sw1_write_address),
        .sw1_write_data    (sw1_write_data),
        .read_start        (switch_read_start),
        .read_start_gate   (switch_read_start_gate),
        .read_beam         (switch_read_beam),
        .read_block        (switch_read_block),
        .sw0_read_enable   (sw0_read_enable),
        .sw0_read_address  (sw0_read_address),
        .sw0_read_data     (sw0_read_data),
        .sw1_read_enable   (sw1_read_enable),
        .sw1_read_address  (sw1_read_address),
        .sw1_read_data     (sw1_read_data),
        .feed_valid        (feed_valid),
        .feed_index        (feed_index),
        .feed_tag          (feed_tag),
        .feed_real         (feed_real),
        .feed_imag         (feed_imag)
    );

    synthesis_buffer synthesis_buffer (
        .clk             (clk),
        .rst_n           (rst_n),
        .fft_out_valid   (fft_out_valid),
        .fft_out_gate    (fft_out_gate),
        .fft_out_inverse (fft_out_inverse),
        .fft_out_index   (fft_out_index),
        .fft_out_tag     (fft_out_tag),
        .fft_out_real    (fft_out_real),
        .fft_out_imag    (fft_out_imag),
        .ready_early     (pass_early),
        .ready           (pass_start),
        .ready_bank      (pass_bank),
        .ready_beam      (pass_beam),
        .ready_block     (pass_block),
        .read_enable     (synthesis_read_enable),
        .read_bank       (synthesis_read_bank),
        .read_pair       (synthesis_read_pair),
        .read_even       (synthesis_read_even),
        .read_odd        (synthesis_read_odd)
    );

    synthesis_mac synthesis_mac (
        .clk                (clk),
        .rst_n              (rst_n),
        .pass_early         (pass_early),
        .pass_start         (pass_start),
        .pass_bank          (pass_bank),
        .pass_beam          (pass_beam),
        .pass_block         (pass_block),
        .buffer_read_enable (synthesis_read_enable),
        .buffer_read_bank   (synthesis_read_bank),
        .buffer_read_pair   (synthesis_read_pair),
        .buffer_read_even   (synthesis_read_even),
        .buffer_read_odd    (synthesis_read_odd),
        .coef_read_enable   (synthesis_coef_enable),
        .coef_read_index    (synthesis_coef_index),
        .coef_read_pair     (synthesis_coef_pair),
        .clear_active       (clear_active),
        .clear_gate         (clear_gate),
        .clear_address      (clear_address),
        .acc0_read_enable   (acc0_read_enable),
        .acc0_read_address  (acc0_read_address),
        .acc0_read_data     (acc0_read_data),
        .acc1_read_enable   (acc1_read_enable),
        .acc1_read_address  (acc1_read_address),
        .acc1_read_data     (acc1_read_data),
        .acc0_write_enable  (acc0_write_enable),
        .acc0_write_address (acc0_write_address),
        .acc0_write_data    (acc0_write_data),
        .acc1_write_enable  (acc1_write_enable),
        .acc1_write_address (acc1_write_address),
        .acc1_write_data    (acc1_write_data),
        .tx_write           (tx_write),
        .tx_write_gate      (tx_write_gate),
        .tx_write_beam      (tx_write_beam),
        .tx_write_data      (tx_write_data)
    );

    // coefficient and table storage, written through their storage port on a clock of their own
    coef_store coef_store (
        .hclk                  (store_hclk),
        .storage_pending       (store_pending),
        .storage_word          (store_word),
        .storage_data          (store_data),
        .ahb_read_word         (7'd0),
        .ahb_read_data         (),
        .clk                   (clk),
        .rst_n                 (rst_n),
        .analysis_read_enable  (analysis_coef_enable),
        .analysis_read_index   (analysis_coef_index),
        .analysis_read_pair    (analysis_coef_pair),
        .synthesis_read_enable (synthesis_coef_enable),
        .synthesis_read_index  (synthesis_coef_index),
        .synthesis_read_pair   (synthesis_coef_pair)
    );

    table_store table_store (
        .hclk            (store_hclk),
        .storage_pending (store_pending),
        .storage_word    (store_word),
        .storage_data    (store_data[7:0]),
        .ahb_read_word   (7'd0),
        .ahb_read_data   (),
        .clk             (clk),
        .rst_n           (rst_n),
        .copy            (table_copy),
        .read_enable     (table_read_enable),
        .read_index      (table_read_index),
        .entry           (table_entry)
    );

    // one storage write, 20 ps long, so that a whole table fits between two core edges
    task automatic store_write(input logic [9:0] word, input logic [15:0] data);
        store_word = word;
        store_data = data;
        store_pending = 1'b1;
        #0.01 store_hclk = 1'b1;
        #0.01 store_hclk = 1'b0;
        store_pending = 1'b0;
    endtask

    // memories
    sram_256x32 dly0 (
        .clk           (clk),
        .write_enable  (dly0_write_enable),
        .write_address (dly0_write_address),
        .write_data    (dly0_write_data),
        .read_enable   (dly0_read_enable),
        .read_address  (dly0_read_address),
        .read_data     (dly0_read_data)
    );

    sram_256x32 dly1 (
        .clk           (clk),
        .write_enable  (dly1_write_enable),
        .write_address (dly1_write_address),
        .write_data    (dly1_write_data),
        .read_enable   (dly1_read_enable),
        .read_address  (dly1_read_address),
        .read_data     (dly1_read_data)
    );

    sram_512x32 sw0 (
        .clk           (clk),
        .write_enable  (sw0_write_enable),
        .write_address (sw0_write_address),
        .write_data    (sw0_write_data),
        .read_enable   (sw0_read_enable),
        .read_address  (sw0_read_address),
        .read_data     (sw0_read_data)
    );

    sram_512x32 sw1 (
        .clk           (clk),
        .write_enable  (sw1_write_enable),
        .write_address (sw1_write_address),
        .write_data    (sw1_write_data),
        .read_enable   (sw1_read_enable),
        .read_address  (sw1_read_address),
        .read_data     (sw1_read_data)
    );

    sram_256x32 acc0 (
        .clk           (clk),
        .write_enable  (acc0_write_enable),
        .write_address (acc0_write_address),
        .write_data    (acc0_write_data),
        .read_enable   (acc0_read_enable),
        .read_address  (acc0_read_address),
        .read_data     (acc0_read_data)
    );

    sram_256x32 acc1 (
        .clk           (clk),
        .write_enable  (acc1_write_enable),
        .write_address (acc1_write_address),
        .write_data    (acc1_write_data),
        .read_enable   (acc1_read_enable),
        .read_address  (acc1_read_address),
        .read_data     (acc1_read_data)
    );

    // checks at the macro ports
    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("FAIL %0t: %s", $time, message);
        end
    endtask

    task automatic check_port(input string name, input logic write_enable, input logic [8:0] write_address,
                              input logic read_enable, input logic [8:0] read_address);
        if (write_enable && read_enable && write_address == read_address) begin
            fail($sformatf("%s written and read at address %0d in one cycle", name, write_address));
        end
    endtask

    always @(posedge clk) begin
        if (rst_n) begin
            check_port("dly0", dly0_write_enable, 9'(dly0_write_address), dly0_read_enable, 9'(dly0_read_address));
            check_port("dly1", dly1_write_enable, 9'(dly1_write_address), dly1_read_enable, 9'(dly1_read_address));
            check_port("sw0", sw0_write_enable, sw0_write_address, sw0_read_enable, sw0_read_address);
            check_port("sw1", sw1_write_enable, sw1_write_address, sw1_read_enable, sw1_read_address);
            check_port("acc0", acc0_write_enable, 9'(acc0_write_address), acc0_read_enable, 9'(acc0_read_address));
            check_port("acc1", acc1_write_enable, 9'(acc1_write_address), acc1_read_enable, 9'(acc1_read_address));
        end
    end

    // every branch sum is read once after it was written, and a synthesis bank is not refilled
    // before the pass has read it four times
    logic [15:0] sum_filled;
    logic [1:0]  bank_filled;
    int          bank_reads [2];

    always @(posedge clk) begin
        if (!rst_n) begin
            sum_filled <= '0;
            bank_filled <= '0;
            bank_reads[0] <= 0;
            bank_reads[1] <= 0;
        end else begin
            if (buffer_read_enable) begin
                if (!sum_filled[buffer_read_index[3:0]]) begin
                    fail($sformatf("analysis buffer entry %0d read before it was written", buffer_read_index));
                end
                sum_filled[buffer_read_index[3:0]] <= 1'b0;
            end
            if (sum_valid) begin
                if (sum_filled[{sum_pair[2:0], 1'b0}] && !(buffer_read_enable && buffer_read_index[3:0] == {sum_pair[2:0], 1'b0})
                    || sum_filled[{sum_pair[2:0], 1'b1}] && !(buffer_read_enable && buffer_read_index[3:0] == {sum_pair[2:0], 1'b1})) begin
                    fail($sformatf("analysis buffer pair %0d overwritten before it was read", sum_pair));
                end
                sum_filled[{sum_pair[2:0], 1'b0}] <= 1'b1;
                sum_filled[{sum_pair[2:0], 1'b1}] <= 1'b1;
            end
            if (fft_out_valid && fft_out_inverse && bank_filled[synthesis_buffer.write_bank]) begin
                fail($sformatf("synthesis bank %0d refilled while the pass reads it", synthesis_buffer.write_bank));
            end
            if (pass_start) begin
                bank_filled[pass_bank] <= 1'b1;
                bank_reads[pass_bank] <= 0;
            end
            if (synthesis_read_enable) begin
                if (!bank_filled[synthesis_read_bank]) begin
                    fail($sformatf("synthesis bank %0d read before it was filled", synthesis_read_bank));
                end
                if (synthesis_read_pair == 4'd15) begin
                    bank_reads[synthesis_read_bank] <= bank_reads[synthesis_read_bank] + 1;
                    if (bank_reads[synthesis_read_bank] == 3) begin
                        bank_filled[synthesis_read_bank] <= 1'b0;
                    end
                end
            end
        end
    end

    // core cycle count and input arrival at the cycles that the case gives
    int cycle = 0;
    int next_word = 0;
    int fifo [$];
    int fifo_high = 0;
    logic in_reset = 1'b0;
    int popped_index = -1;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (in_reset) begin
            fifo.delete();
        end else if (rx_word_pop) begin
            if (fifo.size() == 0) begin
                fail("pop from an empty receive FIFO");
            end else begin
                popped_index <= fifo.pop_front();
            end
        end
        while (next_word < word_total && int'(arrival_cycle[next_word]) <= cycle) begin
            if (!in_reset) begin
                if (fifo.size() >= FIFO_DEPTH) begin
                    fail($sformatf("receive FIFO overflow at word %0d", next_word));
                end else begin
                    fifo.push_back(next_word);
                end
            end
            next_word++;
        end
        if (fifo.size() > fifo_high) begin
            fifo_high = fifo.size();
        end
        rx_word_valid <= fifo.size() != 0;
        rx_word <= fifo.size() != 0 ? words[fifo[0]] : 27'd0;
    end

    // event trace of the first slots with +trace
    logic trace = 1'b0;
    logic last_fft_in_valid = 1'b0;
    logic last_fft_out_valid = 1'b0;
    logic last_dly_read = 1'b0;

    initial begin
        trace = $test$plusargs("trace");
    end

    always @(posedge clk) begin
        if (trace && rst_n && cycle < 1600) begin
            if (block_valid) $display("cycle %0d: block_valid beam %0d block %0d", cycle, block_beam, block_index);
            if (slot_start) $display("cycle %0d: slot_start beam %0d", cycle, slot_beam);
            if (dly0_read_enable && !last_dly_read) $display("cycle %0d: first tap read", cycle);
            if (release_valid) $display("cycle %0d: release final %0d", cycle, release_final);
            if (sum_valid) $display("cycle %0d: branch sums pair %0d", cycle, sum_pair);
            if (fft_in_valid != last_fft_in_valid) $display("cycle %0d: fft in_valid %0d inverse %0d", cycle, fft_in_valid, fft_in_inverse);
            if (switch_read_start) $display("cycle %0d: switch read start", cycle);
            if (sw0_read_enable || sw1_read_enable) $display("cycle %0d: switch read", cycle);
            if (fft_out_valid != last_fft_out_valid) $display("cycle %0d: fft out_valid %0d inverse %0d", cycle, fft_out_valid, fft_out_inverse);
            if (sw0_write_enable || sw1_write_enable) $display("cycle %0d: switch write", cycle);
            if (pass_start) $display("cycle %0d: pass_start", cycle);
            if (tx_write) $display("cycle %0d: tx_write beam %0d", cycle, tx_write_beam);
        end
        last_fft_in_valid <= fft_in_valid;
        last_fft_out_valid <= fft_out_valid;
        last_dly_read <= dly0_read_enable;
    end

    // alignment: the word taken when aligned rises must be the expected marker
    int segment = 0;
    logic aligned_seen = 1'b0;

    always @(posedge clk) begin
        if (rst_n && aligned && !aligned_seen) begin
            if (popped_index != (segment == 0 ? marker_word : realign_word)) begin
                fail($sformatf("aligned at word %0d, expected %0d", popped_index,
                               segment == 0 ? marker_word : realign_word));
            end
        end
        aligned_seen <= rst_n && aligned;
    end

    // error pulses, counted against the case
    int overflows = 0;
    int order_errors = 0;
    int marker_errors = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (rx_order_error) begin
                order_errors <= order_errors + 1;
            end
            if (rx_marker_error) begin
                marker_errors <= marker_errors + 1;
            end
            if (hold_overflow) begin
                overflows <= overflows + 1;
                if (expect_overflow == 0) begin
                    fail("hold_overflow");
                end
            end
        end
    end

    // the high-water mark is the most entries the queue held, in Gray code that moves one bit at a time
    int          hold_high_seen = 0;
    logic [2:0]  last_hold_gray = 3'd0;

    always @(posedge clk) begin
        int level;
        int most;
        level = int'(hold_high_gray[2]) * 4 + int'(hold_high_gray[2] ^ hold_high_gray[1]) * 2
              + int'(hold_high_gray[2] ^ hold_high_gray[1] ^ hold_high_gray[0]);
        if (!rst_n) begin
            hold_high_seen = 0;
        end else begin
            most = hold_high_seen > int'(commutator.hold_level) ? hold_high_seen : int'(commutator.hold_level);
            if (level != most) begin
                fail($sformatf("hold high-water mark %0d, the queue held %0d", level, most));
            end
            if ($countones(hold_high_gray ^ last_hold_gray) > 1) begin
                fail("hold high-water mark changed in more than one bit");
            end
            hold_high_seen = most;
        end
        last_hold_gray <= hold_high_gray;
    end

    // transmit writes against the model
    int received [2][4];
    int dump_file = 0;
    string dump_name;

    initial begin
        if ($value$plusargs("dump=%s", dump_name)) begin
            dump_file = $fopen(dump_name, "w");
        end
    end

    always @(posedge clk) begin
        if (dump_file != 0 && rst_n && tx_write) begin
            $fdisplay(dump_file, "%0d %0d %013h", segment, tx_write_beam, tx_write_data);
        end
    end

    always @(posedge clk) begin
        if (rst_n && tx_write) begin
            int beam;
            int index;
            beam = int'(tx_write_beam);
            index = received[segment][beam];
            if (index >= expected_total[segment][beam]) begin
                fail($sformatf("beam %0d: pair %0d beyond the %0d expected", beam, index,
                               expected_total[segment][beam]));
            end else if (!(expect_overflow != 0 && segment == 0) && tx_write_data !== expected[segment][beam][index]) begin
                fail($sformatf("beam %0d pair %0d: got %013h expected %013h", beam, index, tx_write_data,
                               expected[segment][beam][index]));
            end
            received[segment][beam] <= index + 1;
        end
    end

    // hclk side of the swap handshake, acknowledge through two flops
    logic [1:0] ack_sync = 2'b00;
    logic swap_want = 1'b0;
    int   swaps_started = 0;
    int   swaps = 0;

    always @(posedge hclk) begin
        ack_sync <= {ack_sync[0], swap_acknowledge};
        if (ack_sync[1] && swap_request) begin
            swap_request <= 1'b0;
            swaps <= swaps + 1;
        end else if (swap_want && !swap_request && !ack_sync[1]) begin
            swap_request <= 1'b1;
            swap_want <= 1'b0;
        end
    end

    // the shadow table changes only while no swap is pending, as the register block enforces
    always @(posedge hclk) begin
        if (swaps_started < 2 && swap_word[swaps_started] >= 0 && next_word > swap_word[swaps_started]
            && !swap_request && !swap_want && !ack_sync[1]) begin
            for (int index = 0; index < 128; index++) begin
                store_write(10'(128 + index), {8'd0, swaps_started == 0 ? table_swap_0[index] : table_swap_1[index]});
            end
            swap_want <= 1'b1;
            swaps_started <= swaps_started + 1;
        end
    end

    // file loading
    task automatic load_expected(input int segment_index);
        int file;
        int count;
        logic [48:0] value;
        for (int beam = 0; beam < 4; beam++) begin
            file = $fopen($sformatf("%s/expected_%0d_%0d.hex", case_dir, segment_index, beam), "r");
            count = 0;
            if (file != 0) begin
                while ($fscanf(file, "%h", value) == 1) begin
                    expected[segment_index][beam][count] = value;
                    count++;
                end
                $fclose(file);
            end else if (segment_index == 0) begin
                $display("FAIL missing expected output file for beam %0d", beam);
                errors++;
            end
            expected_total[segment_index][beam] = count;
        end
    endtask

    initial begin
        int file;
        string key;
        int value;

        if (!$value$plusargs("case=%s", case_dir)) begin
            $display("FAIL no +case= given");
            $finish;
        end
        word_total = 0;
        marker_word = 0;
        swap_word[0] = -1;
        swap_word[1] = -1;
        reset_word = -1;
        realign_word = -1;
        expect_overflow = 0;
        expect_hold = 0;
        expect_order_errors = 0;
        expect_marker_errors = 0;
        file = $fopen({case_dir, "/settings.txt"}, "r");
        if (file == 0) begin
            $display("FAIL missing %s/settings.txt", case_dir);
            $finish;
        end
        while ($fscanf(file, "%s %d", key, value) == 2) begin
            case (key)
                "words": word_total = value;
                "marker_word": marker_word = value;
                "swap_word_0": swap_word[0] = value;
                "swap_word_1": swap_word[1] = value;
                "reset_word": reset_word = value;
                "realign_word": realign_word = value;
                "expect_overflow": expect_overflow = value;
                "expect_hold": expect_hold = value;
                "expect_order_errors": expect_order_errors = value;
                "expect_marker_errors": expect_marker_errors = value;
                default: begin
                    $display("FAIL unknown setting %s", key);
                    errors++;
                end
            endcase
        end
        $fclose(file);
        $readmemh({case_dir, "/words.hex"}, words, 0, word_total - 1);
        $readmemh({case_dir, "/arrival.hex"}, arrival_cycle, 0, word_total - 1);
        $readmemh({case_dir, "/coef.hex"}, coef_words);
        $readmemh({case_dir, "/table_first.hex"}, table_first);
        if (swap_word[0] >= 0) begin
            $readmemh({case_dir, "/table_swap_0.hex"}, table_swap_0);
        end
        if (swap_word[1] >= 0) begin
            $readmemh({case_dir, "/table_swap_1.hex"}, table_swap_1);
        end
        load_expected(0);
        if (reset_word >= 0) begin
            load_expected(1);
        end
        for (int index = 0; index < 128; index++) begin
            store_write(10'(index), coef_words[index]);
            store_write(10'(128 + index), {8'd0, table_first[index]});
        end
        for (int index = 0; index < 2; index++) begin
            for (int beam = 0; beam < 4; beam++) begin
                received[index][beam] = 0;
            end
        end
        swap_request = 1'b1;

        // the fft's own checks are not disabled in reset, so they stay off until the first release
        $assertoff(0, fft);
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);
        $asserton(0, fft);

        if (reset_word >= 0) begin
            wait (next_word > reset_word);
            @(posedge clk);
            rst_n <= 1'b0;
            in_reset <= 1'b1;
            segment = 1;
            @(posedge hclk);
            swap_request <= 1'b1;
            repeat (25) @(posedge clk);
            in_reset <= 1'b0;
            @(posedge clk);
            rst_n <= 1'b1;
        end

        wait (next_word >= word_total);
        repeat (1500) @(posedge clk);

        for (int beam = 0; beam < 4; beam++) begin
            if (received[segment][beam] != expected_total[segment][beam]) begin
                fail($sformatf("beam %0d: %0d pairs received, %0d expected", beam, received[segment][beam],
                               expected_total[segment][beam]));
            end
        end
        if (reset_word >= 0 && received[0][0] == 0) begin
            fail("no output before the reset");
        end
        if (order_errors != expect_order_errors) begin
            fail($sformatf("%0d rx_order_error pulses, %0d expected", order_errors, expect_order_errors));
        end
        if (marker_errors != expect_marker_errors) begin
            fail($sformatf("%0d rx_marker_error pulses, %0d expected", marker_errors, expect_marker_errors));
        end
        // after an overrun every beam must go on producing output, at most three blocks short
        if (expect_overflow != 0) begin
            for (int beam = 0; beam < 4; beam++) begin
                if (received[0][beam] < expected_total[0][beam] - 24) begin
                    fail($sformatf("beam %0d: %0d pairs before the reset, at least %0d expected", beam,
                                   received[0][beam], expected_total[0][beam] - 24));
                end
            end
        end
        if (expect_overflow != 0 && overflows == 0) begin
            fail("no hold_overflow on input above the rated sample rate");
        end
        if (expect_hold != 0 && hold_high_seen == 0) begin
            fail("the hold queue was never used");
        end
        if (swaps != 1 + swaps_started + (reset_word >= 0 ? 1 : 0)) begin
            fail($sformatf("%0d table copies acknowledged, %0d expected", swaps,
                           1 + swaps_started + (reset_word >= 0 ? 1 : 0)));
        end
        $display("receive FIFO high-water mark %0d, hold queue high-water mark %0d", fifo_high, hold_high_seen);
        $display("pairs received per beam: %0d %0d %0d %0d", received[segment][0], received[segment][1],
                 received[segment][2], received[segment][3]);
        if (errors == 0) begin
            $display("PASS %s", case_dir);
        end else begin
            $display("FAIL %s: %0d errors", case_dir, errors);
        end
        $finish;
    end

endmodule
