`timescale 1ns / 1ps

module tx_fifo_tb;

    `include "periphery_bench.svh"

    localparam int DEPTH = 16;
    localparam int BEAMS = 4;

    realtime core_period;
    realtime tx_period;
    realtime core_reset_length;
    realtime tx_reset_length;

    logic         clk_core = 1'b0;
    logic         clk_tx = 1'b0;
    logic         core_pin_n = 1'b0;
    logic         tx_pin_n = 1'b0;
    logic         core_rst_n;
    logic         tx_rst_n;
    logic         tx_write = 1'b0;
    logic [1:0]   tx_write_beam = 2'd0;
    logic [48:0]  tx_write_data = 49'd0;
    logic [3:0]   tx_full;
    logic         tx_overflow;
    logic [4:0]   tx_high_gray;
    logic [3:0]   pop = 4'd0;
    logic         read_clear;
    logic [3:0]   head_valid;
    logic [195:0] head_word;
    logic [19:0]  fifo_level;

    int           write_rate = 50;
    int           pop_rate = 50;
    bit           writing = 1'b0;
    int           write_beam = -1;
    int           write_budget = -1;
    int unsigned  next_serial [BEAMS];

    typedef struct {
        int unsigned serial;
        bit          start;
        realtime     accepted;
    } entry_t;

    entry_t       accepted_queue [BEAMS][$];
    realtime      accept_times [BEAMS][$];
    realtime      read_times [BEAMS][$];
    int           accepted_count = 0;
    int           read_count = 0;
    int           overflow_count = 0;
    int           lost_to_reset = 0;
    int unsigned  last_read [BEAMS];
    bit           any_read [BEAMS];
    int           high_seen = 0;

    `pin_reset(core_reset, clk_core, core_pin_n, core_rst_n);
    `pin_reset(tx_reset, clk_tx, tx_pin_n, tx_rst_n);

    tx_fifo dut (
        .clk_core      (clk_core),
        .core_rst_n    (core_rst_n),
        .tx_write      (tx_write),
        .tx_write_gate (tx_write),
        .tx_write_beam (tx_write_beam),
        .tx_write_data (tx_write_data),
        .tx_full       (tx_full),
        .tx_overflow   (tx_overflow),
        .tx_high_gray  (tx_high_gray),
        .clk_tx        (clk_tx),
        .tx_rst_n      (tx_rst_n),
        .pop           (pop),
        .read_clear    (read_clear),
        .head_valid    (head_valid),
        .head_word     (head_word),
        .fifo_level    (fifo_level)
    );

    function automatic logic [48:0] encode(int unsigned serial, int beam, bit start);
        logic [19:0] number;
        logic [25:0] check;
        number = serial[19:0];
        check = 26'(number * 2654435 + beam * 977 + (start ? 31 : 0) + 12345);
        return {start, number, 2'(beam), check};
    endfunction

    function automatic bit reset_near(realtime now);
        return any_reset_between(now - 12.0 * (core_period + tx_period), now);
    endfunction

    // entries of a beam as the core side sees them, counted from the end of the last reset
    function automatic int entries_seen(int beam, realtime reads_until);
        realtime since;
        int count;
        since = reset_end.size() > 0 ? reset_end[reset_end.size() - 1] : 0.0;
        count = 0;
        foreach (accept_times[beam][index]) begin
            if (accept_times[beam][index] > since) begin
                count++;
            end
        end
        foreach (read_times[beam][index]) begin
            if (read_times[beam][index] > since && read_times[beam][index] <= reads_until) begin
                count--;
            end
        end
        return count;
    endfunction

    `time_limit(4ms)

    `random_phase_clock(clk_core, core_period)

    `random_phase_clock(clk_tx, tx_period)

    // core side writer
    always @(posedge clk_core) begin
        if (writing && write_budget != 0 && $urandom_range(0, 99) < write_rate) begin
            int beam;
            bit start;
            beam = write_beam >= 0 ? write_beam : $urandom_range(0, BEAMS - 1);
            start = $urandom_range(0, 7) == 0;
            tx_write <= 1'b1;
            tx_write_beam <= 2'(beam);
            tx_write_data <= encode(next_serial[beam], beam, start);
            next_serial[beam] = next_serial[beam] + 1;
            if (write_budget > 0) begin
                write_budget <= write_budget - 1;
            end
        end else begin
            tx_write <= 1'b0;
        end
    end

    // the core side sees a pop three or four of its cycles later
    always @(posedge clk_core) begin
        if (core_rst_n && tx_write && dut.tx_ready && !reset_near($realtime)) begin
            int fewest;
            int most;
            fewest = entries_seen(tx_write_beam, $realtime - 2.5 * core_period);
            most = entries_seen(tx_write_beam, $realtime - 4.5 * core_period);
            if (dut.write_accept[tx_write_beam] && fewest >= DEPTH) begin
                fail($sformatf("write accepted into full FIFO %0d", tx_write_beam));
            end
            if (!dut.write_accept[tx_write_beam] && most < DEPTH) begin
                fail($sformatf("write dropped with room in FIFO %0d", tx_write_beam));
            end
        end
        for (int beam = 0; beam < BEAMS; beam++) begin
            if (core_rst_n && dut.write_accept[beam]) begin
                accepted_queue[beam].push_back('{{12'd0, tx_write_data[47:28]}, tx_write_data[48], $realtime});
                accept_times[beam].push_back($realtime);
                accepted_count++;
            end
        end
        if (tx_overflow) begin
            overflow_count++;
        end
        if (core_rst_n && gray_to_int(tx_high_gray) > high_seen) begin
            high_seen = gray_to_int(tx_high_gray);
        end
    end

    // transmit side reader
    always @(negedge clk_tx) begin
        for (int beam = 0; beam < BEAMS; beam++) begin
            pop[beam] <= head_valid[beam] && $urandom_range(0, 99) < pop_rate;
        end
    end

    always @(posedge clk_tx) begin
        if (tx_rst_n && !read_clear) begin
            for (int beam = 0; beam < BEAMS; beam++) begin
                if (pop[beam] && head_valid[beam]) begin
                    check_read(beam, head_word[49*beam +: 49]);
                end
            end
        end
    end

    task automatic check_read(int beam, logic [48:0] word);
        int unsigned serial;
        serial = {12'd0, word[47:28]};
        if (encode(serial, beam, word[48]) != word) begin
            fail($sformatf("corrupt word %h in FIFO %0d", word, beam));
            return;
        end
        if (any_read[beam] && serial <= last_read[beam]) begin
            fail($sformatf("FIFO %0d word %0d read after word %0d", beam, serial, last_read[beam]));
            return;
        end
        while (accepted_queue[beam].size() > 0 && accepted_queue[beam][0].serial < serial) begin
            if (!any_reset_between(accepted_queue[beam][0].accepted, $realtime)) begin
                fail($sformatf("FIFO %0d word %0d lost", beam, accepted_queue[beam][0].serial));
            end else begin
                lost_to_reset++;
            end
            void'(accepted_queue[beam].pop_front());
        end
        if (accepted_queue[beam].size() == 0 || accepted_queue[beam][0].serial != serial) begin
            fail($sformatf("FIFO %0d word %0d read but never accepted", beam, serial));
            return;
        end
        void'(accepted_queue[beam].pop_front());
        read_times[beam].push_back($realtime);
        read_count++;
        last_read[beam] = serial;
        any_read[beam] = 1'b1;
    endtask

    task automatic random_reset(int kind);
        case (kind)
            0: recorded_reset(core_pin_n, core_reset_length);
            1: recorded_reset(tx_pin_n, tx_reset_length);
            default: begin
                fork
                    recorded_reset(core_pin_n, core_reset_length);
                    recorded_reset(tx_pin_n, tx_reset_length);
                join
            end
        endcase
    endtask

    task automatic settle();
        #(12.0 * (core_period + tx_period));
    endtask

    task automatic drain();
        int previous;
        pop_rate = 100;
        repeat (2 * DEPTH) @(posedge clk_tx);
        settle();
        for (int beam = 0; beam < BEAMS; beam++) begin
            if (head_valid[beam]) begin
                fail($sformatf("FIFO %0d not empty after draining", beam));
            end
            foreach (accepted_queue[beam][index]) begin
                if (!any_reset_between(accepted_queue[beam][index].accepted, $realtime)) begin
                    fail($sformatf("FIFO %0d word %0d never read", beam, accepted_queue[beam][index].serial));
                end
            end
            accepted_queue[beam].delete();
        end
    endtask

    initial begin
        realtime step;
        realtime span;
        int configuration;
        int accepted_before;
        configuration = $urandom_range(0, 3);
        void'($value$plusargs("config=%d", configuration));
        case (configuration)
            0: begin
                core_period = 11.111;
                tx_period = 50.0;
            end
            1: begin
                // a whole FIFO is written within one clk_tx cycle
                core_period = random_time(2.0, 3.5);
                tx_period = random_time(70.0, 80.0);
            end
            default: begin
                core_period = random_time(5.0, 80.0);
                tx_period = random_time(5.0, 80.0);
            end
        endcase
        far_margin = 6.0 * (core_period + tx_period);
        core_reset_length = reset_length(400.0, core_period, tx_period);
        tx_reset_length = reset_length(250.0, tx_period, core_period);
        $display("core clock %0.3f ns, clk_tx %0.3f ns", core_period, tx_period);

        #(random_time(100.0, 300.0));
        core_pin_n = 1'b1;
        #(random_time(0.0, 100.0));
        tx_pin_n = 1'b1;
        settle();

        // random traffic
        writing = 1'b1;
        repeat (40) begin
            write_rate = $urandom_range(5, 100);
            pop_rate = $urandom_range(5, 100);
            #(random_time(20.0, 60.0) * core_period);
        end

        // every reset alone and both together, in mid-traffic
        repeat (30) begin
            write_rate = $urandom_range(20, 100);
            pop_rate = $urandom_range(20, 100);
            #(random_time(10.0, 40.0) * tx_period);
            random_reset($urandom_range(0, 2));
        end

        // resets in each cycle of a pointer transfer, both ways
        span = 4.0 * (core_period > tx_period ? core_period : tx_period);
        step = (core_period < tx_period ? core_period : tx_period) / 3.0;
        if (step < span / 120.0) begin
            step = span / 120.0;
        end
        write_rate = 60;
        pop_rate = 60;
        for (int kind = 0; kind < 2; kind++) begin
            for (int direction = 0; direction < 2; direction++) begin
                for (realtime offset = 0.0; offset < span; offset += step) begin
                    #(random_time(8.0, 16.0) * tx_period);
                    if (direction == 0) begin
                        @(posedge clk_core iff (|dut.write_accept));
                    end else begin
                        @(posedge clk_tx iff (|(pop & head_valid)));
                    end
                    #(offset);
                    random_reset(kind);
                end
            end
        end

        // drain, then fill each FIFO to exactly the depth
        writing = 1'b0;
        drain();
        pop_rate = 0;
        write_rate = 100;
        for (int beam = 0; beam < BEAMS; beam++) begin
            accepted_before = accepted_count;
            overflow_count = 0;
            write_beam = beam;
            write_budget = DEPTH + 4;
            @(posedge clk_tx);
            writing = 1'b1;
            wait (write_budget == 0);
            settle();
            writing = 1'b0;
            if (accepted_count - accepted_before != DEPTH || overflow_count != 4 || tx_full != 4'b0001 << beam) begin
                fail($sformatf("filling FIFO %0d took %0d words with %0d overflows, full %b", beam, accepted_count - accepted_before, overflow_count, tx_full));
            end
            if (fifo_level[5*beam +: 5] != 5'(DEPTH)) begin
                fail($sformatf("FIFO %0d level %0d when full", beam, fifo_level[5*beam +: 5]));
            end
            drain();
            pop_rate = 0;
        end
        if (high_seen != DEPTH) begin
            fail($sformatf("high-water mark %0d after a full FIFO", high_seen));
        end

        $display("%0d pairs accepted, %0d read, %0d flushed by resets, %0d resets", accepted_count, read_count, lost_to_reset, reset_start.size());
        finish_test();
    end

endmodule
