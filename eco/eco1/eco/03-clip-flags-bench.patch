diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -104,7 +104,7 @@
       "+test=stop",
       "+test=ahb",
       "+test=resets",
-      "+test=gap,full",
+      "+test=gap,full,clip",
       "+test=error_flags",
       "+test=events +seed=1",
       "+test=reset_sweep +seed=1 +sweep=2",
diff -ruN a/tb/murnau_csw_tb.sv b/tb/murnau_csw_tb.sv
--- a/tb/murnau_csw_tb.sv
+++ b/tb/murnau_csw_tb.sv
@@ -5,8 +5,10 @@
   localparam int FRAME = 256;
   localparam int STREAM_FRAMES = 12;
   localparam int FULL_FRAMES = 6;
+  localparam int BURST_FRAMES = 12;
   localparam int STREAM_WORDS = STREAM_FRAMES * FRAME;
   localparam int FULL_WORDS = FULL_FRAMES * FRAME;
+  localparam int BURST_WORDS = BURST_FRAMES * FRAME;
 
   // register map
   localparam logic [11:0] COEF = 12'h000;
@@ -30,6 +32,7 @@
   localparam logic [31:0] HOLD_OVERFLOW = 32'h08;
   localparam logic [31:0] TX_OVERFLOW = 32'h10;
   localparam logic [31:0] TX_SLIP = 32'h20;
+  localparam logic [31:0] CLIP_FLAGS = 32'h3c0;
 
   // causes of a slip, each with its own restart frame
   localparam int SLIP_NONE = 0;
@@ -43,8 +46,10 @@
   localparam int SET_STOP = 2;
   localparam int SET_FULL = 3;
   localparam int SET_HIGH = 4;
+  localparam int SET_BURST = 5;
   localparam int STREAM_TONES = 0;
   localparam int STREAM_FULL = 1;
+  localparam int STREAM_BURST = 2;
   localparam int COEF_A = 0;
   localparam int COEF_B = 1;
   localparam int COEF_HOT = 2;
@@ -54,6 +59,7 @@
   localparam int TABLE_CROSSED = 2;
   localparam int TABLE_FULL = 3;
   localparam int TABLE_HIGH = 4;
+  localparam int TABLE_BURST = 5;
 
   logic        clk_core = 0;
   logic        clk_rx = 0;
@@ -165,6 +171,17 @@
   logic [7:0]  table_crossed [128];
   logic [7:0]  table_full [128];
   logic [7:0]  table_high [128];
+  logic [23:0] stream_burst [BURST_WORDS];
+  logic [23:0] expect_burst [BURST_WORDS];
+  logic [7:0]  table_burst [128];
+
+  // clamps of each set's output sample n, bit b for beam b, one frame past the expected output
+  logic [3:0]  clamp_work [(STREAM_FRAMES + 1) * 64];
+  logic [3:0]  clamp_swap [(STREAM_FRAMES + 1) * 64];
+  logic [3:0]  clamp_stop [(STREAM_FRAMES + 1) * 64];
+  logic [3:0]  clamp_full [(FULL_FRAMES + 1) * 64];
+  logic [3:0]  clamp_high [(STREAM_FRAMES + 1) * 64];
+  logic [3:0]  clamp_burst [(BURST_FRAMES + 1) * 64];
 
   initial begin
     $readmemh("tests/cases/stream_tones.hex", stream_tones);
@@ -183,6 +200,15 @@
     $readmemh("tests/cases/table_crossed.hex", table_crossed);
     $readmemh("tests/cases/table_full.hex", table_full);
     $readmemh("tests/cases/table_high.hex", table_high);
+    $readmemh("tests/cases/stream_burst.hex", stream_burst);
+    $readmemh("tests/cases/expect_burst.hex", expect_burst);
+    $readmemh("tests/cases/table_burst.hex", table_burst);
+    $readmemh("tests/cases/clamp_work.hex", clamp_work);
+    $readmemh("tests/cases/clamp_swap.hex", clamp_swap);
+    $readmemh("tests/cases/clamp_stop.hex", clamp_stop);
+    $readmemh("tests/cases/clamp_full.hex", clamp_full);
+    $readmemh("tests/cases/clamp_high.hex", clamp_high);
+    $readmemh("tests/cases/clamp_burst.hex", clamp_burst);
   end
 
   function automatic logic [23:0] expected_word(int set, int index);
@@ -191,16 +217,56 @@
       SET_SWAP: return expect_swap[index];
       SET_STOP: return expect_stop[index];
       SET_HIGH: return expect_high[index];
+      SET_BURST: return expect_burst[index];
       default: return expect_full[index];
     endcase
   endfunction
 
   function automatic int set_frames(int set);
-    return set == SET_FULL ? FULL_FRAMES : STREAM_FRAMES;
+    case (set)
+      SET_FULL: return FULL_FRAMES;
+      SET_BURST: return BURST_FRAMES;
+      default: return STREAM_FRAMES;
+    endcase
+  endfunction
+
+  function automatic int stream_frames(int stream);
+    case (stream)
+      STREAM_FULL: return FULL_FRAMES;
+      STREAM_BURST: return BURST_FRAMES;
+      default: return STREAM_FRAMES;
+    endcase
   endfunction
 
   function automatic logic [23:0] stream_word(int stream, int index);
-    return stream == STREAM_FULL ? stream_full[index] : stream_tones[index];
+    case (stream)
+      STREAM_FULL: return stream_full[index];
+      STREAM_BURST: return stream_burst[index];
+      default: return stream_tones[index];
+    endcase
+  endfunction
+
+  // 1 where the model leaves no word, so that a sample past the map counts as a possible clamp
+  function automatic logic clamp_at(int set, int beam, int sample);
+    if (sample < 0)
+      return 0;
+    if (sample >= (set_frames(set) + 1) * 64)
+      return 1;
+    case (set)
+      SET_WORK: return clamp_work[sample][beam];
+      SET_SWAP: return clamp_swap[sample][beam];
+      SET_STOP: return clamp_stop[sample][beam];
+      SET_HIGH: return clamp_high[sample][beam];
+      SET_BURST: return clamp_burst[sample][beam];
+      default: return clamp_full[sample][beam];
+    endcase
+  endfunction
+
+  function automatic logic clamps_between(int set, int beam, int first, int last);
+    for (int sample = first < 0 ? 0 : first; sample <= last; sample++)
+      if (clamp_at(set, beam, sample))
+        return 1;
+    return 0;
   endfunction
 
   function automatic logic [15:0] coefficient(int coefs, int n);
@@ -218,6 +284,7 @@
       TABLE_PERMUTED: return table_permuted[entry];
       TABLE_CROSSED: return table_crossed[entry];
       TABLE_HIGH: return table_high[entry];
+      TABLE_BURST: return table_burst[entry];
       default: return table_full[entry];
     endcase
   endfunction
@@ -414,6 +481,118 @@
   realtime frame_start_time [$];
   longint  frame_start_count [$];
 
+  // CLIP flags as the model gives them
+  // A clamp sets its flag when the core computes the sample, up to CLAMP_AHEAD samples before
+  // the transmit side sends it, and one sample every 100 ns at most while nothing is sent. A
+  // flag is therefore certain once a clamped sample computed after the last clear has been
+  // sent, and certain to be clear while no clamp lies between the last sample sent before that
+  // clear and the furthest sample the core may have computed; between the two either value is
+  // taken. After a core restart the new output is zero for a whole frame, so its first samples
+  // never clamp.
+  localparam int CLAMP_AHEAD = 48;
+
+  int      clip_set = SET_WORK;
+  int      clip_sent [4] = '{-1, -1, -1, -1};
+  realtime clip_sent_time [4] = '{0, 0, 0, 0};
+  int      clip_high [4] = '{CLAMP_AHEAD - 1, CLAMP_AHEAD - 1, CLAMP_AHEAD - 1, CLAMP_AHEAD - 1};
+  int      clip_low [4] = '{-1, -1, -1, -1};
+  int      clip_after [4] = '{CLAMP_AHEAD - 1, CLAMP_AHEAD - 1, CLAMP_AHEAD - 1, CLAMP_AHEAD - 1};
+  bit      clip_sure [4] = '{0, 0, 0, 0};
+  bit      clip_maybe [4] = '{0, 0, 0, 0};
+  bit      clip_frozen = 1;
+  int      clip_open_reads = 0;
+
+  function automatic int clip_bound(int beam);
+    int bound;
+
+    if (clip_frozen)
+      return clip_high[beam];
+    bound = clip_sent[beam] + CLAMP_AHEAD + int'($ceil(($realtime - clip_sent_time[beam]) / 100.0));
+    return bound > clip_high[beam] ? bound : clip_high[beam];
+  endfunction
+
+  function automatic void clip_clear(logic [3:0] beams);
+    for (int beam = 0; beam < 4; beam++) begin
+      if (beams[beam]) begin
+        clip_sure[beam] = 0;
+        clip_maybe[beam] = !monitor_data;
+        clip_low[beam] = clip_sent[beam];
+        clip_after[beam] = clip_bound(beam);
+      end
+    end
+  endfunction
+
+  function automatic void clip_sample(int beam, int sample);
+    if (clamp_at(clip_set, beam, sample) && sample > clip_after[beam])
+      clip_sure[beam] = 1;
+    clip_sent[beam] = sample;
+    clip_sent_time[beam] = $realtime;
+    if (sample + CLAMP_AHEAD > clip_high[beam])
+      clip_high[beam] = sample + CLAMP_AHEAD;
+  endfunction
+
+  // the core reset has stopped the output, so the core computes no more of this set
+  function automatic void clip_freeze();
+    if (clip_frozen)
+      return;
+    for (int beam = 0; beam < 4; beam++)
+      clip_high[beam] = clip_bound(beam);
+    clip_frozen = 1;
+  endfunction
+
+  function automatic void clip_restart(int set);
+    clip_freeze();
+    for (int beam = 0; beam < 4; beam++) begin
+      if (!monitor_data || clamps_between(clip_set, beam, clip_low[beam] + 1, clip_high[beam]))
+        clip_maybe[beam] = 1;
+      clip_sent[beam] = -1;
+      clip_sent_time[beam] = $realtime;
+      clip_low[beam] = -1;
+      clip_after[beam] = CLAMP_AHEAD - 1;
+      clip_high[beam] = CLAMP_AHEAD - 1;
+    end
+    clip_set = set;
+    clip_frozen = 0;
+  endfunction
+
+  function automatic void clip_expect(output logic [3:0] flags, output logic [3:0] open_flags);
+    for (int beam = 0; beam < 4; beam++) begin
+      flags[beam] = clip_sure[beam];
+      open_flags[beam] = !clip_sure[beam]
+                         && (clip_maybe[beam] || !monitor_data
+                             || clamps_between(clip_set, beam, clip_low[beam] + 1, clip_bound(beam)));
+    end
+  endfunction
+
+  // the CLIP bits that the model expects in ERROR now, and those it leaves open
+  function automatic void error_model(output logic [31:0] value, output logic [31:0] open_bits);
+    logic [3:0] flags;
+    logic [3:0] open_flags;
+
+    clip_expect(flags, open_flags);
+    value = {22'h0, flags, 6'h0};
+    open_bits = {22'h0, open_flags, 6'h0};
+    if (open_flags != 0)
+      clip_open_reads++;
+  endfunction
+
+  function automatic void clip_reset_state();
+    clip_set = SET_WORK;
+    clip_frozen = 1;
+    for (int beam = 0; beam < 4; beam++) begin
+      clip_sent[beam] = -1;
+      clip_low[beam] = -1;
+      clip_after[beam] = CLAMP_AHEAD - 1;
+      clip_high[beam] = CLAMP_AHEAD - 1;
+      clip_sure[beam] = 0;
+      clip_maybe[beam] = 0;
+    end
+  endfunction
+
+  // hresetn clears the flags, and a level held across it may still raise one when it ends
+  always @(negedge hresetn or posedge hresetn)
+    clip_clear(4'hf);
+
   function automatic void tx_sample(int beam, int sample, logic [1:0] beam_seen, logic frame_seen,
                                     logic [23:0] data_seen);
     logic frame_due;
@@ -435,6 +614,7 @@
 
       // a pair lost to a full FIFO moves the rest of that beam's frame two samples early
       early = sample + 2 * lost_pairs[beam];
+      clip_sample(beam, early);
       if (early >= 64 * set_frames(tx_set)) begin
         fail($sformatf("beam %0d sample %0d lies past the expected data", beam, early));
       end else if (data_seen != expected_word(tx_set, 4 * early + beam)) begin
@@ -518,6 +698,7 @@
     end
     if (restart_pending) begin
       first = 0;
+      clip_restart(restart_set);
       tx_set = restart_set;
       restart_pending = 0;
       monitor_data = 1;
@@ -578,6 +759,8 @@
           if (!stop_allowed && !slip_allowed)
             fail($sformatf("transmission stops at beam %0d sample %0d", slot_beam, sample));
           note($sformatf("transmission stops at beam %0d sample %0d", slot_beam, sample));
+          if (restart_pending)
+            clip_freeze();
           tx_running = 0;
           tx_stops++;
           stop_beam = slot_beam;
@@ -689,6 +872,8 @@
   bit          result_error [RESULTS];
   bit          result_aborted [RESULTS];
   int          result_waits [RESULTS];
+  logic [31:0] result_clip [RESULTS];
+  logic [31:0] result_open [RESULTS];
   int          data_waits = 0;
   bit          error_first = 0;
   bit          foreign_phase = 0;
@@ -723,6 +908,12 @@
       if (error)
         ahb_refused++;
     end
+    if (!aborted && !error && transfer.write && !transfer.foreign && transfer.address == ERROR)
+      clip_clear(transfer.data[9:6]);
+    result_clip[slot] = 0;
+    result_open[slot] = 0;
+    if (!transfer.write && !transfer.foreign && transfer.address == ERROR)
+      error_model(result_clip[slot], result_open[slot]);
   endfunction
 
   always @(posedge hclk) begin
@@ -907,11 +1098,32 @@
       fail($sformatf("read of %03h answered ERROR", address));
   endtask
 
+  // a read, with the CLIP bits that the model expects when it completes and those it leaves open
+  task automatic bus_read_model(input logic [11:0] address, output logic [31:0] data, output logic [31:0] clip,
+                                output logic [31:0] open_bits);
+    int id;
+    bit error;
+    bit aborted;
+
+    bus_submit(0, address, 0, id);
+    bus_collect(id, data, error, aborted);
+    if (!aborted && error)
+      fail($sformatf("read of %03h answered ERROR", address));
+    clip = result_clip[id % RESULTS];
+    open_bits = aborted ? 32'hffff_ffff : result_open[id % RESULTS];
+  endtask
+
   task automatic bus_expect(input logic [11:0] address, input logic [31:0] value, input string what,
                             input logic [31:0] mask = 32'hffff_ffff);
     logic [31:0] data;
+    logic [31:0] clip;
+    logic [31:0] open_bits;
 
-    bus_read(address, data);
+    bus_read_model(address, data, clip, open_bits);
+    if (address == ERROR) begin
+      value = (value & ~CLIP_FLAGS) | clip;
+      mask = mask & ~open_bits;
+    end
     if ((data & mask) != (value & mask))
       fail($sformatf("%s reads %08h, expected %08h (mask %08h)", what, data, value, mask));
   endtask
@@ -1300,10 +1512,15 @@
 
   task automatic expect_errors(input logic [31:0] value, input logic [31:0] allowed, input string what);
     logic [31:0] flags;
+    logic [31:0] mask;
+    logic [31:0] clip;
+    logic [31:0] open_bits;
 
-    bus_read(ERROR, flags);
-    if ((flags & ~allowed) != value)
-      fail($sformatf("%s: ERROR reads %08h, expected %08h", what, flags, value));
+    bus_read_model(ERROR, flags, clip, open_bits);
+    mask = ~allowed & ~open_bits;
+    value = (value & ~CLIP_FLAGS) | clip;
+    if ((flags & mask) != (value & mask))
+      fail($sformatf("%s: ERROR reads %08h, expected %08h (mask %08h)", what, flags, value, mask));
     bus_write(ERROR, flags);
     bus_expect(ERROR, 0, $sformatf("%s: ERROR after clearing", what));
   endtask
@@ -1374,7 +1591,7 @@
   function automatic real run_limit_us(string name);
     case (name)
       "workload", "levels", "swap", "stop", "ahb", "resets", "gap", "full", "error_flags", "malformed", "hreset",
-          "restart", "gap,full":
+          "restart", "gap,full", "clip", "gap,full,clip":
         return 1500.0;
       default: return 30000.0;
     endcase
@@ -1382,7 +1599,7 @@
 
   task automatic bring_up(input int stream);
     source_stream = stream;
-    source_frames = stream == STREAM_FULL ? FULL_FRAMES : STREAM_FRAMES;
+    source_frames = stream_frames(stream);
     source_on = 1;
     #(300.0);
     pt_on = 1;
@@ -1402,6 +1619,8 @@
   task automatic start_up(input int stream, input int coefs, input int table_set, input int set);
     bring_up(stream);
     bus_expect(ID, ID_VALUE, "ID");
+    bus_write(ERROR, 32'h3ff);
+    bus_expect(ERROR, 0, "ERROR after the start-up clear");
     load_coefficients(coefs);
     load_table(table_set);
     release_core(set);
@@ -1940,10 +2159,15 @@
 
   task automatic expect_flag(input logic [31:0] flag, input logic [31:0] allowed, input string what);
     logic [31:0] flags;
+    logic [31:0] clip;
+    logic [31:0] open_bits;
+    logic [31:0] mask;
 
-    bus_read(ERROR, flags);
-    if ((flags & flag) == 0 || (flags & ~(flag | allowed)) != 0)
-      fail($sformatf("%s: ERROR reads %08h, expected %08h with at most %08h besides", what, flags, flag, allowed));
+    bus_read_model(ERROR, flags, clip, open_bits);
+    mask = CLIP_FLAGS & ~open_bits;
+    if ((flags & flag) == 0 || (flags & ~(flag | allowed | CLIP_FLAGS)) != 0 || (flags & mask) != (clip & mask))
+      fail($sformatf("%s: ERROR reads %08h, expected %08h with at most %08h besides, CLIP bits %08h (mask %08h)",
+                     what, flags, flag, allowed, clip, mask));
   endtask
 
   task automatic restart_core(input int set);
@@ -2714,6 +2938,10 @@
 
     bus_submit(0, address, 0, id);
     bus_collect(id, data, error, aborted);
+    if (address == ERROR) begin
+      expected = (expected & ~CLIP_FLAGS) | result_clip[id % RESULTS];
+      mask = mask & ~result_open[id % RESULTS];
+    end
     read_result(address, data, expected, mask, error, aborted, what);
   endtask
 
@@ -2963,9 +3191,252 @@
     restart_either = 0;
     monitor_data = 1;
     ahb_prearm = 0;
+    clip_reset_state();
     #(1000.0);
   endtask
 
+  // CLIP flags
+  // In the burst set beams 1 and 3 clamp in bursts. Beams 0 and 2 reach the ends of the range
+  // without a clamp during the first burst of beam 1, and later clamp at one sample each, which
+  // rounds just past the range (-2049 and 2048). Every read here must find the model certain of
+  // the value that it expects.
+  int clip_hits = 0;
+
+  task automatic expect_clip(input logic [3:0] flags, input string what);
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [31:0] open_bits;
+
+    bus_read_model(ERROR, data, value, open_bits);
+    if (open_bits != 0 || value != {22'h0, flags, 6'h0})
+      fail($sformatf("%s: the model gives CLIP %04b with %04b open, the run expects %04b", what, value[9:6],
+                     open_bits[9:6], flags));
+    if (data != {22'h0, flags, 6'h0})
+      fail($sformatf("%s: ERROR reads %08h, expected %08h", what, data, {22'h0, flags, 6'h0}));
+  endtask
+
+  task automatic wait_sent(input int beam, input int sample, input string what);
+    realtime deadline;
+
+    deadline = $realtime + 13000.0 * BURST_FRAMES;
+    while (clip_sent[beam] < sample && $realtime < deadline)
+      @(posedge clk_tx);
+    if (clip_sent[beam] < sample)
+      fail($sformatf("%s: beam %0d never sends sample %0d", what, beam, sample));
+  endtask
+
+  function automatic int next_clamp(int beam, int from);
+    for (int sample = from; sample < BURST_FRAMES * 64; sample++)
+      if (clamp_at(SET_BURST, beam, sample))
+        return sample;
+    return -1;
+  endfunction
+
+  // the last clamp of the burst at first, which ends with a frame free of clamps
+  function automatic int burst_end(int beam, int first);
+    int last;
+
+    last = first;
+    for (int sample = first; sample < BURST_FRAMES * 64 && sample <= last + 64; sample++)
+      if (clamp_at(SET_BURST, beam, sample))
+        last = sample;
+    return last;
+  endfunction
+
+  // Clearing writes to one flag, each followed by a read, from the first sample given to the
+  // last, while clamps of that beam arrive. The read right behind a write returns the flags of
+  // that write's data phase, so it shows the flag only where an event came in that same cycle
+  // and won over the clear. Other flags must keep their values.
+  task automatic clear_race(input int beam, input int from, input int to, input string what);
+    int ids [16];
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [31:0] mask;
+    bit error;
+    bit aborted;
+    int pairs;
+    int hits;
+
+    wait_sent(beam, from, what);
+    pairs = 0;
+    hits = 0;
+    while (clip_sent[beam] < to) begin
+      // events keep a fixed phase against the bus, so each batch starts after an idle cycle or none
+      for (int n = 0; n < 8; n++) begin
+        bus_submit(1, ERROR, 32'h40 << beam, ids[2 * n], n == 0 ? random_range(0, 1) : 0);
+        bus_submit(0, ERROR, 0, ids[2 * n + 1]);
+      end
+      for (int n = 0; n < 8; n++) begin
+        bus_collect(ids[2 * n], data, error, aborted);
+        bus_collect(ids[2 * n + 1], data, error, aborted);
+        value = result_clip[ids[2 * n + 1] % RESULTS];
+        mask = ~result_open[ids[2 * n + 1] % RESULTS];
+        if (error || aborted || (data & mask) != (value & mask))
+          fail($sformatf("%s: ERROR reads %08h behind a clearing write, expected %08h (mask %08h)", what, data,
+                         value, mask));
+        if (data[6 + beam])
+          hits++;
+        pairs++;
+      end
+    end
+    note($sformatf("%s: %0d of %0d reads behind a clearing write find CLIP%0d, set in the write's cycle", what,
+                   hits, pairs, beam));
+    clip_hits += hits;
+  endtask
+
+  // back-to-back reads of ERROR from the first hclk cycle after a reset ends; for a core reset they
+  // last until the core has left it, so that they take in the first cycle after its release too
+  task automatic reads_after_reset(input logic [3:0] flags, input int count, input bit core, input string what);
+    int first;
+    int id;
+    logic [31:0] data;
+    bit error;
+    bit aborted;
+
+    first = next_id;
+    for (int n = 0; n < count; n++)
+      bus_submit(0, ERROR, 0, id);
+    for (int n = 0; n < count; n++) begin
+      bus_collect(first + n, data, error, aborted);
+      if (aborted || error || data != {22'h0, flags, 6'h0})
+        fail($sformatf("%s: read %0d of ERROR after the reset returns %08h%s, expected %08h", what, n, data,
+                       aborted ? " (aborted)" : error ? " with ERROR" : "", {22'h0, flags, 6'h0}));
+    end
+    if (core) begin
+      read_status(data);
+      if (data[CORE_RESET])
+        fail($sformatf("%s: the core is still in reset after %0d reads of ERROR", what, count));
+    end
+    expect_clip(flags, what);
+  endtask
+
+  task automatic run_clip();
+    int first1;
+    int last1;
+    int first3;
+    int last3;
+    int again1;
+    int single0;
+    int single2;
+    int starts;
+    logic [31:0] data;
+
+    minimum_checked = 12 * FRAME;
+    first1 = next_clamp(1, 0);
+    last1 = burst_end(1, first1);
+    first3 = next_clamp(3, 0);
+    last3 = burst_end(3, first3);
+    again1 = next_clamp(1, last1 + 1);
+    note($sformatf("beam 1 clamps in samples %0d..%0d and from %0d, beam 3 in %0d..%0d", first1, last1, again1,
+                   first3, last3));
+    if (first1 < 0 || first3 <= last1 + CLAMP_AHEAD + 32 || again1 <= last3 + CLAMP_AHEAD + 16)
+      fail("the burst set has no room between its bursts");
+    single0 = next_clamp(0, 0);
+    single2 = next_clamp(2, 0);
+    note($sformatf("beam 0 clamps at sample %0d, beam 2 at %0d", single0, single2));
+    if (single0 < 0 || single2 < 0 || next_clamp(0, single0 + 1) >= 0 || next_clamp(2, single2 + 1) >= 0)
+      fail("the burst set does not clamp exactly once on beams 0 and 2");
+    if (single0 <= last3 + CLAMP_AHEAD + 16 || single2 <= last3 + CLAMP_AHEAD + 16
+        || single0 > burst_end(1, again1) || single2 > burst_end(1, again1))
+      fail("the single clamps of beams 0 and 2 lie outside the stretch from the burst of beam 3 to the end of the second burst of beam 1");
+
+    start_up(STREAM_BURST, COEF_A, TABLE_BURST, SET_BURST);
+    expect_clip(4'b0000, "before the first clamp");
+
+    // the first burst of beam 1, then writes that must leave its flag
+    wait_sent(1, last1 + 1, "first burst of beam 1");
+    expect_clip(4'b0010, "after the first burst of beam 1");
+    bus_write(ERROR, 0);
+    expect_clip(4'b0010, "after writing 0");
+    bus_write(ERROR, ~CLIP_FLAGS | 32'h340);
+    expect_clip(4'b0010, "after writing 1 to every bit but CLIP1");
+    bus_write(ERROR, 32'h80);
+    expect_clip(4'b0000, "after clearing CLIP1");
+    hclk_cycles(100);
+    expect_clip(4'b0000, "2 us after clearing CLIP1");
+
+    // the burst of beam 3, cleared as its events arrive, and set again by its last clamps
+    clear_race(3, first3 - CLAMP_AHEAD, last3 - CLAMP_AHEAD - 16, "burst of beam 3");
+    wait_sent(3, last3 + 1, "burst of beam 3");
+    expect_clip(4'b1000, "after the burst of beam 3");
+    bus_write(ERROR, 32'h80);
+    expect_clip(4'b1000, "after clearing CLIP1 alone");
+
+    // beam 1 again, with CLIP3 kept through the clearing writes to CLIP1
+    clear_race(1, again1 - CLAMP_AHEAD, burst_end(1, again1) - CLAMP_AHEAD - 16, "second burst of beam 1");
+    wait_sent(1, burst_end(1, again1) + 1, "second burst of beam 1");
+
+    // the single clamps of beams 0 and 2, each the only one since CLIP0 and CLIP2 were cleared
+    wait_sent(0, single0, "single clamp of beam 0");
+    wait_sent(2, single2, "single clamp of beam 2");
+    expect_clip(4'b1111, "after the second burst of beam 1 and the single clamps of beams 0 and 2");
+    bus_write(ERROR, 32'h140);
+    expect_clip(4'b1010, "after clearing CLIP0 and CLIP2");
+
+    // rst_core_n: the flags stay through the core reset and its release
+    expect_restart(SET_BURST);
+    #(2.3);
+    pulse(0, 300.0);
+    reads_after_reset(4'b1010, 60, 1, "rst_core_n");
+    wait_aligned();
+    wait_restart();
+
+    // hresetn clears them, and beam 1's next burst sets its flag again
+    wait_sent(0, 4, "restart after rst_core_n");
+    first_cycle_access(0, ERROR, 0, 0, "ERROR read", data);
+    if (data != 0)
+      fail($sformatf("ERROR read in the first cycle after hresetn returns %08h", data));
+    reads_after_reset(4'b0000, 8, 0, "hresetn");
+    wait_sent(1, last1 + 1, "first burst of beam 1 after hresetn");
+    expect_clip(4'b0010, "after the first burst of beam 1 after hresetn");
+
+    // rst_rx_n
+    expect_restart(SET_BURST);
+    #(1.1);
+    pulse(1, 300.0);
+    reads_after_reset(4'b0010, 60, 1, "rst_rx_n");
+    wait_aligned();
+    wait_restart();
+
+    // software reset
+    expect_restart(SET_BURST);
+    bus_write(CTRL, 2);
+    wait_status(CORE_RESET, 1, 2000.0, "SOFT_RESET");
+    hclk_cycles(20);
+    bus_write(CTRL, 0);
+    reads_after_reset(4'b0010, 60, 1, "SOFT_RESET");
+    wait_aligned();
+    wait_restart();
+
+    // stop and release
+    expect_restart(SET_BURST);
+    stop_core();
+    hclk_cycles(20);
+    bus_write(CTRL, 0);
+    reads_after_reset(4'b0010, 60, 1, "stop");
+    wait_aligned();
+    wait_restart();
+
+    // rst_tx_n and rst_pt_n
+    wait_sent(0, 4, "restart after the stop");
+    stop_allowed = 1;
+    starts = tx_starts;
+    #(3.9);
+    pulse(2, 300.0);
+    reads_after_reset(4'b0010, 4, 0, "rst_tx_n");
+    wait_starts(starts + 1, 30000.0, "rst_tx_n");
+    stop_allowed = 0;
+    #(1.7);
+    pulse(4, 300.0);
+    reads_after_reset(4'b0010, 4, 0, "rst_pt_n");
+
+    wait_frames(1);
+    expect_errors(0, 0, "clip");
+    note($sformatf("%0d reads behind a clearing write find the flag set in the write's cycle", clip_hits));
+    if (clip_hits == 0)
+      fail("no clearing write met a clamp event in its cycle");
+  endtask
+
   // gap and full in one simulation, each from reset and each held to its own sample count
   task automatic run_gap_full();
     longint needed;
@@ -2985,6 +3456,23 @@
     minimum_checked += needed;
   endtask
 
+  // the CLIP run follows gap and full in the same simulation, from reset
+  task automatic run_gap_full_clip();
+    longint needed;
+    longint checked;
+
+    run_gap_full();
+    note($sformatf("gap and full done with %0d errors, clip follows from reset", errors));
+    needed = minimum_checked;
+    checked = tx_checked;
+    reset_bench();
+    run_clip();
+    if (tx_checked - checked < minimum_checked)
+      fail($sformatf("clip: only %0d output samples checked, at least %0d needed", tx_checked - checked,
+                     minimum_checked));
+    minimum_checked += needed;
+  endtask
+
   task automatic run_test(input string name);
     case (name)
       "workload": run_workload();
@@ -3009,6 +3497,8 @@
       "flag_resets": run_flag_resets();
       "restart": run_restart();
       "gap,full": run_gap_full();
+      "clip": run_clip();
+      "gap,full,clip": run_gap_full_clip();
       default: fail($sformatf("unknown run %s", name));
     endcase
   endtask
@@ -3023,6 +3513,7 @@
     if (pt_checked < 100)
       fail($sformatf("only %0d pass-through words checked", pt_checked));
     note($sformatf("port digest %016h over %0d samples", port_digest, port_samples));
+    note($sformatf("%0d reads of ERROR with CLIP bits that the model leaves open", clip_open_reads));
     $display("SUMMARY %s: %0d output samples, %0d pass-through words, %0d AHB transfers (%0d refused, %0d waits), %0d errors",
              test_name, tx_checked, pt_checked, ahb_done, ahb_refused, ahb_waits, errors);
     if (errors == 0)
diff -ruN a/tests/run_bench.sh b/tests/run_bench.sh
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -1,8 +1,22 @@
 #!/bin/bash
 set -u
-cd "$(dirname "$0")/.."
 
-build=${BENCH_BUILD:-build/bench}
+# The design description is the one beside this script, in the repository or in a patched copy of
+# the sources under build/, and names its files from the repository root, where the bench runs.
+here=$(cd "$(dirname "$0")/.." && pwd)
+root=$here
+while [ ! -e "$root/.git" ] && [ "$root" != / ]; do
+  root=$(dirname "$root")
+done
+cd "$root"
+sources=${here#"$root"}
+sources=${sources#/}
+design=${sources:+$sources/}design.json
+if [ -n "$sources" ]; then
+  build=${BENCH_BUILD:-$(dirname "$sources")/bench}
+else
+  build=${BENCH_BUILD:-build/bench}
+fi
 jobs=${BENCH_JOBS:-4}
 
 long_runs=(
@@ -23,6 +37,7 @@
   "+test=flag_resets"
   "+test=stopped_reset +seed=1"
   "+test=stopped_reset +seed=2"
+  "+test=clip"
 )
 
 # runs that fail on the current design, each with its cause as "PLUSARGS|cause"; they
@@ -30,16 +45,16 @@
 listed_misses=()
 
 # sign-off runs listed as misses in tb/pending count as listed here too
-if [ -f tb/pending ]; then
+if [ -f "${sources:+$sources/}tb/pending" ]; then
   while read -r key reason; do
     case "$key" in
       murnau_csw:bench:run/*) listed_misses+=("+${key#murnau_csw:bench:run/}|$reason") ;;
     esac
-  done < tb/pending
+  done < "${sources:+$sources/}tb/pending"
 fi
 
 design_list() {
-  python3 -c "import json, sys; d = json.load(open('design.json')); v = eval(sys.argv[1]); print(v if isinstance(v, str) else '\n'.join(v))" "$1"
+  python3 -c "import json, sys; d = json.load(open(sys.argv[2])); v = eval(sys.argv[1]); print(v if isinstance(v, str) else '\n'.join(v))" "$1" "$design"
 }
 
 case "${1:-signoff}" in
@@ -70,7 +85,7 @@
   rm -rf "$copy"
   mkdir -p "$copy"
   cp --parents "${rtl[@]}" "$copy/"
-  if ! patch -s -p1 -d "$copy" < "$BENCH_RTL_PATCH"; then
+  if ! patch -s -p1 -d "$copy/${sources:-.}" < "$BENCH_RTL_PATCH"; then
     echo "$BENCH_RTL_PATCH does not apply to the RTL"
     exit 1
   fi
@@ -88,7 +103,7 @@
 mkdir -p "$build/logs"
 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
   --top-module murnau_csw_tb -Mdir "$build/obj" -o murnau_csw_tb \
-  "${cells[@]}" "${rtl[@]}" tb/models/*.sv tb/murnau_csw_tb.sv > "$build/build.log" 2>&1
+  "${cells[@]}" "${rtl[@]}" "${sources:+$sources/}"tb/models/*.sv $(design_list 'd["bench"]["files"]') > "$build/build.log" 2>&1
 if [ ! -x "$build/obj/murnau_csw_tb" ]; then
   grep -E "%Error" "$build/build.log" | head -20
   echo "bench build failed, see $build/build.log"
