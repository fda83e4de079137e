`timescale 1ns/1ps

module murnau_csw_tb;

  localparam int FRAME = 256;
  localparam int STREAM_FRAMES = 12;
  localparam int FULL_FRAMES = 6;
  localparam int STREAM_WORDS = STREAM_FRAMES * FRAME;
  localparam int FULL_WORDS = FULL_FRAMES * FRAME;

  // register map
  localparam logic [11:0] COEF = 12'h000;
  localparam logic [11:0] TABLE = 12'h200;
  localparam logic [11:0] CTRL = 12'h400;
  localparam logic [11:0] SWAP = 12'h404;
  localparam logic [11:0] STATUS = 12'h408;
  localparam logic [11:0] ERROR = 12'h40c;
  localparam logic [11:0] ID = 12'h410;
  localparam logic [11:0] LEVELS = 12'h414;
  localparam logic [31:0] ID_VALUE = 32'h4353_5701;

  localparam int STOP_ACK = 0;
  localparam int CORE_RESET = 1;
  localparam int SWAP_PENDING = 2;
  localparam int ALIGNED = 3;

  localparam logic [31:0] RX_OVERFLOW = 32'h01;
  localparam logic [31:0] RX_ORDER = 32'h02;
  localparam logic [31:0] RX_MARKER = 32'h04;
  localparam logic [31:0] HOLD_OVERFLOW = 32'h08;
  localparam logic [31:0] TX_OVERFLOW = 32'h10;
  localparam logic [31:0] TX_SLIP = 32'h20;

  // causes of a slip, each with its own restart frame
  localparam int SLIP_NONE = 0;
  localparam int SLIP_GAP = 1;
  localparam int SLIP_EMPTY = 2;
  localparam int SLIP_LOST = 3;

  // vector sets
  localparam int SET_WORK = 0;
  localparam int SET_SWAP = 1;
  localparam int SET_STOP = 2;
  localparam int SET_FULL = 3;
  localparam int STREAM_TONES = 0;
  localparam int STREAM_FULL = 1;
  localparam int COEF_A = 0;
  localparam int COEF_B = 1;
  localparam int COEF_HOT = 2;
  localparam int TABLE_IDENTITY = 0;
  localparam int TABLE_PERMUTED = 1;
  localparam int TABLE_CROSSED = 2;
  localparam int TABLE_FULL = 3;

  logic        clk_core = 0;
  logic        clk_rx = 0;
  logic        clk_tx = 0;
  logic        hclk = 0;
  logic        clk_pt = 0;
  logic        rst_core_n = 0;
  logic        rst_rx_n = 0;
  logic        rst_tx_n = 0;
  logic        hresetn = 0;
  logic        rst_pt_n = 0;
  logic [23:0] rx_data = 0;
  logic [1:0]  rx_beam = 0;
  logic        rx_valid = 0;
  logic        rx_frame = 0;
  logic [23:0] tx_data;
  logic [1:0]  tx_beam;
  logic        tx_valid;
  logic        tx_frame;
  logic [71:0] pt_in_data = 0;
  logic        pt_in_valid = 0;
  logic [71:0] pt_out_data;
  logic        pt_out_valid;
  logic        ahb_sel = 0;
  logic [11:0] ahb_addr = 0;
  logic [1:0]  ahb_trans = 0;
  logic        ahb_write = 0;
  logic [2:0]  ahb_size = 3'd2;
  logic [2:0]  ahb_burst = 0;
  logic [3:0]  ahb_prot = 0;
  logic        ahb_mastlock = 0;
  logic        ahb_ready;
  logic [31:0] ahb_wdata = 0;
  logic [31:0] ahb_rdata;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;

  murnau_csw dut (
    .clk_core     (clk_core),
    .clk_rx       (clk_rx),
    .clk_tx       (clk_tx),
    .hclk         (hclk),
    .clk_pt       (clk_pt),
    .rst_core_n   (rst_core_n),
    .rst_rx_n     (rst_rx_n),
    .rst_tx_n     (rst_tx_n),
    .hresetn      (hresetn),
    .rst_pt_n     (rst_pt_n),
    .rx_data      (rx_data),
    .rx_beam      (rx_beam),
    .rx_valid     (rx_valid),
    .rx_frame     (rx_frame),
    .tx_data      (tx_data),
    .tx_beam      (tx_beam),
    .tx_valid     (tx_valid),
    .tx_frame     (tx_frame),
    .pt_in_data   (pt_in_data),
    .pt_in_valid  (pt_in_valid),
    .pt_out_data  (pt_out_data),
    .pt_out_valid (pt_out_valid),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (ahb_burst),
    .ahb_prot     (ahb_prot),
    .ahb_mastlock (ahb_mastlock),
    .ahb_ready    (ahb_ready),
    .ahb_wdata    (ahb_wdata),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // vectors
  logic [23:0] stream_tones [STREAM_WORDS];
  logic [23:0] stream_full [FULL_WORDS];
  logic [23:0] expect_work [STREAM_WORDS];
  logic [23:0] expect_swap [STREAM_WORDS];
  logic [23:0] expect_stop [STREAM_WORDS];
  logic [23:0] expect_full [FULL_WORDS];
  logic [15:0] coef_a [128];
  logic [15:0] coef_b [128];
  logic [15:0] coef_hot [128];
  logic [7:0]  table_identity [128];
  logic [7:0]  table_permuted [128];
  logic [7:0]  table_crossed [128];
  logic [7:0]  table_full [128];

  initial begin
    $readmemh("tests/cases/stream_tones.hex", stream_tones);
    $readmemh("tests/cases/stream_full.hex", stream_full);
    $readmemh("tests/cases/expect_work.hex", expect_work);
    $readmemh("tests/cases/expect_swap.hex", expect_swap);
    $readmemh("tests/cases/expect_stop.hex", expect_stop);
    $readmemh("tests/cases/expect_full.hex", expect_full);
    $readmemh("tests/cases/coef_a.hex", coef_a);
    $readmemh("tests/cases/coef_b.hex", coef_b);
    $readmemh("tests/cases/coef_hot.hex", coef_hot);
    $readmemh("tests/cases/table_identity.hex", table_identity);
    $readmemh("tests/cases/table_permuted.hex", table_permuted);
    $readmemh("tests/cases/table_crossed.hex", table_crossed);
    $readmemh("tests/cases/table_full.hex", table_full);
  end

  function automatic logic [23:0] expected_word(int set, int index);
    case (set)
      SET_WORK: return expect_work[index];
      SET_SWAP: return expect_swap[index];
      SET_STOP: return expect_stop[index];
      default: return expect_full[index];
    endcase
  endfunction

  function automatic int set_frames(int set);
    return set == SET_FULL ? FULL_FRAMES : STREAM_FRAMES;
  endfunction

  function automatic logic [23:0] stream_word(int stream, int index);
    return stream == STREAM_FULL ? stream_full[index] : stream_tones[index];
  endfunction

  function automatic logic [15:0] coefficient(int coefs, int n);
    case (coefs)
      COEF_B: return coef_b[n];
      COEF_HOT: return coef_hot[n];
      default: return coef_a[n];
    endcase
  endfunction

  function automatic logic [7:0] table_word(int table_set, int entry);
    case (table_set)
      TABLE_IDENTITY: return table_identity[entry];
      TABLE_PERMUTED: return table_permuted[entry];
      TABLE_CROSSED: return table_crossed[entry];
      default: return table_full[entry];
    endcase
  endfunction

  // reporting
  string test_name = "workload";
  int errors = 0;
  bit finished = 0;
  longint minimum_checked = 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 50)
      $display("ERROR %t %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE  %t %s", $realtime, message);
  endfunction

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // clocks
  real core_period = 11.111;
  real rx_period = 50.0;
  real tx_period = 50.0;
  real hclk_period = 20.0;
  real pt_period = 25.0;
  real core_phase = 0.0;
  real rx_phase = 0.0;
  real tx_phase = 0.0;
  real hclk_phase = 0.0;
  real pt_phase = 0.0;
  bit  clocks_on = 0;
  bit  tx_hold = 0;
  real tx_stretch = 0.0;

  initial begin
    wait (clocks_on);
    #(core_phase);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    wait (clocks_on);
    #(rx_phase);
    forever begin
      #(rx_period / 2.0);
      clk_rx = ~clk_rx;
    end
  end

  initial begin
    wait (clocks_on);
    #(tx_phase);
    forever begin
      #(tx_period / 2.0);
      if (!tx_hold || clk_tx)
        clk_tx = ~clk_tx;

      // a stretched low phase moves clk_tx against the other clocks
      if (!clk_tx && tx_stretch > 0.0) begin
        #(tx_stretch);
        tx_stretch = 0.0;
      end
    end
  end

  initial begin
    wait (clocks_on);
    #(hclk_phase);
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  initial begin
    wait (clocks_on);
    #(pt_phase);
    forever begin
      #(pt_period / 2.0);
      clk_pt = ~clk_pt;
    end
  end

  // sample source
  // While a core restart is awaited, every marker starts the stream file again,
  // so the marker that the core aligns to is frame 0 of the expected outputs.
  int      source_stream = STREAM_TONES;
  int      source_frames = STREAM_FRAMES;
  int      source_frame = 5;
  int      source_index = 100;
  bit      source_on = 0;
  bit      hold_frame0 = 1;
  int      gap_cycles = 0;
  bit      wrong_beam = 0;
  bit      stray_marker = 0;
  bit      drop_marker = 0;
  realtime frame0_time = 0;
  int      gap_frame = 0;
  int      gap_index = 0;
  bit      in_gap = 0;
  int      gap_position = 0;

  always @(posedge clk_rx) begin
    if (!source_on || gap_cycles > 0) begin
      rx_valid <= 0;
      rx_data <= 0;
      rx_beam <= 0;
      rx_frame <= 0;

      // input index, counted from the alignment marker, of the first sample held back
      if (gap_cycles > 0 && !in_gap)
        gap_position = source_frame * FRAME + source_index;
      in_gap = gap_cycles > 0;
      if (gap_cycles > 0)
        gap_cycles--;
    end else begin
      logic marker;
      logic [1:0] beam;

      in_gap = 0;

      if (source_index == 0 && hold_frame0)
        source_frame = 0;
      if (source_index == 0 && source_frame == 0)
        frame0_time = $realtime;

      marker = source_index == 0;
      if (marker && drop_marker) begin
        marker = 0;
        drop_marker = 0;
      end else if (!marker && stray_marker) begin
        marker = 1;
        stray_marker = 0;
      end
      beam = 2'(source_index % 4);
      if (wrong_beam) begin
        beam = beam + 2'd2;
        wrong_beam = 0;
      end

      rx_valid <= 1;
      rx_data <= stream_word(source_stream, source_frame * FRAME + source_index);
      rx_beam <= beam;
      rx_frame <= marker;

      source_index++;
      if (source_index == FRAME) begin
        source_index = 0;
        source_frame = (source_frame + 1) % source_frames;
      end
    end
  end

  // output monitor
  bit      monitor_on = 0;
  bit      monitor_data = 1;
  bit      tx_running = 0;
  int      tx_slot = 0;
  int      tx_set = SET_WORK;
  int      tx_first = 0;
  int      tx_last_frame = -1;
  bit      restart_pending = 0;
  int      restart_set = SET_WORK;
  bit      stop_allowed = 0;
  bit      slip_allowed = 0;
  int      tx_starts = 0;
  int      tx_stops = 0;
  int      tx_frames = 0;
  longint  tx_checked = 0;
  longint  tx_valid_count = 0;
  int      stop_beam = 0;
  int      stop_sample = 0;
  int      slip_rule = SLIP_NONE;
  int      lost_pairs [4] = '{0, 0, 0, 0};
  int      restart_frame = -1;
  bit      restart_either = 0;
  realtime frame_start_time [$];
  longint  frame_start_count [$];

  function automatic void tx_sample(int beam, int sample, logic [1:0] beam_seen, logic frame_seen,
                                    logic [23:0] data_seen);
    logic frame_due;

    frame_due = beam == 0 && sample % 64 == 0;
    if (beam_seen != 2'(beam))
      fail($sformatf("tx_beam %0d in the slot of beam %0d", beam_seen, beam));
    if (frame_seen != frame_due)
      fail($sformatf("tx_frame %0d on beam %0d sample %0d", frame_seen, beam, sample));
    if (frame_due) begin
      tx_frames++;
      frame_start_time.push_back($realtime);
      frame_start_count.push_back(tx_valid_count);
    end
    if (beam == 0)
      tx_last_frame = sample / 64;
    if (monitor_data) begin
      int early;

      // a pair lost to a full FIFO moves the rest of that beam's frame two samples early
      early = sample + 2 * lost_pairs[beam];
      if (early >= 64 * set_frames(tx_set)) begin
        fail($sformatf("beam %0d sample %0d lies past the expected data", beam, early));
      end else if (data_seen != expected_word(tx_set, 4 * early + beam)) begin
        int lost;

        lost = 0;
        if (slip_rule == SLIP_LOST) begin
          for (int pairs = lost_pairs[beam] + 1; pairs <= 16; pairs++) begin
            if (lost == 0 && sample + 2 * pairs < 64 * set_frames(tx_set)
                && data_seen == expected_word(tx_set, 4 * (sample + 2 * pairs) + beam))
              lost = pairs;
          end
        end
        if (lost > 0) begin
          note($sformatf("beam %0d sends sample %0d in the place of sample %0d, %0d pairs lost", beam,
                         sample + 2 * lost, sample, lost));
          lost_pairs[beam] = lost;
          tx_checked++;
        end else begin
          fail($sformatf("beam %0d sample %0d (frame %0d) is %06h, expected %06h", beam, early, early / 64,
                         data_seen, expected_word(tx_set, 4 * early + beam)));
        end
      end else begin
        tx_checked++;
      end
    end
  endfunction

  // first output frame after a slip
  // Beam 0's FIFO runs empty once after the slip, and the next frame-start entry to arrive is taken.
  // Beam 0's block 4F is complete with input sample 256F + 60, and beam 0 sends its sample R in
  // round R ahead of the other beams.
  function automatic void slip_restart(int beam, int sample);
    int round;
    int frame;

    round = sample + 4 * beam;
    restart_either = 0;
    case (slip_rule)
      SLIP_GAP: begin
        // the FIFOs run empty during the gap, so the first frame whose start block was held back follows
        restart_frame = (gap_position - 60 + FRAME - 1) / FRAME;
      end
      SLIP_EMPTY: begin
        if (beam == 0) begin
          // beam 0's FIFO is empty, so its next frame start arrives after the slip
          restart_frame = (sample + 63) / 64;
        end else begin
          // beam 0's next frame start may already be queued behind the few pairs it holds
          restart_frame = round / 64 + 1;
          restart_either = 1;
        end
      end
      default: begin
        if (beam == 0 && sample % 64 != 0) begin
          // the head entry carries the frame start early, so that start is queued and discarded
          restart_frame = sample / 64 + 2;
        end else if (beam == 0) begin
          // the frame-start pair itself was lost, and the next start lies a frame beyond the FIFO
          restart_frame = sample / 64 + 1;
        end else begin
          // a full beam-0 FIFO holds its next 32 samples, with any frame start among them
          frame = round / 64 + 1;
          restart_frame = 64 * frame <= round + 32 ? frame + 1 : frame;
        end
      end
    endcase
    if (restart_either)
      note($sformatf("slip at beam %0d sample %0d, restart due at output frame %0d or %0d", beam, sample,
                     restart_frame, restart_frame + 1));
    else
      note($sformatf("slip at beam %0d sample %0d, restart due at output frame %0d", beam, sample, restart_frame));
  endfunction

  function automatic void tx_start(logic [1:0] beam_seen, logic frame_seen, logic [23:0] data_seen);
    int first;

    if (beam_seen != 0 || !frame_seen) begin
      fail($sformatf("transmission starts on beam %0d with tx_frame %0d", beam_seen, frame_seen));
      return;
    end
    if (restart_pending) begin
      first = 0;
      tx_set = restart_set;
      restart_pending = 0;
      monitor_data = 1;
    end else if (monitor_data && restart_frame >= 0) begin
      first = restart_frame;
      if (restart_either && first + 1 < set_frames(tx_set) && expected_word(tx_set, 256 * (first + 1)) == data_seen)
        first++;
      if (first >= set_frames(tx_set) || expected_word(tx_set, 256 * first) != data_seen)
        fail($sformatf("transmission restarts with %06h, not output frame %0d (%0d allowed next)", data_seen,
                       restart_frame, restart_either));
      restart_frame = -1;
      restart_either = 0;
    end else if (monitor_data) begin
      first = -1;
      for (int frame = tx_last_frame + 1; frame <= tx_last_frame + 2; frame++) begin
        if (first < 0 && frame < set_frames(tx_set) && expected_word(tx_set, 256 * frame) == data_seen)
          first = frame;
      end
      if (first < 0) begin
        fail($sformatf("transmission restarts with %06h, not frame %0d or %0d", data_seen, tx_last_frame + 1,
                       tx_last_frame + 2));
        first = tx_last_frame + 1;
      end
    end else begin
      first = 0;
    end
    note($sformatf("transmission starts at output frame %0d", first));
    lost_pairs = '{0, 0, 0, 0};
    tx_running = 1;
    tx_first = first;
    tx_starts++;
    tx_sample(0, 64 * first, beam_seen, frame_seen, data_seen);
    tx_slot = 1;
  endfunction

  always @(posedge clk_tx) begin
    logic valid;
    logic frame;
    logic [1:0] beam;
    logic [23:0] data;

    valid = tx_valid;
    frame = tx_frame;
    beam = tx_beam;
    data = tx_data;
    if (monitor_on) begin
      if (!valid && (data != 0 || beam != 0 || frame))
        fail($sformatf("tx outputs %06h beam %0d frame %0d while tx_valid is low", data, beam, frame));
      if (tx_running) begin
        int slot_beam;
        int round;
        int sample;

        slot_beam = tx_slot % 4;
        round = tx_slot / 4;
        sample = 64 * tx_first + round - 4 * slot_beam;
        if (round >= 4 * slot_beam && !valid) begin
          if (!stop_allowed && !slip_allowed)
            fail($sformatf("transmission stops at beam %0d sample %0d", slot_beam, sample));
          note($sformatf("transmission stops at beam %0d sample %0d", slot_beam, sample));
          tx_running = 0;
          tx_stops++;
          stop_beam = slot_beam;
          stop_sample = sample;
          if (slip_rule != SLIP_NONE)
            slip_restart(slot_beam, sample);
        end else begin
          if (round < 4 * slot_beam && valid)
            fail($sformatf("beam %0d sends in round %0d before its start", slot_beam, round));
          else if (valid)
            tx_sample(slot_beam, sample, beam, frame, data);
          tx_slot++;
        end
      end else if (valid) begin
        tx_start(beam, frame, data);
      end
      if (valid)
        tx_valid_count++;
    end
  end

  // pass-through reference, two stages behind a two-stage reset synchronizer
  bit          pt_on = 0;
  logic [72:0] pt_stage1 = 0;
  logic [72:0] pt_stage2 = 0;
  logic [1:0]  pt_sync = 0;
  realtime     pt_reset_time = 0;
  realtime     pt_edge_time = 0;
  longint      pt_checked = 0;

  // the reset is asserted asynchronously, so its time is kept for the next edge
  always @(negedge rst_pt_n)
    pt_reset_time = $realtime;

  always @(posedge clk_pt) begin
    logic [72:0] seen;

    seen = {pt_out_valid, pt_out_data};
    if (pt_reset_time > pt_edge_time || !rst_pt_n) begin
      pt_sync = 0;
      pt_stage1 = 0;
      pt_stage2 = 0;
    end
    if (pt_on) begin
      if (seen != pt_stage2)
        fail($sformatf("pass-through out %0d/%018h, expected %0d/%018h", seen[72], seen[71:0], pt_stage2[72],
                       pt_stage2[71:0]));
      else
        pt_checked++;
    end
    if (rst_pt_n) begin
      if (pt_sync[1]) begin
        pt_stage2 = pt_stage1;
        pt_stage1 = {pt_in_valid, pt_in_data};
      end
      pt_sync = {pt_sync[0], 1'b1};
    end
    pt_edge_time = $realtime;
    pt_in_valid <= random32() % 4 != 0;
    pt_in_data <= 72'({random32(), random32(), random32()});
  end

  // AHB-Lite master and interconnect
  typedef struct {
    int          id;
    bit          write;
    bit          foreign;
    int          waits;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    int          idle;
  } transfer_t;

  localparam int RESULTS = 1024;

  transfer_t   ahb_queue [$];
  transfer_t   address_phase;
  transfer_t   data_phase;
  bit          address_valid = 0;
  bit          data_valid = 0;
  int          next_id = 0;
  int          result_id [RESULTS];
  logic [31:0] result_data [RESULTS];
  bit          result_error [RESULTS];
  bit          result_aborted [RESULTS];
  int          result_waits [RESULTS];
  int          data_waits = 0;
  bit          error_first = 0;
  bit          foreign_phase = 0;
  int          foreign_wait = 0;
  int          hreset_cycles = 0;
  // a transfer armed during hresetn is presented from the first edge after it
  bit          ahb_prearm = 0;
  bit          idle_driven = 0;
  bit          idle_data = 0;
  int          ahb_done = 0;
  int          ahb_refused = 0;
  int          ahb_waits = 0;

  assign ahb_ready = foreign_phase ? foreign_wait == 0 : ahb_readyout;

  initial begin
    for (int slot = 0; slot < RESULTS; slot++)
      result_id[slot] = -1;
  end

  function automatic void bus_finish(transfer_t transfer, bit error, logic [31:0] data, bit aborted);
    int slot;

    slot = transfer.id % RESULTS;
    result_data[slot] = data;
    result_error[slot] = error;
    result_aborted[slot] = aborted;
    result_waits[slot] = data_waits;
    result_id[slot] = transfer.id;
    if (!aborted) begin
      ahb_done++;
      if (error)
        ahb_refused++;
    end
  endfunction

  always @(posedge hclk) begin
    logic ready;
    int unsigned choice;

    ready = ahb_ready;
    if (!hresetn) begin
      if (data_valid)
        bus_finish(data_phase, 0, 0, 1);
      if (address_valid && !ahb_prearm) begin
        bus_finish(address_phase, 0, 0, 1);
        address_valid = 0;
      end
      data_valid = 0;
      error_first = 0;
      hreset_cycles = 0;
      idle_data = 0;
      foreign_phase <= 0;
      foreign_wait <= 0;
    end else begin
      if (hreset_cycles < 1000)
        hreset_cycles++;
      if (idle_data && !data_valid && hreset_cycles > 4 && (!ahb_readyout || ahb_resp))
        fail($sformatf("response %0d/%0d to an idle transfer", ahb_readyout, ahb_resp));
      idle_data = idle_driven && ready;
      if (data_valid && data_phase.foreign) begin
        if (ready) begin
          bus_finish(data_phase, 0, 0, 0);
          data_valid = 0;
        end else begin
          foreign_wait <= foreign_wait - 1;
        end
      end else if (data_valid) begin
        if (ready) begin
          if (ahb_resp && !error_first)
            fail($sformatf("one-cycle ERROR response at %03h", data_phase.address));
          if (!ahb_resp && error_first)
            fail($sformatf("ERROR response at %03h ends with OKAY", data_phase.address));
          bus_finish(data_phase, ahb_resp, ahb_rdata, 0);
          data_valid = 0;
          error_first = 0;
        end else if (ahb_resp) begin
          if (error_first)
            fail($sformatf("first ERROR cycle at %03h repeats", data_phase.address));
          error_first = 1;
        end else begin
          if (error_first)
            fail($sformatf("ERROR response at %03h is withdrawn", data_phase.address));
          if (hreset_cycles > 4)
            fail($sformatf("wait state at %03h", data_phase.address));
          ahb_waits++;
          data_waits++;
        end
      end
      if (address_valid && ready) begin
        data_phase = address_phase;
        data_valid = 1;
        data_waits = 0;
        address_valid = 0;
        foreign_phase <= data_phase.foreign;
        foreign_wait <= data_phase.foreign ? data_phase.waits : 0;
      end else if (ready) begin
        foreign_phase <= 0;
        foreign_wait <= 0;
      end
    end

    if (!address_valid && ahb_queue.size() > 0 && (hresetn || ahb_prearm)) begin
      if (ahb_queue[0].idle > 0) begin
        ahb_queue[0].idle = ahb_queue[0].idle - 1;
      end else begin
        address_phase = ahb_queue.pop_front();
        address_valid = 1;
      end
    end

    choice = random32();
    idle_driven = 0;
    if (address_valid) begin
      ahb_sel <= !address_phase.foreign;
      ahb_trans <= choice[0] ? 2'b11 : 2'b10;
      ahb_addr <= address_phase.address | 12'(choice[2:1]);
      ahb_write <= address_phase.write;
      ahb_size <= address_phase.size;
      ahb_burst <= choice[5:3];
      ahb_prot <= choice[9:6];
      ahb_mastlock <= choice[10];
    end else begin
      ahb_sel <= choice[0];
      ahb_trans <= {1'b0, choice[1]};
      ahb_addr <= {2'b00, choice[11:2]};
      ahb_write <= choice[12];
      ahb_size <= choice[15:13];
      ahb_burst <= 0;
      ahb_prot <= 0;
      ahb_mastlock <= 0;
      idle_driven = choice[0] && hresetn;
    end
    if (data_valid && data_phase.write)
      ahb_wdata <= data_phase.data;
    else
      ahb_wdata <= random32();
  end

  task automatic bus_submit(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output int id, input int idle = 0);
    transfer_t transfer;

    transfer.id = next_id;
    transfer.write = write;
    transfer.foreign = 0;
    transfer.waits = 0;
    transfer.address = address;
    transfer.data = data;
    transfer.size = random32() % 3 == 0 ? 3'(random32() % 3) : 3'd2;
    transfer.idle = idle;
    next_id++;
    ahb_queue.push_back(transfer);
    id = transfer.id;
  endtask

  task automatic bus_submit_foreign(input bit write, input logic [11:0] address, input logic [31:0] data,
                                    input int waits, output int id);
    transfer_t transfer;

    transfer.id = next_id;
    transfer.write = write;
    transfer.foreign = 1;
    transfer.waits = waits;
    transfer.address = address;
    transfer.data = data;
    transfer.size = 3'd2;
    transfer.idle = 0;
    next_id++;
    ahb_queue.push_back(transfer);
    id = transfer.id;
  endtask

  task automatic bus_collect(input int id, output logic [31:0] data, output bit error, output bit aborted);
    int slot;
    int cycles;

    slot = id % RESULTS;
    cycles = 0;
    while (result_id[slot] != id) begin
      @(posedge hclk);
      cycles++;
      if (cycles == 5000) begin
        fail($sformatf("AHB transfer %0d gets no response", id));
        data = 0;
        error = 1;
        aborted = 1;
        return;
      end
    end
    data = result_data[slot];
    error = result_error[slot];
    aborted = result_aborted[slot];
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data, input bit refused = 0);
    int id;
    logic [31:0] unused;
    bit error;
    bit aborted;

    bus_submit(1, address, data, id);
    bus_collect(id, unused, error, aborted);
    if (!aborted && error != refused)
      fail($sformatf("write %08h to %03h answered %s", data, address, error ? "ERROR" : "OKAY"));
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    int id;
    bit error;
    bit aborted;

    bus_submit(0, address, 0, id);
    bus_collect(id, data, error, aborted);
    if (!aborted && error)
      fail($sformatf("read of %03h answered ERROR", address));
  endtask

  task automatic bus_expect(input logic [11:0] address, input logic [31:0] value, input string what,
                            input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;

    bus_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s reads %08h, expected %08h (mask %08h)", what, data, value, mask));
  endtask

  task automatic load_coefficients(input int coefs, input bit refused = 0);
    int first;
    int id;
    logic [31:0] unused;
    bit error;
    bit aborted;

    first = next_id;
    for (int n = 0; n < 128; n++)
      bus_submit(1, COEF + 12'(4 * n), {{16{coefficient(coefs, n)[15]}}, coefficient(coefs, n)}, id);
    for (int n = 0; n < 128; n++) begin
      bus_collect(first + n, unused, error, aborted);
      if (!aborted && error != refused)
        fail($sformatf("coefficient write %0d answered %s", n, error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic load_table(input int table_set, input bit refused = 0);
    int first;
    int id;
    logic [31:0] unused;
    bit error;
    bit aborted;

    first = next_id;
    for (int entry = 0; entry < 128; entry++)
      bus_submit(1, TABLE + 12'(4 * entry), {24'(random32()), table_word(table_set, entry)}, id);
    for (int entry = 0; entry < 128; entry++) begin
      bus_collect(first + entry, unused, error, aborted);
      if (!aborted && error != refused)
        fail($sformatf("table write %0d answered %s", entry, error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic check_coefficients(input int coefs, input string what);
    int first;
    int id;
    logic [31:0] data;
    bit error;
    bit aborted;

    first = next_id;
    for (int n = 0; n < 128; n++)
      bus_submit(0, COEF + 12'(4 * n), 0, id);
    for (int n = 0; n < 128; n++) begin
      bus_collect(first + n, data, error, aborted);
      if (!aborted && data != {16'h0, coefficient(coefs, n)})
        fail($sformatf("%s: COEF[%0d] reads %08h, expected %04h", what, n, data, coefficient(coefs, n)));
    end
  endtask

  task automatic check_table(input int table_set, input string what);
    int first;
    int id;
    logic [31:0] data;
    bit error;
    bit aborted;

    first = next_id;
    for (int entry = 0; entry < 128; entry++)
      bus_submit(0, TABLE + 12'(4 * entry), 0, id);
    for (int entry = 0; entry < 128; entry++) begin
      bus_collect(first + entry, data, error, aborted);
      if (!aborted && data != {24'h0, table_word(table_set, entry)})
        fail($sformatf("%s: TABLE[%0d] reads %08h, expected %02h", what, entry, data, table_word(table_set, entry)));
    end
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic read_status(output logic [31:0] status);
    bus_read(STATUS, status);
  endtask

  task automatic wait_status(input int position, input bit value, input real limit_ns, input string what);
    logic [31:0] status;
    realtime deadline;

    deadline = $realtime + limit_ns;
    forever begin
      read_status(status);
      if (status[position] == value)
        return;
      if ($realtime > deadline) begin
        fail($sformatf("%s: STATUS stays %08h", what, status));
        return;
      end
      hclk_cycles(2);
    end
  endtask

  // core restarts
  task automatic expect_restart(input int set);
    restart_set = set;
    restart_pending = 1;
    stop_allowed = 1;
  endtask

  // The core reset lasts 32 free-running core cycles after its last source ends, and the core
  // leaves it soon after, so a gate that stays closed shows here.
  task automatic check_release_time(input realtime released, input string what);
    realtime delay;

    delay = $realtime - released;
    if (delay < 32.0 * core_period || delay > 1200.0)
      fail($sformatf("%s: CORE_RESET reads 0 %0.0f ns after the last reset source ends", what, delay));
  endtask

  task automatic wait_core_release(input realtime released, input string what);
    wait_status(CORE_RESET, 0, 3000.0, $sformatf("%s: core reset release", what));
    check_release_time(released, what);
  endtask

  // waits for beam 0's next frame start on the output, then the given time
  task automatic wait_output_frame(input real offset_ns);
    int frames;
    realtime deadline;

    frames = tx_frames;
    deadline = $realtime + 30000.0;
    while (tx_frames == frames && $realtime < deadline)
      @(posedge clk_tx);
    if (tx_frames == frames)
      fail("no output frame starts");
    else
      #(frame_start_time[$] + offset_ns - $realtime);
  endtask

  task automatic aligned_now();
    realtime lag;

    lag = $realtime - frame0_time;
    hold_frame0 = 0;
    if (lag > 4000.0)
      fail($sformatf("ALIGNED rises %0.0f ns after the frame 0 marker", lag));
  endtask

  task automatic wait_aligned();
    hold_frame0 = 1;
    wait_status(ALIGNED, 0, 5000.0, "alignment lost after a core reset");
    wait_status(ALIGNED, 1, 40000.0, "no alignment");
    aligned_now();
  endtask

  // From the moment CORE_RESET reads 0 until the table copy is acknowledged, shadow writes are
  // refused and change nothing. Each write here would change the output if it were taken.
  task automatic shadow_window(input int table_set, input string what, input realtime released = 0);
    logic [31:0] status;
    logic [7:0] value;
    int id;
    int entry;
    int refused;
    logic [31:0] unused;
    bit error;
    bit aborted;

    hold_frame0 = 1;
    wait_status(CORE_RESET, 1, 2000.0, $sformatf("%s: core reset", what));
    wait_status(CORE_RESET, 0, 5000.0, $sformatf("%s: core reset release", what));
    if (released > 0)
      check_release_time(released, what);
    refused = 0;
    forever begin
      entry = random_range(0, 127);
      value = 8'h80 | 8'(random32() % 128);
      if (value == table_word(table_set, entry))
        value ^= 8'h01;
      bus_submit(1, TABLE + 12'(4 * entry), {24'h0, value}, id);
      bus_collect(id, unused, error, aborted);
      read_status(status);
      if (status[SWAP_PENDING]) begin
        if (!error)
          fail($sformatf("%s: shadow write to TABLE[%0d] accepted while the table copy is pending", what, entry));
        refused++;
      end else begin
        // the copy came between the write and the read, so a write taken after it is put back
        if (!error)
          bus_write(TABLE + 12'(4 * entry), {24'h0, table_word(table_set, entry)});
        break;
      end
      if (status[CORE_RESET])
        fail($sformatf("%s: STATUS %08h shows the core in reset again", what, status));
      hclk_cycles(random_range(0, 30));
    end
    note($sformatf("%s: %0d shadow writes refused before the table copy", what, refused));
    if (refused == 0)
      fail($sformatf("%s: no shadow write fell between the core reset release and the table copy", what));
    if (!status[ALIGNED])
      wait_status(ALIGNED, 1, 1000.0, $sformatf("%s: alignment after the table copy", what));
    aligned_now();
    check_table(table_set, what);
  endtask

  // After the write that ends a stop, CORE_RESET falls before STOP_ACK, and coefficient writes are
  // refused throughout.
  task automatic watch_release(input int coefs, input string what);
    logic [31:0] status;
    realtime deadline;
    int index;

    deadline = $realtime + 5000.0;
    forever begin
      read_status(status);
      if (!status[STOP_ACK] && status[CORE_RESET])
        fail($sformatf("%s: STOP_ACK falls while CORE_RESET is still set (STATUS %08h)", what, status));
      if (!status[STOP_ACK] && !status[CORE_RESET])
        break;
      if ($realtime > deadline) begin
        fail($sformatf("%s: STATUS stays %08h after the stop release", what, status));
        break;
      end
      index = random_range(0, 127);
      bus_write(COEF + 12'(4 * index), {16'h0, ~coefficient(coefs, index)}, 1);
    end
    index = random_range(0, 127);
    bus_write(COEF + 12'(4 * index), {16'h0, ~coefficient(coefs, index)}, 1);
  endtask

  task automatic wait_restart();
    realtime deadline;

    deadline = $realtime + 30000.0;
    while (restart_pending && $realtime < deadline)
      @(posedge clk_tx);
    if (restart_pending)
      fail("transmission does not restart");
    stop_allowed = 0;
  endtask

  task automatic wait_frames(input int count);
    int target;
    realtime deadline;

    target = tx_frames + count;
    deadline = $realtime + 13000.0 * count + 20000.0;
    while (tx_frames < target && $realtime < deadline)
      @(posedge clk_tx);
    if (tx_frames < target)
      fail($sformatf("only %0d of %0d output frames arrive", count - (target - tx_frames), count));
  endtask

  task automatic wait_index(input int index);
    realtime deadline;

    deadline = $realtime + 13000.0;
    while (source_index != index && $realtime < deadline)
      @(posedge clk_rx);
    if (source_index != index)
      fail($sformatf("source never reaches sample %0d", index));
  endtask

  task automatic wait_source(input int frame, input int index);
    realtime deadline;

    deadline = $realtime + 13000.0 * STREAM_FRAMES;
    while (!(source_frame == frame && source_index == index) && $realtime < deadline)
      @(posedge clk_rx);
    if ($realtime >= deadline)
      fail($sformatf("source never reaches frame %0d sample %0d", frame, index));
  endtask

  // A transfer presented during hresetn starts in the first cycle after the release, which comes in
  // step with hclk. It is held in its data phase while the internal reset lasts, two more cycles,
  // and then completes as usual.
  task automatic first_cycle_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                    input bit refused, input string what, output logic [31:0] read_data);
    int id;
    bit error;
    bit aborted;
    int slot;

    hresetn = 0;
    #(150.0);
    ahb_prearm = 1;
    bus_submit(write, address, data, id);
    #(150.0);
    @(posedge hclk);
    #(0.3 * hclk_period);
    hresetn = 1;
    bus_collect(id, read_data, error, aborted);
    ahb_prearm = 0;
    slot = id % RESULTS;
    if (aborted)
      fail($sformatf("%s: transfer in the first cycle after hresetn is lost", what));
    else if (error != refused)
      fail($sformatf("%s: transfer in the first cycle after hresetn answered %s", what, error ? "ERROR" : "OKAY"));
    else if (result_waits[slot] < 1 || result_waits[slot] > 2)
      fail($sformatf("%s: transfer in the first cycle after hresetn held for %0d cycles, expected 1..2", what,
                     result_waits[slot]));
    else
      note($sformatf("%s in the first cycle after hresetn: held %0d cycles, then %s", what, result_waits[slot],
                     error ? "ERROR" : "OKAY"));
  endtask

  task automatic pulse(input int which, input real width_ns);
    case (which)
      0: rst_core_n = 0;
      1: rst_rx_n = 0;
      2: rst_tx_n = 0;
      3: hresetn = 0;
      4: rst_pt_n = 0;
      default: begin
        rst_core_n = 0;
        rst_rx_n = 0;
        rst_tx_n = 0;
        hresetn = 0;
        rst_pt_n = 0;
      end
    endcase
    #(width_ns);
    rst_core_n = 1;
    rst_rx_n = 1;
    rst_tx_n = 1;
    hresetn = 1;
    rst_pt_n = 1;
  endtask

  function automatic string reset_name(int which);
    case (which)
      0: return "rst_core_n";
      1: return "rst_rx_n";
      2: return "rst_tx_n";
      3: return "hresetn";
      4: return "rst_pt_n";
      default: return "every reset";
    endcase
  endfunction

  task automatic release_core(input int set);
    expect_restart(set);
    wait_index(FRAME - 80);
    #(1.7);
    rst_core_n = 1;
    wait_aligned();
    wait_restart();
  endtask

  task automatic expect_errors(input logic [31:0] value, input logic [31:0] allowed, input string what);
    logic [31:0] flags;

    bus_read(ERROR, flags);
    if ((flags & ~allowed) != value)
      fail($sformatf("%s: ERROR reads %08h, expected %08h", what, flags, value));
    bus_write(ERROR, flags);
    bus_expect(ERROR, 0, $sformatf("%s: ERROR after clearing", what));
  endtask

  // high-water marks at the nominal rate
  // An input word arrives every 4.5 core cycles and is taken at once, and no sample waits for its
  // delay-line position. The transmit start leaves beam 0 eight pairs when it first sends, four
  // of them are gone when its next block arrives 64 clk_tx cycles after the first, and the other
  // beams keep the same lag within a cycle, so every FIFO runs between 4 and 12 pairs. One pair
  // either way is allowed for the crossings.
  localparam int NOMINAL_RX_HIGH = 1;
  localparam int NOMINAL_HOLD_HIGH = 0;
  localparam int NOMINAL_TX_HIGH = 12;
  localparam int NOMINAL_TX_LOW = 4;

  int levels_rx_high = 0;
  int levels_hold_high = 0;
  int levels_tx_high = 0;
  int levels_tx_low = 0;

  task automatic read_levels(input string what);
    logic [31:0] levels;

    bus_read(LEVELS, levels);
    levels_rx_high = int'(levels[4:0]);
    levels_hold_high = int'(levels[10:8]);
    levels_tx_high = int'(levels[20:16]);
    levels_tx_low = int'(levels[28:24]);
    note($sformatf("%s: LEVELS %08h, receive %0d, hold %0d, transmit %0d..%0d", what, levels, levels_rx_high,
                   levels_hold_high, levels_tx_low, levels_tx_high));
    if ((levels & 32'he0e0_f8e0) != 0)
      fail($sformatf("%s: LEVELS sets unused bits: %08h", what, levels));
    if (levels_rx_high > 16 || levels_tx_high > 16 || levels_tx_low > 16)
      fail($sformatf("%s: LEVELS %08h counts beyond a FIFO's depth", what, levels));
  endtask

  function automatic void check_level(string what, string name, int value, int low, int high);
    if (value < low || value > high)
      fail($sformatf("%s: %s is %0d, expected %0d..%0d", what, name, value, low, high));
  endfunction

  task automatic check_nominal_levels(input string what);
    read_levels(what);
    check_level(what, "RX_HIGH", levels_rx_high, NOMINAL_RX_HIGH, NOMINAL_RX_HIGH);
    check_level(what, "HOLD_HIGH", levels_hold_high, NOMINAL_HOLD_HIGH, NOMINAL_HOLD_HIGH);
    check_level(what, "TX_HIGH", levels_tx_high, NOMINAL_TX_HIGH, NOMINAL_TX_HIGH + 1);
    check_level(what, "TX_LOW", levels_tx_low, NOMINAL_TX_LOW - 1, NOMINAL_TX_LOW);
  endtask

  function automatic void sustained_rate(int first, int last);
    int a;
    int b;
    real rate;

    a = frame_start_time.size() - 1 - (last - first);
    b = frame_start_time.size() - 1;
    if (a < 0) begin
      fail("too few output frames for the rate measurement");
      return;
    end
    rate = real'(frame_start_count[b] - frame_start_count[a]) * 1000.0 / (frame_start_time[b] - frame_start_time[a]);
    $display("FIGURE sustained_msps %0.3f", rate);
    if (rate < 19.98)
      fail($sformatf("sustained rate %0.3f MS/s below 19.98", rate));
  endfunction

  // runs
  function automatic real run_limit_us(string name);
    case (name)
      "workload", "levels", "swap", "stop", "ahb", "resets", "gap", "full", "error_flags", "malformed", "hreset":
        return 1500.0;
      default: return 30000.0;
    endcase
  endfunction

  task automatic bring_up(input int stream);
    source_stream = stream;
    source_frames = stream == STREAM_FULL ? FULL_FRAMES : STREAM_FRAMES;
    source_on = 1;
    #(300.0);
    pt_on = 1;
    #(300.0);
    rst_pt_n = 1;
    #(7.1);
    rst_tx_n = 1;
    #(11.3);
    rst_rx_n = 1;
    #(5.9);
    hresetn = 1;
    #(200.0);
    monitor_on = 1;
    hclk_cycles(4);
  endtask

  task automatic start_up(input int stream, input int coefs, input int table_set, input int set);
    bring_up(stream);
    bus_expect(ID, ID_VALUE, "ID");
    load_coefficients(coefs);
    load_table(table_set);
    release_core(set);
  endtask

  function automatic int next_frame();
    return (source_frame + 1) % source_frames;
  endfunction

  task automatic wait_starts(input int count, input real limit_ns, input string what);
    realtime deadline;

    deadline = $realtime + limit_ns;
    while (tx_starts < count && $realtime < deadline)
      @(posedge clk_tx);
    if (tx_starts < count)
      fail($sformatf("%s: transmission does not restart", what));
  endtask

  task automatic wait_stops(input int count, input real limit_ns, input string what);
    realtime deadline;

    deadline = $realtime + limit_ns;
    while (tx_stops < count && $realtime < deadline)
      @(posedge clk_tx);
    if (tx_stops < count)
      fail($sformatf("%s: transmission does not stop", what));
  endtask

  task automatic stop_core();
    bus_write(CTRL, 1);
    wait_status(STOP_ACK, 1, 3000.0, "STOP_ACK");
  endtask

  task automatic core_event(input int kind, input int set);
    case (kind)
      0: begin
        stop_core();
        hclk_cycles(random_range(1, 200));
        bus_write(CTRL, 0);
      end
      1: begin
        bus_write(CTRL, 2);
        hclk_cycles(random_range(10, 200));
        bus_write(CTRL, 0);
      end
      2: pulse(0, real'(random_range(250, 1200)) + 0.37);
      3: pulse(1, real'(random_range(250, 1200)) + 0.37);
      default: begin
        stop_core();
        load_coefficients(set == SET_STOP ? COEF_B : COEF_A);
        load_table(set == SET_STOP ? TABLE_CROSSED : TABLE_PERMUTED);
        bus_write(CTRL, 0);
      end
    endcase
  endtask

  task automatic run_workload();
    minimum_checked = 8 * FRAME;
    start_up(STREAM_TONES, COEF_A, TABLE_PERMUTED, SET_WORK);
    bus_expect(STATUS, 32'h8, "STATUS while running");
    wait_frames(9);
    sustained_rate(1, 9);
    check_nominal_levels("workload");
    $display("FIGURE rx_fifo_high %0d", levels_rx_high);
    $display("FIGURE hold_queue_high %0d", levels_hold_high);
    $display("FIGURE tx_fifo_high %0d", levels_tx_high);
    $display("FIGURE tx_fifo_low %0d", levels_tx_low);
    expect_errors(0, 0, "workload");
  endtask

  // a burst of input at the given period, then as many slow cycles, so that the input keeps its
  // phase against clk_tx
  task automatic rx_burst(input real period, input int cycles);
    rx_period = period;
    repeat (cycles) @(posedge clk_rx);
    rx_period = 100.0 - period;
    repeat (cycles) @(posedge clk_rx);
    rx_period = 50.0;
  endtask

  task automatic run_levels();
    minimum_checked = 8 * FRAME;
    start_up(STREAM_TONES, COEF_A, TABLE_PERMUTED, SET_WORK);
    wait_frames(3);
    check_nominal_levels("20 MS/s");
    expect_errors(0, 0, "20 MS/s");

    // bursts at twice the rate fill the hold queue without overflowing it, and every sample keeps its place
    for (int burst = 0; burst < 4; burst++) begin
      wait_index(40 + 50 * burst);
      rx_burst(25.0, 12);
    end
    wait_frames(1);
    read_levels("bursts");
    check_level("bursts", "HOLD_HIGH", levels_hold_high, 1, 3);
    expect_errors(0, 0, "bursts");

    // the core reset clears the marks
    restart_core(SET_WORK);
    wait_frames(3);
    check_nominal_levels("20 MS/s after a core reset");

    // input 11 % fast for 100 samples
    rx_burst(45.0, 100);
    wait_frames(1);
    read_levels("fast input");
    check_level("fast input", "HOLD_HIGH", levels_hold_high, 1, 3);
    wait_frames(1);
    expect_errors(0, 0, "levels");
  endtask

  task automatic run_swap();
    minimum_checked = 9 * FRAME;
    start_up(STREAM_TONES, COEF_A, TABLE_IDENTITY, SET_SWAP);
    bus_expect(STATUS, 32'h8, "STATUS after the table copy");
    load_table(TABLE_PERMUTED);
    wait_source(2, 100);
    bus_write(SWAP, 1);
    bus_expect(SWAP, 1, "SWAP after a request");
    wait_status(SWAP_PENDING, 0, 13000.0, "first swap");
    load_table(TABLE_IDENTITY);
    wait_source(5, 186);
    bus_write(SWAP, 1);
    wait_status(SWAP_PENDING, 0, 13000.0, "second swap");
    load_table(TABLE_PERMUTED);
    wait_source(7, 120);
    bus_write(SWAP, 32'hffff_ffff);
    wait_status(SWAP_PENDING, 0, 13000.0, "third swap");
    while (tx_last_frame < 10)
      @(posedge clk_tx);
    expect_errors(0, 0, "swap");
  endtask

  task automatic run_stop();
    int release_id;
    int write_id;
    logic [31:0] unused;
    bit error;
    bit aborted;

    minimum_checked = 4 * FRAME;
    start_up(STREAM_TONES, COEF_A, TABLE_PERMUTED, SET_WORK);
    wait_frames(1);
    load_table(TABLE_CROSSED);
    wait_index(77);

    // a swap requested just ahead of the stop is left pending across it
    expect_restart(SET_STOP);
    bus_submit(1, SWAP, 1, release_id);
    bus_submit(1, CTRL, 1, write_id);
    bus_collect(release_id, unused, error, aborted);
    bus_collect(write_id, unused, error, aborted);
    wait_status(STOP_ACK, 1, 3000.0, "STOP_ACK");
    bus_expect(STATUS, 32'h7, "STATUS while stopped");
    bus_expect(CTRL, 1, "CTRL while stopped");
    load_coefficients(COEF_B);
    load_table(TABLE_CROSSED);
    check_coefficients(COEF_B, "stopped");
    bus_write(SWAP, 1);
    bus_expect(SWAP, 1, "SWAP while stopped");
    bus_submit(1, CTRL, 0, release_id);
    bus_submit(1, COEF, {16'h0, coef_b[0] ^ 16'h0101}, write_id);
    bus_collect(release_id, unused, error, aborted);
    if (error)
      fail("stop release refused");
    bus_collect(write_id, unused, error, aborted);
    if (!error)
      fail("coefficient write right after the stop release accepted");
    bus_expect(COEF, {16'h0, coef_b[0]}, "COEF[0] after the refused write");
    shadow_window(TABLE_CROSSED, "stop release");
    wait_restart();
    bus_expect(STATUS, 32'h8, "STATUS after the restart");

    // a swap left over from before the stop would now copy this table
    load_table(TABLE_PERMUTED);
    wait_frames(3);
    expect_errors(0, 0, "stop");
  endtask

  task automatic run_ahb();
    int first;
    int second;
    logic [31:0] data;
    bit error;
    bit aborted;
    logic [11:0] reserved [8] = '{12'h418, 12'h41c, 12'h420, 12'h5fc, 12'h600, 12'h7fc, 12'h800, 12'hffc};

    minimum_checked = 3 * FRAME;
    bring_up(STREAM_TONES);
    hclk_cycles(8);

    // reset values
    bus_expect(ID, ID_VALUE, "ID");
    bus_expect(CTRL, 0, "CTRL after reset");
    bus_expect(ERROR, 0, "ERROR after reset");
    bus_expect(STATUS, 32'h6, "STATUS with the core in reset");
    bus_expect(SWAP, 1, "SWAP with the core in reset");
    bus_expect(LEVELS, 0, "LEVELS with the core in reset", 32'h001f_071f);

    // field widths and ignored address bits
    bus_write(COEF + 12'h014, 32'hffff_8001);
    bus_expect(COEF + 12'h014, 32'h0000_8001, "COEF[5]");
    bus_write(TABLE + 12'h01c, 32'hffff_ff83);
    bus_expect(TABLE + 12'h01c, 32'h0000_0083, "TABLE[7]");
    bus_write(COEF + 12'h00b, 32'h0000_1234);
    bus_expect(COEF + 12'h008, 32'h0000_1234, "COEF[2] written with address bits 1:0 set");
    bus_write(CTRL, 32'hffff_fffc);
    bus_expect(CTRL, 0, "CTRL after writing unused bits");

    // a transfer to the same word right behind a write sees the new value
    for (int n = 0; n < 4; n++) begin
      logic [11:0] address;

      address = n < 2 ? COEF + 12'(4 * random_range(0, 127)) : TABLE + 12'(4 * random_range(0, 127));
      bus_submit(1, address, n < 2 ? 32'h0000_3c3c + n : 32'h0000_00a5 + n, first);
      bus_submit(0, address, 0, second);
      bus_collect(first, data, error, aborted);
      bus_collect(second, data, error, aborted);
      if (data != (n < 2 ? 32'h0000_3c3c + n : 32'h0000_00a5 + n))
        fail($sformatf("read right behind a write of %03h returns %08h", address, data));
      bus_submit(1, address, 32'h0000_0011, first);
      bus_submit(1, address, 32'h0000_0022, second);
      bus_collect(first, data, error, aborted);
      bus_collect(second, data, error, aborted);
      bus_expect(address, 32'h0000_0022, "second of two writes to one word");
    end
    load_coefficients(COEF_A);
    load_table(TABLE_PERMUTED);
    check_coefficients(COEF_A, "loaded");
    check_table(TABLE_PERMUTED, "loaded");

    // reserved and read-only addresses
    foreach (reserved[n]) begin
      bus_write(reserved[n], 32'hffff_ffff);
      bus_expect(reserved[n], 0, $sformatf("reserved %03h", reserved[n]));
    end
    bus_write(ID, 0);
    bus_expect(ID, ID_VALUE, "ID after a write");
    bus_write(STATUS, 32'hffff_ffff);
    bus_expect(STATUS, 32'h6, "STATUS after a write");
    bus_write(LEVELS, 32'hffff_ffff);
    bus_expect(LEVELS, 0, "LEVELS after a write", 32'h001f_071f);
    bus_write(ERROR, 32'hffff_ffff);
    bus_expect(ERROR, 0, "ERROR after a write");
    check_coefficients(COEF_A, "after the reserved writes");

    // another slave's transfers, with wait states that hold ours in its address phase
    bus_submit_foreign(1, COEF + 12'h024, 32'h0000_5a5a, 3, first);
    bus_submit(0, COEF + 12'h024, 0, second);
    bus_collect(first, data, error, aborted);
    bus_collect(second, data, error, aborted);
    if (data != {16'h0, coef_a[9]})
      fail($sformatf("COEF[9] reads %08h after another slave's write", data));
    bus_submit_foreign(0, CTRL, 0, 0, first);
    bus_submit(1, TABLE + 12'h030, {24'h0, ~table_permuted[12]}, second);
    bus_collect(first, data, error, aborted);
    bus_collect(second, data, error, aborted);
    bus_submit_foreign(1, TABLE + 12'h030, {24'h0, table_permuted[12]}, 2, first);
    bus_submit(0, TABLE + 12'h030, 0, second);
    bus_collect(first, data, error, aborted);
    bus_collect(second, data, error, aborted);
    if (data != {24'h0, ~table_permuted[12]})
      fail($sformatf("TABLE[12] reads %08h after another slave's write", data));
    bus_write(TABLE + 12'h030, {24'h0, table_permuted[12]});
    check_table(TABLE_PERMUTED, "after another slave's transfers");

    // a swap requested in reset stays pending until the copy
    bus_write(SWAP, 1);
    bus_expect(SWAP, 1, "SWAP in reset");

    // the core runs and the table copy is still pending
    expect_restart(SET_WORK);
    wait_index(FRAME - 80);
    rst_core_n = 1;
    wait_status(CORE_RESET, 0, 2000.0, "core reset release");
    bus_expect(STATUS, 32'h4, "STATUS before alignment");
    bus_write(COEF + 12'h010, 32'h0000_7777, 1);
    bus_write(TABLE + 12'h010, 32'h0000_00ff, 1);
    bus_expect(COEF + 12'h010, {16'h0, coef_a[4]}, "COEF[4] after a refused write");
    bus_expect(TABLE + 12'h010, {24'h0, table_permuted[4]}, "TABLE[4] after a refused write");
    wait_aligned();
    wait_restart();
    bus_expect(STATUS, 32'h8, "STATUS after alignment");

    // once aligned, coefficients are refused and the shadow table is open until a swap request
    bus_write(COEF + 12'h1fc, {16'h0, ~coef_a[127]}, 1);
    bus_expect(COEF + 12'h1fc, {16'h0, coef_a[127]}, "COEF[127] after a refused write");
    bus_write(TABLE + 12'h1fc, 32'h0000_001f);
    bus_expect(TABLE + 12'h1fc, 32'h0000_001f, "TABLE[127] written while running");
    bus_write(TABLE + 12'h1fc, {24'h0, table_permuted[127]});
    bus_write(SWAP, 1);
    bus_expect(SWAP, 1, "SWAP after a request");
    bus_write(TABLE + 12'h1fc, 32'h0000_0000, 1);
    bus_expect(TABLE + 12'h1fc, {24'h0, table_permuted[127]}, "TABLE[127] after a refused write");
    wait_status(SWAP_PENDING, 0, 14000.0, "swap");
    bus_expect(SWAP, 0, "SWAP after the copy");

    // sticky flags
    wait_index(40);
    wrong_beam = 1;
    wait_index(90);
    stray_marker = 1;
    hclk_cycles(100);
    bus_expect(ERROR, RX_ORDER | RX_MARKER, "ERROR after malformed input");
    bus_write(ERROR, RX_ORDER);
    bus_expect(ERROR, RX_MARKER, "ERROR after clearing RX_ORDER");
    bus_write(ERROR, 0);
    bus_expect(ERROR, RX_MARKER, "ERROR after writing zero");
    bus_write(ERROR, 32'hffff_ffff);
    bus_expect(ERROR, 0, "ERROR after clearing all");
    wait_index(FRAME - 1);
    drop_marker = 1;
    wait_index(30);
    hclk_cycles(60);
    bus_expect(ERROR, RX_MARKER, "ERROR after a missing marker");
    bus_write(ERROR, RX_MARKER);
    bus_expect(ERROR, 0, "ERROR after clearing RX_MARKER");
    wait_frames(2);

    // soft reset together with the stop: STOP_ACK stays until the core leaves the reset
    expect_restart(SET_WORK);
    bus_write(CTRL, 3);
    wait_status(STOP_ACK, 1, 3000.0, "STOP_ACK with SOFT_RESET");
    bus_expect(CTRL, 3, "CTRL with both bits");
    bus_expect(STATUS, 32'h7, "STATUS with both bits");
    bus_write(CTRL, 2);
    for (int n = 0; n < 6; n++) begin
      int index;

      hclk_cycles(random_range(0, 60));
      bus_expect(STATUS, 32'h7, "STATUS with STOP cleared and SOFT_RESET set");
      index = random_range(0, 127);
      bus_write(COEF + 12'(4 * index), {16'h0, ~coef_a[index]}, 1);
      bus_write(TABLE + 12'(4 * index), {24'h0, table_permuted[index]});
    end
    #(2000.0);
    bus_expect(STATUS, 32'h7, "STATUS 2 us after STOP is cleared under SOFT_RESET");
    bus_write(CTRL, 0);
    watch_release(COEF_A, "SOFT_RESET cleared after the stop");
    wait_aligned();
    wait_restart();
    wait_frames(1);
    check_coefficients(COEF_A, "after the stop under SOFT_RESET");

    // test mode gates the software reset off
    test_mode = 1;
    hclk_cycles(10);
    bus_write(CTRL, 2);
    hclk_cycles(200);
    bus_expect(STATUS, 32'h8, "STATUS with SOFT_RESET in test mode", 32'ha);
    bus_write(CTRL, 0);
    hclk_cycles(10);
    test_mode = 0;
    wait_frames(1);
    expect_errors(0, 0, "ahb");
  endtask

  // Block j of an output frame reaches beam b's FIFO about 64j + 17b - 35 input cycles after that
  // frame starts on the output, and beam b sends its sample s in round s + 4b.
  real rx_reset_offsets [2] = '{2790.0, 7600.0};

  task automatic run_resets();
    int starts;
    realtime released;
    logic [31:0] data;

    minimum_checked = 4 * FRAME;
    start_up(STREAM_TONES, COEF_A, TABLE_PERMUTED, SET_WORK);
    wait_frames(1);

    // transmit side alone, ending after beam 0's frame-start entry and before the others'
    for (int index = 112; index <= 136; index += 24) begin
      wait_index(index);
      stop_allowed = 1;
      starts = tx_starts;
      #(3.3);
      pulse(2, 300.0);
      bus_expect(ID, ID_VALUE, "first access after rst_tx_n");
      wait_starts(starts + 1, 30000.0, "rst_tx_n");
      stop_allowed = 0;
    end
    wait_frames(1);

    // AHB side alone, with a write presented as the reset ends
    wrong_beam = 1;
    hclk_cycles(60);
    bus_expect(ERROR, RX_ORDER, "ERROR before hresetn");
    #(7.7);
    first_cycle_access(1, TABLE + 12'h044, 32'h0000_0055, 0, "shadow write", data);
    bus_expect(TABLE + 12'h044, 32'h0000_0055, "TABLE[17] written as hresetn ends");
    bus_write(TABLE + 12'h044, {24'h0, table_permuted[17]});
    bus_expect(ERROR, 0, "ERROR after hresetn");
    bus_expect(CTRL, 0, "CTRL after hresetn");
    bus_expect(STATUS, 32'h8, "STATUS after hresetn");
    hclk_cycles(10);
    bus_write(COEF + 12'h008, 32'h0000_1111, 1);
    check_coefficients(COEF_A, "after hresetn");
    check_table(TABLE_PERMUTED, "after hresetn");
    wait_frames(1);

    // pass-through alone
    #(5.1);
    pulse(4, 300.0);
    hclk_cycles(20);

    // receive side alone, first while beams 0 and 1 have written two blocks of an output frame into
    // their FIFOs and beams 2 and 3 one, then while they have sent that much
    foreach (rx_reset_offsets[n]) begin
      expect_restart(SET_WORK);
      wait_output_frame(rx_reset_offsets[n] + real'(random_range(-100, 100)) + 0.29);
      pulse(1, 300.0);
      released = $realtime;
      bus_expect(ID, ID_VALUE, "first access after rst_rx_n");
      wait_core_release(released, "rst_rx_n");
      wait_aligned();
      wait_restart();
      wait_frames(1);
    end

    // core alone, with shadow writes refused until the table copy
    expect_restart(SET_WORK);
    #(4.3);
    pulse(0, 300.0);
    released = $realtime;
    bus_expect(ID, ID_VALUE, "first access after rst_core_n");
    shadow_window(TABLE_PERMUTED, "rst_core_n", released);
    wait_restart();
    wait_frames(1);

    // core alone while stopped: the stop is still in force after the pulse
    expect_restart(SET_WORK);
    stop_core();
    #(3.7);
    pulse(0, 300.0);
    wait_status(STOP_ACK, 1, 3000.0, "STOP_ACK after rst_core_n while stopped");
    bus_expect(STATUS, 32'h7, "STATUS after rst_core_n while stopped");
    hclk_cycles(random_range(0, 40));
    bus_expect(STATUS, 32'h7, "STATUS after rst_core_n while stopped");
    bus_write(CTRL, 0);
    watch_release(COEF_A, "stop ended after rst_core_n");
    wait_aligned();
    wait_restart();
    wait_frames(1);

    // core alone while stopped, with the stop ended during the pulse
    expect_restart(SET_WORK);
    stop_core();
    #(1.3);
    rst_core_n = 0;
    bus_write(CTRL, 0);
    #(250.0);
    rst_core_n = 1;
    released = $realtime;
    wait_core_release(released, "rst_core_n ending a stop");
    bus_expect(STATUS, 32'h4, "STATUS after rst_core_n ending a stop", 32'h7);
    wait_aligned();
    wait_restart();
    wait_frames(1);
    check_coefficients(COEF_A, "resets");
    expect_errors(0, 0, "resets");
  endtask

  task automatic run_gap();
    int stops;
    int starts;
    int received;
    int last_block;
    int due;

    minimum_checked = 5 * FRAME;
    start_up(STREAM_TONES, COEF_A, TABLE_PERMUTED, SET_WORK);
    wait_frames(2);
    wait_source(next_frame(), 100);
    slip_allowed = 1;
    slip_rule = SLIP_GAP;
    stops = tx_stops;
    starts = tx_starts;
    gap_frame = source_frame;
    gap_index = source_index;
    gap_cycles = 160;
    wait_stops(stops + 1, 20000.0, "gap");

    // the slip comes where the last block before the gap runs out
    received = (gap_frame * FRAME + gap_index - stop_beam + 3) / 4;
    last_block = (received - 4 * stop_beam - 16) / 16;
    due = 16 * (last_block + 1);
    if (stop_sample != due)
      fail($sformatf("beam %0d stops at sample %0d, its blocks before the gap end at %0d", stop_beam, stop_sample, due));
    wait_starts(starts + 1, 30000.0, "gap");
    slip_allowed = 0;
    slip_rule = SLIP_NONE;
    wait_frames(2);
    levels_after_start("gap", 0);
    expect_errors(TX_SLIP, 0, "gap");
  endtask

  // After a start the FIFOs run between the nominal levels again. TX_LOW is set back at the start,
  // and TX_HIGH covers the run since the core reset. A drift of clk_tx moves TX_LOW by up to the
  // given pairs, and a FIFO that was full leaves TX_HIGH at 16.
  task automatic levels_after_start(input string what, input int drift = 0, input bit filled = 0);
    read_levels(what);
    if (drift >= 0)
      check_level(what, "TX_LOW", levels_tx_low, NOMINAL_TX_LOW - 1 - drift, NOMINAL_TX_LOW);
    else
      check_level(what, "TX_LOW", levels_tx_low, NOMINAL_TX_LOW - 1, NOMINAL_TX_LOW - drift);
    if (filled)
      check_level(what, "TX_HIGH", levels_tx_high, 16, 16);
    else
      check_level(what, "TX_HIGH", levels_tx_high, NOMINAL_TX_HIGH, NOMINAL_TX_HIGH + 1);
  endtask

  task automatic run_full();
    minimum_checked = 4 * FRAME;
    start_up(STREAM_FULL, COEF_HOT, TABLE_FULL, SET_FULL);
    wait_frames(5);
    expect_errors(0, 0, "full");
  endtask

  task automatic expect_flag(input logic [31:0] flag, input logic [31:0] allowed, input string what);
    logic [31:0] flags;

    bus_read(ERROR, flags);
    if ((flags & flag) == 0 || (flags & ~(flag | allowed)) != 0)
      fail($sformatf("%s: ERROR reads %08h, expected %08h with at most %08h besides", what, flags, flag, allowed));
  endtask

  task automatic restart_core(input int set);
    expect_restart(set);
    pulse(0, 300.0);
    wait_aligned();
    wait_restart();
  endtask

  task automatic run_error_flags();
    int starts;

    minimum_checked = 2 * FRAME;
    start_up(STREAM_TONES, COEF_A, TABLE_PERMUTED, SET_WORK);
    wait_frames(1);

    wrong_beam = 1;
    hclk_cycles(60);
    expect_errors(RX_ORDER, 0, "wrong rx_beam");
    stray_marker = 1;
    hclk_cycles(60);
    expect_errors(RX_MARKER, 0, "stray marker");

    slip_allowed = 1;
    slip_rule = SLIP_GAP;
    starts = tx_starts;
    gap_cycles = 200;
    wait_starts(starts + 1, 40000.0, "gap");
    expect_errors(TX_SLIP, 0, "input gap");

    // clk_tx held: pairs are lost to full FIFOs, and a frame start at beam 0's head is early
    slip_rule = SLIP_LOST;
    starts = tx_starts;
    tx_hold = 1;
    #(10000.0);
    tx_hold = 0;
    wait_starts(starts + 1, 40000.0, "clk_tx held");
    slip_rule = SLIP_NONE;
    wait_frames(1);
    read_levels("clk_tx held");
    check_level("clk_tx held", "TX_HIGH", levels_tx_high, 16, 16);
    check_level("clk_tx held", "TX_LOW", levels_tx_low, NOMINAL_TX_LOW - 1, NOMINAL_TX_LOW);
    expect_errors(TX_OVERFLOW, TX_SLIP, "clk_tx held");

    // An overload loses samples, so the sample count only returns with a core restart. At twice the
    // rate the receive FIFO keeps flowing and the hold queue drops samples.
    monitor_data = 0;
    rx_period = 25.0;
    #(5000.0);
    rx_period = 50.0;
    hclk_cycles(50);
    expect_flag(HOLD_OVERFLOW, RX_ORDER | RX_MARKER | TX_SLIP | TX_OVERFLOW, "clk_rx at twice the rate");
    read_levels("clk_rx at twice the rate");
    check_level("clk_rx at twice the rate", "RX_HIGH", levels_rx_high, 2, 3);
    check_level("clk_rx at twice the rate", "HOLD_HIGH", levels_hold_high, 4, 4);
    restart_core(SET_WORK);
    bus_write(ERROR, 32'hffff_ffff);
    bus_expect(ERROR, 0, "ERROR after the first overload");

    monitor_data = 0;
    rx_period = 4.0;
    #(2000.0);
    rx_period = 50.0;
    hclk_cycles(50);
    expect_flag(RX_OVERFLOW, HOLD_OVERFLOW | RX_ORDER | RX_MARKER | TX_SLIP | TX_OVERFLOW, "clk_rx far too fast");
    read_levels("clk_rx far too fast");
    restart_core(SET_WORK);
    bus_write(ERROR, 32'hffff_ffff);
    bus_expect(ERROR, 0, "ERROR after the second overload");

    slip_allowed = 0;
    wait_frames(2);
    expect_errors(0, 0, "error_flags");
  endtask

  task automatic run_malformed();
    minimum_checked = 5 * FRAME;
    start_up(STREAM_TONES, COEF_A, TABLE_PERMUTED, SET_WORK);
    wait_frames(1);
    wait_source(next_frame(), 3);
    wrong_beam = 1;
    wait_index(17);
    stray_marker = 1;
    wait_index(255);
    drop_marker = 1;
    wait_source(next_frame(), 130);
    wrong_beam = 1;
    hclk_cycles(60);
    expect_errors(RX_ORDER | RX_MARKER, 0, "malformed input");
    drop_marker = 1;
    wait_source(next_frame(), 20);
    hclk_cycles(60);
    expect_errors(RX_MARKER, 0, "missing marker");
    wait_frames(3);
    expect_errors(0, 0, "malformed");
  endtask

  bit background_on = 0;
  bit background_busy = 0;
  int background_reads = 0;

  task automatic background_reader();
    int id;
    logic [31:0] data;
    bit error;
    bit aborted;

    background_busy = 1;
    while (background_on) begin
      bus_submit(0, random32() % 2 == 0 ? ID : LEVELS, 0, id);
      bus_collect(id, data, error, aborted);
      if (!aborted) begin
        if (error)
          fail("background read refused");
        background_reads++;
      end
      hclk_cycles(random_range(0, 3));
    end
    background_busy = 0;
  endtask

  task automatic run_events();
    int set;
    int kind;
    realtime start;

    minimum_checked = 5 * FRAME;
    start_up(STREAM_TONES, COEF_A, TABLE_PERMUTED, SET_WORK);
    background_on = 1;
    fork
      background_reader();
    join_none
    set = SET_WORK;
    for (int count = 0; count < 5; count++) begin
      #(real'(random_range(3000, 20000)) + 0.41);
      kind = random_range(0, 4);
      if (kind == 4)
        set = set == SET_WORK ? SET_STOP : SET_WORK;
      note($sformatf("core event %0d of kind %0d", count, kind));
      start = $realtime;
      expect_restart(set);
      core_event(kind, set);
      wait_aligned();
      wait_restart();
      if ($realtime - start > 7.0 * 12800.0)
        fail($sformatf("output restarts %0.0f ns after core event %0d", $realtime - start, count));
      wait_frames(1);
    end
    background_on = 0;
    wait (!background_busy);
    note($sformatf("%0d background reads", background_reads));
    expect_errors(0, 0, "events");
  endtask

  task automatic recover(input int which, input int starts);
    case (which)
      0, 1, 5: begin
        wait_aligned();
        wait_restart();
      end
      2: begin
        wait_starts(starts + 1, 30000.0, "rst_tx_n");
        stop_allowed = 0;
      end
      default: hclk_cycles(20);
    endcase
    wait_frames(1);
    if (which == 3 || which == 5) begin
      bus_expect(STATUS, 32'h8, "STATUS after hresetn");
      check_coefficients(COEF_A, "after hresetn");
    end
    expect_errors(0, 0, $sformatf("after %s", reset_name(which)));
  endtask

  task automatic rewind_if_late();
    if (tx_last_frame >= STREAM_FRAMES - 4) begin
      expect_restart(SET_WORK);
      pulse(0, 300.0);
      wait_aligned();
      wait_restart();
    end
  endtask

  task automatic short_reset(input int which, input real offset_ns);
    int starts;

    rewind_if_late();
    starts = tx_starts;
    if (which == 0 || which == 1 || which == 5)
      expect_restart(SET_WORK);
    if (which == 2)
      stop_allowed = 1;
    #(offset_ns);
    pulse(which, 250.0);
    bus_expect(ID, ID_VALUE, $sformatf("first access after %s", reset_name(which)));
    recover(which, starts);
  endtask

  task automatic run_reset_sweep();
    int sweep;
    string anchor;
    real period;

    minimum_checked = 10 * FRAME;
    sweep = 4;
    anchor = "clk_rx";
    void'($value$plusargs("sweep=%d", sweep));
    void'($value$plusargs("anchor=%s", anchor));
    start_up(STREAM_TONES, COEF_A, TABLE_PERMUTED, SET_WORK);
    wait_frames(1);
    for (int which = 0; which < 6; which++) begin
      note($sformatf("%s for 250 ns at a random time", reset_name(which)));
      short_reset(which, real'(random_range(0, 12800)) + 0.23);
    end
    for (int which = 0; which < 6; which++) begin
      for (int step = 0; step < sweep; step++) begin
        note($sformatf("%s for 250 ns, step %0d of %0d across two %s cycles", reset_name(which), step, sweep, anchor));
        case (anchor)
          "clk_tx": begin
            @(posedge clk_tx);
            period = tx_period;
          end
          "clk_core": begin
            @(posedge clk_core);
            period = core_period;
          end
          default: begin
            @(posedge clk_rx);
            period = rx_period;
          end
        endcase
        short_reset(which, 2.0 * period * real'(step) / real'(sweep) + 0.19);
      end
    end
  endtask

  // A fast clk_tx drains a FIFO, and a slow one fills a FIFO until a pair is lost. The run takes the
  // offset, restarts the core, and then takes the opposite offset.
  task automatic run_tx_offset();
    real offset;
    int stops;
    int starts;
    int drift;

    minimum_checked = 8 * FRAME;
    offset = 2.0;
    void'($value$plusargs("tx_offset_pct=%f", offset));
    for (int side = 0; side < 2; side++) begin
      tx_period = 50.0 / (1.0 + offset / 100.0);
      if (side == 0)
        start_up(STREAM_TONES, COEF_A, TABLE_PERMUTED, SET_WORK);
      else
        restart_core(SET_WORK);
      note($sformatf("clk_tx %0.1f %% off", offset));
      slip_allowed = 1;
      slip_rule = offset > 0.0 ? SLIP_EMPTY : SLIP_LOST;
      stops = tx_stops;
      starts = tx_starts;
      wait_stops(stops + 1, 11.0 * 12800.0, "clk_tx offset");
      wait_starts(starts + 1, 30000.0, "clk_tx offset");
      slip_rule = SLIP_NONE;
      slip_allowed = 0;

      // each frame at the offset clk_tx takes that share of its 32 pairs more or less than the core gives
      drift = int'($ceil(32.0 * (offset > 0.0 ? offset : -offset) / 100.0));
      wait_frames(1);
      if (offset > 0.0) begin
        levels_after_start("fast clk_tx", drift);
        expect_errors(TX_SLIP, 0, "fast clk_tx");
      end else begin
        levels_after_start("slow clk_tx", -drift, 1);
        expect_errors(TX_SLIP | TX_OVERFLOW, 0, "slow clk_tx");
      end
      offset = -offset;
    end
  endtask

  task automatic run_stop_slow_load();
    int lags [12] = '{0, 1, 2, 3, 4, 5, 6, 8, 12, 16, 24, 32};
    int release_id;
    int write_id;
    logic [31:0] data;
    bit error;
    bit aborted;

    minimum_checked = 2 * FRAME;
    start_up(STREAM_TONES, COEF_A, TABLE_PERMUTED, SET_WORK);
    wait_frames(1);
    foreach (lags[n]) begin
      expect_restart(SET_WORK);
      stop_core();
      for (int count = 0; count < 8; count++) begin
        int index;

        index = random_range(0, 127);
        bus_write(COEF + 12'(4 * index), {16'h0, coef_a[index]});
        hclk_cycles(random_range(1, 6));
      end
      bus_submit(1, CTRL, 0, release_id);
      bus_submit(1, COEF + 12'h0c0, {16'h0, ~coef_a[48]}, write_id, lags[n]);
      bus_collect(release_id, data, error, aborted);
      bus_collect(write_id, data, error, aborted);
      if (!error)
        fail($sformatf("coefficient write %0d cycles after the stop release accepted", lags[n]));
      bus_expect(COEF + 12'h0c0, {16'h0, coef_a[48]}, "COEF[48] after a refused write");
    end

    // SOFT_RESET keeps the core in reset once the stop has ended, so STOP_ACK stays set and
    // coefficient writes stay refused until the core leaves that reset
    expect_restart(SET_WORK);
    bus_write(CTRL, 3);
    wait_status(STOP_ACK, 1, 3000.0, "STOP_ACK with SOFT_RESET");
    bus_write(CTRL, 2);
    foreach (lags[n]) begin
      bus_submit(1, COEF + 12'h0c0, {16'h0, ~coef_a[48]}, write_id, lags[n]);
      bus_collect(write_id, data, error, aborted);
      if (!error)
        fail($sformatf("coefficient write %0d cycles after STOP is cleared under SOFT_RESET accepted", lags[n]));
      bus_expect(STATUS, 32'h7, "STATUS with STOP cleared and SOFT_RESET set");
    end
    #(3000.0);
    bus_expect(STATUS, 32'h7, "STATUS 3 us after STOP is cleared under SOFT_RESET");
    bus_write(COEF + 12'h0c0, {16'h0, ~coef_a[48]}, 1);
    bus_expect(COEF + 12'h0c0, {16'h0, coef_a[48]}, "COEF[48] after writes refused under SOFT_RESET");
    bus_write(CTRL, 0);
    watch_release(COEF_A, "SOFT_RESET cleared after the stop");
    wait_aligned();
    wait_restart();
    wait_frames(2);
    check_coefficients(COEF_A, "after the slow loads");
    expect_errors(0, 0, "stop_slow_load");
  endtask

  task automatic run_swap_across_stop();
    int swap_id;
    int stop_id;
    logic [31:0] unused;
    bit error;
    bit aborted;

    minimum_checked = 4 * FRAME;
    start_up(STREAM_TONES, COEF_A, TABLE_PERMUTED, SET_WORK);
    wait_frames(1);
    load_table(TABLE_CROSSED);
    wait_source(next_frame(), 100);
    expect_restart(SET_STOP);
    bus_submit(1, SWAP, 1, swap_id);
    bus_submit(1, CTRL, 1, stop_id);
    bus_collect(swap_id, unused, error, aborted);
    bus_collect(stop_id, unused, error, aborted);
    wait_status(STOP_ACK, 1, 3000.0, "STOP_ACK");
    bus_expect(SWAP, 1, "SWAP while stopped");
    load_coefficients(COEF_B);
    bus_write(SWAP, 1);
    bus_write(CTRL, 0);
    wait_aligned();
    wait_restart();
    bus_expect(SWAP, 0, "SWAP after the restart copy");

    // a swap left over from before the stop would now copy this table
    load_table(TABLE_PERMUTED);
    wait_frames(3);
    expect_errors(0, 0, "swap_across_stop");
  endtask

  task automatic run_hreset();
    logic [31:0] data;

    minimum_checked = 3 * FRAME;
    start_up(STREAM_TONES, COEF_A, TABLE_PERMUTED, SET_WORK);
    wait_frames(1);

    // transfers in the first cycle after hresetn, with the core running
    #(3.1);
    first_cycle_access(1, COEF + 12'h020, 32'h0000_2222, 1, "coefficient write", data);
    first_cycle_access(0, ID, 0, 0, "ID read", data);
    if (data != ID_VALUE)
      fail($sformatf("ID read in the first cycle after hresetn returns %08h", data));
    first_cycle_access(1, TABLE + 12'h0a4, {24'h0, ~table_permuted[41]}, 0, "shadow write", data);
    bus_expect(TABLE + 12'h0a4, {24'h0, ~table_permuted[41]}, "TABLE[41] written in the first cycle after hresetn");
    first_cycle_access(1, TABLE + 12'h0a4, {24'h0, table_permuted[41]}, 0, "shadow write back", data);
    first_cycle_access(1, SWAP, 1, 0, "swap request", data);
    bus_expect(SWAP, 1, "SWAP after a request in the first cycle after hresetn");
    wait_status(SWAP_PENDING, 0, 14000.0, "swap requested in the first cycle after hresetn");
    check_coefficients(COEF_A, "after hresetn");
    check_table(TABLE_PERMUTED, "after hresetn");
    wait_frames(1);

    // a flag cleared by hresetn does not come back, whatever the source still holds
    wrong_beam = 1;
    hclk_cycles(60);
    bus_expect(ERROR, RX_ORDER, "ERROR before hresetn");
    pulse(3, 300.0);
    bus_expect(ERROR, 0, "ERROR after hresetn");
    hclk_cycles(100);
    bus_expect(ERROR, 0, "ERROR 2 us after hresetn");
    wrong_beam = 1;
    #(20.0);
    pulse(3, 300.0);
    hclk_cycles(100);
    bus_expect(ERROR, 0, "ERROR after hresetn during the handshake", 32'hffff_fffd);
    bus_write(ERROR, 32'hffff_ffff);
    hclk_cycles(100);
    bus_expect(ERROR, 0, "ERROR 2 us after clearing");

    expect_restart(SET_WORK);
    stop_core();
    pulse(3, 300.0);
    bus_expect(CTRL, 0, "CTRL after hresetn ends the stop");
    wait_aligned();
    wait_restart();
    wait_frames(1);

    expect_restart(SET_WORK);
    bus_write(CTRL, 2);
    wait_status(CORE_RESET, 1, 2000.0, "SOFT_RESET");
    pulse(3, 300.0);
    wait_aligned();
    wait_restart();
    wait_frames(1);
    expect_errors(0, 0, "hreset");
  endtask

  // the transmit start at several clk_tx phases against the input and core clocks
  task automatic run_tx_phases();
    int phases;
    int starts;

    phases = 8;
    void'($value$plusargs("phases=%d", phases));
    minimum_checked = 3 * phases * FRAME;
    start_up(STREAM_TONES, COEF_A, TABLE_PERMUTED, SET_WORK);
    for (int phase = 0; phase < phases; phase++) begin
      if (phase > 0) begin
        tx_stretch = tx_period / real'(phases) + 0.13;
        restart_core(SET_WORK);
      end
      wait_frames(2);
      check_nominal_levels($sformatf("clk_tx phase %0d of %0d", phase, phases));

      // the transmit side alone starts again with the same levels
      stop_allowed = 1;
      starts = tx_starts;
      pulse(2, 300.0);
      wait_starts(starts + 1, 30000.0, "rst_tx_n");
      stop_allowed = 0;
      wait_frames(2);
      levels_after_start($sformatf("clk_tx phase %0d of %0d after rst_tx_n", phase, phases), 0);
    end
    expect_errors(0, 0, "tx_phases");
  endtask

  // rst_rx_n alone at points through an output frame, around the ones where beams have written or
  // sent different numbers of blocks of it
  task automatic run_rx_resets();
    real offsets [$];
    realtime released;

    for (real offset = 1600.0; offset <= 4000.0; offset += 200.0)
      offsets.push_back(offset);
    for (real offset = 6400.0; offset <= 12800.0; offset += 800.0)
      offsets.push_back(offset);
    minimum_checked = offsets.size() * FRAME;
    start_up(STREAM_TONES, COEF_A, TABLE_PERMUTED, SET_WORK);
    foreach (offsets[n]) begin
      expect_restart(SET_WORK);
      wait_output_frame(offsets[n] - 1.0 + 0.01 * real'(random_range(0, 200)));
      pulse(1, 250.0);
      released = $realtime;
      wait_core_release(released, $sformatf("rst_rx_n %0.0f ns into an output frame", offsets[n]));
      wait_aligned();
      wait_restart();
      wait_frames(1);
    end
    expect_errors(0, 0, "rx_resets");
  endtask

  // With its flag read and cleared, the source side of an event is reset alone, then hresetn.
  // Neither reset may set a flag.
  task automatic no_flag_after_resets(input int which, input string what);
    int starts;

    case (which)
      0: begin
        restart_core(SET_WORK);
      end
      1: begin
        expect_restart(SET_WORK);
        pulse(1, 300.0);
        wait_aligned();
        wait_restart();
      end
      default: begin
        stop_allowed = 1;
        starts = tx_starts;
        pulse(2, 300.0);
        wait_starts(starts + 1, 30000.0, "rst_tx_n");
        stop_allowed = 0;
      end
    endcase
    hclk_cycles(100);
    bus_expect(ERROR, 0, $sformatf("%s: ERROR after %s", what, reset_name(which)));
    pulse(3, 300.0);
    hclk_cycles(100);
    bus_expect(ERROR, 0, $sformatf("%s: ERROR after hresetn", what));
    wait_frames(1);
  endtask

  task automatic run_flag_resets();
    int starts;

    minimum_checked = 10 * FRAME;
    start_up(STREAM_TONES, COEF_A, TABLE_PERMUTED, SET_WORK);
    wait_frames(1);

    // core events, one, two and three of them, apart and within one handshake
    for (int count = 1; count <= 3; count++) begin
      for (int event_index = 0; event_index < count; event_index++) begin
        wrong_beam = 1;
        repeat (event_index == 1 ? 2 : 30) @(posedge clk_rx);
      end
      hclk_cycles(60);
      expect_errors(RX_ORDER, 0, $sformatf("%0d wrong rx_beam", count));
      no_flag_after_resets(0, $sformatf("%0d wrong rx_beam", count));
      for (int event_index = 0; event_index < count; event_index++) begin
        wait_index(17 + 40 * event_index);
        stray_marker = 1;
      end
      hclk_cycles(60);
      expect_errors(RX_MARKER, 0, $sformatf("%0d stray markers", count));
      no_flag_after_resets(0, $sformatf("%0d stray markers", count));
    end

    // core reset during the handshake
    wrong_beam = 1;
    @(posedge clk_rx);
    #(110.0);
    restart_core(SET_WORK);
    bus_expect(ERROR, 0, "core reset during the handshake", 32'hffff_fffd);
    bus_write(ERROR, 32'hffff_ffff);
    hclk_cycles(100);
    bus_expect(ERROR, 0, "core reset during the handshake, after clearing");

    // transmit events, one and two
    slip_allowed = 1;
    for (int count = 1; count <= 2; count++) begin
      for (int event_index = 0; event_index < count; event_index++) begin
        starts = tx_starts;
        gap_cycles = 200;
        wait_starts(starts + 1, 40000.0, "gap");
      end
      expect_errors(TX_SLIP, 0, $sformatf("%0d slips", count));
      no_flag_after_resets(2, $sformatf("%0d slips", count));
    end
    slip_allowed = 0;

    // receive events: the overload loses samples, so a core restart brings the count back first
    monitor_data = 0;
    slip_allowed = 1;
    rx_period = 4.0;
    #(1000.0);
    rx_period = 50.0;
    hclk_cycles(50);
    expect_flag(RX_OVERFLOW, HOLD_OVERFLOW | RX_ORDER | RX_MARKER | TX_SLIP | TX_OVERFLOW, "clk_rx far too fast");
    restart_core(SET_WORK);
    slip_allowed = 0;
    bus_write(ERROR, 32'hffff_ffff);
    bus_expect(ERROR, 0, "ERROR after the overload");
    no_flag_after_resets(1, "receive overflow");

    // receive reset during the overload, while the overflow level is held
    monitor_data = 0;
    slip_allowed = 1;
    rx_period = 4.0;
    #(500.0);
    expect_restart(SET_WORK);
    pulse(1, 300.0);
    #(200.0);
    rx_period = 50.0;
    wait_aligned();
    wait_restart();
    slip_allowed = 0;
    bus_write(ERROR, 32'hffff_ffff);
    hclk_cycles(100);
    bus_expect(ERROR, 0, "receive reset during the overload, after clearing");
    pulse(3, 300.0);
    hclk_cycles(100);
    bus_expect(ERROR, 0, "receive reset during the overload, after hresetn");
    wait_frames(1);
    expect_errors(0, 0, "flag_resets");
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "levels": run_levels();
      "swap": run_swap();
      "stop": run_stop();
      "ahb": run_ahb();
      "resets": run_resets();
      "gap": run_gap();
      "full": run_full();
      "error_flags": run_error_flags();
      "malformed": run_malformed();
      "events": run_events();
      "reset_sweep": run_reset_sweep();
      "tx_offset": run_tx_offset();
      "stop_slow_load": run_stop_slow_load();
      "swap_across_stop": run_swap_across_stop();
      "hreset": run_hreset();
      "tx_phases": run_tx_phases();
      "rx_resets": run_rx_resets();
      "flag_resets": run_flag_resets();
      default: fail($sformatf("unknown run %s", name));
    endcase
  endtask

  // end of run
  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (tx_checked < minimum_checked)
      fail($sformatf("only %0d output samples checked, at least %0d needed", tx_checked, minimum_checked));
    if (pt_checked < 100)
      fail($sformatf("only %0d pass-through words checked", pt_checked));
    $display("SUMMARY %s: %0d output samples, %0d pass-through words, %0d AHB transfers (%0d refused, %0d waits), %0d errors",
             test_name, tx_checked, pt_checked, ahb_done, ahb_refused, ahb_waits, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  real watchdog_us = 0.0;

  initial begin
    int seed;

    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0101_0101);
    void'(random32());
    core_phase = real'(random_range(0, 11000)) / 1000.0;
    rx_phase = real'(random_range(0, 49000)) / 1000.0;
    tx_phase = real'(random_range(0, 49000)) / 1000.0;
    hclk_phase = real'(random_range(0, 19000)) / 1000.0;
    pt_phase = real'(random_range(0, 24000)) / 1000.0;
    watchdog_us = run_limit_us(test_name);
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    note($sformatf("run %s, seed %0d, core clock %0.3f ns", test_name, seed, core_period));
    #1;
    if (coef_a[1] == 0 && coef_a[64] == 0 || expect_work[1000] == 0 || stream_tones[1000] == 0)
      fail("vectors missing from tests/cases");
    clocks_on = 1;
    run_test(test_name);
    finish_run();
  end

  initial begin
    wait (watchdog_us > 0.0);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog expired after %0.0f us", watchdog_us));
    finish_run();
  end

endmodule
