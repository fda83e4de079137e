`timescale 1ns / 1ps

module core_clock_ctrl_tb;

    `include "periphery_bench.svh"

    localparam realtime CORE_PERIOD = 11.111;
    localparam realtime HCLK_PERIOD = 20.0;
    localparam realtime RX_PERIOD = 50.0;
    localparam int HOLD_CYCLES = 32;

    logic clk_core = 1'b0;
    logic hclk = 1'b0;
    logic clk_rx = 1'b0;
    logic rst_core_n = 1'b0;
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
        #(random_time(100.0, 300.0));
        rst_core_n = 1'b1;
        #(random_time(0.0, 100.0));
        rx_pin_n = 1'b1;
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
