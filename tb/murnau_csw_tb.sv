`timescale 1ns/1ps

module murnau_csw_tb;

  localparam int FRAME = 256;
  localparam int STREAM_FRAMES = 12;
  localparam int FULL_FRAMES = 6;
  localparam int BURST_FRAMES = 12;
  localparam int STREAM_WORDS = STREAM_FRAMES * FRAME;
  localparam int FULL_WORDS = FULL_FRAMES * FRAME;
  localparam int BURST_WORDS = BURST_FRAMES * FRAME;

  // register map
  localparam logic [11:0] COEF = 12'h000;
  localparam logic [11:0] TABLE = 12'h200;
  localparam logic [11:0] CTRL = 12'h400;
  localparam logic [11:0] SWAP = 12'h404;
  localparam logic [11:0] STATUS = 12'h408;
  localparam logic [11:0] ERROR = 12'h40c;
  localparam logic [11:0] ID = 12'h410;
  localparam logic [11:0] LEVELS = 12'h414;
  localparam logic [31:0] ID_VALUE = 32'h4353_5730;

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
  localparam logic [31:0] CLIP_FLAGS = 32'h3c0;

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
  localparam int SET_HIGH = 4;
  localparam int SET_BURST = 5;
  localparam int STREAM_TONES = 0;
  localparam int STREAM_FULL = 1;
  localparam int STREAM_BURST = 2;
  localparam int COEF_A = 0;
  localparam int COEF_B = 1;
  localparam int COEF_HOT = 2;
  localparam int COEF_INVERTED = 3;
  localparam int TABLE_IDENTITY = 0;
  localparam int TABLE_PERMUTED = 1;
  localparam int TABLE_CROSSED = 2;
  localparam int TABLE_FULL = 3;
  localparam int TABLE_HIGH = 4;
  localparam int TABLE_BURST = 5;

  logic        clk_core = 0;
  logic        clk_rx = 0;
  logic        clk_tx = 0;
  logic        hclk = 0;
  logic        clk_pt = 0;
  logic        rst_core_n;
  logic        rst_rx_n;
  logic        rst_tx_n;
  logic        hresetn;
  logic        rst_pt_n;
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

  // The reset pins fall once they are running, because a four-state simulator sees no edge in
  // an initial value and would leave the reset synchronizers unknown.
  initial begin
    #0.5;
    rst_core_n = 0;
    rst_rx_n = 0;
    rst_tx_n = 0;
    hresetn = 0;
    rst_pt_n = 0;
  end

  // vectors
  logic [23:0] stream_tones [STREAM_WORDS];
  logic [23:0] stream_full [FULL_WORDS];
  logic [23:0] expect_work [STREAM_WORDS];
  logic [23:0] expect_swap [STREAM_WORDS];
  logic [23:0] expect_stop [STREAM_WORDS];
  logic [23:0] expect_full [FULL_WORDS];
  logic [23:0] expect_high [STREAM_WORDS];
  logic [15:0] coef_a [128];
  logic [15:0] coef_b [128];
  logic [15:0] coef_hot [128];
  logic [15:0] coef_inverted [128];
  logic [7:0]  table_identity [128];
  logic [7:0]  table_permuted [128];
  logic [7:0]  table_crossed [128];
  logic [7:0]  table_full [128];
  logic [7:0]  table_high [128];
  logic [23:0] stream_burst [BURST_WORDS];
  logic [23:0] expect_burst [BURST_WORDS];
  logic [7:0]  table_burst [128];

  // clamps of each set's output sample n, bit b for beam b, one frame past the expected output
  logic [3:0]  clamp_work [(STREAM_FRAMES + 1) * 64];
  logic [3:0]  clamp_swap [(STREAM_FRAMES + 1) * 64];
  logic [3:0]  clamp_stop [(STREAM_FRAMES + 1) * 64];
  logic [3:0]  clamp_full [(FULL_FRAMES + 1) * 64];
  logic [3:0]  clamp_high [(STREAM_FRAMES + 1) * 64];
  logic [3:0]  clamp_burst [(BURST_FRAMES + 1) * 64];

  initial begin
    $readmemh("tests/cases/stream_tones.hex", stream_tones);
    $readmemh("tests/cases/stream_full.hex", stream_full);
    $readmemh("tests/cases/expect_work.hex", expect_work);
    $readmemh("tests/cases/expect_swap.hex", expect_swap);
    $readmemh("tests/cases/expect_stop.hex", expect_stop);
    $readmemh("tests/cases/expect_full.hex", expect_full);
    $readmemh("tests/cases/expect_high.hex", expect_high);
    $readmemh("tests/cases/coef_a.hex", coef_a);
    $readmemh("tests/cases/coef_b.hex", coef_b);
    $readmemh("tests/cases/coef_hot.hex", coef_hot);
    $readmemh("tests/cases/coef_inverted.hex", coef_inverted);
    $readmemh("tests/cases/table_identity.hex", table_identity);
    $readmemh("tests/cases/table_permuted.hex", table_permuted);
    $readmemh("tests/cases/table_crossed.hex", table_crossed);
    $readmemh("tests/cases/table_full.hex", table_full);
    $readmemh("tests/cases/table_high.hex", table_high);
    $readmemh("tests/cases/stream_burst.hex", stream_burst);
    $readmemh("tests/cases/expect_burst.hex", expect_burst);
    $readmemh("tests/cases/table_burst.hex", table_burst);
    $readmemh("tests/cases/clamp_work.hex", clamp_work);
    $readmemh("tests/cases/clamp_swap.hex", clamp_swap);
    $readmemh("tests/cases/clamp_stop.hex", clamp_stop);
    $readmemh("tests/cases/clamp_full.hex", clamp_full);
    $readmemh("tests/cases/clamp_high.hex", clamp_high);
    $readmemh("tests/cases/clamp_burst.hex", clamp_burst);
  end

  function automatic logic [23:0] expected_word(int set, int index);
    case (set)
      SET_WORK: return expect_work[index];
      SET_SWAP: return expect_swap[index];
      SET_STOP: return expect_stop[index];
      SET_HIGH: return expect_high[index];
      SET_BURST: return expect_burst[index];
      default: return expect_full[index];
    endcase
  endfunction

  function automatic int set_frames(int set);
    case (set)
      SET_FULL: return FULL_FRAMES;
      SET_BURST: return BURST_FRAMES;
      default: return STREAM_FRAMES;
    endcase
  endfunction

  function automatic int stream_frames(int stream);
    case (stream)
      STREAM_FULL: return FULL_FRAMES;
      STREAM_BURST: return BURST_FRAMES;
      default: return STREAM_FRAMES;
    endcase
  endfunction

  function automatic logic [23:0] stream_word(int stream, int index);
    case (stream)
      STREAM_FULL: return stream_full[index];
      STREAM_BURST: return stream_burst[index];
      default: return stream_tones[index];
    endcase
  endfunction

  // 1 where the model leaves no word, so that a sample past the map counts as a possible clamp
  function automatic logic clamp_at(int set, int beam, int sample);
    if (sample < 0)
      return 0;
    if (sample >= (set_frames(set) + 1) * 64)
      return 1;
    case (set)
      SET_WORK: return clamp_work[sample][beam];
      SET_SWAP: return clamp_swap[sample][beam];
      SET_STOP: return clamp_stop[sample][beam];
      SET_HIGH: return clamp_high[sample][beam];
      SET_BURST: return clamp_burst[sample][beam];
      default: return clamp_full[sample][beam];
    endcase
  endfunction

  function automatic logic clamps_between(int set, int beam, int first, int last);
    for (int sample = first < 0 ? 0 : first; sample <= last; sample++)
      if (clamp_at(set, beam, sample))
        return 1;
    return 0;
  endfunction

  function automatic logic [15:0] coefficient(int coefs, int n);
    case (coefs)
      COEF_B: return coef_b[n];
      COEF_HOT: return coef_hot[n];
      COEF_INVERTED: return coef_inverted[n];
      default: return coef_a[n];
    endcase
  endfunction

  function automatic logic [7:0] table_word(int table_set, int entry);
    case (table_set)
      TABLE_IDENTITY: return table_identity[entry];
      TABLE_PERMUTED: return table_permuted[entry];
      TABLE_CROSSED: return table_crossed[entry];
      TABLE_HIGH: return table_high[entry];
      TABLE_BURST: return table_burst[entry];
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

  // core reset figures, in cycles of the free-running clk_core
  // A stop, a core reset or its release ends within about 60 core cycles and the hclk
  // synchronizers, so one that takes four times the stretch and the count to STOP_ACK has hung.
  localparam int RESET_STRETCH = 32;
  localparam int STOP_ACK_CYCLES = 48;
  localparam int HANDSHAKE_CYCLES = 4 * (RESET_STRETCH + STOP_ACK_CYCLES);

  function automatic real core_ns(real cycles);
    return cycles * core_period;
  endfunction

  // The core leaves its reset within 8 cycles of the stretch, its synchronizers included. The
  // receive reset's synchronizer (three clk_rx cycles), CORE_RESET's two hclk flops and the
  // polling of STATUS add up to 310 ns more at the fixed clocks.
  function automatic real release_limit();
    return core_ns(RESET_STRETCH + 8) + 310.0;
  endfunction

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
  realtime marker_time = 0;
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
      if (source_index == 0)
        marker_time = $realtime;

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

  // CLIP flags as the model gives them
  // A clamp sets its flag when the core computes the sample, up to CLAMP_AHEAD samples before
  // the transmit side sends it, and one sample every 100 ns at most while nothing is sent. A
  // flag is therefore certain once a clamped sample computed after the last clear has been
  // sent, and certain to be clear while no clamp lies between the last sample sent before that
  // clear and the furthest sample the core may have computed; between the two either value is
  // taken. After a core restart the new output is zero for a whole frame, so its first samples
  // never clamp.
  localparam int CLAMP_AHEAD = 48;

  int      clip_set = SET_WORK;
  int      clip_sent [4] = '{-1, -1, -1, -1};
  realtime clip_sent_time [4] = '{0, 0, 0, 0};
  int      clip_high [4] = '{CLAMP_AHEAD - 1, CLAMP_AHEAD - 1, CLAMP_AHEAD - 1, CLAMP_AHEAD - 1};
  int      clip_low [4] = '{-1, -1, -1, -1};
  int      clip_after [4] = '{CLAMP_AHEAD - 1, CLAMP_AHEAD - 1, CLAMP_AHEAD - 1, CLAMP_AHEAD - 1};
  bit      clip_sure [4] = '{0, 0, 0, 0};
  bit      clip_maybe [4] = '{0, 0, 0, 0};
  bit      clip_frozen = 1;
  int      clip_open_reads = 0;

  function automatic int clip_bound(int beam);
    int bound;

    if (clip_frozen)
      return clip_high[beam];
    bound = clip_sent[beam] + CLAMP_AHEAD + int'($ceil(($realtime - clip_sent_time[beam]) / 100.0));
    return bound > clip_high[beam] ? bound : clip_high[beam];
  endfunction

  function automatic void clip_clear(logic [3:0] beams);
    for (int beam = 0; beam < 4; beam++) begin
      if (beams[beam]) begin
        clip_sure[beam] = 0;
        clip_maybe[beam] = !monitor_data;
        clip_low[beam] = clip_sent[beam];
        clip_after[beam] = clip_bound(beam);
      end
    end
  endfunction

  function automatic void clip_sample(int beam, int sample);
    if (clamp_at(clip_set, beam, sample) && sample > clip_after[beam])
      clip_sure[beam] = 1;
    clip_sent[beam] = sample;
    clip_sent_time[beam] = $realtime;
    if (sample + CLAMP_AHEAD > clip_high[beam])
      clip_high[beam] = sample + CLAMP_AHEAD;
  endfunction

  // the core reset has stopped the output, so the core computes no more of this set
  function automatic void clip_freeze();
    if (clip_frozen)
      return;
    for (int beam = 0; beam < 4; beam++)
      clip_high[beam] = clip_bound(beam);
    clip_frozen = 1;
  endfunction

  function automatic void clip_restart(int set);
    clip_freeze();
    for (int beam = 0; beam < 4; beam++) begin
      if (!monitor_data || clamps_between(clip_set, beam, clip_low[beam] + 1, clip_high[beam]))
        clip_maybe[beam] = 1;
      clip_sent[beam] = -1;
      clip_sent_time[beam] = $realtime;
      clip_low[beam] = -1;
      clip_after[beam] = CLAMP_AHEAD - 1;
      clip_high[beam] = CLAMP_AHEAD - 1;
    end
    clip_set = set;
    clip_frozen = 0;
  endfunction

  function automatic void clip_expect(output logic [3:0] flags, output logic [3:0] open_flags);
    for (int beam = 0; beam < 4; beam++) begin
      flags[beam] = clip_sure[beam];
      open_flags[beam] = !clip_sure[beam]
                         && (clip_maybe[beam] || !monitor_data
                             || clamps_between(clip_set, beam, clip_low[beam] + 1, clip_bound(beam)));
    end
  endfunction

  // the CLIP bits that the model expects in ERROR now, and those it leaves open
  function automatic void error_model(output logic [31:0] value, output logic [31:0] open_bits);
    logic [3:0] flags;
    logic [3:0] open_flags;

    clip_expect(flags, open_flags);
    value = {22'h0, flags, 6'h0};
    open_bits = {22'h0, open_flags, 6'h0};
    if (open_flags != 0)
      clip_open_reads++;
  endfunction

  function automatic void clip_reset_state();
    clip_set = SET_WORK;
    clip_frozen = 1;
    for (int beam = 0; beam < 4; beam++) begin
      clip_sent[beam] = -1;
      clip_low[beam] = -1;
      clip_after[beam] = CLAMP_AHEAD - 1;
      clip_high[beam] = CLAMP_AHEAD - 1;
      clip_sure[beam] = 0;
      clip_maybe[beam] = 0;
    end
  endfunction

  // hresetn clears the flags, and a level held across it may still raise one when it ends
  always @(negedge hresetn or posedge hresetn)
    clip_clear(4'hf);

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
      clip_sample(beam, early);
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
      clip_restart(restart_set);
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
          if (restart_pending)
            clip_freeze();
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
  bit          pt_every_cycle = 0;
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
    pt_in_valid <= random32() % 4 != 0 || pt_every_cycle;
    pt_in_data <= 72'({random32(), random32(), random32()});
  end

  // digest of every output port, taken between the edges of the clock that drives it, so that two
  // designs can be compared port by port over a whole run
  logic [63:0] port_digest = 64'hcbf2_9ce4_8422_2325;
  longint      port_samples = 0;

  function automatic void fold_ports(logic [127:0] value);
    for (int part = 0; part < 4; part++) begin
      port_digest = (port_digest ^ 64'(value[32 * part +: 32])) * 64'h0000_0100_0000_01b3;
      if ($isunknown(value[32 * part +: 32]))
        port_digest = port_digest ^ 64'h5555_5555_5555_5555;
    end
    port_samples++;
  endfunction

  always @(negedge clk_tx)
    fold_ports({100'h1, tx_data, tx_beam, tx_valid, tx_frame});

  always @(negedge clk_pt)
    fold_ports({55'h2, pt_out_valid, pt_out_data});

  always @(negedge hclk)
    fold_ports({84'h3, ahb_rdata, ahb_readyout, ahb_resp, scan_out});

  // restart count
  // RESTARTS counts the falls of CORE_RESET since hresetn, up to 15. The bench opens a restart with
  // expect_restart and counts it at the first STATUS read that finds CORE_RESET at 0 after one that
  // found it at 1, or at wait_restart if no read fell in between. A read that finds CORE_RESET at 0
  // before any read has seen the reset may show either count. hresetn clears the count, and a
  // restart still open then counts after it, since no restart of the bench ends within the
  // internal reset.
  localparam logic [31:0] RESTARTS_FIELD = 32'h0000_00f0;

  int restarts_expected = 0;
  int restarts_unsure = 0;
  bit restart_open = 0;
  bit restart_reset_seen = 0;

  function automatic logic [31:0] restarts_field(int count);
    return 32'(count > 15 ? 15 : count) << 4;
  endfunction

  function automatic int restarts_after(int count);
    return count >= 15 ? 15 : count + 1;
  endfunction

  function automatic int restarts_highest();
    return restarts_expected + restarts_unsure > 15 ? 15 : restarts_expected + restarts_unsure;
  endfunction

  // A restart opened while the last one is still open, as by the stops of stop_slow_load that come
  // soon after a release, lets the last one run on into the new reset or end unseen before it. The
  // count is then known only within a range, which later reads narrow.
  function automatic void open_restart();
    if (restart_open)
      restarts_unsure++;
    restart_open = 1;
    restart_reset_seen = 0;
  endfunction

  function automatic void close_restart();
    restarts_expected = restarts_after(restarts_expected);
    restart_open = 0;
    restart_reset_seen = 0;
  endfunction

  function automatic void check_restarts(logic [31:0] status);
    int count;

    count = int'(status[7:4]);
    if (restart_open && status[CORE_RESET])
      restart_reset_seen = 1;
    else if (restart_open && (restart_reset_seen || count > restarts_highest()))
      close_restart();
    if (count < restarts_expected || count > restarts_highest()) begin
      if (restarts_unsure == 0)
        fail($sformatf("STATUS %08h reads RESTARTS %0d, %0d restarts expected", status, count, restarts_expected));
      else
        fail($sformatf("STATUS %08h reads RESTARTS %0d, %0d to %0d restarts expected", status, count,
                       restarts_expected, restarts_highest()));
    end else begin
      restarts_unsure -= count - restarts_expected;
      restarts_expected = count;
    end
  endfunction

  always @(negedge hresetn) begin
    restarts_expected = 0;
    restarts_unsure = 0;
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
  realtime     result_time [RESULTS];
  logic [31:0] result_clip [RESULTS];
  logic [31:0] result_open [RESULTS];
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
    result_time[slot] = $realtime;
    result_id[slot] = transfer.id;
    if (!aborted) begin
      ahb_done++;
      if (error)
        ahb_refused++;
    end
    if (!aborted && !error && transfer.write && !transfer.foreign && transfer.address == ERROR)
      clip_clear(transfer.data[9:6]);
    result_clip[slot] = 0;
    result_open[slot] = 0;
    if (!transfer.write && !transfer.foreign && transfer.address == ERROR)
      error_model(result_clip[slot], result_open[slot]);
    if (!aborted && !error && !transfer.write && !transfer.foreign && transfer.address == STATUS)
      check_restarts(data);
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

  // a read, with the CLIP bits that the model expects when it completes and those it leaves open
  task automatic bus_read_model(input logic [11:0] address, output logic [31:0] data, output logic [31:0] clip,
                                output logic [31:0] open_bits);
    int id;
    bit error;
    bit aborted;

    bus_submit(0, address, 0, id);
    bus_collect(id, data, error, aborted);
    if (!aborted && error)
      fail($sformatf("read of %03h answered ERROR", address));
    clip = result_clip[id % RESULTS];
    open_bits = aborted ? 32'hffff_ffff : result_open[id % RESULTS];
  endtask

  task automatic bus_expect(input logic [11:0] address, input logic [31:0] value, input string what,
                            input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    logic [31:0] clip;
    logic [31:0] open_bits;

    bus_read_model(address, data, clip, open_bits);
    if (address == ERROR) begin
      value = (value & ~CLIP_FLAGS) | clip;
      mask = mask & ~open_bits;
    end
    // RESTARTS is compared with the count after this read, whatever the mask
    if (address == STATUS) begin
      value = (value & ~RESTARTS_FIELD) | restarts_field(restarts_expected);
      mask = mask | RESTARTS_FIELD;
    end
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

  // Every coefficient and table entry is written with a pattern of its own and then with its
  // complement, and read back each time, so that every storage bit holds both values and a word
  // answering for another shows.
  task automatic check_storage_patterns();
    int first;
    int id;
    logic [31:0] data;
    logic [15:0] coef_pattern;
    logic [7:0] table_pattern;
    bit error;
    bit aborted;

    for (int pass = 0; pass < 2; pass++) begin
      first = next_id;
      for (int n = 0; n < 128; n++) begin
        coef_pattern = 16'(n * 16'h0203) ^ 16'h5a3c ^ {16{pass[0]}};
        table_pattern = 8'(n * 3) ^ 8'ha5 ^ {8{pass[0]}};
        bus_submit(1, COEF + 12'(4 * n), {16'hffff, coef_pattern}, id);
        bus_submit(1, TABLE + 12'(4 * n), {24'hff_ffff, table_pattern}, id);
      end
      for (int n = 0; n < 256; n++) begin
        bus_collect(first + n, data, error, aborted);
        if (!aborted && error)
          fail($sformatf("pattern write %0d answered ERROR", n));
      end
      first = next_id;
      for (int n = 0; n < 128; n++) begin
        bus_submit(0, COEF + 12'(4 * n), 0, id);
        bus_submit(0, TABLE + 12'(4 * n), 0, id);
      end
      for (int n = 0; n < 128; n++) begin
        coef_pattern = 16'(n * 16'h0203) ^ 16'h5a3c ^ {16{pass[0]}};
        table_pattern = 8'(n * 3) ^ 8'ha5 ^ {8{pass[0]}};
        bus_collect(first + 2 * n, data, error, aborted);
        if (!aborted && data != {16'h0, coef_pattern})
          fail($sformatf("pattern %0d: COEF[%0d] reads %08h, expected %04h", pass, n, data, coef_pattern));
        bus_collect(first + 2 * n + 1, data, error, aborted);
        if (!aborted && data != {24'h0, table_pattern})
          fail($sformatf("pattern %0d: TABLE[%0d] reads %08h, expected %02h", pass, n, data, table_pattern));
      end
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
    open_restart();
  endtask

  // The core reset lasts 32 free-running core cycles after its last source ends, and the core
  // leaves it soon after, so a gate that stays closed or a longer stretch shows here.
  task automatic check_release_time(input realtime released, input string what);
    realtime delay;

    delay = $realtime - released;
    if (delay < core_ns(RESET_STRETCH) || delay > release_limit())
      fail($sformatf("%s: CORE_RESET reads 0 %0.0f ns after the last reset source ends, expected %0.0f to %0.0f ns",
                     what, delay, core_ns(RESET_STRETCH), release_limit()));
  endtask

  task automatic wait_core_release(input realtime released, input string what);
    wait_status(CORE_RESET, 0, core_ns(HANDSHAKE_CYCLES), $sformatf("%s: core reset release", what));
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
    wait_status(ALIGNED, 0, core_ns(HANDSHAKE_CYCLES), "alignment lost after a core reset");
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
    wait_status(CORE_RESET, 1, core_ns(HANDSHAKE_CYCLES), $sformatf("%s: core reset", what));
    wait_status(CORE_RESET, 0, core_ns(HANDSHAKE_CYCLES), $sformatf("%s: core reset release", what));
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

    deadline = $realtime + core_ns(HANDSHAKE_CYCLES);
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
    if (restart_open)
      close_restart();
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
    logic [31:0] mask;
    logic [31:0] clip;
    logic [31:0] open_bits;

    bus_read_model(ERROR, flags, clip, open_bits);
    mask = ~allowed & ~open_bits;
    value = (value & ~CLIP_FLAGS) | clip;
    if ((flags & mask) != (value & mask))
      fail($sformatf("%s: ERROR reads %08h, expected %08h (mask %08h)", what, flags, value, mask));
    bus_write(ERROR, flags);
    bus_expect(ERROR, 0, $sformatf("%s: ERROR after clearing", what));
  endtask

  // high-water marks at the nominal rate
  // An input word arrives every 4.5 core cycles at 90 MHz and every 5 at 100 MHz and is taken at
  // once, and no sample waits for its delay-line position. The transmit start leaves beam 0 eight
  // pairs when it first sends, four of them are gone when its next block arrives 64 clk_tx cycles
  // after the first, and the other beams keep the same lag within a cycle, so every FIFO runs
  // between 4 and 12 pairs. One pair either way is allowed for the crossings. None of these marks
  // moves with the core clock, since both FIFOs follow clk_rx and clk_tx.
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
      "workload", "levels", "swap", "stop", "ahb", "resets", "gap", "full", "error_flags", "malformed", "hreset",
          "restart", "gap,full", "clip", "gap,full,clip":
        return 1500.0;
      "restart_sweep", "flag_clear_race", "error_flags,flag_clear_race": return 3000.0;
      "stop_core_reset", "resets,stop_core_reset": return 1500.0;
      default: return 30000.0;
    endcase
  endfunction

  task automatic bring_up(input int stream);
    source_stream = stream;
    source_frames = stream_frames(stream);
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
    bus_write(ERROR, 32'h3ff);
    bus_expect(ERROR, 0, "ERROR after the start-up clear");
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
    wait_status(STOP_ACK, 1, core_ns(HANDSHAKE_CYCLES), "STOP_ACK");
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

    // input at a word every 4.05 core cycles for 100 samples, 11 % fast at 90 MHz
    // The queue holds a sample only when beam 0's slot waits behind beam 3's for longer than
    // beam 0's next sample takes to arrive, and that wait is counted in core cycles. The rate is
    // therefore set in core cycles: 45 ns fills the queue at 90 MHz and leaves it empty at 100 MHz.
    rx_burst(4.05 * core_period, 100);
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
    wait_status(STOP_ACK, 1, core_ns(HANDSHAKE_CYCLES), "STOP_ACK");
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

    // Inverted coefficients and a table whose source fields are the complement of the permuted
    // table's, loaded in a second stop: every coefficient bit and every source bit of the entries
    // enabled in both tables reaches the output at the value that the runs with COEF_A and
    // TABLE_PERMUTED do not give it.
    expect_restart(SET_HIGH);
    stop_core();
    load_coefficients(COEF_INVERTED);
    load_table(TABLE_HIGH);
    check_coefficients(COEF_INVERTED, "inverted");
    check_table(TABLE_HIGH, "high");
    bus_write(CTRL, 0);
    wait_aligned();
    wait_restart();
    wait_frames(3);
    expect_errors(0, 0, "stop with the high table");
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
    check_storage_patterns();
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
    wait_status(CORE_RESET, 0, core_ns(HANDSHAKE_CYCLES), "core reset release");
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
    wait_status(STOP_ACK, 1, core_ns(HANDSHAKE_CYCLES), "STOP_ACK with SOFT_RESET");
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
    #(core_ns(4 * STOP_ACK_CYCLES));
    bus_expect(STATUS, 32'h7, $sformatf("STATUS %0.0f ns after STOP is cleared under SOFT_RESET",
                                        core_ns(4 * STOP_ACK_CYCLES)));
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
    wait_status(STOP_ACK, 1, core_ns(HANDSHAKE_CYCLES), "STOP_ACK after rst_core_n while stopped");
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
    watch_release(COEF_A, "rst_core_n ending a stop");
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
    logic [31:0] clip;
    logic [31:0] open_bits;
    logic [31:0] mask;

    bus_read_model(ERROR, flags, clip, open_bits);
    mask = CLIP_FLAGS & ~open_bits;
    if ((flags & flag) == 0 || (flags & ~(flag | allowed | CLIP_FLAGS)) != 0 || (flags & mask) != (clip & mask))
      fail($sformatf("%s: ERROR reads %08h, expected %08h with at most %08h besides, CLIP bits %08h (mask %08h)",
                     what, flags, flag, allowed, clip, mask));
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
    wait_status(STOP_ACK, 1, core_ns(HANDSHAKE_CYCLES), "STOP_ACK with SOFT_RESET");
    bus_write(CTRL, 2);
    foreach (lags[n]) begin
      bus_submit(1, COEF + 12'h0c0, {16'h0, ~coef_a[48]}, write_id, lags[n]);
      bus_collect(write_id, data, error, aborted);
      if (!error)
        fail($sformatf("coefficient write %0d cycles after STOP is cleared under SOFT_RESET accepted", lags[n]));
      bus_expect(STATUS, 32'h7, "STATUS with STOP cleared and SOFT_RESET set");
    end
    #(core_ns(4 * STOP_ACK_CYCLES));
    bus_expect(STATUS, 32'h7, $sformatf("STATUS %0.0f ns after STOP is cleared under SOFT_RESET",
                                        core_ns(4 * STOP_ACK_CYCLES)));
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
    wait_status(STOP_ACK, 1, core_ns(HANDSHAKE_CYCLES), "STOP_ACK");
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

  // Core resets that meet a closed root gate: rst_core_n at its minimum length while the core is
  // stopped, at phases spread over a core cycle, then the stop released, a soft reset or a new
  // stop in the first hclk cycles after it ends; and a stop written in the first cycle after
  // rst_core_n or hresetn ends with the core running. Each ends in a restart checked against the
  // model.
  task automatic run_stopped_reset();
    logic [31:0] status;
    logic [31:0] data;
    realtime deadline;
    realtime released;
    int reads;

    minimum_checked = 4 * FRAME;
    start_up(STREAM_TONES, COEF_A, TABLE_PERMUTED, SET_WORK);
    wait_frames(1);
    for (int n = 0; n < 10; n++) begin
      expect_restart(SET_WORK);
      if (n % 5 < 3) begin
        stop_core();
        hclk_cycles(random_range(1, 30));
      end else begin
        wait_index(random_range(0, FRAME - 1));
      end
      #(real'(random_range(0, int'(1000.0 * core_period) - 1)) / 1000.0);
      if (n % 5 != 4)
        pulse(0, 250.0);
      case (n % 5)
        0: begin
          bus_write(CTRL, 0);
        end
        1: begin
          bus_write(CTRL, 3);
          bus_expect(STATUS, 32'h2, "STATUS with SOFT_RESET after rst_core_n", 32'h2);
          hclk_cycles(random_range(1, 40));
          bus_write(CTRL, 2);
          hclk_cycles(random_range(1, 40));
          bus_write(CTRL, 0);
        end
        2: begin
          // the stop stays in force: STOP_ACK returns and CORE_RESET never falls
          deadline = $realtime + core_ns(HANDSHAKE_CYCLES);
          reads = 0;
          do begin
            read_status(status);
            if (!status[CORE_RESET])
              fail($sformatf("CORE_RESET falls under a stop after rst_core_n (STATUS %08h)", status));
            reads++;
          end while (!status[STOP_ACK] && $realtime < deadline);
          if (!status[STOP_ACK])
            fail("STOP_ACK does not return after rst_core_n under a stop");
          note($sformatf("STOP_ACK returns %0d reads after rst_core_n", reads));
          bus_write(CTRL, 0);
        end
        3: begin
          bus_write(CTRL, 1);
          wait_status(STOP_ACK, 1, core_ns(HANDSHAKE_CYCLES), "STOP_ACK after rst_core_n");
          bus_write(CTRL, 0);
        end
        default: begin
          first_cycle_access(1, CTRL, 1, 0, "stop", data);
          wait_status(STOP_ACK, 1, core_ns(HANDSHAKE_CYCLES), "STOP_ACK after hresetn");
          bus_write(CTRL, 0);
        end
      endcase
      released = $realtime;
      wait_core_release(released, $sformatf("stopped_reset %0d", n));
      wait_status(STOP_ACK, 0, core_ns(HANDSHAKE_CYCLES), $sformatf("stopped_reset %0d: STOP_ACK release", n));
      wait_aligned();
      wait_restart();
      wait_frames(1);
    end
    check_coefficients(COEF_A, "after the stopped resets");
    expect_errors(0, 0, "stopped_reset");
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
    wait_status(CORE_RESET, 1, core_ns(HANDSHAKE_CYCLES), "SOFT_RESET");
    pulse(3, 300.0);
    wait_aligned();
    wait_restart();
    wait_frames(1);
    expect_errors(0, 0, "hreset");
  endtask

  // stop against core resets
  // A stop stands through a core reset from any one source, and STOP_ACK falls 48 free-running
  // core cycles after the last of them ends. STATUS is read in every hclk cycle around each reset.

  // STOP_ACK is set four core cycles after STOP is written (synchronizer, hold, acknowledge) and
  // shows in STATUS up to three hclk cycles later. Twice the core cycles are allowed.
  function automatic real stop_limit();
    return core_ns(8) + 3.0 * hclk_period;
  endfunction

  // STOP_ACK falls 48 core cycles after the core reset's last source ends, with the allowance of
  // the core reset's release
  function automatic real acknowledge_limit();
    return core_ns(STOP_ACK_CYCLES + 8) + 310.0;
  endfunction

  function automatic int reads_over(real span_ns);
    return int'($ceil(span_ns / hclk_period));
  endfunction

  // Transfers queued on an hclk fall run back to back, so transfer n of the queue is taken at the
  // rising edge (1.5 + n) hclk periods after that fall, and a write acts one period later.
  task automatic queue_reads(input logic [11:0] address, input int count, output int first, output realtime start);
    int id;

    @(negedge hclk);
    start = $realtime;
    first = next_id;
    for (int n = 0; n < count; n++)
      bus_submit(0, address, 0, id);
  endtask

  // a read queued earlier, with the time at which it took the register
  task automatic collect_read(input int id, output logic [31:0] data, output realtime taken);
    bit error;
    bit aborted;

    bus_collect(id, data, error, aborted);
    if (error || aborted)
      fail($sformatf("transfer %0d answered %s", id, aborted ? "after a reset" : "ERROR"));
    taken = result_time[id % RESULTS] - hclk_period;
  endtask

  task automatic pulse_at(input int which, input realtime at, input real width_ns, input bit restart);
    #(at - $realtime);
    if (restart)
      expect_restart(SET_WORK);
    pulse(which, width_ns);
  endtask

  // A core reset from another source starts after CORE_RESET has fallen and before STOP_ACK falls.
  // The release and the reads behind it are queued together, so each takes a known cycle. After
  // the release CORE_RESET falls within 39 core cycles and shows in STATUS up to three hclk cycles
  // later, and STOP_ACK falls no sooner than 52 core cycles, so the reset starts halfway between,
  // to the nearest hclk cycle, and lasts 300 ns. A reset pin is given as for pulse, and -1 writes
  // SOFT_RESET from the queue at the same points.
  task automatic reset_before_acknowledge(input int which, input string what);
    int lead;
    int length;
    int count;
    int first;
    int id;
    int wrong;
    bit software;
    bit placed;
    bit renewed;
    realtime start;
    realtime began;
    realtime ended;
    realtime taken;
    realtime reset_fall;
    realtime ack_fall;
    logic [31:0] data;
    logic [31:0] seen;

    software = which < 0;
    expect_restart(SET_WORK);
    stop_core();
    hclk_cycles(random_range(1, 30));
    lead = int'((core_ns(39 + 52) / 2.0 + 1.5 * hclk_period) / hclk_period);
    length = reads_over(300.0);
    count = lead + length + reads_over(acknowledge_limit()) + 4;

    @(negedge hclk);
    start = $realtime;
    first = next_id;
    bus_submit(1, CTRL, 0, id);
    for (int n = 1; n <= count; n++) begin
      if (software && n == lead)
        bus_submit(1, CTRL, 2, id);
      else if (software && n == lead + length)
        bus_submit(1, CTRL, 0, id);
      else
        bus_submit(0, STATUS, 0, id);
    end
    began = start + (2.5 + real'(lead)) * hclk_period;
    ended = began + real'(length) * hclk_period;
    if (!software)
      fork
        pulse_at(which, began, ended - began, 1);
      join_none

    placed = 0;
    renewed = 0;
    wrong = 0;
    reset_fall = -1.0;
    ack_fall = -1.0;
    for (int n = 0; n <= count; n++) begin
      collect_read(first + n, data, taken);
      if (n == 0 || software && (n == lead || n == lead + length)) begin
        if (software && n == lead)
          expect_restart(SET_WORK);
        continue;
      end
      if (!data[STOP_ACK] && data[CORE_RESET]) begin
        if (wrong == 0)
          seen = data;
        wrong++;
      end
      if (!data[STOP_ACK] && ack_fall < 0.0)
        ack_fall = taken;
      if (taken < began) begin
        if (!data[CORE_RESET] && data[STOP_ACK])
          placed = 1;
      end else if (data[CORE_RESET]) begin
        renewed = 1;
      end else if (renewed && reset_fall < 0.0) begin
        reset_fall = taken;
      end
    end

    if (!placed)
      fail($sformatf("%s: no read finds CORE_RESET clear and STOP_ACK set before the reset starts", what));
    if (!renewed)
      fail($sformatf("%s: no read finds CORE_RESET set again after the reset starts", what));
    if (wrong > 0)
      fail($sformatf("%s: %0d reads find STOP_ACK clear while CORE_RESET is set, the first %08h", what, wrong, seen));
    if (reset_fall < 0.0)
      fail($sformatf("%s: CORE_RESET still set %0.0f ns after the reset ends", what, taken - ended));
    else if (reset_fall - ended < core_ns(RESET_STRETCH) || reset_fall - ended > release_limit())
      fail($sformatf("%s: CORE_RESET reads 0 %0.0f ns after the reset ends, expected %0.0f to %0.0f ns", what,
                     reset_fall - ended, core_ns(RESET_STRETCH), release_limit()));
    if (ack_fall < 0.0)
      fail($sformatf("%s: STOP_ACK still set %0.0f ns after the reset ends", what, taken - ended));
    else if (ack_fall - ended < core_ns(STOP_ACK_CYCLES) || ack_fall - ended > acknowledge_limit())
      fail($sformatf("%s: STOP_ACK reads 0 %0.0f ns after the reset ends, expected %0.0f to %0.0f ns", what,
                     ack_fall - ended, core_ns(STOP_ACK_CYCLES), acknowledge_limit()));
    note($sformatf("%s: the reset starts %0.1f core cycles after the release; CORE_RESET reads 0 %0.0f ns and STOP_ACK %0.0f ns after it ends",
                   what, (began - start - 2.5 * hclk_period) / core_period, reset_fall - ended, ack_fall - ended));
    wait_aligned();
    wait_restart();
    wait_frames(1);
  endtask

  task automatic run_stop_core_reset();
    int first;
    int count;
    int id;
    int wrong;
    int dropped;
    string what;
    realtime start;
    realtime origin;
    realtime written;
    realtime ended;
    realtime taken;
    realtime at;
    realtime acknowledged;
    realtime reset_fall;
    realtime ack_fall;
    logic [31:0] data;
    logic [31:0] seen;
    bit error;
    bit aborted;

    minimum_checked = 6 * FRAME;
    start_up(STREAM_TONES, COEF_A, TABLE_PERMUTED, SET_WORK);
    wait_frames(1);

    // Three stops that rst_core_n meets: a pulse of 1 us while stopped, a stop written 500 ns into a
    // pulse that lasts 1.5 us more, and a pulse while SOFT_RESET holds the core after a stop. Each
    // ends with a write of CTRL = 0.
    for (int step = 0; step < 3; step++) begin
      expect_restart(SET_WORK);
      case (step)
        0: begin
          what = "rst_core_n during a stop";
          stop_core();
          bus_expect(STATUS, 32'h7, "STATUS while stopped");
          count = reads_over(1000.0 + release_limit());
          queue_reads(STATUS, count, first, start);
          origin = start;
          fork
            pulse_at(0, origin, 1000.0, 0);
          join_none
        end
        1: begin
          what = "stop under rst_core_n";
          rst_core_n = 0;
          #(500.0);
          bus_write(CTRL, 1);
          written = $realtime;
          origin = written;
          fork
            pulse_at(0, written, 1500.0, 0);
          join_none
          count = reads_over(1500.0 + release_limit());
          queue_reads(STATUS, count, first, start);
        end
        default: begin
          what = "rst_core_n under SOFT_RESET after a stop";
          bus_write(CTRL, 3);
          wait_status(STOP_ACK, 1, core_ns(HANDSHAKE_CYCLES), "STOP_ACK with SOFT_RESET");
          bus_write(CTRL, 2);
          count = reads_over(2300.0);
          queue_reads(STATUS, count, first, start);
          origin = start + 1000.0;
          fork
            pulse_at(0, origin, 300.0, 0);
          join_none
        end
      endcase

      // every read during the pulse and after it
      wrong = 0;
      dropped = 0;
      acknowledged = -1.0;
      for (int n = 0; n < count; n++) begin
        collect_read(first + n, data, taken);
        if (step == 1 ? data[3:1] != 3'b011 : data[3:0] != 4'h7) begin
          if (wrong == 0) begin
            seen = data;
            at = taken - origin;
          end
          wrong++;
        end
        if (data[STOP_ACK] && acknowledged < 0.0)
          acknowledged = taken;
        else if (!data[STOP_ACK] && acknowledged >= 0.0)
          dropped++;
      end
      if (step == 1) begin
        if (wrong > 0)
          fail($sformatf("%s: %0d reads find the core out of reset, the first %08h", what, wrong, seen));
        if (acknowledged < 0.0)
          fail($sformatf("%s: STOP_ACK still 0 %0.0f ns after the stop is written", what, taken - written));
        else if (acknowledged - written > stop_limit())
          fail($sformatf("%s: STOP_ACK reads 1 %0.0f ns after the stop is written, expected within %0.0f ns", what,
                         acknowledged - written, stop_limit()));
        if (dropped > 0)
          fail($sformatf("%s: STOP_ACK reads 0 again in %0d reads", what, dropped));
      end else if (wrong > 0) begin
        fail($sformatf("%s: %0d of %0d reads of STATUS find the core not stopped, the first %0.0f ns after the reset starts (%08h)",
                       what, wrong, count, at, seen));
      end
      bus_expect(STATUS, 32'h7, $sformatf("%s: STATUS afterwards", what));

      // a coefficient write 1 us after the pulse under SOFT_RESET is refused
      if (step == 2) begin
        bus_submit(1, COEF + 12'h014, {16'h0, ~coef_a[5]}, id);
        bus_collect(id, data, error, aborted);
        if (!error) begin
          fail($sformatf("%s: COEF[5] written", what));
          bus_write(COEF + 12'h014, {16'h0, coef_a[5]});
        end
        bus_expect(COEF + 12'h014, {16'h0, coef_a[5]}, "COEF[5] after a refused write");
      end

      bus_write(CTRL, 0);
      watch_release(COEF_A, $sformatf("%s, then the release", what));
      wait_aligned();
      wait_restart();
      wait_frames(1);
    end

    // hresetn during a stop clears CTRL, so the stop ends with the core still in reset
    expect_restart(SET_WORK);
    stop_core();
    hclk_cycles(random_range(1, 30));
    ended = $realtime;
    pulse(3, 250.0);
    count = reads_over(acknowledge_limit());
    queue_reads(STATUS, count, first, start);
    wrong = 0;
    dropped = 0;
    reset_fall = -1.0;
    ack_fall = -1.0;
    for (int n = 0; n < count; n++) begin
      collect_read(first + n, data, taken);
      if (n == 0 && !data[CORE_RESET])
        fail($sformatf("hresetn during a stop: the first read after hresetn finds the core out of reset (%08h)", data));
      if (!data[STOP_ACK] && data[CORE_RESET]) begin
        if (wrong == 0)
          seen = data;
        wrong++;
      end
      if (!data[CORE_RESET] && reset_fall < 0.0)
        reset_fall = taken;
      if (!data[STOP_ACK] && ack_fall < 0.0)
        ack_fall = taken;
      if ((data[CORE_RESET] && reset_fall >= 0.0) || (data[STOP_ACK] && ack_fall >= 0.0))
        dropped++;
    end
    if (wrong > 0)
      fail($sformatf("hresetn during a stop: %0d reads find STOP_ACK clear while CORE_RESET is set, the first %08h",
                     wrong, seen));
    if (dropped > 0)
      fail($sformatf("hresetn during a stop: STOP_ACK or CORE_RESET reads 1 again in %0d reads", dropped));
    if (reset_fall < 0.0 || ack_fall < 0.0)
      fail($sformatf("hresetn during a stop: STATUS still %08h %0.0f ns after hresetn", data, taken - ended));
    else if (ack_fall <= reset_fall)
      fail($sformatf("hresetn during a stop: STOP_ACK reads 0 %0.0f ns after hresetn and CORE_RESET %0.0f ns",
                     ack_fall - ended, reset_fall - ended));
    else if (ack_fall - ended < core_ns(STOP_ACK_CYCLES) || ack_fall - ended > acknowledge_limit())
      fail($sformatf("hresetn during a stop: STOP_ACK reads 0 %0.0f ns after hresetn, expected %0.0f to %0.0f ns",
                     ack_fall - ended, core_ns(STOP_ACK_CYCLES), acknowledge_limit()));
    note($sformatf("hresetn during a stop: CORE_RESET reads 0 %0.0f ns and STOP_ACK %0.0f ns after hresetn falls",
                   reset_fall - ended, ack_fall - ended));
    bus_expect(CTRL, 0, "CTRL after hresetn ends the stop");
    wait_aligned();
    wait_restart();
    wait_frames(1);

    for (int which = 0; which < 3; which++)
      reset_before_acknowledge(which < 2 ? which : -1,
                               $sformatf("%s before STOP_ACK falls", which < 2 ? reset_name(which) : "SOFT_RESET"));
    check_coefficients(COEF_A, "stop_core_reset");
    expect_errors(0, 0, "stop_core_reset");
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

  // flag against its clear
  // One RX_ORDER event at a time meets a write of ERROR = 0x3FF with reads of ERROR back to back on
  // either side. The first read that shows the flag gives the hclk cycle in which the flag's edge
  // was seen, except that an edge in the write's address phase and one in its data phase both show
  // first in the read right behind the write. clk_rx and hclk repeat their phases every 100 ns, so
  // a wrong rx_beam sent from one point of that pattern sets its flag a fixed number of hclk cycles
  // later, give or take a drift of the core clock. Each event is therefore placed by the latency of
  // an event sent 2 us before it and read in every cycle.
  localparam int RACE_FIRST = -4;
  localparam int RACE_LAST = 4;
  localparam int RACE_ROUNDS = 20;
  localparam int RACE_BEFORE = 6;
  localparam int RACE_AFTER = 8;
  localparam int LATENCY_READS = 40;

  realtime pattern_origin = 0;

  // the first hclk fall after a clk_rx rise, and one every 100 ns from it
  task automatic find_pattern();
    @(posedge clk_rx);
    @(negedge hclk);
    pattern_origin = $realtime;
  endtask

  function automatic realtime pattern_after(realtime after);
    real span;

    span = 2.0 * rx_period;
    return pattern_origin + span * $ceil((after - pattern_origin) / span - 1.0e-6);
  endfunction

  task automatic clear_flags(input string what);
    bus_write(ERROR, 32'h3ff);
    bus_expect(ERROR, 0, what);
  endtask

  // A wrong rx_beam is sent from a point of the pattern, with back-to-back reads of ERROR queued
  // there. The latency is the index of the first read that shows RX_ORDER.
  task automatic event_latency(output int latency);
    realtime at;
    realtime taken;
    int first;
    int id;
    logic [31:0] data;

    at = pattern_after($realtime + hclk_period);
    #(at - $realtime);
    wrong_beam = 1;
    first = next_id;
    for (int n = 0; n < LATENCY_READS; n++)
      bus_submit(0, ERROR, 0, id);
    latency = -1;
    for (int n = 0; n < LATENCY_READS; n++) begin
      collect_read(first + n, data, taken);
      if ((data & RX_ORDER) != 0 && latency < 0)
        latency = n;
    end
    if (latency < 0)
      fail($sformatf("no read of ERROR shows a wrong rx_beam within %0d hclk cycles", LATENCY_READS));
    clear_flags("ERROR after the latency event");
  endtask

  // counts for each position, from RACE_FIRST on
  localparam int RACE_POSITIONS = RACE_LAST - RACE_FIRST + 1;

  int race_events [RACE_POSITIONS] = '{default: 0};
  int race_placed [RACE_POSITIONS] = '{default: 0};
  int race_before [RACE_POSITIONS] = '{default: 0};
  int race_behind [RACE_POSITIONS] = '{default: 0};
  int race_later [RACE_POSITIONS] = '{default: 0};
  int race_lost [RACE_POSITIONS] = '{default: 0};

  // One event placed so that its edge comes the given number of hclk cycles after the write's
  // address phase. The read right behind the write has its address phase in the write's data
  // phase.
  task automatic race_event(input int position, input int latency);
    realtime at;
    realtime taken;
    int shift;
    int first;
    int id;
    int seen;
    int slot;
    bit later;
    bit mismatch;
    bit shows [RACE_BEFORE + RACE_AFTER + 1];
    bit expected;
    string pattern;
    logic [31:0] data;

    shift = latency - RACE_BEFORE - position;
    at = pattern_after($realtime + real'(shift < 0 ? 1 - shift : 1) * hclk_period);
    if (shift < 0) begin
      #(at + real'(shift) * hclk_period - $realtime);
      first = next_id;
    end else begin
      #(at - $realtime);
      wrong_beam = 1;
      #(real'(shift) * hclk_period);
      first = next_id;
    end
    for (int n = 0; n < RACE_BEFORE; n++)
      bus_submit(0, ERROR, 0, id);
    bus_submit(1, ERROR, 32'h3ff, id);
    for (int n = 0; n < RACE_AFTER; n++)
      bus_submit(0, ERROR, 0, id);
    if (shift < 0) begin
      #(at - $realtime);
      wrong_beam = 1;
    end

    seen = -1;
    for (int n = 0; n <= RACE_BEFORE + RACE_AFTER; n++) begin
      collect_read(first + n, data, taken);
      shows[n] = 0;
      if (n == RACE_BEFORE)
        continue;
      if ((data & ~(RX_ORDER | CLIP_FLAGS)) != 0)
        fail($sformatf("ERROR reads %08h around a clear, with a flag besides RX_ORDER", data));
      shows[n] = (data & RX_ORDER) != 0;
      if (shows[n] && seen < 0)
        seen = n;
    end
    hclk_cycles(50);
    bus_read(ERROR, data);
    later = (data & RX_ORDER) != 0;

    // a flag shown before the clear is gone after it, and one shown after it stays
    pattern = "";
    mismatch = 0;
    for (int n = 0; n <= RACE_BEFORE + RACE_AFTER; n++) begin
      if (n == RACE_BEFORE) begin
        pattern = {pattern, "w"};
        continue;
      end
      expected = seen >= 0 && n >= seen && (n < RACE_BEFORE || seen > RACE_BEFORE);
      if (shows[n] != expected)
        mismatch = 1;
      pattern = {pattern, shows[n] ? "1" : "0"};
    end
    if (mismatch || (seen >= 0 && later != (seen > RACE_BEFORE)))
      fail($sformatf("RX_ORDER in the reads around a clear: %s, then %0d", pattern, later));

    slot = position - RACE_FIRST;
    race_events[slot]++;
    if (seen >= 0 && seen < RACE_BEFORE) begin
      race_before[slot]++;
      if (seen - RACE_BEFORE == position)
        race_placed[slot]++;
    end else if (seen == RACE_BEFORE + 1) begin
      race_behind[slot]++;
      if (position == 0 || position == 1)
        race_placed[slot]++;
    end else if (seen > RACE_BEFORE + 1 || later) begin
      race_later[slot]++;
      if (seen - RACE_BEFORE == position)
        race_placed[slot]++;
    end else begin
      race_lost[slot]++;
      note($sformatf("event %0d cycles from the clear's address phase lost: %s, then %0d", position, pattern,
                     later));
    end
    clear_flags("ERROR after the race");
  endtask

  task automatic run_flag_clear_race();
    int latency;
    int slot;

    minimum_checked = 40 * FRAME;
    start_up(STREAM_TONES, COEF_A, TABLE_PERMUTED, SET_WORK);
    wait_frames(1);
    find_pattern();
    for (int round = 0; round < RACE_ROUNDS; round++) begin
      for (int position = RACE_FIRST; position <= RACE_LAST; position++) begin
        rewind_if_late();
        event_latency(latency);
        #(2000.0);
        if (latency >= 0)
          race_event(position, latency);
        #(2000.0);
      end
    end

    for (int position = RACE_FIRST; position <= RACE_LAST; position++) begin
      slot = position - RACE_FIRST;
      note($sformatf("position %0d: %0d events, %0d placed; shown before the clear %0d, right behind it %0d, later %0d; lost %0d",
                     position, race_events[slot], race_placed[slot], race_before[slot], race_behind[slot],
                     race_later[slot], race_lost[slot]));
      if (race_lost[slot] > 0)
        fail($sformatf("%0d of %0d events %0d cycles from the clear's address phase shown by no read of ERROR",
                       race_lost[slot], race_events[slot], position));
      if (2 * race_placed[slot] < race_events[slot] - race_lost[slot])
        fail($sformatf("only %0d of %0d events placed %0d cycles from the clear's address phase", race_placed[slot],
                       race_events[slot], position));
    end
    expect_errors(0, 0, "flag_clear_race");
  endtask

  // restart run
  // Each restart is a stop, a soft reset and a release over AHB while every beam and the
  // pass-through stay busy, and a second process reads registers between the commands.
  localparam int RESTARTS = 5;
  localparam real RESTART_LIMIT_US = 90.0;

  bit          pt_strict = 0;
  int          pt_lag = 2;
  logic [72:0] pt_history [4];
  int          pt_settled = 0;
  longint      pt_words = 0;
  longint      pt_errors = 0;
  bit          rx_watch = 0;
  longint      rx_idle_cycles = 0;
  int          errors_seen = 0;
  realtime     last_error_time = 0;

  // pass-through, counted on its own: each output word against the input two cycles before
  always @(posedge clk_pt) begin
    logic [72:0] seen;
    logic [72:0] due;
    string kind;

    seen = {pt_out_valid, pt_out_data};
    if (!rst_pt_n) begin
      pt_settled = 0;
    end else begin
      // the stages leave their reset two edges after the pin
      if (pt_strict && pt_settled >= pt_lag + 2) begin
        due = pt_history[pt_lag - 1];
        if (pt_every_cycle && !pt_history[0][72])
          fail("pass-through input idle in a cycle");
        if (seen != due) begin
          pt_errors++;
          if (due[72] && !seen[72])
            kind = "lost";
          else if (!due[72] && seen[72])
            kind = "added";
          else if (seen == pt_history[pt_lag - 2] || seen == pt_history[pt_lag])
            kind = "one cycle off";
          else
            kind = "changed";
          if (pt_errors <= 10)
            note($sformatf("pass-through word %s: out %0d/%018h, due %0d/%018h", kind, seen[72], seen[71:0],
                           due[72], due[71:0]));
        end else if (seen[72]) begin
          pt_words++;
        end
      end
      for (int stage = 3; stage > 0; stage--)
        pt_history[stage] = pt_history[stage - 1];
      pt_history[0] = {pt_in_valid, pt_in_data};
      if (pt_settled < 8)
        pt_settled++;
    end
  end

  always @(posedge clk_rx)
    if (rx_watch && !rx_valid)
      rx_idle_cycles++;

  // output samples are judged on the rising edge, so a new error is seen here half a cycle later
  always @(negedge clk_tx)
    if (errors != errors_seen) begin
      errors_seen = errors;
      last_error_time = $realtime;
    end

  bit          reader_on = 0;
  bit          reader_busy = 0;
  int          reader_reads = 0;
  int          ahb_wrong = 0;
  int          plan_coefs = COEF_A;
  int          plan_table = TABLE_PERMUTED;
  logic [31:0] status_value = 0;
  logic [31:0] status_mask = 32'hffff_ff00;

  // expected STATUS for reads issued from now on
  function automatic void status_phase(logic [31:0] value, logic [31:0] mask);
    status_value = value;
    status_mask = mask;
  endfunction

  function automatic void read_result(logic [11:0] address, logic [31:0] data, logic [31:0] expected,
                                      logic [31:0] mask, bit error, bit aborted, string what);
    if (aborted)
      return;
    if (error || (data & mask) != (expected & mask)) begin
      ahb_wrong++;
      fail($sformatf("%s: %03h reads %08h%s, expected %08h (mask %08h)", what, address, data,
                     error ? " with ERROR" : "", expected, mask));
    end
  endfunction

  task automatic checked_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                              input string what);
    int id;
    logic [31:0] data;
    bit error;
    bit aborted;

    bus_submit(0, address, 0, id);
    bus_collect(id, data, error, aborted);
    if (address == ERROR) begin
      expected = (expected & ~CLIP_FLAGS) | result_clip[id % RESULTS];
      mask = mask & ~result_open[id % RESULTS];
    end
    read_result(address, data, expected, mask, error, aborted, what);
  endtask

  // The expected value is taken when the read is queued: the bus keeps the order of
  // submission, so a command queued later cannot overtake it.
  task automatic register_reader();
    logic [11:0] address;
    logic [31:0] expected;
    logic [31:0] mask;
    int entry;

    reader_busy = 1;
    while (reader_on) begin
      entry = random_range(0, 127);
      mask = 32'hffff_ffff;
      case (random_range(0, 5))
        0: begin
          address = ID;
          expected = ID_VALUE;
        end
        1: begin
          address = STATUS;
          expected = status_value;
          mask = status_mask;
        end
        2: begin
          address = LEVELS;
          expected = 0;
          mask = 32'he0e0_f8e0;
        end
        3: begin
          address = ERROR;
          expected = 0;
        end
        4: begin
          address = COEF + 12'(4 * entry);
          expected = {16'h0, coefficient(plan_coefs, entry)};
        end
        default: begin
          address = TABLE + 12'(4 * entry);
          expected = {24'h0, table_word(plan_table, entry)};
        end
      endcase
      checked_read(address, expected, mask, "background read");
      reader_reads++;
      hclk_cycles(random_range(0, 4));
    end
    reader_busy = 0;
  endtask

  // A restart ends where the output stops after the next stop, or at the end of the run. Every
  // valid sample in it must have been compared and found equal.
  int      window_number = 0;
  realtime window_release = 0;
  int      window_frames = 0;
  longint  window_checked = 0;
  longint  window_valid = 0;
  int      restarts_done = 0;
  real     restart_worst_us = 0.0;
  real     restart_time_us [int];

  task automatic close_window();
    longint checked;
    longint valid;
    realtime first;
    realtime exact;
    real restart_us;

    if (window_number == 0)
      return;
    checked = tx_checked - window_checked;
    valid = tx_valid_count - window_valid;
    if (frame_start_time.size() <= window_frames) begin
      fail($sformatf("restart %0d: no output after the release", window_number));
      window_number = 0;
      return;
    end
    first = frame_start_time[window_frames];
    exact = first;
    if (last_error_time >= window_release && last_error_time + tx_period / 2.0 > exact)
      exact = last_error_time + tx_period / 2.0;
    restart_us = (exact - window_release) / 1000.0;
    if (checked != valid)
      fail($sformatf("restart %0d: %0d of %0d output samples found bit-exact", window_number, checked, valid));
    if (checked < 2 * FRAME)
      fail($sformatf("restart %0d: only %0d output samples compared", window_number, checked));
    if (checked == valid && checked >= 2 * FRAME)
      restarts_done++;
    if (restart_us > restart_worst_us)
      restart_worst_us = restart_us;
    restart_time_us[window_number] = restart_us;
    $display("RESTART %0d restart_us %0.3f (first sample %0.3f us after the release, %0d samples bit-exact of %0d)",
             window_number, restart_us, (first - window_release) / 1000.0, checked, valid);
    window_number = 0;
  endtask

  // Before restart n the core has started n times, the first time after hresetn, and RESTARTS
  // reads n. While the core changes state only the unused bits of STATUS are compared here, and
  // RESTARTS against the bench's count.
  task automatic stop_and_reset(input int set, input int number);
    int stops;

    stops = tx_stops;
    expect_restart(set);
    status_phase(0, 32'hffff_ff00);
    stop_core();
    checked_read(STATUS, 32'h7 | restarts_field(number), 32'hffff_ffff,
                 $sformatf("restart %0d: STATUS after STOP_ACK", number));
    status_phase(32'h7 | restarts_field(number), 32'hffff_ffff);
    hold_frame0 = 1;
    bus_write(CTRL, 3);
    checked_read(CTRL, 3, 32'hffff_ffff, $sformatf("restart %0d: CTRL with STOP and SOFT_RESET", number));
    wait_stops(stops + 1, 5000.0, $sformatf("restart %0d", number));
    close_window();
  endtask

  // time from now to the next point phase_ns after the start of an input frame
  function automatic real phase_delay(real phase_ns);
    realtime due;

    due = marker_time + phase_ns;
    while (due < $realtime)
      due += FRAME * rx_period;
    return due - $realtime;
  endfunction

  // A negative phase leaves the release to a random wait.
  task automatic release_and_check(input int number, input bit stop_first, input real phase_ns = -1.0);
    if (stop_first) begin
      bus_write(CTRL, 2);
      hclk_cycles(random_range(0, 100));
      checked_read(STATUS, 32'h7 | restarts_field(number), 32'hffff_ffff,
                   $sformatf("restart %0d: STATUS with SOFT_RESET alone", number));
    end
    if (phase_ns < 0.0)
      hclk_cycles(random_range(0, 640));
    else
      #(phase_delay(phase_ns));
    if (tx_running)
      fail($sformatf("restart %0d: output still running at the release", number));
    window_number = number;
    window_frames = tx_frames;
    window_checked = tx_checked;
    window_valid = tx_valid_count;
    status_phase(0, 32'hffff_ff00);
    window_release = $realtime;
    bus_write(CTRL, 0);
    watch_release(plan_coefs, $sformatf("restart %0d", number));
    wait_aligned();
    wait_restart();
    checked_read(STATUS, 32'h8 | restarts_field(number + 1), 32'hffff_ffff,
                 $sformatf("restart %0d: STATUS after the restart", number));
    status_phase(32'h8 | restarts_field(number + 1), 32'hffff_ffff);
  endtask

  // traffic and background checks around a series of restarts
  int restart_first_id = 0;
  int restart_first_done = 0;
  int restart_ahb_missed = 0;

  task automatic restarts_start(input int count);
    minimum_checked = 2 * count * FRAME;
    void'($value$plusargs("pt_lag=%d", pt_lag));
    if (pt_lag < 2 || pt_lag > 3)
      fail($sformatf("pass-through lag %0d outside 2..3", pt_lag));
    pt_every_cycle = 1;
    pt_strict = 1;
    restart_first_id = next_id;
    restart_first_done = ahb_done;
    start_up(STREAM_TONES, COEF_A, TABLE_PERMUTED, SET_WORK);
    rx_watch = 1;
    checked_read(STATUS, 32'h8 | restarts_field(1), 32'hffff_ffff, "STATUS while running");
    status_phase(32'h8 | restarts_field(1), 32'hffff_ffff);
    reader_on = 1;
    fork
      register_reader();
    join_none
    wait_frames(1);
  endtask

  task automatic restarts_finish();
    int unanswered;

    close_window();
    reader_on = 0;
    wait (!reader_busy);
    rx_watch = 0;
    pt_strict = 0;
    expect_errors(0, 0, test_name);
    unanswered = (next_id - restart_first_id) - (ahb_done - restart_first_done);
    restart_ahb_missed = unanswered + ahb_wrong;
    note($sformatf("%0d background reads, %0d transfers without a response, %0d with wrong data",
                   reader_reads, unanswered, ahb_wrong));
    note($sformatf("%0d pass-through words, %0d input cycles without a sample", pt_words, rx_idle_cycles));
  endtask

  // The background reader takes the expected value when it queues a read, so each half of the
  // plan changes in the same step as its writes are queued, not before the coefficient writes.
  task automatic load_plan(input int set);
    plan_coefs = set == SET_STOP ? COEF_B : COEF_A;
    load_coefficients(plan_coefs);
    plan_table = set == SET_STOP ? TABLE_CROSSED : TABLE_PERMUTED;
    load_table(plan_table);
  endtask

  task automatic restarts_check(input int count);
    if (restarts_done < count)
      fail($sformatf("%0d of %0d restarts complete and bit-exact", restarts_done, count));
    if (restart_worst_us > RESTART_LIMIT_US)
      fail($sformatf("worst restart %0.3f us, above %0.0f us", restart_worst_us, RESTART_LIMIT_US));
    if (pt_errors > 0)
      fail($sformatf("%0d pass-through words wrong", pt_errors));
    if (pt_words < 1000)
      fail($sformatf("only %0d pass-through words counted", pt_words));
    if (restart_ahb_missed > 0)
      fail($sformatf("%0d AHB transfers missed", restart_ahb_missed));
    if (reader_reads < 100)
      fail($sformatf("only %0d background reads", reader_reads));
    if (rx_idle_cycles > 0)
      fail($sformatf("input idle for %0d clk_rx cycles", rx_idle_cycles));
  endtask

  task automatic run_restart();
    int set;
    bit wrong_plan;

    wrong_plan = $test$plusargs("wrong_plan");
    restarts_start(RESTARTS);

    // the second and fourth restarts load a new beam plan while stopped, and every
    // other release clears STOP first
    set = SET_WORK;
    for (int number = 1; number <= RESTARTS; number++) begin
      int next_set;

      next_set = number == 2 || number == 3 ? SET_STOP : SET_WORK;
      hclk_cycles(random_range(0, 640));
      note($sformatf("restart %0d: stop, soft reset and release, output set %0d", number, next_set));
      stop_and_reset(wrong_plan ? (next_set == SET_WORK ? SET_STOP : SET_WORK) : next_set, number);
      if (next_set != set) begin
        load_plan(next_set);
        set = next_set;
      end
      release_and_check(number, number % 2 == 0);
      wait_frames(number == RESTARTS ? 3 : 2);
    end

    restarts_finish();
    $display("FIGURE core_restarts %0d", restarts_done);
    $display("FIGURE restart_us %0.3f", restart_worst_us);
    $display("FIGURE pt_errors %0d", pt_errors);
    $display("FIGURE ahb_missed %0d", restart_ahb_missed);
    restarts_check(RESTARTS);
  endtask

  // restart sweep
  // After a restart the core waits for the next input marker, so the restart time depends on
  // where the release falls in the input frame. The restart run's releases fall where its random
  // waits leave them, and here they step across one frame, timed from the source's frame start.
  // The figures of the restart run are not printed, so that this run adds none of its own.
  localparam int SWEEP_RESTARTS = 20;

  localparam int CLEAR_CYCLES = 256;
  localparam int BLOCK_WORDS = 64;
  localparam int TX_START_CYCLES = 32;

  // a frame's wait for the marker, the release and clear, beam 0's first block, a block for its slot, the transmit start
  function automatic real sweep_bound_us();
    return (FRAME * rx_period + release_limit() + core_ns(CLEAR_CYCLES) + 2 * BLOCK_WORDS * rx_period
            + TX_START_CYCLES * tx_period) / 1000.0;
  endfunction

  task automatic run_restart_sweep();
    real phase_us [int];
    real worst_us;
    int worst_number;
    int set;

    restarts_start(SWEEP_RESTARTS);

    // Restarts 6 to 10 and 16 to 20 run the second beam plan, and every other release clears
    // STOP first, as in the restart run. Each restart runs three output frames, because after
    // two the stop can come before 2 * FRAME samples of the window have been sent.
    set = SET_WORK;
    for (int number = 1; number <= SWEEP_RESTARTS; number++) begin
      int next_set;
      real phase_ns;

      next_set = (number - 1) / 5 % 2 == 1 ? SET_STOP : SET_WORK;
      phase_ns = real'(number - 1) * FRAME * rx_period / SWEEP_RESTARTS;
      hclk_cycles(random_range(0, 640));
      note($sformatf("restart %0d: stop, soft reset and release %0.3f us into the input frame, output set %0d",
                     number, phase_ns / 1000.0, next_set));
      stop_and_reset(next_set, number);
      if (next_set != set) begin
        load_plan(next_set);
        set = next_set;
      end
      release_and_check(number, number % 2 == 0, phase_ns);
      phase_us[number] = phase_ns / 1000.0;
      wait_frames(3);
    end

    restarts_finish();
    worst_us = -1.0;
    worst_number = 0;
    for (int number = 1; number <= SWEEP_RESTARTS; number++) begin
      if (restart_time_us.exists(number)) begin
        $display("SWEEP %0d phase_us %0.3f restart_us %0.3f", number, phase_us[number], restart_time_us[number]);
        if (restart_time_us[number] > worst_us) begin
          worst_us = restart_time_us[number];
          worst_number = number;
        end
      end else begin
        $display("SWEEP %0d phase_us %0.3f restart_us none", number, phase_us[number]);
      end
    end
    if (worst_number > 0)
      $display("SWEEP worst restart_us %0.3f at phase_us %0.3f (restart %0d), bound %0.3f us", worst_us,
               phase_us[worst_number], worst_number, sweep_bound_us());
    restarts_check(SWEEP_RESTARTS);
    if (worst_us > sweep_bound_us())
      fail($sformatf("worst restart %0.3f us at %0.3f us into the input frame, above the bound of %0.3f us",
                     worst_us, phase_us[worst_number], sweep_bound_us()));
  endtask

  // puts the DUT and the bench back to their state at time zero, clocks still running
  task automatic reset_bench();
    monitor_on = 0;
    source_on = 0;
    background_on = 0;
    rst_core_n = 0;
    rst_rx_n = 0;
    rst_tx_n = 0;
    hresetn = 0;
    rst_pt_n = 0;
    test_mode = 0;
    rx_period = 50.0;
    tx_period = 50.0;
    tx_hold = 0;
    tx_stretch = 0.0;
    gap_cycles = 0;
    wrong_beam = 0;
    stray_marker = 0;
    drop_marker = 0;
    hold_frame0 = 1;
    source_frame = 5;
    source_index = 100;
    tx_running = 0;
    tx_slot = 0;
    tx_set = SET_WORK;
    tx_first = 0;
    tx_last_frame = -1;
    restart_pending = 0;
    restart_set = SET_WORK;
    restart_open = 0;
    restart_reset_seen = 0;
    restarts_unsure = 0;
    stop_allowed = 0;
    slip_allowed = 0;
    slip_rule = SLIP_NONE;
    lost_pairs = '{0, 0, 0, 0};
    restart_frame = -1;
    restart_either = 0;
    monitor_data = 1;
    ahb_prearm = 0;
    clip_reset_state();
    #(1000.0);
  endtask

  // CLIP flags
  // In the burst set beams 1 and 3 clamp in bursts. Beams 0 and 2 reach the ends of the range
  // without a clamp during the first burst of beam 1, and later clamp at one sample each, which
  // rounds just past the range (-2049 and 2048). Every read here must find the model certain of
  // the value that it expects.
  int clip_hits = 0;

  task automatic expect_clip(input logic [3:0] flags, input string what);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] open_bits;

    bus_read_model(ERROR, data, value, open_bits);
    if (open_bits != 0 || value != {22'h0, flags, 6'h0})
      fail($sformatf("%s: the model gives CLIP %04b with %04b open, the run expects %04b", what, value[9:6],
                     open_bits[9:6], flags));
    if (data != {22'h0, flags, 6'h0})
      fail($sformatf("%s: ERROR reads %08h, expected %08h", what, data, {22'h0, flags, 6'h0}));
  endtask

  task automatic wait_sent(input int beam, input int sample, input string what);
    realtime deadline;

    deadline = $realtime + 13000.0 * BURST_FRAMES;
    while (clip_sent[beam] < sample && $realtime < deadline)
      @(posedge clk_tx);
    if (clip_sent[beam] < sample)
      fail($sformatf("%s: beam %0d never sends sample %0d", what, beam, sample));
  endtask

  function automatic int next_clamp(int beam, int from);
    for (int sample = from; sample < BURST_FRAMES * 64; sample++)
      if (clamp_at(SET_BURST, beam, sample))
        return sample;
    return -1;
  endfunction

  // the last clamp of the burst at first, which ends with a frame free of clamps
  function automatic int burst_end(int beam, int first);
    int last;

    last = first;
    for (int sample = first; sample < BURST_FRAMES * 64 && sample <= last + 64; sample++)
      if (clamp_at(SET_BURST, beam, sample))
        last = sample;
    return last;
  endfunction

  // Clearing writes to one flag, each followed by a read, from the first sample given to the
  // last, while clamps of that beam arrive. The read right behind a write returns the flags of
  // that write's data phase, so it shows the flag only where an event came in that same cycle
  // and won over the clear. Other flags must keep their values.
  task automatic clear_race(input int beam, input int from, input int to, input string what);
    int ids [16];
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] mask;
    bit error;
    bit aborted;
    int pairs;
    int hits;

    wait_sent(beam, from, what);
    pairs = 0;
    hits = 0;
    while (clip_sent[beam] < to) begin
      // events keep a fixed phase against the bus, so each batch starts after an idle cycle or none
      for (int n = 0; n < 8; n++) begin
        bus_submit(1, ERROR, 32'h40 << beam, ids[2 * n], n == 0 ? random_range(0, 1) : 0);
        bus_submit(0, ERROR, 0, ids[2 * n + 1]);
      end
      for (int n = 0; n < 8; n++) begin
        bus_collect(ids[2 * n], data, error, aborted);
        bus_collect(ids[2 * n + 1], data, error, aborted);
        value = result_clip[ids[2 * n + 1] % RESULTS];
        mask = ~result_open[ids[2 * n + 1] % RESULTS];
        if (error || aborted || (data & mask) != (value & mask))
          fail($sformatf("%s: ERROR reads %08h behind a clearing write, expected %08h (mask %08h)", what, data,
                         value, mask));
        if (data[6 + beam])
          hits++;
        pairs++;
      end
    end
    note($sformatf("%s: %0d of %0d reads behind a clearing write find CLIP%0d, set in the write's cycle", what,
                   hits, pairs, beam));
    clip_hits += hits;
  endtask

  // back-to-back reads of ERROR from the first hclk cycle after a reset ends; for a core reset they
  // last until the core has left it, so that they take in the first cycle after its release too
  function automatic int release_reads();
    return int'($ceil(release_limit() / hclk_period)) + 8;
  endfunction

  task automatic reads_after_reset(input logic [3:0] flags, input int count, input bit core, input string what);
    int first;
    int id;
    logic [31:0] data;
    bit error;
    bit aborted;

    first = next_id;
    for (int n = 0; n < count; n++)
      bus_submit(0, ERROR, 0, id);
    for (int n = 0; n < count; n++) begin
      bus_collect(first + n, data, error, aborted);
      if (aborted || error || data != {22'h0, flags, 6'h0})
        fail($sformatf("%s: read %0d of ERROR after the reset returns %08h%s, expected %08h", what, n, data,
                       aborted ? " (aborted)" : error ? " with ERROR" : "", {22'h0, flags, 6'h0}));
    end
    if (core) begin
      read_status(data);
      if (data[CORE_RESET])
        fail($sformatf("%s: the core is still in reset after %0d reads of ERROR", what, count));
    end
    expect_clip(flags, what);
  endtask

  task automatic run_clip();
    int first1;
    int last1;
    int first3;
    int last3;
    int again1;
    int single0;
    int single2;
    int starts;
    logic [31:0] data;

    minimum_checked = 12 * FRAME;
    first1 = next_clamp(1, 0);
    last1 = burst_end(1, first1);
    first3 = next_clamp(3, 0);
    last3 = burst_end(3, first3);
    again1 = next_clamp(1, last1 + 1);
    note($sformatf("beam 1 clamps in samples %0d..%0d and from %0d, beam 3 in %0d..%0d", first1, last1, again1,
                   first3, last3));
    if (first1 < 0 || first3 <= last1 + CLAMP_AHEAD + 32 || again1 <= last3 + CLAMP_AHEAD + 16)
      fail("the burst set has no room between its bursts");
    single0 = next_clamp(0, 0);
    single2 = next_clamp(2, 0);
    note($sformatf("beam 0 clamps at sample %0d, beam 2 at %0d", single0, single2));
    if (single0 < 0 || single2 < 0 || next_clamp(0, single0 + 1) >= 0 || next_clamp(2, single2 + 1) >= 0)
      fail("the burst set does not clamp exactly once on beams 0 and 2");
    if (single0 <= last3 + CLAMP_AHEAD + 16 || single2 <= last3 + CLAMP_AHEAD + 16
        || single0 > burst_end(1, again1) || single2 > burst_end(1, again1))
      fail("the single clamps of beams 0 and 2 lie outside the stretch from the burst of beam 3 to the end of the second burst of beam 1");

    start_up(STREAM_BURST, COEF_A, TABLE_BURST, SET_BURST);
    expect_clip(4'b0000, "before the first clamp");

    // the first burst of beam 1, then writes that must leave its flag
    wait_sent(1, last1 + 1, "first burst of beam 1");
    expect_clip(4'b0010, "after the first burst of beam 1");
    bus_write(ERROR, 0);
    expect_clip(4'b0010, "after writing 0");
    bus_write(ERROR, ~CLIP_FLAGS | 32'h340);
    expect_clip(4'b0010, "after writing 1 to every bit but CLIP1");
    bus_write(ERROR, 32'h80);
    expect_clip(4'b0000, "after clearing CLIP1");
    hclk_cycles(100);
    expect_clip(4'b0000, "2 us after clearing CLIP1");

    // the burst of beam 3, cleared as its events arrive, and set again by its last clamps
    clear_race(3, first3 - CLAMP_AHEAD, last3 - CLAMP_AHEAD - 16, "burst of beam 3");
    wait_sent(3, last3 + 1, "burst of beam 3");
    expect_clip(4'b1000, "after the burst of beam 3");
    bus_write(ERROR, 32'h80);
    expect_clip(4'b1000, "after clearing CLIP1 alone");

    // beam 1 again, with CLIP3 kept through the clearing writes to CLIP1
    clear_race(1, again1 - CLAMP_AHEAD, burst_end(1, again1) - CLAMP_AHEAD - 16, "second burst of beam 1");
    wait_sent(1, burst_end(1, again1) + 1, "second burst of beam 1");

    // the single clamps of beams 0 and 2, each the only one since CLIP0 and CLIP2 were cleared
    wait_sent(0, single0, "single clamp of beam 0");
    wait_sent(2, single2, "single clamp of beam 2");
    expect_clip(4'b1111, "after the second burst of beam 1 and the single clamps of beams 0 and 2");
    bus_write(ERROR, 32'h140);
    expect_clip(4'b1010, "after clearing CLIP0 and CLIP2");

    // rst_core_n: the flags stay through the core reset and its release
    expect_restart(SET_BURST);
    #(2.3);
    pulse(0, 300.0);
    reads_after_reset(4'b1010, release_reads(), 1, "rst_core_n");
    wait_aligned();
    wait_restart();

    // hresetn clears them, and beam 1's next burst sets its flag again
    wait_sent(0, 4, "restart after rst_core_n");
    first_cycle_access(0, ERROR, 0, 0, "ERROR read", data);
    if (data != 0)
      fail($sformatf("ERROR read in the first cycle after hresetn returns %08h", data));
    reads_after_reset(4'b0000, 8, 0, "hresetn");
    wait_sent(1, last1 + 1, "first burst of beam 1 after hresetn");
    expect_clip(4'b0010, "after the first burst of beam 1 after hresetn");

    // rst_rx_n
    expect_restart(SET_BURST);
    #(1.1);
    pulse(1, 300.0);
    reads_after_reset(4'b0010, release_reads(), 1, "rst_rx_n");
    wait_aligned();
    wait_restart();

    // software reset
    expect_restart(SET_BURST);
    bus_write(CTRL, 2);
    wait_status(CORE_RESET, 1, core_ns(HANDSHAKE_CYCLES), "SOFT_RESET");
    hclk_cycles(20);
    bus_write(CTRL, 0);
    reads_after_reset(4'b0010, release_reads(), 1, "SOFT_RESET");
    wait_aligned();
    wait_restart();

    // stop and release
    expect_restart(SET_BURST);
    stop_core();
    hclk_cycles(20);
    bus_write(CTRL, 0);
    reads_after_reset(4'b0010, release_reads(), 1, "stop");
    wait_aligned();
    wait_restart();

    // rst_tx_n and rst_pt_n
    wait_sent(0, 4, "restart after the stop");
    stop_allowed = 1;
    starts = tx_starts;
    #(3.9);
    pulse(2, 300.0);
    reads_after_reset(4'b0010, 4, 0, "rst_tx_n");
    wait_starts(starts + 1, 30000.0, "rst_tx_n");
    stop_allowed = 0;
    #(1.7);
    pulse(4, 300.0);
    reads_after_reset(4'b0010, 4, 0, "rst_pt_n");

    wait_frames(1);
    expect_errors(0, 0, "clip");
    note($sformatf("%0d reads behind a clearing write find the flag set in the write's cycle", clip_hits));
    if (clip_hits == 0)
      fail("no clearing write met a clamp event in its cycle");
  endtask

  // gap and full in one simulation, each from reset and each held to its own sample count
  task automatic run_gap_full();
    longint needed;
    longint checked;

    run_gap();
    if (tx_checked < minimum_checked)
      fail($sformatf("gap: only %0d output samples checked, at least %0d needed", tx_checked, minimum_checked));
    note($sformatf("gap done with %0d errors, full follows from reset", errors));
    needed = minimum_checked;
    checked = tx_checked;
    reset_bench();
    run_full();
    if (tx_checked - checked < minimum_checked)
      fail($sformatf("full: only %0d output samples checked, at least %0d needed", tx_checked - checked,
                     minimum_checked));
    minimum_checked += needed;
  endtask

  // the CLIP run follows gap and full in the same simulation, from reset
  task automatic run_gap_full_clip();
    longint needed;
    longint checked;

    run_gap_full();
    note($sformatf("gap and full done with %0d errors, clip follows from reset", errors));
    needed = minimum_checked;
    checked = tx_checked;
    reset_bench();
    run_clip();
    if (tx_checked - checked < minimum_checked)
      fail($sformatf("clip: only %0d output samples checked, at least %0d needed", tx_checked - checked,
                     minimum_checked));
    minimum_checked += needed;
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
      "stopped_reset": run_stopped_reset();
      "tx_phases": run_tx_phases();
      "rx_resets": run_rx_resets();
      "flag_resets": run_flag_resets();
      "restart": run_restart();
      "restart_sweep": run_restart_sweep();
      "gap,full": run_gap_full();
      "clip": run_clip();
      "gap,full,clip": run_gap_full_clip();
      "stop_core_reset": run_stop_core_reset();
      "flag_clear_race": run_flag_clear_race();
      default: fail($sformatf("unknown run %s", name));
    endcase
  endtask

  // Runs named together, such as resets,stop_core_reset, share one simulation, each from reset and
  // held to its own sample count. gap,full and gap,full,clip keep tasks of their own. Every run is
  // started from this one call of run_test, because the simulator copies a task into each place that
  // calls it and the bench already takes long to compile.
  task automatic run_parts(input string name);
    string parts [$];
    int from;
    longint needed;
    longint checked;

    if (name == "gap,full" || name == "gap,full,clip") begin
      parts.push_back(name);
    end else begin
      from = 0;
      for (int index = 0; index <= name.len(); index++) begin
        if (index == name.len() || name[index] == ",") begin
          parts.push_back(name.substr(from, index - 1));
          from = index + 1;
        end
      end
    end
    needed = 0;
    checked = 0;
    foreach (parts[n]) begin
      if (n > 0) begin
        note($sformatf("%s done with %0d errors, %s follows from reset", parts[n - 1], errors, parts[n]));
        needed += minimum_checked;
        checked = tx_checked;
        reset_bench();
      end
      run_test(parts[n]);
      if (parts.size() > 1 && tx_checked - checked < minimum_checked)
        fail($sformatf("%s: only %0d output samples checked, at least %0d needed", parts[n], tx_checked - checked,
                       minimum_checked));
    end
    minimum_checked += needed;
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
    note($sformatf("port digest %016h over %0d samples", port_digest, port_samples));
    note($sformatf("%0d reads of ERROR with CLIP bits that the model leaves open", clip_open_reads));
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
    core_phase = real'(random_range(0, int'(990.0 * core_period))) / 1000.0;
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
    run_parts(test_name);
    finish_run();
  end

  initial begin
    wait (watchdog_us > 0.0);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog expired after %0.0f us", watchdog_us));
    finish_run();
  end

endmodule
