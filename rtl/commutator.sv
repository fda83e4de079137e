module commutator (
    input  logic        clk,
    // the reset also disables the assertions
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n,

    input  logic        rx_word_valid,
    input  logic [26:0] rx_word,
    output logic        rx_word_pop,

    input  logic        release_valid,
    input  logic        release_final,
    input  logic [1:0]  release_beam,
    input  logic        skip_valid,
    input  logic [1:0]  skip_beam,

    output logic        dly0_write_enable,
    output logic [7:0]  dly0_write_address,
    output logic [31:0] dly0_write_data,
    output logic        dly1_write_enable,
    output logic [7:0]  dly1_write_address,
    output logic [31:0] dly1_write_data,

    output logic        clear_active,
    output logic        clear_gate,
    output logic [7:0]  clear_address,

    output logic        block_valid,
    output logic [1:0]  block_beam,
    output logic [2:0]  block_index,

    output logic        aligned,
    output logic        table_load,
    output logic        table_load_gate,

    output logic        rx_order_error,
    output logic        rx_marker_error,
    output logic        hold_overflow,
    output logic [2:0]  hold_high_gray
);

    localparam int HOLD_DEPTH = 4;

    logic [8:0]  clear_count;
    logic [8:0]  clear_count_next;
    logic        clearing;
    logic [8:0]  sample_count;
    logic        past_history;
    logic [3:0]  locked_early;
    logic [3:0]  locked_late;

    logic        word_frame;
    logic [1:0]  word_beam_field;
    logic [23:0] word_data;
    logic [1:0]  word_beam;
    logic [6:0]  word_position;
    logic        word_is_sample;
    logic        word_early;
    logic        word_locked;
    logic        head_locked;

    logic [1:0]  hold_beam [HOLD_DEPTH];
    logic [6:0]  hold_position [HOLD_DEPTH];
    logic [23:0] hold_data [HOLD_DEPTH];
    logic        hold_early [HOLD_DEPTH];
    logic [1:0]  hold_head;
    logic [1:0]  hold_tail;
    logic [2:0]  hold_level;
    logic [2:0]  hold_level_next;
    logic [2:0]  hold_high;

    logic        drain;
    logic        enqueue;
    logic        direct;
    logic        drop;
    logic        consume;

    logic        write_valid;
    logic [1:0]  write_beam;
    logic [6:0]  write_position;
    logic [23:0] write_data;
    logic        write_completes;
    logic [2:0]  write_block;

    // incoming word
    assign word_frame = rx_word[26];
    assign word_beam_field = rx_word[25:24];
    assign word_data = rx_word[23:0];
    assign word_beam = sample_count[1:0];
    assign word_position = sample_count[8:2];
    // the first four samples after a block overwrite the four oldest taps, which are read first
    assign word_early = (word_position[3:0] - {word_beam, 2'b00}) < 4'd4;
    assign word_locked = word_early ? locked_early[word_beam] : locked_late[word_beam];
    assign head_locked = hold_early[hold_head] ? locked_early[hold_beam[hold_head]] : locked_late[hold_beam[hold_head]];

    assign clearing = !clear_count[8];
    assign clear_active = clearing;
    assign clear_address = clear_count[7:0];

    // a word before alignment is discarded unless it carries the marker
    assign word_is_sample = rx_word_valid && !clearing && (aligned || word_frame);

    // hold queue head goes first, so a direct write waits for a free port
    assign drain = (hold_level != 3'd0) && !head_locked;
    assign enqueue = word_is_sample && word_locked && (hold_level != 3'(HOLD_DEPTH) || drain);
    assign drop = word_is_sample && word_locked && !enqueue;
    assign direct = word_is_sample && !word_locked && !drain;
    assign consume = enqueue || drop || direct;
    assign rx_word_pop = (rx_word_valid && !word_is_sample) || consume;

    always_comb begin
        hold_level_next = hold_level;
        if (enqueue && !drain) begin
            hold_level_next = hold_level + 3'd1;
        end else if (drain && !enqueue) begin
            hold_level_next = hold_level - 3'd1;
        end
    end

    // delay-line write source
    always_comb begin
        write_valid = drain || direct;
        if (drain) begin
            write_beam = hold_beam[hold_head];
            write_position = hold_position[hold_head];
            write_data = hold_data[hold_head];
        end else begin
            write_beam = word_beam;
            write_position = word_position;
            write_data = word_data;
        end
    end

    // beam b's block m ends with its sample 16m + 4b + 15
    assign write_completes = write_valid
        && (write_position[3:0] == {write_beam - 2'd1, 2'b11})
        && (write_beam == 2'd0 || past_history);
    assign write_block = write_position[6:4] - {2'b00, write_beam != 2'd0};

    // memory clear after reset, of both delay lines here and of both accumulators in synthesis_mac
    assign clear_count_next = clearing ? clear_count + 9'd1 : clear_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_count <= 9'd0;
            aligned <= 1'b0;
            table_load <= 1'b0;
        end else begin
            clear_count <= clear_count_next;
            table_load <= 1'b0;
            if (word_is_sample && !aligned) begin
                aligned <= 1'b1;
                table_load <= 1'b1;
            end
        end
    end

    // clear_active and table_load without reset, for the clock gates of their readers
    always_ff @(posedge clk) begin
        clear_gate <= !clear_count_next[8];
        table_load_gate <= word_is_sample && !aligned;
    end

    // stream position and input checks
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count <= 9'd0;
            past_history <= 1'b0;
            rx_order_error <= 1'b0;
            rx_marker_error <= 1'b0;
            hold_overflow <= 1'b0;
        end else begin
            rx_order_error <= consume && (word_beam_field != word_beam);
            rx_marker_error <= consume && (word_frame != (sample_count[7:0] == 8'd0));
            // a dropped sample or a skipped block means input faster than the schedule
            hold_overflow <= drop || skip_valid;
            if (consume) begin
                sample_count <= sample_count + 9'd1;
                if (sample_count[8:6] != 3'd0) begin
                    past_history <= 1'b1;
                end
            end
        end
    end

    // hold queue
    always_ff @(posedge clk) begin
        if (enqueue) begin
            hold_beam[hold_tail] <= word_beam;
            hold_position[hold_tail] <= word_position;
            hold_data[hold_tail] <= word_data;
            hold_early[hold_tail] <= word_early;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_head <= 2'd0;
            hold_tail <= 2'd0;
            hold_level <= 3'd0;
            hold_high <= 3'd0;
            hold_high_gray <= 3'd0;
        end else begin
            if (enqueue) begin
                hold_tail <= hold_tail + 2'd1;
            end
            if (drain) begin
                hold_head <= hold_head + 2'd1;
            end
            hold_level <= hold_level_next;
            if (hold_level_next > hold_high) begin
                hold_high <= hold_level_next;
                hold_high_gray <= hold_level_next ^ (hold_level_next >> 1);
            end
        end
    end

    // beam locks, set by a completed block and released as its oldest taps are read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked_early <= 4'd0;
            locked_late <= 4'd0;
        end else begin
            for (int beam = 0; beam < 4; beam++) begin
                if (write_completes && write_beam == 2'(beam)) begin
                    locked_early[beam] <= 1'b1;
                    locked_late[beam] <= 1'b1;
                end else if (skip_valid && skip_beam == 2'(beam)) begin
                    locked_early[beam] <= 1'b0;
                    locked_late[beam] <= 1'b0;
                end else if (release_valid && release_beam == 2'(beam)) begin
                    locked_early[beam] <= 1'b0;
                    if (release_final) begin
                        locked_late[beam] <= 1'b0;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_valid <= 1'b0;
        end else begin
            block_valid <= write_completes;
        end
    end

    always_ff @(posedge clk) begin
        if (write_completes) begin
            block_beam <= write_beam;
            block_index <= write_block;
        end
    end

    // delay-line port 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dly0_write_enable <= 1'b0;
            dly1_write_enable <= 1'b0;
        end else begin
            dly0_write_enable <= clearing || (write_valid && !write_position[0]);
            dly1_write_enable <= clearing || (write_valid && write_position[0]);
        end
    end

    always_ff @(posedge clk) begin
        if (clearing) begin
            dly0_write_address <= clear_count[7:0];
            dly0_write_data <= 32'd0;
            dly1_write_address <= clear_count[7:0];
            dly1_write_data <= 32'd0;
        end else if (write_valid) begin
            if (!write_position[0]) begin
                dly0_write_address <= {write_beam, write_position[6:1]};
                dly0_write_data <= {8'd0, write_data};
            end else begin
                dly1_write_address <= {write_beam, write_position[6:1]};
                dly1_write_data <= {8'd0, write_data};
            end
        end
    end

    // port checks
    assert property (@(posedge clk) disable iff (!rst_n) !(clearing && write_valid));
    assert property (@(posedge clk) disable iff (!rst_n) clear_gate == clear_active && table_load_gate == table_load);
    assert property (@(posedge clk) disable iff (!rst_n) !(drain && direct));
    assert property (@(posedge clk) disable iff (!rst_n) !(write_completes && locked_late[write_beam]));
    assert property (@(posedge clk) disable iff (!rst_n) !(release_valid && !locked_late[release_beam]));
    assert property (@(posedge clk) disable iff (!rst_n) !(release_valid && !release_final && !locked_early[release_beam]));

endmodule
