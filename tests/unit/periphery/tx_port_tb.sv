`timescale 1ns / 1ps

module tx_port_tb;

    `include "periphery_bench.svh"

    localparam int BEAMS = 4;
    localparam int BLOCK_CYCLES = 288;
    localparam int FRAME_SAMPLES = 64;
    localparam int START_DELAY = 32;
    localparam realtime CORE_HALF = 50.0 * 64.0 / 288.0 / 2.0;

    int beam_offset [BEAMS] = '{0, 76, 153, 229};

    realtime tx_period;
    real     tx_offset_ppm = 0.0;

    logic         clk_core = 1'b0;
    logic         clk_tx = 1'b0;
    logic         core_pin_n = 1'b0;
    logic         rst_tx_n = 1'b0;
    logic         core_rst_n;
    logic         tx_rst_n;
    logic         tx_write = 1'b0;
    logic [1:0]   tx_write_beam = 2'd0;
    logic [48:0]  tx_write_data = 49'd0;
    logic [3:0]   tx_full;
    logic         tx_overflow;
    logic [4:0]   tx_high_gray;
    logic [3:0]   pop;
    logic         read_clear;
    logic [3:0]   head_valid;
    logic [195:0] head_word;
    logic [19:0]  fifo_level;
    logic [23:0]  tx_data;
    logic [1:0]   tx_beam;
    logic         tx_valid;
    logic         tx_frame;
    logic         tx_slip;
    logic [4:0]   tx_low_gray;

    int           slips = 0;
    int           overflows = 0;
    int           starts = 0;

    `pin_reset(core_reset, clk_core, core_pin_n, core_rst_n);

    tx_fifo fifo (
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

    tx_port port (
        .clk_tx       (clk_tx),
        .rst_tx_n     (rst_tx_n),
        .test_mode    (1'b0),
        .tx_rst_n     (tx_rst_n),
        .read_clear   (read_clear),
        .head_valid   (head_valid),
        .head_word    (head_word),
        .fifo_level   (fifo_level),
        .pop          (pop),
        .tx_data      (tx_data),
        .tx_beam      (tx_beam),
        .tx_valid     (tx_valid),
        .tx_frame     (tx_frame),
        .tx_slip      (tx_slip),
        .tx_low_gray  (tx_low_gray)
    );

    `time_limit(4ms)

    // the core clock is locked to clk_tx, 288 core cycles to 64 clk_tx cycles, unless offset
    initial begin
        realtime start;
        longint edge_count;
        start = random_time(0.0, 2.0 * CORE_HALF);
        #(start);
        edge_count = 0;
        forever begin
            edge_count++;
            #(start + real'(edge_count) * CORE_HALF - $realtime);
            clk_core = !clk_core;
        end
    end

    initial begin
        realtime start;
        longint edge_count;
        start = random_time(0.0, tx_period);
        #(start);
        edge_count = 0;
        forever begin
            edge_count++;
            #(start + real'(edge_count) * tx_period / 2.0 - $realtime);
            clk_tx = !clk_tx;
        end
    end

    // behavioural core: eight pairs of a beam in eight cycles, beams 76 or 77 cycles apart,
    // blocks 288 cycles apart; a sample carries its epoch, beam and index
    bit      source_running = 1'b0;
    int      source_epoch = 0;
    int      source_cycle = 0;
    int      source_block = 0;
    int      drop_beam = -1;
    int      drop_block = -1;
    bit      drop_whole = 1'b0;

    function automatic logic [23:0] sample_value(int epoch, int beam, int index);
        return {2'(epoch), 2'(beam), 20'(index)};
    endfunction

    always @(posedge clk_core) begin
        tx_write <= 1'b0;
        if (source_running && core_rst_n) begin
            for (int beam = 0; beam < BEAMS; beam++) begin
                int pair;
                pair = source_cycle - beam_offset[beam];
                if (pair >= 0 && pair < 8 && !(beam == drop_beam && source_block == drop_block && (pair == 3 || drop_whole))) begin
                    int first;
                    first = 16 * source_block + 2 * pair;
                    tx_write <= 1'b1;
                    tx_write_beam <= 2'(beam);
                    tx_write_data <= {first % FRAME_SAMPLES == 0, sample_value(source_epoch, beam, first), sample_value(source_epoch, beam, first + 1)};
                end
            end
            if (source_cycle == BLOCK_CYCLES - 1) begin
                source_cycle <= 0;
                source_block <= source_block + 1;
            end else begin
                source_cycle <= source_cycle + 1;
            end
        end
    end

    // output checker
    // From the first sample of a start, cycle 4R + b carries sample 64 F0 + R - 4b of beam b once
    // R >= 4b, and nothing before that.
    bit      running = 1'b0;
    int      run_cycle = 0;
    int      run_frame = 0;
    int      run_epoch = 0;
    int      last_frame = -1;
    longint tx_edges = 0;
    longint found_edge = -1;
    int      level_low [BEAMS];
    int      level_high [BEAMS];
    int      low_seen = 16;
    bit      measuring = 1'b0;

    always @(posedge clk_tx) begin
        tx_edges++;
        if (tx_slip) begin
            slips++;
            running = 1'b0;
            if (slips == 1) begin
                $display("first slip after %0d clk_tx cycles", tx_edges);
            end
        end
        if (!tx_rst_n || read_clear) begin
            running = 1'b0;
        end

        // the first sample comes exactly 32 cycles after beam 0's frame-start entry is found
        if (tx_rst_n && port.found) begin
            found_edge = tx_edges;
        end
        if (found_edge >= 0 && tx_edges > found_edge && tx_edges <= found_edge + START_DELAY && tx_valid) begin
            fail("sample before the start delay ended");
        end
        if (found_edge >= 0 && tx_edges == found_edge + START_DELAY + 1) begin
            if (!tx_valid || !tx_frame || tx_beam != 2'd0) begin
                fail($sformatf("no frame start %0d cycles after the frame-start entry was found", START_DELAY));
            end else begin
                running = 1'b1;
                run_cycle = 0;
                run_frame = tx_data[19:0] / FRAME_SAMPLES;
                run_epoch = tx_data[23:22];
                starts++;
                if (tx_data[19:0] % FRAME_SAMPLES != 0) begin
                    fail($sformatf("start on sample %0d", tx_data[19:0]));
                end
                if (last_frame >= 0 && (run_frame <= last_frame || run_frame > last_frame + 3) && run_epoch == source_epoch) begin
                    fail($sformatf("restart at frame %0d after frame %0d", run_frame, last_frame));
                end
                for (int beam = 0; beam < BEAMS; beam++) begin
                    level_low[beam] = 16;
                    level_high[beam] = 0;
                end
                low_seen = 16;
            end
            found_edge = -1;
        end

        if (!tx_valid && (tx_data != 24'd0 || tx_beam != 2'd0 || tx_frame)) begin
            fail("output not zero while tx_valid is low");
        end
        if (running) begin
            int round;
            int beam;
            int index;
            round = run_cycle / 4;
            beam = run_cycle % 4;
            if (round >= 4 * beam) begin
                index = FRAME_SAMPLES * run_frame + round - 4 * beam;
                if (!tx_valid) begin
                    // a slip ends the run; its cycle is idle
                    if (!tx_slip && !port.slip) begin
                        fail($sformatf("beam %0d sample %0d missing", beam, index));
                    end
                end else if (beam == drop_beam && !drop_whole && tx_beam == 2'(beam) && tx_data == sample_value(run_epoch, beam, index + 2)) begin
                    // after a lost pair the beam runs two samples ahead until the frame start shows it
                end else if (tx_beam != 2'(beam) || tx_data != sample_value(run_epoch, beam, index) || tx_frame != (beam == 0 && index % FRAME_SAMPLES == 0)) begin
                    fail($sformatf("expected beam %0d sample %0d, got beam %0d data %h frame %b", beam, index, tx_beam, tx_data, tx_frame));
                end
                if (tx_valid && beam == 0) begin
                    last_frame = index / FRAME_SAMPLES;
                end
            end else if (tx_valid) begin
                fail($sformatf("beam %0d sent before its start", beam));
            end
            run_cycle++;
        end

        // levels of the started beams, from the second frame of a run
        measuring = running && run_cycle > FRAME_SAMPLES * 4;
        if (measuring) begin
            for (int beam = 0; beam < BEAMS; beam++) begin
                int level;
                level = fifo_level[5*beam +: 5];
                if (level < level_low[beam]) begin
                    level_low[beam] = level;
                end
                if (level > level_high[beam]) begin
                    level_high[beam] = level;
                end
            end
        end
    end

    always @(posedge clk_core) begin
        if (tx_overflow) begin
            overflows++;
        end
    end

    task automatic frames(int count);
        #(real'(count) * 64.0 * 50.0 * 4.0);
    endtask

    task automatic report_levels(string label);
        string text;
        text = label;
        for (int beam = 0; beam < BEAMS; beam++) begin
            text = {text, $sformatf(" beam %0d %0d..%0d", beam, level_low[beam], level_high[beam])};
        end
        $display("%s, TX_LOW %0d", text, gray_to_int(tx_low_gray));
    endtask

    task automatic check_levels(int low, int high);
        int fewest;
        fewest = 16;
        for (int beam = 0; beam < BEAMS; beam++) begin
            if (level_low[beam] < low || level_high[beam] > high) begin
                fail($sformatf("beam %0d FIFO level %0d..%0d outside %0d..%0d", beam, level_low[beam], level_high[beam], low, high));
            end
            if (level_low[beam] < fewest) begin
                fewest = level_low[beam];
            end
        end
        if (gray_to_int(tx_low_gray) > fewest) begin
            fail($sformatf("TX_LOW %0d above the fewest pairs seen, %0d", gray_to_int(tx_low_gray), fewest));
        end
    endtask

    initial begin
        int block_in_frame;
        block_in_frame = $urandom_range(0, 3);
        void'($value$plusargs("block=%d", block_in_frame));
        if ($value$plusargs("tx_ppm=%f", tx_offset_ppm)) begin
            $display("clk_tx offset %0.0f ppm", tx_offset_ppm);
        end
        tx_period = 50.0 / (1.0 + tx_offset_ppm * 1.0e-6);

        #(random_time(100.0, 300.0));
        core_pin_n = 1'b1;
        #(random_time(0.0, 200.0));
        rst_tx_n = 1'b1;
        #(random_time(0.0, 3000.0));
        source_running = 1'b1;

        if (tx_offset_ppm == 0.0) begin
            // locked: a steady stream, no slip and no overflow
            frames(20);
            report_levels("locked");
            check_levels(3, 13);
            if (slips != 0 || overflows != 0 || starts != 1) begin
                fail($sformatf("%0d slips, %0d overflows, %0d starts while locked", slips, overflows, starts));
            end

            // rst_tx_n alone restarts at the next output frame
            #(random_time(0.0, 12800.0));
            pulse_pin(rst_tx_n, 250.0);
            frames(6);
            report_levels("after rst_tx_n");
            check_levels(3, 13);
            if (slips != 0 || starts != 2) begin
                fail($sformatf("%0d slips, %0d starts after rst_tx_n", slips, starts));
            end

            // a core reset clears both sides and sends the transmit side back to its start
            #(random_time(0.0, 12800.0));
            pulse_pin(core_pin_n, 400.0);
            source_running = 1'b0;
            #(random_time(3000.0, 15000.0));
            @(posedge clk_core);
            source_epoch = source_epoch + 1;
            source_block = 0;
            source_cycle = 0;
            last_frame = -1;
            source_running = 1'b1;
            frames(6);
            report_levels("after a core reset");
            check_levels(3, 13);
            if (slips != 0 || starts != 3) begin
                fail($sformatf("%0d slips, %0d starts after a core reset", slips, starts));
            end

            // a lost pair shows as a slip, and the stream restarts
            drop_beam = $urandom_range(0, 3);
            drop_block = source_block + 2;
            frames(6);
            report_levels("after a lost pair");
            check_levels(3, 13);
            if (slips != 1 || starts != 4) begin
                fail($sformatf("%0d slips, %0d starts after a lost pair of beam %0d", slips, starts, drop_beam));
            end

            // a lost block empties beam 3's FIFO in mid-frame, when beam 0's next frame start
            // may already be queued behind other entries
            drop_beam = 3;
            drop_whole = 1'b1;
            drop_block = 4 * ((source_block + 8) / 4) + block_in_frame;
            frames(6);
            report_levels("after a lost block");
            check_levels(3, 13);
            if (slips != 2 || starts != 5) begin
                fail($sformatf("%0d slips, %0d starts after a lost block %0d of beam 3", slips, starts, block_in_frame));
            end
        end else begin
            // clk_tx fast: the FIFOs drain slowly until a slip, then the stream restarts
            frames(90);
            report_levels("fast clk_tx");
            if (slips == 0 || starts != slips + 1) begin
                fail($sformatf("%0d slips, %0d starts with clk_tx %0.0f ppm fast", slips, starts, tx_offset_ppm));
            end
            if (overflows != 0) begin
                fail($sformatf("%0d overflows with clk_tx fast", overflows));
            end
        end

        $display("%0d starts, %0d slips, %0d overflows", starts, slips, overflows);
        finish_test();
    end

endmodule
