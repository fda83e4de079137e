`timescale 1ns / 1ps

module core_clock_ctrl_tb;

    `include "periphery_bench.svh"

    localparam realtime CORE_PERIOD = 11.111;
    localparam realtime HCLK_PERIOD = 20.0;
    localparam realtime RX_PERIOD = 50.0;
    localparam int HOLD_CYCLES = 32;
    localparam int ACK_CYCLES = 48;

    logic clk_core = 1'b0;
    logic hclk = 1'b0;
    logic clk_rx = 1'b0;
    logic rst_core_n = 1'b0;
    logic hresetn = 1'b0;
    logic rx_pin_n = 1'b0;
    logic rx_rst_n;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic stop = 1'b0;
    logic soft_reset = 1'b0;
    logic clk_core_gated;
    logic core_rst_n;
    logic stop_ack;
    logic core_reset;

    realtime gated_rise = 0.0;
    realtime gated_fall = 0.0;
    realtime reset_fall = 0.0;
    int      gated_run = 0;
    int      pulses = 0;
    int      missing = 0;
    int      core_resets = 0;
    realtime shortest_reset = 1.0e9;

    `pin_reset(rx_reset, clk_rx, rx_pin_n, rx_rst_n);

    core_clock_ctrl dut (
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

    `time_limit(4ms)

    `random_phase_clock(clk_core, CORE_PERIOD)

    `random_phase_clock(hclk, HCLK_PERIOD)

    `random_phase_clock(clk_rx, RX_PERIOD)

    // gated clock: full high and low phases only
    always @(posedge clk_core_gated) begin
        if ($realtime - gated_fall < CORE_PERIOD / 2.0 - 0.01) begin
            fail($sformatf("gated clock low for %0.3f ns", $realtime - gated_fall));
        end
        gated_rise = $realtime;
        pulses++;
    end

    always @(negedge clk_core_gated) begin
        if ($realtime - gated_rise < CORE_PERIOD / 2.0 - 0.01) begin
            fail($sformatf("gated clock high for %0.3f ns", $realtime - gated_rise));
        end
        gated_fall = $realtime;
    end

    // the gate closes only while the core is held in reset, and the reset is released only
    // after the clock has run for two cycles
    always @(posedge clk_core) begin
        #0.1;
        if (clk_core_gated) begin
            gated_run++;
        end else begin
            gated_run = 0;
            missing++;
            if (core_rst_n && !test_mode) begin
                fail("clock stopped while the core is out of reset");
            end
        end
    end

    always @(posedge core_rst_n) begin
        if (!test_mode && gated_run < 2) begin
            fail("core reset released without a running clock");
        end
        if (!test_mode && $realtime - reset_fall < shortest_reset) begin
            shortest_reset = $realtime - reset_fall;
        end
        if (!test_mode && $realtime - reset_fall < HOLD_CYCLES * CORE_PERIOD) begin
            fail($sformatf("core reset lasted %0.1f ns", $realtime - reset_fall));
        end
    end

    always @(negedge core_rst_n) begin
        reset_fall = $realtime;
        core_resets++;
    end

    // a stop is acknowledged only with the core in reset and its clock stopped
    always @(posedge dut.stopped) begin
        #0.1;
        if (!test_mode && (core_rst_n || $realtime - gated_rise < CORE_PERIOD)) begin
            fail("stop acknowledged with the core clock running or out of reset");
        end
    end

    // STOP_ACK falls only after STATUS.CORE_RESET, except in the power-on reset
    logic stop_ack_last = 1'b0;

    always @(posedge hclk) begin
        #1;
        if (stop_ack_last && !stop_ack && core_reset && !test_mode && (rst_core_n || hresetn)) begin
            fail("STOP_ACK fell while STATUS.CORE_RESET was set");
        end
        stop_ack_last = stop_ack;
    end

    task automatic hclk_cycles(int count);
        repeat (count) @(posedge hclk);
        #1;
    endtask

    task automatic wait_status(string name, ref logic signal, input logic value, input int limit);
        int cycles;
        cycles = 0;
        while (signal !== value && cycles < limit) begin
            hclk_cycles(1);
            cycles++;
        end
        if (signal !== value) begin
            fail($sformatf("%s not %b after %0d hclk cycles", name, value, limit));
        end
    endtask

    // stop, acknowledge, release
    task automatic stop_and_release(int held_cycles);
        realtime reset_seen;
        realtime ack_seen;
        int pulses_stopped;
        hclk_cycles(1);
        stop = 1'b1;
        wait_status("STOP_ACK", stop_ack, 1'b1, 20);
        if (core_rst_n || !core_reset) begin
            fail("stop acknowledged before the core reset");
        end
        if ($realtime - gated_rise < CORE_PERIOD) begin
            fail("stop acknowledged before the clock stopped");
        end
        if (gated_rise < reset_fall) begin
            fail("gate closed before the core reset was asserted");
        end
        pulses_stopped = pulses;
        hclk_cycles(held_cycles);
        if (pulses != pulses_stopped) begin
            fail("gated clock ran while stopped");
        end
        stop = 1'b0;
        wait_status("STATUS.CORE_RESET", core_reset, 1'b0, 60);
        reset_seen = $realtime;
        wait_status("STOP_ACK", stop_ack, 1'b0, 20);
        ack_seen = $realtime;
        if (ack_seen <= reset_seen) begin
            fail("STOP_ACK fell before STATUS.CORE_RESET");
        end
    endtask

    // STOP_ACK held, and STATUS.CORE_RESET with it if asked
    task automatic ack_held(string what, realtime length, bit reset_held);
        realtime finish;
        finish = $realtime + length;
        while ($realtime < finish) begin
            hclk_cycles(1);
            if (stop_ack !== 1'b1 || (reset_held && core_reset !== 1'b1)) begin
                fail($sformatf("%s: STOP_ACK %b, STATUS.CORE_RESET %b", what, stop_ack, core_reset));
                return;
            end
        end
    endtask

    // The fall of STOP_ACK is timed from the end of the core's last reset source. For a released
    // stop that is the write of STOP = 0, so the bound also takes the stop synchronizer and the
    // end of the hold.
    task automatic expect_ack_fall(string what, realtime reset_end);
        realtime delay;
        int cycles;
        cycles = 0;
        while (stop_ack === 1'b1 && cycles < 100) begin
            hclk_cycles(1);
            cycles++;
        end
        if (stop_ack !== 1'b0) begin
            fail($sformatf("%s: STOP_ACK still set after %0d hclk cycles", what, cycles));
            return;
        end
        if (core_reset !== 1'b0) begin
            fail($sformatf("%s: STOP_ACK clear while STATUS.CORE_RESET was set", what));
        end
        delay = $realtime - reset_end;
        if (cycles == 0) begin
            fail($sformatf("%s: STOP_ACK already clear %0.1f ns after the reset ended", what, delay));
            return;
        end
        if (delay < ACK_CYCLES * CORE_PERIOD || delay > (ACK_CYCLES + 6) * CORE_PERIOD + 3 * HCLK_PERIOD) begin
            fail($sformatf("%s: STOP_ACK fell %0.1f ns after the reset ended", what, delay));
        end
        $display("%s: STOP_ACK fell %0.1f clk_core cycles after the reset ended", what, delay / CORE_PERIOD);
    endtask

    // a core reset that starts after STATUS.CORE_RESET fell and before STOP_ACK fell
    task automatic reset_before_ack(string source);
        string what;
        realtime reset_end;
        what = {source, " after STATUS.CORE_RESET fell"};
        hclk_cycles(1);
        stop = 1'b1;
        wait_status("STOP_ACK", stop_ack, 1'b1, 20);
        hclk_cycles($urandom_range(0, 20));
        stop = 1'b0;
        wait_status("STATUS.CORE_RESET", core_reset, 1'b0, 60);
        hclk_cycles($urandom_range(0, 2));
        if (!stop_ack) begin
            fail($sformatf("%s: STOP_ACK fell before the reset, the case is not covered", what));
            return;
        end

        fork
            begin
                case (source)
                    "rst_rx_n": begin
                        pulse_pin(rx_pin_n, 250.0);
                        @(posedge rx_rst_n);
                    end
                    "SOFT_RESET": begin
                        soft_reset = 1'b1;
                        hclk_cycles($urandom_range(1, 10));
                        soft_reset = 1'b0;
                    end
                    default: pulse_pin(rst_core_n, 250.0);
                endcase
                reset_end = $realtime;
            end
            ack_held(what, 300.0, 1'b0);
        join
        expect_ack_fall(what, reset_end);
        settle();
    endtask

    task automatic pulse_soft_reset(int cycles);
        hclk_cycles(1);
        soft_reset = 1'b1;
        hclk_cycles(cycles);
        soft_reset = 1'b0;
    endtask

    task automatic settle();
        #(2000.0);
    endtask

    initial begin
        int resets_before;
        int pulses_stopped;
        realtime reset_start;
        realtime reset_end;
        realtime stop_start;
        #(random_time(100.0, 300.0));
        rst_core_n = 1'b1;
        #(random_time(0.0, 100.0));
        rx_pin_n = 1'b1;
        #(random_time(0.0, 100.0));
        hresetn = 1'b1;
        settle();
        if (!core_rst_n || core_reset) begin
            fail("core still in reset after the pins were released");
        end

        // stop sequence, held for a while and released at once
        stop_and_release($urandom_range(50, 200));
        settle();
        stop_and_release(0);
        settle();

        // software reset, down to one hclk cycle
        resets_before = core_resets;
        pulse_soft_reset(1);
        settle();
        pulse_soft_reset($urandom_range(2, 100));
        settle();
        if (core_resets != resets_before + 2 || !core_rst_n) begin
            fail("software reset did not reset the core once each");
        end

        // the receive side's reset and the pin, each alone
        resets_before = core_resets;
        pulse_pin(rx_pin_n, 250.0);
        settle();
        pulse_pin(rst_core_n, 250.0);
        settle();
        if (core_resets != resets_before + 2 || !core_rst_n) begin
            fail("rx or pin reset did not reset the core once each");
        end

        // STOP and SOFT_RESET together: in reset until both are clear
        hclk_cycles(1);
        stop = 1'b1;
        soft_reset = 1'b1;
        wait_status("STOP_ACK", stop_ack, 1'b1, 20);
        hclk_cycles(30);
        stop = 1'b0;
        hclk_cycles(100);
        if (core_rst_n || !core_reset) begin
            fail("core left reset with SOFT_RESET still set");
        end
        if (!stop_ack) begin
            fail("STOP_ACK fell before the core left reset");
        end
        soft_reset = 1'b0;
        wait_status("STOP_ACK", stop_ack, 1'b0, 60);
        if (!core_rst_n) begin
            fail("core still in reset with both bits clear");
        end
        settle();

        // rst_core_n during a stop
        hclk_cycles(1);
        stop = 1'b1;
        wait_status("STOP_ACK", stop_ack, 1'b1, 20);
        pulses_stopped = pulses;
        fork
            pulse_pin(rst_core_n, 1000.0);
            ack_held("rst_core_n during a stop", 1500.0, 1'b1);
        join
        if (pulses != pulses_stopped) begin
            fail("rst_core_n during a stop: gated clock ran");
        end
        stop = 1'b0;
        reset_end = $realtime;
        expect_ack_fall("rst_core_n during a stop", reset_end);
        settle();

        // a stop requested while rst_core_n is low
        rst_core_n = 1'b0;
        #(500.0);
        stop = 1'b1;
        stop_start = $realtime;
        wait_status("STOP_ACK with rst_core_n low", stop_ack, 1'b1, 20);
        pulses_stopped = pulses;
        #(1500.0 - ($realtime - stop_start));
        if (pulses != pulses_stopped) begin
            fail("stop during rst_core_n: gated clock ran after STOP_ACK");
        end
        if (!stop_ack || !core_reset) begin
            fail($sformatf("stop during rst_core_n: STOP_ACK %b, STATUS.CORE_RESET %b before rst_core_n rose", stop_ack, core_reset));
        end
        rst_core_n = 1'b1;
        ack_held("stop during rst_core_n, pin released", 1000.0, 1'b1);
        stop = 1'b0;
        reset_end = $realtime;
        expect_ack_fall("stop during rst_core_n", reset_end);
        settle();

        // rst_core_n while SOFT_RESET holds a released stop
        hclk_cycles(1);
        stop = 1'b1;
        soft_reset = 1'b1;
        wait_status("STOP_ACK", stop_ack, 1'b1, 20);
        hclk_cycles(10);
        stop = 1'b0;
        ack_held("SOFT_RESET after the stop", 1000.0, 1'b1);
        fork
            pulse_pin(rst_core_n, 300.0);
            ack_held("rst_core_n while SOFT_RESET holds the core", 1300.0, 1'b1);
        join
        soft_reset = 1'b0;
        reset_end = $realtime;
        expect_ack_fall("rst_core_n while SOFT_RESET holds the core", reset_end);
        settle();

        // hresetn during a stop clears CTRL.STOP with it
        hclk_cycles(1);
        stop = 1'b1;
        wait_status("STOP_ACK", stop_ack, 1'b1, 20);
        hclk_cycles($urandom_range(0, 50));
        hresetn = 1'b0;
        stop = 1'b0;
        reset_end = $realtime;
        #(250.0);
        hresetn = 1'b1;
        expect_ack_fall("hresetn during a stop", reset_end);
        settle();

        // Both pins low during a stop, as at power-on. The stop sequence is reset, so STOP_ACK falls
        // at once with STATUS.CORE_RESET still set, and the gate opens while the core is in reset.
        hclk_cycles(1);
        stop = 1'b1;
        wait_status("STOP_ACK", stop_ack, 1'b1, 20);
        pulses_stopped = pulses;
        rst_core_n = 1'b0;
        hresetn = 1'b0;
        stop = 1'b0;
        reset_start = $realtime;
        wait_status("STOP_ACK with both pins low", stop_ack, 1'b0, 3);
        if (!core_reset) begin
            fail("power-on reset during a stop: STATUS.CORE_RESET clear with both pins low");
        end
        $display("power-on reset during a stop: STOP_ACK fell %0.1f ns after the pins, STATUS.CORE_RESET %b", $realtime - reset_start, core_reset);
        #(250.0 - ($realtime - reset_start));
        if (pulses == pulses_stopped) begin
            fail("power-on reset during a stop: gated clock still stopped");
        end
        rst_core_n = 1'b1;
        reset_end = $realtime;
        #(random_time(0.0, 100.0));
        hresetn = 1'b1;
        wait_status("STATUS.CORE_RESET after the power-on reset", core_reset, 1'b0, 60);
        if (stop_ack) begin
            fail("power-on reset during a stop: STOP_ACK set again");
        end
        $display("power-on reset during a stop: STATUS.CORE_RESET fell %0.1f ns after rst_core_n rose, STOP_ACK %b", $realtime - reset_end, stop_ack);
        settle();

        // other core resets between the falls of STATUS.CORE_RESET and STOP_ACK
        reset_before_ack("rst_rx_n");
        reset_before_ack("SOFT_RESET");
        reset_before_ack("rst_core_n");

        // stop requests of random length, released at any time
        repeat (40) begin
            hclk_cycles($urandom_range(0, 60));
            stop = 1'b1;
            hclk_cycles($urandom_range(1, 12));
            stop = 1'b0;
            if ($urandom_range(0, 3) == 0) begin
                hclk_cycles($urandom_range(0, 10));
                pulse_soft_reset($urandom_range(1, 4));
            end
        end
        settle();
        if (!core_rst_n || stop_ack || core_reset) begin
            fail("core not running after the random stops");
        end

        // scan: resets from the pin alone, clock always running in shift
        test_mode = 1'b1;
        scan_en = 1'b1;
        hclk_cycles(2);
        stop = 1'b1;
        soft_reset = 1'b1;
        rx_pin_n = 1'b0;
        missing = 0;
        hclk_cycles(40);
        if (!core_rst_n || !dut.core_request_n || !dut.restart_request_n) begin
            fail("a reset asserted in test_mode by a source other than the pin");
        end
        if (missing != 0) begin
            fail("gated clock stopped during scan shift");
        end
        rst_core_n = 1'b0;
        #1;
        if (core_rst_n) begin
            fail("core reset does not follow the pin in test_mode");
        end
        rst_core_n = 1'b1;
        #1;
        if (!core_rst_n) begin
            fail("core reset does not follow the pin in test_mode");
        end
        scan_en = 1'b0;
        hclk_cycles(20);
        if (missing == 0) begin
            fail("stop had no effect on the clock in test_mode capture");
        end

        $display("%0d core resets, shortest %0.1f ns, %0d gated pulses", core_resets, shortest_reset, pulses);
        finish_test();
    end

endmodule
