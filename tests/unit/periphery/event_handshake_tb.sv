`timescale 1ns / 1ps

module event_handshake_tb;

    `include "periphery_bench.svh"

    localparam realtime RESET_LENGTH = 250.0;

    realtime source_period;
    realtime hclk_period;
    realtime latency;

    logic source_clk = 1'b0;
    logic hclk = 1'b0;
    logic source_pin_n = 1'b0;
    logic hresetn = 1'b0;
    logic source_rst_n;
    logic hrst_n;
    logic source_event = 1'b0;
    logic event_seen;

    int events = 0;
    int seen = 0;
    bit outstanding = 1'b0;
    realtime outstanding_since;
    realtime unchecked_until = 0.0;

    `pin_reset(source_reset, source_clk, source_pin_n, source_rst_n);
    `pin_reset(hclk_reset, hclk, hresetn, hrst_n);

    event_handshake dut (
        .source_clk   (source_clk),
        .source_rst_n (source_rst_n),
        .source_event (source_event),
        .hclk         (hclk),
        .hrst_n       (hrst_n),
        .event_seen   (event_seen)
    );

    `time_limit(4ms)

    `random_phase_clock(source_clk, source_period)

    `random_phase_clock(hclk, hclk_period)

    // scoreboard
    always @(posedge hclk) begin
        if (event_seen) begin
            seen++;
            outstanding = 1'b0;
            if (seen > events) begin
                fail($sformatf("flag without an event (%0d flags, %0d events)", seen, events));
            end
        end
    end

    // an event close to the start of a reset may be cleared with it, and is not checked
    always @(posedge source_clk) begin
        if (source_event && source_rst_n) begin
            events++;
            if (!outstanding && $realtime > unchecked_until) begin
                outstanding = 1'b1;
                outstanding_since = $realtime;
            end
        end
    end

    always @(negedge source_rst_n or negedge hrst_n) begin
        outstanding = 1'b0;
        unchecked_until = $realtime + latency;
    end

    always #100 begin
        if (outstanding && $realtime - outstanding_since > latency) begin
            fail($sformatf("event at %0.1f ns never flagged", outstanding_since));
            outstanding = 1'b0;
        end
    end

    task automatic pulse_event();
        @(posedge source_clk);
        source_event <= 1'b1;
        @(posedge source_clk);
        source_event <= 1'b0;
    endtask

    task automatic spaced_events(int count);
        int flags_before;
        flags_before = seen;
        repeat (count) begin
            pulse_event();
            #(latency);
        end
        if (seen - flags_before != count) begin
            fail($sformatf("%0d spaced events gave %0d flags", count, seen - flags_before));
        end
    endtask

    initial begin
        int count;
        int flags_before;
        int events_before;
        realtime step;
        shown_errors = 32'h7FFF_FFFF;
        case ($urandom_range(0, 2))
            0: source_period = 11.111;
            1: source_period = 50.0;
            default: source_period = random_time(5.0, 100.0);
        endcase
        hclk_period = $urandom_range(0, 1) ? 20.0 : random_time(8.0, 60.0);
        latency = 14.0 * hclk_period + 10.0 * source_period + 50.0;
        $display("source period %0.3f ns, hclk period %0.3f ns", source_period, hclk_period);

        #(RESET_LENGTH);
        source_pin_n = 1'b1;
        #(random_time(0.0, 100.0));
        hresetn = 1'b1;
        #(latency);

        // one flag for each event far enough apart
        spaced_events($urandom_range(1, 6));

        // bursts merge, but every event is followed by a flag
        repeat (200) begin
            if ($urandom_range(0, 3) == 0) begin
                pulse_event();
            end
            #(random_time(0.0, 4.0 * source_period));
        end
        #(2.0 * latency);

        // a reset of either side after an even and an odd number of events creates no flag
        for (int parity = 0; parity < 2; parity++) begin
            count = 2 * $urandom_range(1, 3) + parity;
            spaced_events(count);
            flags_before = seen;
            pulse_pin(source_pin_n, RESET_LENGTH);
            #(2.0 * latency);
            if (seen != flags_before) begin
                fail($sformatf("source reset after %0d events set a flag", count));
            end
            spaced_events(count);
            flags_before = seen;
            pulse_pin(hresetn, RESET_LENGTH);
            #(2.0 * latency);
            if (seen != flags_before) begin
                fail($sformatf("hclk reset after %0d events set a flag", count));
            end
            spaced_events(1);
        end

        // hclk reset in the cycle after a flag, while the source may still hold its level
        for (int parity = 0; parity < 2; parity++) begin
            spaced_events(2 * $urandom_range(1, 3) + parity);
            flags_before = seen;
            pulse_event();
            @(posedge dut.level_seen);
            @(posedge hclk);
            #(0.1);
            pulse_pin(hresetn, RESET_LENGTH);
            #(2.0 * latency);
            if (seen - flags_before > 1) begin
                fail($sformatf("an event with an hclk reset in its handshake gave %0d flags", seen - flags_before));
            end
            spaced_events(1);
        end

        // resets in every phase of a handshake, on both sides, each making at most one flag
        step = (source_period < hclk_period ? source_period : hclk_period) / 5.0;
        for (realtime offset = 0.0; offset < latency; offset += step) begin
            for (int side = 0; side < 2; side++) begin
                flags_before = seen;
                events_before = events;
                fork
                    pulse_event();
                    begin
                        #(offset);
                        if (side == 0) begin
                            pulse_pin(source_pin_n, RESET_LENGTH);
                        end else begin
                            pulse_pin(hresetn, RESET_LENGTH);
                        end
                    end
                join
                #(2.0 * latency);
                if (seen - flags_before > events - events_before) begin
                    fail($sformatf("reset of side %0d at %0.1f ns into a handshake set %0d flags for %0d events", side, offset, seen - flags_before, events - events_before));
                end
                spaced_events(1);
            end
        end

        $display("%0d events, %0d flags", events, seen);
        finish_test();
    end

endmodule
