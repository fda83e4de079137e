module frame_switch (
    input  logic          clk,
    // the reset also disables the assertions
    /* verilator lint_off SYNCASYNCNET */
    input  logic          rst_n,

    input  logic          swap_request,
    output logic          swap_acknowledge,
    input  logic          table_load,
    input  logic          table_load_gate,
    output logic          table_copy,
    output logic          table_read_enable,
    output logic [6:0]    table_read_index,
    input  logic [7:0]    table_entry,

    input  logic          fft_out_valid,
    input  logic          fft_out_gate,
    input  logic          fft_out_inverse,
    input  logic [4:0]    fft_out_index,
    input  logic [4:0]    fft_out_tag,
    input  logic [15:0]   fft_out_real,
    input  logic [15:0]   fft_out_imag,

    output logic          sw0_write_enable,
    output logic [8:0]    sw0_write_address,
    output logic [31:0]   sw0_write_data,
    output logic          sw1_write_enable,
    output logic [8:0]    sw1_write_address,
    output logic [31:0]   sw1_write_data,

    input  logic          read_start,
    input  logic          read_start_gate,
    input  logic [1:0]    read_beam,
    input  logic [2:0]    read_block,

    output logic          sw0_read_enable,
    output logic [8:0]    sw0_read_address,
    input  logic [31:0]   sw0_read_data,
    output logic          sw1_read_enable,
    output logic [8:0]    sw1_read_address,
    input  logic [31:0]   sw1_read_data,

    output logic          feed_valid,
    output logic [4:0]    feed_index,
    output logic [4:0]    feed_tag,
    output logic [15:0]   feed_real,
    output logic [15:0]   feed_imag
);

    logic        request_sync;
    logic        ack_level;
    logic        ack_level_next;
    logic        ack_level_gate;
    logic        copy;
    logic        swap_pending;

    logic        forward_valid;
    logic        forward_gate;
    logic [4:0]  forward_subchannel;
    logic [1:0]  forward_beam;
    logic [2:0]  forward_block;
    logic [15:0] forward_real;
    logic [15:0] forward_imag;
    logic [1:0]  half_written;

    logic        reading;
    logic        reading_next;
    logic [4:0]  read_count;
    logic [1:0]  beam;
    logic [2:0]  block;
    logic        entry_valid;
    logic        entry_gate;
    logic [4:0]  entry_subchannel;
    logic        read_half;
    logic        entry_zero;
    logic [2:0]  stage_valid;
    logic [2:0]  stage_gate;
    logic [4:0]  stage_subchannel [3];
    logic [2:0]  stage_zero;
    logic        selected_valid;
    logic        selected_gate;
    logic [31:0] selected;

    logic        synthesis_valid;
    logic [4:0]  synthesis_subchannel;
    logic [1:0]  synthesis_beam;
    logic [2:0]  synthesis_block;

    // swap handshake
    // The request synchronizer has no reset, so that table_copy below is made from flops that
    // synthesis can gate. A core reset still clears ack_level, and the copy at alignment answers a
    // request that waits across the reset.
    sync_cell request_sync_cell (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (swap_request),
        .q     (request_sync)
    );

    assign swap_pending = request_sync && !ack_level;

    // the table of synthesis frame F is taken just before the first read of beam 0, block 4F
    assign copy = table_load || (read_start && swap_pending && read_beam == 2'd0 && read_block[1:0] == 2'd0);

    assign ack_level_next = copy ? request_sync : request_sync && ack_level;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_level <= 1'b0;
        end else begin
            ack_level <= ack_level_next;
        end
    end

    // table_copy is the same decision made from the versions of table_load, read_start and
    // ack_level without reset, which synthesis can gate (see analysis_mac). It loads the active
    // table in table_store.
    always_ff @(posedge clk) begin
        ack_level_gate <= ack_level_next;
    end

    assign table_copy = table_load_gate
        || (read_start_gate && request_sync && !ack_level_gate && read_beam == 2'd0 && read_block[1:0] == 2'd0);

    assign swap_acknowledge = ack_level;

    // forward output into the half of its frame at {block in frame, beam, subchannel}
    rotator analysis_rotator (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid       (fft_out_valid && !fft_out_inverse),
        .in_gate        (fft_out_gate && !fft_out_inverse),
        .in_subchannel  (fft_out_index),
        .in_beam        (fft_out_tag[1:0]),
        .in_block       (fft_out_tag[4:2]),
        .in_real        (fft_out_real),
        .in_imag        (fft_out_imag),
        .out_valid      (forward_valid),
        .out_gate       (forward_gate),
        .out_subchannel (forward_subchannel),
        .out_beam       (forward_beam),
        .out_block      (forward_block),
        .out_real       (forward_real),
        .out_imag       (forward_imag)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sw0_write_enable <= 1'b0;
            sw1_write_enable <= 1'b0;
            half_written <= 2'b00;
        end else begin
            sw0_write_enable <= forward_valid && !forward_block[2];
            sw1_write_enable <= forward_valid && forward_block[2];
            if (forward_valid) begin
                half_written[forward_block[2]] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (forward_gate && !forward_block[2]) begin
            sw0_write_address <= {forward_block[1:0], forward_beam, forward_subchannel};
            sw0_write_data <= {forward_real, forward_imag};
        end
        if (forward_gate && forward_block[2]) begin
            sw1_write_address <= {forward_block[1:0], forward_beam, forward_subchannel};
            sw1_write_data <= {forward_real, forward_imag};
        end
    end

    // read sequence through the active table, previous frame's half
    assign reading_next = read_start || (reading && read_count != 5'd31);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            read_count <= 5'd0;
        end else begin
            reading <= reading_next;
            if (read_start) begin
                read_count <= 5'd0;
            end else if (reading) begin
                read_count <= read_count + 5'd1;
            end
        end
    end

    // load enables without reset, see analysis_mac
    always_ff @(posedge clk) begin
        table_read_enable <= reading_next;
        entry_gate <= reading;
        stage_gate <= {stage_valid[1:0], entry_valid};
    end

    always_ff @(posedge clk) begin
        if (read_start) begin
            beam <= read_beam;
            block <= read_block;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
        end else begin
            entry_valid <= reading;
        end
    end

    // the active table in table_store registers the entry {beam, subchannel}
    assign table_read_index = {beam, read_count};

    always_ff @(posedge clk) begin
        if (reading) begin
            entry_subchannel <= read_count;
        end
    end

    assign read_half = !block[2];
    assign entry_zero = !table_entry[7] || !half_written[read_half];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sw0_read_enable <= 1'b0;
            sw1_read_enable <= 1'b0;
            stage_valid <= 3'd0;
        end else begin
            sw0_read_enable <= entry_valid && !entry_zero && !read_half;
            sw1_read_enable <= entry_valid && !entry_zero && read_half;
            stage_valid <= {stage_valid[1:0], entry_valid};
        end
    end

    always_ff @(posedge clk) begin
        if (entry_gate && !read_half) begin
            sw0_read_address <= {block[1:0], table_entry[6:0]};
        end
        if (entry_gate && read_half) begin
            sw1_read_address <= {block[1:0], table_entry[6:0]};
        end
        stage_subchannel[0] <= entry_subchannel;
        stage_subchannel[1] <= stage_subchannel[0];
        stage_subchannel[2] <= stage_subchannel[1];
        stage_zero <= {stage_zero[1:0], entry_zero};
    end

    // captured read data of either half, or zero for a disabled entry or an empty half
    assign selected_valid = stage_valid[2];
    assign selected_gate = stage_gate[2];
    always_comb begin
        if (stage_zero[2]) begin
            selected = 32'd0;
        end else if (read_half) begin
            selected = sw1_read_data;
        end else begin
            selected = sw0_read_data;
        end
    end

    rotator synthesis_rotator (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid       (selected_valid),
        .in_gate        (selected_gate),
        .in_subchannel  (stage_subchannel[2]),
        .in_beam        (beam),
        .in_block       (block),
        .in_real        (selected[31:16]),
        .in_imag        (selected[15:0]),
        .out_valid      (synthesis_valid),
        .out_gate       (),
        .out_subchannel (synthesis_subchannel),
        .out_beam       (synthesis_beam),
        .out_block      (synthesis_block),
        .out_real       (feed_real),
        .out_imag       (feed_imag)
    );

    assign feed_valid = synthesis_valid;
    assign feed_index = synthesis_subchannel;
    assign feed_tag = {synthesis_block, synthesis_beam};

    // port checks
    assert property (@(posedge clk) disable iff (!rst_n) !(sw0_write_enable && sw0_read_enable && sw0_write_address == sw0_read_address));
    assert property (@(posedge clk) disable iff (!rst_n) !(sw1_write_enable && sw1_read_enable && sw1_write_address == sw1_read_address));
    assert property (@(posedge clk) disable iff (!rst_n) !(read_start && reading));
    assert property (@(posedge clk) disable iff (!rst_n) !(forward_valid && reading && forward_block[2] == read_half && forward_block[1:0] == block[1:0]));

    // each flop without reset agrees with its original outside reset
    assert property (@(posedge clk) disable iff (!rst_n) table_read_enable == reading);
    assert property (@(posedge clk) disable iff (!rst_n) entry_gate == entry_valid && stage_gate == stage_valid);
    assert property (@(posedge clk) disable iff (!rst_n) read_start_gate == read_start && table_load_gate == table_load);
    assert property (@(posedge clk) disable iff (!rst_n) ack_level_gate == ack_level && table_copy == copy);

endmodule
