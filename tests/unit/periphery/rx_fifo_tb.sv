`timescale 1ns / 1ps

module rx_fifo_tb;

    `include "periphery_bench.svh"

    localparam int DEPTH = 16;

    realtime rx_period;
    realtime core_period;
    realtime rx_reset_length;
    realtime core_reset_length;

    logic        clk_rx = 1'b0;
    logic        clk_core = 1'b0;
    logic        rst_rx_n = 1'b0;
    logic        core_pin_n = 1'b0;
    logic        core_rst_n;
    logic        rx_rst_n;
    logic [23:0] rx_data = 24'd0;
    logic [1:0]  rx_beam = 2'd0;
    logic        rx_valid = 1'b0;
    logic        rx_frame = 1'b0;
    logic        write_valid;
    logic        write_gate;
    logic [26:0] write_word;
    logic        rx_overflow;
    logic        rx_word_pop = 1'b0;
    logic        rx_word_valid;
    logic [26:0] rx_word;
    logic [4:0]  rx_high_gray;

    int          write_rate = 50;
    int          pop_rate = 50;
    bit          writing = 1'b0;
    int          write_budget = -1;
    int unsigned next_serial = 0;

    typedef struct {
        int unsigned serial;
        realtime     accepted;
    } entry_t;

    entry_t      accepted_queue[$];
    realtime     read_times[$];
    realtime     accept_times[$];
    int          accepted_count = 0;
    int          read_count = 0;
    int          overflow_count = 0;
    int          lost_to_reset = 0;
    int unsigned last_read = 0;
    bit          any_read = 1'b0;
    int          high_seen = 0;

    `pin_reset(core_reset, clk_core, core_pin_n, core_rst_n);

    rx_port port (
        .clk_rx      (clk_rx),
        .rst_rx_n    (rst_rx_n),
        .test_mode   (1'b0),
        .rx_data     (rx_data),
        .rx_beam     (rx_beam),
        .rx_valid    (rx_valid),
        .rx_frame    (rx_frame),
        .rx_rst_n    (rx_rst_n),
        .write_valid (write_valid),
        .write_gate  (write_gate),
        .write_word  (write_word)
    );

    rx_fifo dut (
        .clk_rx        (clk_rx),
        .rx_rst_n      (rx_rst_n),
        .write_valid   (write_valid),
        .write_gate    (write_gate),
        .write_word    (write_word),
        .rx_overflow   (rx_overflow),
        .clk_core      (clk_core),
        .core_rst_n    (core_rst_n),
        .rx_word_pop   (rx_word_pop),
        .rx_word_valid (rx_word_valid),
        .rx_word       (rx_word),
        .rx_high_gray  (rx_high_gray)
    );

    function automatic logic [26:0] encode(int unsigned serial);
        logic [19:0] number;
        logic [6:0]  check;
        number = serial[19:0];
        check = 7'(number * 37 + (number >> 7) * 11 + 5);
        return {number, check};
    endfunction

    // words in the FIFO as the writer sees them, counted from the end of the last reset, with the
    // reads up to the given time
    function automatic int words_seen(realtime reads_until);
        realtime since;
        int count;
        since = reset_end.size() > 0 ? reset_end[reset_end.size() - 1] : 0.0;
        count = 0;
        foreach (accept_times[index]) begin
            if (accept_times[index] > since) begin
                count++;
            end
        end
        foreach (read_times[index]) begin
            if (read_times[index] > since && read_times[index] <= reads_until) begin
                count--;
            end
        end
        return count;
    endfunction

    `time_limit(4ms)

    `random_phase_clock(clk_rx, rx_period)

    `random_phase_clock(clk_core, core_period)

    // sample source
    always @(posedge clk_rx) begin
        if (writing && write_budget != 0 && $urandom_range(0, 99) < write_rate) begin
            {rx_frame, rx_beam, rx_data} <= encode(next_serial);
            rx_valid <= 1'b1;
            next_serial <= next_serial + 1;
            if (write_budget > 0) begin
                write_budget <= write_budget - 1;
            end
        end else begin
            rx_valid <= 1'b0;
        end
    end

    // input registers and accepted words
    logic        last_valid = 1'b0;
    logic [26:0] last_word;

    always @(posedge clk_rx) begin
        if (rx_rst_n && last_valid && !(write_valid && write_word == last_word)) begin
            fail("input register lost a sample");
        end
        last_valid = rx_valid && rx_rst_n;
        last_word = {rx_frame, rx_beam, rx_data};

        // the writer sees a pop three or four of its cycles later
        if (write_valid && dut.core_ready && !reset_near($realtime)) begin
            int fewest;
            int most;
            fewest = words_seen($realtime - 2.5 * rx_period);
            most = words_seen($realtime - 4.5 * rx_period);
            if (dut.write_accept && fewest >= DEPTH) begin
                fail("write accepted into a full FIFO");
            end
            if (!dut.write_accept && most < DEPTH) begin
                fail("write dropped with room in the FIFO");
            end
        end
        if (dut.write_accept) begin
            accepted_queue.push_back('{write_word[26:7], $realtime});
            accept_times.push_back($realtime);
            accepted_count++;
        end
        if (rx_overflow) begin
            overflow_count++;
        end
    end

    function automatic bit reset_near(realtime now);
        return any_reset_between(now - 12.0 * (rx_period + core_period), now);
    endfunction

    // core side
    always @(negedge clk_core) begin
        rx_word_pop <= rx_word_valid && $urandom_range(0, 99) < pop_rate;
    end

    always @(posedge clk_core) begin
        if (core_rst_n && rx_word_pop && rx_word_valid) begin
            check_read(rx_word);
        end
        if (core_rst_n && gray_to_int(rx_high_gray) > high_seen) begin
            high_seen = gray_to_int(rx_high_gray);
        end
    end

    task automatic check_read(logic [26:0] word);
        int unsigned serial;
        serial = {12'd0, word[26:7]};
        if (encode(serial) != word) begin
            fail($sformatf("corrupt word %h", word));
            return;
        end
        if (any_read && serial <= last_read) begin
            fail($sformatf("word %0d read after word %0d", serial, last_read));
            return;
        end
        while (accepted_queue.size() > 0 && accepted_queue[0].serial < serial) begin
            if (!any_reset_between(accepted_queue[0].accepted, $realtime)) begin
                fail($sformatf("word %0d lost", accepted_queue[0].serial));
            end else begin
                lost_to_reset++;
            end
            void'(accepted_queue.pop_front());
        end
        if (accepted_queue.size() == 0 || accepted_queue[0].serial != serial) begin
            fail($sformatf("word %0d read but never accepted", serial));
            return;
        end
        void'(accepted_queue.pop_front());
        read_times.push_back($realtime);
        read_count++;
        last_read = serial;
        any_read = 1'b1;
    endtask

    task automatic random_reset(int kind);
        case (kind)
            0: recorded_reset(rst_rx_n, rx_reset_length);
            1: recorded_reset(core_pin_n, core_reset_length);
            default: begin
                fork
                    recorded_reset(rst_rx_n, rx_reset_length);
                    recorded_reset(core_pin_n, core_reset_length);
                join
            end
        endcase
    endtask

    task automatic settle();
        #(12.0 * (rx_period + core_period));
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
                rx_period = 50.0;
                core_period = 11.111;
            end
            1: begin
                // a whole FIFO is written within one core cycle
                rx_period = random_time(2.0, 3.5);
                core_period = random_time(70.0, 80.0);
            end
            default: begin
                rx_period = random_time(5.0, 80.0);
                core_period = random_time(5.0, 80.0);
            end
        endcase
        far_margin = 6.0 * (rx_period + core_period);
        rx_reset_length = reset_length(250.0, rx_period, core_period);
        core_reset_length = reset_length(400.0, core_period, rx_period);
        $display("clk_rx %0.3f ns, core clock %0.3f ns", rx_period, core_period);

        #(random_time(100.0, 300.0));
        rst_rx_n = 1'b1;
        #(random_time(0.0, 100.0));
        core_pin_n = 1'b1;
        settle();

        // random traffic
        writing = 1'b1;
        repeat (40) begin
            write_rate = $urandom_range(5, 100);
            pop_rate = $urandom_range(5, 100);
            #(random_time(20.0, 60.0) * rx_period);
        end

        // every reset alone and both together, in mid-traffic
        repeat (30) begin
            write_rate = $urandom_range(20, 100);
            pop_rate = $urandom_range(20, 100);
            #(random_time(10.0, 40.0) * rx_period);
            random_reset($urandom_range(0, 2));
        end

        // resets in each cycle of a pointer transfer, both ways
        span = 4.0 * (rx_period > core_period ? rx_period : core_period);
        step = (rx_period < core_period ? rx_period : core_period) / 3.0;
        if (step < span / 120.0) begin
            step = span / 120.0;
        end
        write_rate = 60;
        pop_rate = 60;
        for (int kind = 0; kind < 2; kind++) begin
            for (int direction = 0; direction < 2; direction++) begin
                for (realtime offset = 0.0; offset < span; offset += step) begin
                    #(random_time(8.0, 16.0) * rx_period);
                    if (direction == 0) begin
                        @(posedge clk_rx iff dut.write_accept);
                    end else begin
                        @(posedge clk_core iff (rx_word_pop && rx_word_valid));
                    end
                    #(offset);
                    random_reset(kind);
                end
            end
        end

        // drain, then fill to exactly the depth
        writing = 1'b0;
        pop_rate = 100;
        repeat (2 * DEPTH) @(posedge clk_core);
        settle();
        if (rx_word_valid) begin
            fail("words left after draining");
        end
        foreach (accepted_queue[index]) begin
            if (!any_reset_between(accepted_queue[index].accepted, $realtime)) begin
                fail($sformatf("word %0d never read", accepted_queue[index].serial));
            end
        end
        accepted_queue.delete();
        pop_rate = 0;
        write_rate = 100;
        accepted_before = accepted_count;
        overflow_count = 0;
        write_budget = DEPTH + 4;
        @(posedge clk_core);
        writing = 1'b1;
        wait (write_budget == 0);
        settle();
        writing = 1'b0;
        if (accepted_count - accepted_before != DEPTH || overflow_count != 4) begin
            fail($sformatf("filling took %0d words with %0d overflows", accepted_count - accepted_before, overflow_count));
        end
        pop_rate = 100;
        repeat (2 * DEPTH) @(posedge clk_core);
        settle();
        if (accepted_queue.size() != 0) begin
            fail("full FIFO did not drain");
        end
        if (high_seen != DEPTH) begin
            fail($sformatf("high-water mark %0d after a full FIFO", high_seen));
        end

        $display("%0d words accepted, %0d read, %0d flushed by resets, %0d resets", accepted_count, read_count, lost_to_reset, reset_start.size());
        finish_test();
    end

endmodule
