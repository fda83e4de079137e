module murnau_csw (
    input  logic        clk_core,
    input  logic        clk_rx,
    input  logic        clk_tx,
    input  logic        hclk,
    input  logic        clk_pt,
    input  logic        rst_core_n,
    input  logic        rst_rx_n,
    input  logic        rst_tx_n,
    input  logic        hresetn,
    input  logic        rst_pt_n,

    input  logic [23:0] rx_data,
    input  logic [1:0]  rx_beam,
    input  logic        rx_valid,
    input  logic        rx_frame,

    output logic [23:0] tx_data,
    output logic [1:0]  tx_beam,
    output logic        tx_valid,
    output logic        tx_frame,

    input  logic [71:0] pt_in_data,
    input  logic        pt_in_valid,
    output logic [71:0] pt_out_data,
    output logic        pt_out_valid,

    input  logic        ahb_sel,
    input  logic [11:0] ahb_addr,
    input  logic [1:0]  ahb_trans,
    input  logic        ahb_write,
    input  logic [2:0]  ahb_size,
    input  logic [2:0]  ahb_burst,
    input  logic [3:0]  ahb_prot,
    input  logic        ahb_mastlock,
    input  logic        ahb_ready,
    input  logic [31:0] ahb_wdata,
    output logic [31:0] ahb_rdata,
    output logic        ahb_readyout,
    output logic        ahb_resp,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // clocks and resets
    logic          clk_core_gated;
    logic          core_rst_n;
    logic          rx_rst_n;
    logic          tx_rst_n;
    logic          hrst_n;
    logic          stop;
    logic          soft_reset;
    logic          stop_ack;
    logic          core_reset;

    core_clock_ctrl core_clock_ctrl (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .rx_rst_n       (rx_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .hclk           (hclk),
        .hresetn        (hresetn),
        .stop           (stop),
        .soft_reset     (soft_reset),
        .clk_core_gated (clk_core_gated),
        .core_rst_n     (core_rst_n),
        .stop_ack       (stop_ack),
        .core_reset     (core_reset)
    );

    // receive
    logic          rx_write_valid;
    logic          rx_write_gate;
    logic [26:0]   rx_write_word;
    logic          rx_overflow;
    logic          rx_word_valid;
    logic [26:0]   rx_word;
    logic          rx_word_pop;
    logic [4:0]    rx_high_gray;

    rx_port rx_port (
        .clk_rx      (clk_rx),
        .rst_rx_n    (rst_rx_n),
        .test_mode   (test_mode),
        .rx_data     (rx_data),
        .rx_beam     (rx_beam),
        .rx_valid    (rx_valid),
        .rx_frame    (rx_frame),
        .rx_rst_n    (rx_rst_n),
        .write_valid (rx_write_valid),
        .write_gate  (rx_write_gate),
        .write_word  (rx_write_word)
    );

    rx_fifo rx_fifo (
        .clk_rx        (clk_rx),
        .rx_rst_n      (rx_rst_n),
        .write_valid   (rx_write_valid),
        .write_gate    (rx_write_gate),
        .write_word    (rx_write_word),
        .rx_overflow   (rx_overflow),
        .clk_core      (clk_core_gated),
        .core_rst_n    (core_rst_n),
        .rx_word_pop   (rx_word_pop),
        .rx_word_valid (rx_word_valid),
        .rx_word       (rx_word),
        .rx_high_gray  (rx_high_gray)
    );

    // registers
    logic          storage_pending;
    logic [9:0]    storage_word;
    logic [15:0]   storage_data;
    logic [6:0]    read_word;
    logic [15:0]   coef_read_data;
    logic [7:0]    table_read_data;
    logic          swap_request;
    logic          swap_acknowledge;
    logic          aligned;
    logic [9:0]    error_event;
    logic [2:0]    hold_high_gray;
    logic [4:0]    tx_high_gray;
    logic [4:0]    tx_low_gray;

    ahb_regs ahb_regs (
        .hclk             (hclk),
        .hresetn          (hresetn),
        .test_mode        (test_mode),
        .hrst_n           (hrst_n),
        .ahb_sel          (ahb_sel),
        .ahb_addr         (ahb_addr),
        .ahb_trans        (ahb_trans),
        .ahb_write        (ahb_write),
        .ahb_size         (ahb_size),
        .ahb_burst        (ahb_burst),
        .ahb_prot         (ahb_prot),
        .ahb_mastlock     (ahb_mastlock),
        .ahb_ready        (ahb_ready),
        .ahb_wdata        (ahb_wdata),
        .ahb_rdata        (ahb_rdata),
        .ahb_readyout     (ahb_readyout),
        .ahb_resp         (ahb_resp),
        .storage_pending  (storage_pending),
        .storage_word     (storage_word),
        .storage_data     (storage_data),
        .read_word        (read_word),
        .coef_read_data   (coef_read_data),
        .table_read_data  (table_read_data),
        .stop             (stop),
        .soft_reset       (soft_reset),
        .swap_request     (swap_request),
        .swap_acknowledge (swap_acknowledge),
        .stop_ack         (stop_ack),
        .core_reset       (core_reset),
        .core_aligned     (aligned),
        .error_event      (error_event),
        .rx_high_gray     (rx_high_gray),
        .hold_high_gray   (hold_high_gray),
        .tx_high_gray     (tx_high_gray),
        .tx_low_gray      (tx_low_gray)
    );

    // core
    logic          tx_write;
    logic          tx_write_gate;
    logic [1:0]    tx_write_beam;
    logic [48:0]   tx_write_data;
    logic          rx_order_error;
    logic          rx_marker_error;
    logic          hold_overflow;
    logic [3:0]    clip;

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
        .clk                (clk_core_gated),
        .rst_n              (core_rst_n),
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
        .clk                (clk_core_gated),
        .rst_n              (core_rst_n),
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
        .clk               (clk_core_gated),
        .rst_n             (core_rst_n),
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
        .clk         (clk_core_gated),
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
        .clk         (clk_core_gated),
        .rst_n       (core_rst_n),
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
        .clk               (clk_core_gated),
        .rst_n             (core_rst_n),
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
        .clk             (clk_core_gated),
        .rst_n           (core_rst_n),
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
        .clk                (clk_core_gated),
        .rst_n              (core_rst_n),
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
        .tx_write_data      (tx_write_data),
        .clip               (clip)
    );

    // coefficient and table storage, each beside its readers
    coef_store coef_store (
        .hclk                  (hclk),
        .storage_pending       (storage_pending),
        .storage_word          (storage_word),
        .storage_data          (storage_data),
        .ahb_read_word         (read_word),
        .ahb_read_data         (coef_read_data),
        .clk                   (clk_core_gated),
        .rst_n                 (core_rst_n),
        .analysis_read_enable  (analysis_coef_enable),
        .analysis_read_index   (analysis_coef_index),
        .analysis_read_pair    (analysis_coef_pair),
        .synthesis_read_enable (synthesis_coef_enable),
        .synthesis_read_index  (synthesis_coef_index),
        .synthesis_read_pair   (synthesis_coef_pair)
    );

    table_store table_store (
        .hclk            (hclk),
        .storage_pending (storage_pending),
        .storage_word    (storage_word),
        .storage_data    (storage_data[7:0]),
        .ahb_read_word   (read_word),
        .ahb_read_data   (table_read_data),
        .clk             (clk_core_gated),
        .rst_n           (core_rst_n),
        .copy            (table_copy),
        .read_enable     (table_read_enable),
        .read_index      (table_read_index),
        .entry           (table_entry)
    );

    // the active table is read only after the copy at alignment
    assert property (@(posedge clk_core_gated) disable iff (!core_rst_n) switch_read_start |-> aligned);

    // memories
    sram_256x32 dly0 (
        .clk           (clk_core_gated),
        .write_enable  (dly0_write_enable),
        .write_address (dly0_write_address),
        .write_data    (dly0_write_data),
        .read_enable   (dly0_read_enable),
        .read_address  (dly0_read_address),
        .read_data     (dly0_read_data)
    );

    sram_256x32 dly1 (
        .clk           (clk_core_gated),
        .write_enable  (dly1_write_enable),
        .write_address (dly1_write_address),
        .write_data    (dly1_write_data),
        .read_enable   (dly1_read_enable),
        .read_address  (dly1_read_address),
        .read_data     (dly1_read_data)
    );

    sram_512x32 sw0 (
        .clk           (clk_core_gated),
        .write_enable  (sw0_write_enable),
        .write_address (sw0_write_address),
        .write_data    (sw0_write_data),
        .read_enable   (sw0_read_enable),
        .read_address  (sw0_read_address),
        .read_data     (sw0_read_data)
    );

    sram_512x32 sw1 (
        .clk           (clk_core_gated),
        .write_enable  (sw1_write_enable),
        .write_address (sw1_write_address),
        .write_data    (sw1_write_data),
        .read_enable   (sw1_read_enable),
        .read_address  (sw1_read_address),
        .read_data     (sw1_read_data)
    );

    sram_256x32 acc0 (
        .clk           (clk_core_gated),
        .write_enable  (acc0_write_enable),
        .write_address (acc0_write_address),
        .write_data    (acc0_write_data),
        .read_enable   (acc0_read_enable),
        .read_address  (acc0_read_address),
        .read_data     (acc0_read_data)
    );

    sram_256x32 acc1 (
        .clk           (clk_core_gated),
        .write_enable  (acc1_write_enable),
        .write_address (acc1_write_address),
        .write_data    (acc1_write_data),
        .read_enable   (acc1_read_enable),
        .read_address  (acc1_read_address),
        .read_data     (acc1_read_data)
    );

    // a sample write and a tap read of one delay-line address never meet
    assert property (@(posedge clk_core_gated) disable iff (!core_rst_n)
        !(dly0_write_enable && dly0_read_enable && dly0_write_address == dly0_read_address));
    assert property (@(posedge clk_core_gated) disable iff (!core_rst_n)
        !(dly1_write_enable && dly1_read_enable && dly1_write_address == dly1_read_address));

    // transmit
    logic          tx_overflow;
    logic [3:0]    tx_pop;
    logic          tx_read_clear;
    logic [3:0]    tx_head_valid;
    logic [195:0]  tx_head_word;
    logic [19:0]   tx_fifo_level;
    logic          tx_slip;

    tx_fifo tx_fifo (
        .clk_core      (clk_core_gated),
        .core_rst_n    (core_rst_n),
        .tx_write      (tx_write),
        .tx_write_gate (tx_write_gate),
        .tx_write_beam (tx_write_beam),
        .tx_write_data (tx_write_data),
        .tx_full       (),
        .tx_overflow   (tx_overflow),
        .tx_high_gray  (tx_high_gray),
        .clk_tx        (clk_tx),
        .tx_rst_n      (tx_rst_n),
        .pop           (tx_pop),
        .read_clear    (tx_read_clear),
        .head_valid    (tx_head_valid),
        .head_word     (tx_head_word),
        .fifo_level    (tx_fifo_level)
    );

    tx_port tx_port (
        .clk_tx      (clk_tx),
        .rst_tx_n    (rst_tx_n),
        .test_mode   (test_mode),
        .tx_rst_n    (tx_rst_n),
        .read_clear  (tx_read_clear),
        .head_valid  (tx_head_valid),
        .head_word   (tx_head_word),
        .fifo_level  (tx_fifo_level),
        .pop         (tx_pop),
        .tx_data     (tx_data),
        .tx_beam     (tx_beam),
        .tx_valid    (tx_valid),
        .tx_frame    (tx_frame),
        .tx_slip     (tx_slip),
        .tx_low_gray (tx_low_gray)
    );

    // error events into hclk
    event_handshake rx_overflow_event (
        .source_clk   (clk_rx),
        .source_rst_n (rx_rst_n),
        .source_event (rx_overflow),
        .hclk         (hclk),
        .hrst_n       (hrst_n),
        .event_seen   (error_event[0])
    );

    event_handshake rx_order_event (
        .source_clk   (clk_core_gated),
        .source_rst_n (core_rst_n),
        .source_event (rx_order_error),
        .hclk         (hclk),
        .hrst_n       (hrst_n),
        .event_seen   (error_event[1])
    );

    event_handshake rx_marker_event (
        .source_clk   (clk_core_gated),
        .source_rst_n (core_rst_n),
        .source_event (rx_marker_error),
        .hclk         (hclk),
        .hrst_n       (hrst_n),
        .event_seen   (error_event[2])
    );

    event_handshake hold_overflow_event (
        .source_clk   (clk_core_gated),
        .source_rst_n (core_rst_n),
        .source_event (hold_overflow),
        .hclk         (hclk),
        .hrst_n       (hrst_n),
        .event_seen   (error_event[3])
    );

    event_handshake tx_overflow_event (
        .source_clk   (clk_core_gated),
        .source_rst_n (core_rst_n),
        .source_event (tx_overflow),
        .hclk         (hclk),
        .hrst_n       (hrst_n),
        .event_seen   (error_event[4])
    );

    event_handshake tx_slip_event (
        .source_clk   (clk_tx),
        .source_rst_n (tx_rst_n),
        .source_event (tx_slip),
        .hclk         (hclk),
        .hrst_n       (hrst_n),
        .event_seen   (error_event[5])
    );

    event_handshake clip0_event (
        .source_clk   (clk_core_gated),
        .source_rst_n (core_rst_n),
        .source_event (clip[0]),
        .hclk         (hclk),
        .hrst_n       (hrst_n),
        .event_seen   (error_event[6])
    );

    event_handshake clip1_event (
        .source_clk   (clk_core_gated),
        .source_rst_n (core_rst_n),
        .source_event (clip[1]),
        .hclk         (hclk),
        .hrst_n       (hrst_n),
        .event_seen   (error_event[7])
    );

    event_handshake clip2_event (
        .source_clk   (clk_core_gated),
        .source_rst_n (core_rst_n),
        .source_event (clip[2]),
        .hclk         (hclk),
        .hrst_n       (hrst_n),
        .event_seen   (error_event[8])
    );

    event_handshake clip3_event (
        .source_clk   (clk_core_gated),
        .source_rst_n (core_rst_n),
        .source_event (clip[3]),
        .hclk         (hclk),
        .hrst_n       (hrst_n),
        .event_seen   (error_event[9])
    );

    // pass-through
    passthrough passthrough (
        .clk_pt       (clk_pt),
        .rst_pt_n     (rst_pt_n),
        .test_mode    (test_mode),
        .pt_in_data   (pt_in_data),
        .pt_in_valid  (pt_in_valid),
        .pt_out_data  (pt_out_data),
        .pt_out_valid (pt_out_valid)
    );

    // chains are stitched in the layout
    assign scan_out = 8'b0;

endmodule
