--- a/tests/unit/periphery/ahb_regs_tb.sv
+++ b/tests/unit/periphery/ahb_regs_tb.sv
@@ -17,6 +17,7 @@
     logic          clk_core = 1'b0;
     logic          hresetn = 1'b0;
     logic          rst_core_n = 1'b0;
+    logic          rst_rx_n = 1'b1;
     logic          hrst_n;
     logic          ahb_sel = 1'b0;
     logic [11:0]   ahb_addr = 12'd0;
@@ -120,7 +121,7 @@
     core_clock_ctrl clock_control (
         .clk_core       (clk_core),
         .rst_core_n     (rst_core_n),
-        .rx_rst_n       (1'b1),
+        .rx_rst_n       (rst_rx_n),
         .test_mode      (1'b0),
         .scan_en        (1'b0),
         .hclk           (hclk),
@@ -433,6 +434,362 @@
         end
     endtask
 
+    // restart count
+    typedef enum int {
+        CORE_PIN,
+        RX_PIN,
+        SOFT_RESET_BIT,
+        STOP_BIT
+    } restart_cause_t;
+
+    function automatic string cause_name(restart_cause_t cause);
+        case (cause)
+            CORE_PIN: return "rst_core_n";
+            RX_PIN: return "rst_rx_n";
+            SOFT_RESET_BIT: return "SOFT_RESET";
+            default: return "STOP";
+        endcase
+    endfunction
+
+    function automatic int count_after(int count);
+        return count == 15 ? 15 : count + 1;
+    endfunction
+
+    // where the last fall of CORE_RESET landed against the internal reset
+    logic core_reset_last = 1'b0;
+    logic hrst_n_last = 1'b0;
+    bit   fall_in_reset = 1'b0;
+    bit   fall_in_first_cycle = 1'b0;
+
+    always @(posedge hclk) begin
+        if (core_reset_last && !core_reset) begin
+            fall_in_reset = !hrst_n;
+            fall_in_first_cycle = hrst_n && !hrst_n_last;
+        end
+        core_reset_last = core_reset;
+        hrst_n_last = hrst_n;
+    end
+
+    // keeps a STATUS read in the address phase of every cycle
+    bit feeding = 1'b0;
+
+    always @(negedge hclk) begin
+        if (feeding && pending_queue.size() < 2) begin
+            queue_read(STATUS);
+        end
+    end
+
+    task automatic expect_restarts(int count, string what);
+        logic [31:0] data;
+        read_word(STATUS, data);
+        if (data[31:4] != 28'(count)) begin
+            fail($sformatf("%s: STATUS %h, expected RESTARTS %0d", what, data, count));
+        end
+    endtask
+
+    task automatic check_series_read(result_t result, int expected, int index, string what);
+        if (result.error || result.waits != 0) begin
+            fail($sformatf("%s: read %0d of STATUS had error %b, %0d wait states", what, index, result.error, result.waits));
+        end
+        if (result.data[31:8] != 24'd0 || result.data[7:4] != 4'(expected)) begin
+            fail($sformatf("%s: read %0d of STATUS gave %h, expected RESTARTS %0d", what, index, result.data, expected));
+        end
+    endtask
+
+    // One STATUS read in every cycle until eight reads after the fall of CORE_RESET. The count must
+    // stay at its old value while CORE_RESET reads 1 and show the new one from the first read in
+    // which it reads 0, the read of the cycle of the fall.
+    task automatic watch_restart(int count_before, string what, bit in_reset, bit release_write = 1'b0);
+        result_t result;
+        int reads;
+        int reads_after;
+        bit fallen;
+
+        if (release_write) begin
+            queue_write(CTRL, 32'h0);
+        end
+        feeding = 1'b1;
+        reads = 0;
+        reads_after = 0;
+        fallen = 1'b0;
+        while (reads_after < 8 && reads < 300) begin
+            while (results.size() == 0) begin
+                @(negedge hclk);
+            end
+            result = results.pop_front();
+            if (release_write) begin
+                release_write = 1'b0;
+                if (result.error) begin
+                    fail($sformatf("%s: release write refused", what));
+                end
+                continue;
+            end
+            reads++;
+            if (result.data[1]) begin
+                if (fallen) begin
+                    fail($sformatf("%s: CORE_RESET reads 1 again in read %0d", what, reads));
+                end
+                in_reset = 1'b1;
+            end else if (in_reset) begin
+                fallen = 1'b1;
+                in_reset = 1'b0;
+            end
+            if (fallen) begin
+                reads_after++;
+            end
+            check_series_read(result, fallen ? count_after(count_before) : count_before, reads, what);
+        end
+        feeding = 1'b0;
+        run();
+        while (results.size() > 0) begin
+            result = results.pop_front();
+            reads++;
+            if (result.data[1]) begin
+                fail($sformatf("%s: CORE_RESET reads 1 again in read %0d", what, reads));
+            end
+            check_series_read(result, fallen ? count_after(count_before) : count_before, reads, what);
+        end
+        if (!fallen) begin
+            fail($sformatf("%s: CORE_RESET does not fall within %0d reads", what, reads));
+        end
+    endtask
+
+    // reads of STATUS back to back, all with the same count and CORE_RESET
+    task automatic quiet_reads(int count, logic core_in_reset, int reads, string what);
+        result_t result;
+        for (int index = 0; index < reads; index++) begin
+            queue_read(STATUS);
+        end
+        run();
+        for (int index = 0; index < reads; index++) begin
+            result = next_result();
+            check_series_read(result, count, index + 1, what);
+            if (result.data[1] != core_in_reset) begin
+                fail($sformatf("%s: read %0d of STATUS gave %h, CORE_RESET %b expected", what, index + 1, result.data, core_in_reset));
+            end
+        end
+    endtask
+
+    // a pin pulse starts while the reads run, so that they also see the reset arrive
+    task automatic restart_by(restart_cause_t cause, int count_before);
+        string what;
+        what = $sformatf("restart from %0d by %s", count_before, cause_name(cause));
+        case (cause)
+            CORE_PIN: begin
+                fork
+                    begin
+                        repeat (4) @(negedge hclk);
+                        pulse_pin(rst_core_n, 250.0);
+                    end
+                join_none
+                watch_restart(count_before, what, 1'b0);
+            end
+            RX_PIN: begin
+                fork
+                    begin
+                        repeat (4) @(negedge hclk);
+                        pulse_pin(rst_rx_n, 250.0);
+                    end
+                join_none
+                watch_restart(count_before, what, 1'b0);
+            end
+            default: begin
+                write_word(CTRL, cause == STOP_BIT ? 32'h1 : 32'h2);
+                wait_status(cause == STOP_BIT ? 0 : 1, 1'b1);
+                expect_restarts(count_before, {what, ", in reset"});
+                watch_restart(count_before, what, 1'b1, 1'b1);
+            end
+        endcase
+        wait_status(0, 1'b0);
+    endtask
+
+    // a pin pulse while STOP or SOFT_RESET holds the core makes no fall of its own
+    task automatic restart_held(restart_cause_t hold, restart_cause_t pin, int count_before);
+        string what;
+        what = $sformatf("restart from %0d by %s with %s during it", count_before, cause_name(hold), cause_name(pin));
+        write_word(CTRL, hold == STOP_BIT ? 32'h1 : 32'h2);
+        wait_status(hold == STOP_BIT ? 0 : 1, 1'b1);
+        fork
+            begin
+                repeat (4) @(negedge hclk);
+                if (pin == CORE_PIN) begin
+                    pulse_pin(rst_core_n, 250.0);
+                end else begin
+                    pulse_pin(rst_rx_n, 250.0);
+                end
+            end
+        join_none
+        quiet_reads(count_before, 1'b1, 60, {what, ", held"});
+        watch_restart(count_before, what, 1'b1, 1'b1);
+        wait_status(0, 1'b0);
+    endtask
+
+    // A read presented as hresetn rises is held through the internal reset and decided in its
+    // first cycle.
+    task automatic read_first_cycle(int count, logic core_in_reset, string what);
+        result_t result;
+        hresetn = 1'b1;
+        queue_read(STATUS);
+        run();
+        result = next_result();
+        if (result.error || result.waits != 1) begin
+            fail($sformatf("%s: read of STATUS had error %b, %0d wait states, not decided in the first cycle", what, result.error, result.waits));
+        end
+        if (result.data[31:4] != 28'(count) || result.data[1] != core_in_reset) begin
+            fail($sformatf("%s: STATUS %h in the first cycle after the internal reset, expected RESTARTS %0d and CORE_RESET %b", what, result.data, count, core_in_reset));
+        end
+    endtask
+
+    // Every register read back to back as whole words, to show RESTARTS in no read but STATUS.
+    // While stopped, CTRL holds STOP and SWAP shows the copy pending after the restart.
+    task automatic expect_every_read(int count, bit stopped, string what);
+        logic [11:0] addresses [9];
+        logic [31:0] expected [9];
+        int coef_index;
+        int table_index;
+        result_t result;
+
+        if (stopped) begin
+            wait_status(0, 1'b1);
+        end else begin
+            wait_status(2, 1'b0);
+            wait_status(3, 1'b1);
+        end
+        coef_index = $urandom_range(0, 127);
+        table_index = $urandom_range(0, 127);
+        addresses = '{ID, CTRL, SWAP, STATUS, ERROR, LEVELS, 12'h418, 12'(4 * coef_index), 12'h200 + 12'(4 * table_index)};
+        expected = '{32'h4353_5721, {31'd0, stopped}, {31'd0, stopped}, (stopped ? 32'h7 : 32'h8) | 32'(count) << 4, 32'd0,
+                     {3'd0, 5'd4, 3'd0, 5'd9, 5'd0, 3'd4, 3'd0, 5'd16}, 32'd0, {16'd0, coef_model[coef_index]},
+                     {24'd0, table_model[table_index]}};
+        foreach (addresses[index]) begin
+            queue_read(addresses[index]);
+        end
+        run();
+        foreach (addresses[index]) begin
+            result = next_result();
+            if (result.error || result.waits != 0 || result.data != expected[index]) begin
+                fail($sformatf("%s: read %h gave %h, expected %h", what, addresses[index], result.data, expected[index]));
+            end
+        end
+    endtask
+
+    task automatic check_restarts();
+        restart_cause_t causes [4] = '{CORE_PIN, RX_PIN, SOFT_RESET_BIT, STOP_BIT};
+        int count;
+
+        // each cause alone
+        count = 1;
+        foreach (causes[index]) begin
+            restart_by(causes[index], count);
+            count++;
+        end
+
+        // pin pulses while STOP or SOFT_RESET holds the core
+        restart_held(STOP_BIT, CORE_PIN, count++);
+        restart_held(STOP_BIT, RX_PIN, count++);
+        restart_held(SOFT_RESET_BIT, CORE_PIN, count++);
+        restart_held(SOFT_RESET_BIT, RX_PIN, count++);
+        expect_restarts(count, "after the held restarts");
+
+        // hresetn alone with the core running clears the count and adds none
+        @(negedge hclk);
+        hresetn = 1'b0;
+        #(250.0);
+        read_first_cycle(0, 1'b0, "hresetn alone");
+        quiet_reads(0, 1'b0, 40, "after hresetn alone");
+
+        // first start after hresetn, with the core still in reset when the internal reset ends
+        restart_by(CORE_PIN, 0);
+        @(negedge hclk);
+        hresetn = 1'b0;
+        rst_core_n = 1'b0;
+        #(250.0);
+        rst_core_n = 1'b1;
+        #(random_time(0.0, 20.0));
+        read_first_cycle(0, 1'b1, "hresetn with rst_core_n");
+        watch_restart(0, "first start after hresetn", 1'b1);
+        wait_status(3, 1'b1);
+
+        // a fall in the first cycle after the internal reset counts
+        restart_by(STOP_BIT, 1);
+        restart_by(RX_PIN, 2);
+        @(negedge hclk);
+        hresetn = 1'b0;
+        rst_core_n = 1'b0;
+        #(250.0);
+        rst_core_n = 1'b1;
+        @(posedge core_rst_n);
+        read_first_cycle(1, 1'b0, "fall in the first cycle after the internal reset");
+        if (!fall_in_first_cycle) begin
+            fail("fall in the first cycle after the internal reset: the fall missed its cycle");
+        end
+        quiet_reads(1, 1'b0, 20, "after a fall in the first cycle");
+
+        // a fall in the last cycle of the internal reset does not
+        @(negedge hclk);
+        hresetn = 1'b0;
+        rst_core_n = 1'b0;
+        #(250.0);
+        rst_core_n = 1'b1;
+        @(posedge core_rst_n);
+        @(posedge hclk);
+        #(1.0);
+        read_first_cycle(0, 1'b0, "fall in the last cycle of the internal reset");
+        if (!fall_in_reset || fall_in_first_cycle) begin
+            fail("fall in the last cycle of the internal reset: the fall missed its cycle");
+        end
+        quiet_reads(0, 1'b0, 20, "after a fall in the internal reset");
+
+        // hresetn in the cycle of a fall clears the count and loses the fall
+        restart_by(RX_PIN, 0);
+        restart_by(SOFT_RESET_BIT, 1);
+        wait_status(3, 1'b1);
+        fork
+            pulse_pin(rst_core_n, 250.0);
+        join_none
+        @(negedge core_reset);
+        #(random_time(1.0, 15.0));
+        hresetn = 1'b0;
+        #(250.0);
+        read_first_cycle(0, 1'b0, "hresetn in the cycle of a fall");
+        if (!fall_in_reset) begin
+            fail("hresetn in the cycle of a fall: the fall missed its cycle");
+        end
+        quiet_reads(0, 1'b0, 20, "after hresetn in the cycle of a fall");
+
+        // from 0 through 15, then held at 15
+        for (count = 0; count < 18; count++) begin
+            restart_by(causes[count % 4], count > 15 ? 15 : count);
+        end
+        expect_restarts(15, "after 18 restarts");
+
+        // every read at 15
+        expect_every_read(15, 1'b0, "RESTARTS at 15");
+        write_word(CTRL, 32'h1);
+        expect_every_read(15, 1'b1, "RESTARTS at 15, stopped");
+        write_word(CTRL, 32'h0);
+        wait_status(0, 1'b0);
+        expect_restarts(15, "restart at 15");
+
+        // hresetn clears a full count
+        @(negedge hclk);
+        hresetn = 1'b0;
+        #(250.0);
+        read_first_cycle(0, 1'b0, "hresetn at 15");
+        wait_status(3, 1'b1);
+
+        // every read at 5, with bits 2 and 0 of the count set
+        for (count = 0; count < 5; count++) begin
+            restart_by(causes[count % 4], count);
+        end
+        expect_every_read(5, 1'b0, "RESTARTS at 5");
+        write_word(CTRL, 32'h1);
+        expect_every_read(5, 1'b1, "RESTARTS at 5, stopped");
+        write_word(CTRL, 32'h0);
+        wait_status(0, 1'b0);
+        expect_restarts(6, "restart at 5");
+    endtask
+
     initial begin
         logic [31:0] data;
         int copies_before;
@@ -454,7 +811,7 @@
         expect_read(12'h418, 32'd0);
         wait_status(3, 1'b1);
         expect_read(SWAP, 32'd0);
-        expect_read(STATUS, 32'h0000_0008);
+        expect_read(STATUS, 32'h0000_0018);
 
         // LEVELS, Gray-coded in their own domains
         rx_high_gray = 5'b11000;
@@ -467,7 +824,7 @@
         // stop, then load the whole plan with back-to-back writes
         write_word(CTRL, 32'h1);
         wait_status(0, 1'b1);
-        expect_read(STATUS, 32'h0000_0007);
+        expect_read(STATUS, 32'h0000_0017);
         for (int index = 0; index < 128; index++) begin
             coef_model[index] = 16'($urandom);
             table_model[index] = 8'($urandom);
@@ -741,10 +1098,13 @@
         wait_status(0, 1'b1);
         pulse_pin(hresetn, 250.0);
         repeat (3) @(posedge hclk);
-        expect_read(STATUS, 32'h0000_0006, 32'h0000_0006);
+        expect_read(STATUS, 32'h0000_0006, 32'hFFFF_FFF6);
         wait_status(1, 1'b0);
         wait_status(0, 1'b0);
         wait_status(2, 1'b0);
+        expect_restarts(1, "restart after hresetn while stopped");
+
+        check_restarts();
 
         finish_test();
     end
--- a/tb/murnau_csw_tb.sv
+++ b/tb/murnau_csw_tb.sv
@@ -847,6 +847,73 @@
   always @(negedge hclk)
     fold_ports({84'h3, ahb_rdata, ahb_readyout, ahb_resp, scan_out});
 
+  // restart count
+  // RESTARTS counts the falls of CORE_RESET since hresetn, up to 15. The bench opens a restart with
+  // expect_restart and counts it at the first STATUS read that finds CORE_RESET at 0 after one that
+  // found it at 1, or at wait_restart if no read fell in between. A read that finds CORE_RESET at 0
+  // before any read has seen the reset may show either count. hresetn clears the count, and a
+  // restart still open then counts after it, since no restart of the bench ends within the
+  // internal reset.
+  localparam logic [31:0] RESTARTS_FIELD = 32'h0000_00f0;
+
+  int restarts_expected = 0;
+  int restarts_unsure = 0;
+  bit restart_open = 0;
+  bit restart_reset_seen = 0;
+
+  function automatic logic [31:0] restarts_field(int count);
+    return 32'(count > 15 ? 15 : count) << 4;
+  endfunction
+
+  function automatic int restarts_after(int count);
+    return count >= 15 ? 15 : count + 1;
+  endfunction
+
+  function automatic int restarts_highest();
+    return restarts_expected + restarts_unsure > 15 ? 15 : restarts_expected + restarts_unsure;
+  endfunction
+
+  // A restart opened while the last one is still open, as by the stops of stop_slow_load that come
+  // soon after a release, lets the last one run on into the new reset or end unseen before it. The
+  // count is then known only within a range, which later reads narrow.
+  function automatic void open_restart();
+    if (restart_open)
+      restarts_unsure++;
+    restart_open = 1;
+    restart_reset_seen = 0;
+  endfunction
+
+  function automatic void close_restart();
+    restarts_expected = restarts_after(restarts_expected);
+    restart_open = 0;
+    restart_reset_seen = 0;
+  endfunction
+
+  function automatic void check_restarts(logic [31:0] status);
+    int count;
+
+    count = int'(status[7:4]);
+    if (restart_open && status[CORE_RESET])
+      restart_reset_seen = 1;
+    else if (restart_open && (restart_reset_seen || count > restarts_highest()))
+      close_restart();
+    if (count < restarts_expected || count > restarts_highest()) begin
+      if (restarts_unsure == 0)
+        fail($sformatf("STATUS %08h reads RESTARTS %0d, %0d restarts expected", status, count, restarts_expected));
+      else
+        fail($sformatf("STATUS %08h reads RESTARTS %0d, %0d to %0d restarts expected", status, count,
+                       restarts_expected, restarts_highest()));
+    end else begin
+      restarts_unsure -= count - restarts_expected;
+      restarts_expected = count;
+    end
+  endfunction
+
+  always @(negedge hresetn) begin
+    restarts_expected = 0;
+    restarts_unsure = 0;
+  end
+
   // AHB-Lite master and interconnect
   typedef struct {
     int          id;
@@ -914,6 +981,8 @@
     result_open[slot] = 0;
     if (!transfer.write && !transfer.foreign && transfer.address == ERROR)
       error_model(result_clip[slot], result_open[slot]);
+    if (!aborted && !error && !transfer.write && !transfer.foreign && transfer.address == STATUS)
+      check_restarts(data);
   endfunction
 
   always @(posedge hclk) begin
@@ -1124,6 +1193,11 @@
       value = (value & ~CLIP_FLAGS) | clip;
       mask = mask & ~open_bits;
     end
+    // RESTARTS is compared with the count after this read, whatever the mask
+    if (address == STATUS) begin
+      value = (value & ~RESTARTS_FIELD) | restarts_field(restarts_expected);
+      mask = mask | RESTARTS_FIELD;
+    end
     if ((data & mask) != (value & mask))
       fail($sformatf("%s reads %08h, expected %08h (mask %08h)", what, data, value, mask));
   endtask
@@ -1269,6 +1343,7 @@
     restart_set = set;
     restart_pending = 1;
     stop_allowed = 1;
+    open_restart();
   endtask
 
   // The core reset lasts 32 free-running core cycles after its last source ends, and the core
@@ -1400,6 +1475,8 @@
     if (restart_pending)
       fail("transmission does not restart");
     stop_allowed = 0;
+    if (restart_open)
+      close_restart();
   endtask
 
   task automatic wait_frames(input int count);
@@ -2910,7 +2987,7 @@
   int          plan_coefs = COEF_A;
   int          plan_table = TABLE_PERMUTED;
   logic [31:0] status_value = 0;
-  logic [31:0] status_mask = 32'hffff_fff0;
+  logic [31:0] status_mask = 32'hffff_ff00;
 
   // expected STATUS for reads issued from now on
   function automatic void status_phase(logic [31:0] value, logic [31:0] mask);
@@ -3036,15 +3113,19 @@
     window_number = 0;
   endtask
 
+  // Before restart n the core has started n times, the first time after hresetn, and RESTARTS
+  // reads n. While the core changes state only the unused bits of STATUS are compared here, and
+  // RESTARTS against the bench's count.
   task automatic stop_and_reset(input int set, input int number);
     int stops;
 
     stops = tx_stops;
     expect_restart(set);
-    status_phase(0, 32'hffff_fff0);
+    status_phase(0, 32'hffff_ff00);
     stop_core();
-    checked_read(STATUS, 32'h7, 32'hffff_ffff, $sformatf("restart %0d: STATUS after STOP_ACK", number));
-    status_phase(32'h7, 32'hffff_ffff);
+    checked_read(STATUS, 32'h7 | restarts_field(number), 32'hffff_ffff,
+                 $sformatf("restart %0d: STATUS after STOP_ACK", number));
+    status_phase(32'h7 | restarts_field(number), 32'hffff_ffff);
     hold_frame0 = 1;
     bus_write(CTRL, 3);
     checked_read(CTRL, 3, 32'hffff_ffff, $sformatf("restart %0d: CTRL with STOP and SOFT_RESET", number));
@@ -3056,7 +3137,8 @@
     if (stop_first) begin
       bus_write(CTRL, 2);
       hclk_cycles(random_range(0, 100));
-      checked_read(STATUS, 32'h7, 32'hffff_ffff, $sformatf("restart %0d: STATUS with SOFT_RESET alone", number));
+      checked_read(STATUS, 32'h7 | restarts_field(number), 32'hffff_ffff,
+                   $sformatf("restart %0d: STATUS with SOFT_RESET alone", number));
     end
     hclk_cycles(random_range(0, 640));
     if (tx_running)
@@ -3065,14 +3147,15 @@
     window_frames = tx_frames;
     window_checked = tx_checked;
     window_valid = tx_valid_count;
-    status_phase(0, 32'hffff_fff0);
+    status_phase(0, 32'hffff_ff00);
     window_release = $realtime;
     bus_write(CTRL, 0);
     watch_release(plan_coefs, $sformatf("restart %0d", number));
     wait_aligned();
     wait_restart();
-    checked_read(STATUS, 32'h8, 32'hffff_ffff, $sformatf("restart %0d: STATUS after the restart", number));
-    status_phase(32'h8, 32'hffff_ffff);
+    checked_read(STATUS, 32'h8 | restarts_field(number + 1), 32'hffff_ffff,
+                 $sformatf("restart %0d: STATUS after the restart", number));
+    status_phase(32'h8 | restarts_field(number + 1), 32'hffff_ffff);
   endtask
 
   task automatic run_restart();
@@ -3094,8 +3177,8 @@
     first_done = ahb_done;
     start_up(STREAM_TONES, COEF_A, TABLE_PERMUTED, SET_WORK);
     rx_watch = 1;
-    checked_read(STATUS, 32'h8, 32'hffff_ffff, "STATUS while running");
-    status_phase(32'h8, 32'hffff_ffff);
+    checked_read(STATUS, 32'h8 | restarts_field(1), 32'hffff_ffff, "STATUS while running");
+    status_phase(32'h8 | restarts_field(1), 32'hffff_ffff);
     reader_on = 1;
     fork
       register_reader();
@@ -3183,6 +3266,9 @@
     tx_last_frame = -1;
     restart_pending = 0;
     restart_set = SET_WORK;
+    restart_open = 0;
+    restart_reset_seen = 0;
+    restarts_unsure = 0;
     stop_allowed = 0;
     slip_allowed = 0;
     slip_rule = SLIP_NONE;
--- a/tests/four_state/README.rst
+++ b/tests/four_state/README.rst
@@ -22,7 +22,7 @@
 ``pt_out_data``
 ``scan_out``      known
 register reads    known read data with an OKAY response, ``ID``
-                  reads 0x4353_5720
+                  reads 0x4353_5721
 ================  ===============================================
 
 The RTL runs with the clock-gate, tie-cell and SRAM models of ``tb/models``.
