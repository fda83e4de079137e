module ahb_regs (
    input  logic          hclk,
    input  logic          hresetn,
    input  logic          test_mode,
    // the internal reset is also read as data by the transfer hold below
    /* verilator lint_off SYNCASYNCNET */
    output logic          hrst_n,

    input  logic          ahb_sel,
    input  logic [11:0]   ahb_addr,
    input  logic [1:0]    ahb_trans,
    input  logic          ahb_write,
    input  logic [2:0]    ahb_size,
    input  logic [2:0]    ahb_burst,
    input  logic [3:0]    ahb_prot,
    input  logic          ahb_mastlock,
    input  logic          ahb_ready,
    input  logic [31:0]   ahb_wdata,
    output logic [31:0]   ahb_rdata,
    output logic          ahb_readyout,
    output logic          ahb_resp,

    output logic          storage_pending,
    output logic [9:0]    storage_word,
    output logic [15:0]   storage_data,
    output logic [6:0]    read_word,
    input  logic [15:0]   coef_read_data,
    input  logic [7:0]    table_read_data,
    output logic          stop,
    output logic          soft_reset,
    output logic          swap_request,
    input  logic          swap_acknowledge,
    input  logic          stop_ack,
    input  logic          core_reset,
    input  logic          core_aligned,
    input  logic [9:0]    error_event,
    input  logic [4:0]    rx_high_gray,
    input  logic [2:0]    hold_high_gray,
    input  logic [4:0]    tx_high_gray,
    input  logic [4:0]    tx_low_gray
);

    localparam logic [9:0]  CTRL_WORD = 10'h100;
    localparam logic [9:0]  SWAP_WORD = 10'h101;
    localparam logic [9:0]  STATUS_WORD = 10'h102;
    localparam logic [9:0]  ERROR_WORD = 10'h103;
    localparam logic [9:0]  ID_WORD = 10'h104;
    localparam logic [9:0]  LEVELS_WORD = 10'h105;
    localparam logic [23:0] ID_NAME = 24'h43_5357;
    localparam logic [7:0]  REVISION = 8'h30;

    logic        start;
    logic        held;
    logic [9:0]  held_word;
    logic        held_write;
    logic        decide;
    logic [9:0]  decide_word;
    logic        decide_write;
    logic        refused;
    logic        write_pending;
    logic [9:0]  write_word;
    logic [15:0] forward_data;
    logic [31:0] read_value;

    logic        ctrl_write;
    logic        swap_write;
    logic        error_write;
    logic        stop_next;
    logic        soft_reset_next;
    logic        release_pending;
    logic        release_pending_next;
    logic        swap_pending;
    logic        swap_pending_next;
    logic        swap_shown;
    logic        coef_locked;
    logic        table_locked;
    logic [9:0]  error_flags;
    logic [9:0]  error_event_last;
    logic [9:0]  error_next;
    logic        core_reset_seen;
    logic        restart;
    logic [3:0]  restarts;
    logic [3:0]  restarts_next;

    logic        swap_done;
    logic        aligned;
    logic [4:0]  rx_high_seen;
    logic [2:0]  hold_high_seen;
    logic [4:0]  tx_high_seen;
    logic [4:0]  tx_low_seen;
    logic [4:0]  rx_high;
    logic [2:0]  hold_high;
    logic [4:0]  tx_high;
    logic [4:0]  tx_low;

    logic [7:0]  revision_value;

    logic        unused_inputs;

    function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
        logic [4:0] binary;
        binary[4] = gray[4];
        for (int bit_index = 3; bit_index >= 0; bit_index--) begin
            binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
        end
        return binary;
    endfunction

    // every access is a word access
    assign unused_inputs = ^{ahb_size, ahb_burst, ahb_prot, ahb_mastlock, ahb_addr[1:0], ahb_trans[0], ahb_wdata[31:16]};

    // revision bits, base-layer release in 7:4 and metal revision in 3:0
    revision_tie #(
        .VALUE (REVISION)
    ) revision (
        .value (revision_value)
    );

    reset_sync reset_synchronizer (
        .clk        (hclk),
        .rst_n      (hresetn),
        .test_mode  (test_mode),
        .test_rst_n (hresetn),
        .rst_n_out  (hrst_n)
    );

    // status, without reset so that it is valid in the first cycle after hresetn
    sync_cell swap_acknowledge_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (swap_acknowledge),
        .q     (swap_done)
    );

    sync_cell aligned_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (core_aligned),
        .q     (aligned)
    );

    sync_cell #(
        .WIDTH (5)
    ) rx_high_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (rx_high_gray),
        .q     (rx_high_seen)
    );

    sync_cell #(
        .WIDTH (3)
    ) hold_high_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (hold_high_gray),
        .q     (hold_high_seen)
    );

    sync_cell #(
        .WIDTH (5)
    ) tx_high_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (tx_high_gray),
        .q     (tx_high_seen)
    );

    sync_cell #(
        .WIDTH (5)
    ) tx_low_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (tx_low_gray),
        .q     (tx_low_seen)
    );

    assign rx_high = gray_to_binary(rx_high_seen);
    assign hold_high = 3'(gray_to_binary({2'b00, hold_high_seen}));
    assign tx_high = gray_to_binary(tx_high_seen);
    assign tx_low = gray_to_binary(tx_low_seen);

    // transfer decision
    // A transfer is decided in its address phase, or, when it arrived in the two cycles after
    // hresetn rose, in the first cycle after the internal reset ends.
    assign start = ahb_sel && ahb_trans[1] && ahb_ready;
    assign decide = hrst_n && (held || start);
    assign decide_word = held ? held_word : ahb_addr[11:2];
    assign decide_write = held ? held_write : ahb_write;

    // register state after the write whose data phase ends now
    assign ctrl_write = write_pending && write_word == CTRL_WORD;
    assign swap_write = write_pending && write_word == SWAP_WORD && ahb_wdata[0];
    assign error_write = write_pending && write_word == ERROR_WORD;
    assign stop_next = ctrl_write ? ahb_wdata[0] : stop;
    assign soft_reset_next = ctrl_write ? ahb_wdata[1] : soft_reset;
    // No read before a clear returns an event of the clear's address phase, so such an event, like one
    // of the data phase, wins against the clear.
    assign error_next = error_event | (error_flags & ~({10{error_write}} & ahb_wdata[9:0] & ~error_event_last));

    // permission to write coefficients ends with the write that releases the stop, and stays
    // ended until the acknowledge falls
    assign release_pending_next = stop_ack && ((ctrl_write && stop && !ahb_wdata[0]) || (release_pending && !(ctrl_write && ahb_wdata[0])));

    // the table copy after every core reset counts as a pending swap
    assign swap_pending_next = core_reset || swap_write || (swap_pending && !(swap_request && swap_done));

    // The shadow table also stays locked while the core runs unaligned, because the copy at the
    // marker follows without a request after hresetn alone has cleared the pending swap. ALIGNED
    // stays out of swap_pending_next, since it crosses apart from the acknowledge and could raise
    // a second request.
    assign swap_shown = swap_pending_next || !aligned;

    // restart count
    // CORE_RESET of the cycle before has no reset, like the status synchronizers, so a fall in the
    // first cycle after the internal reset counts.
    always_ff @(posedge hclk) begin
        core_reset_seen <= core_reset;
    end

    assign restart = core_reset_seen && !core_reset;
    assign restarts_next = (restart && restarts != 4'd15) ? restarts + 4'd1 : restarts;

    always_ff @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            restarts <= 4'd0;
        end else begin
            restarts <= restarts_next;
        end
    end

    // refusals
    assign coef_locked = !core_reset || release_pending_next;
    assign table_locked = !core_reset && swap_shown;
    assign refused = decide && decide_write && ((decide_word[9:7] == 3'd0 && coef_locked) || (decide_word[9:7] == 3'd1 && table_locked));

    // read data, with the write whose data phase ends now and the storage write of the cycle
    // already applied
    always_comb begin
        if (write_pending && write_word == decide_word) begin
            forward_data = ahb_wdata[15:0];
        end else if (storage_pending && storage_word == decide_word) begin
            forward_data = storage_data;
        end else if (decide_word[7]) begin
            forward_data = {8'd0, table_read_data};
        end else begin
            forward_data = coef_read_data;
        end
    end

    assign read_word = decide_word[6:0];

    always_comb begin
        read_value = 32'd0;
        case (decide_word[9:7])
            3'd0: read_value[15:0] = forward_data;
            3'd1: read_value[7:0] = forward_data[7:0];
            default: begin
                case (decide_word)
                    CTRL_WORD: read_value[1:0] = {soft_reset_next, stop_next};
                    SWAP_WORD: read_value[0] = swap_shown;
                    STATUS_WORD: read_value[7:0] = {restarts_next, aligned, swap_shown, core_reset, stop_ack};
                    ERROR_WORD: read_value[9:0] = error_next;
                    ID_WORD: read_value = {ID_NAME, revision_value};
                    LEVELS_WORD: read_value = {3'd0, tx_low, 3'd0, tx_high, 5'd0, hold_high, 3'd0, rx_high};
                    default: read_value = 32'd0;
                endcase
            end
        endcase
    end

    // transfer hold
    // These two flops take hresetn itself, so a transfer that starts while the internal reset
    // still runs is held with ahb_readyout low and decided when that reset ends.
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            held <= 1'b0;
            ahb_readyout <= 1'b1;
        end else if (!hrst_n) begin
            held <= held || start;
            ahb_readyout <= !(held || start);
        end else begin
            held <= 1'b0;
            ahb_readyout <= !refused;
        end
    end

    always_ff @(posedge hclk) begin
        if (!hrst_n && start) begin
            held_word <= ahb_addr[11:2];
            held_write <= ahb_write;
        end
    end

    // data phase and response
    always_ff @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            write_pending <= 1'b0;
            ahb_rdata <= 32'd0;
            ahb_resp <= 1'b0;
        end else begin
            write_pending <= decide && decide_write && !refused;
            if (decide && !decide_write) begin
                ahb_rdata <= read_value;
            end
            // an ERROR response is two cycles, ahb_readyout low in the first
            ahb_resp <= refused || (ahb_resp && !ahb_readyout);
        end
    end

    always_ff @(posedge hclk) begin
        if (decide) begin
            write_word <= decide_word;
        end
    end

    // control and status registers
    always_ff @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            stop <= 1'b0;
            soft_reset <= 1'b0;
            release_pending <= 1'b0;
            swap_pending <= 1'b0;
            swap_request <= 1'b0;
            error_flags <= 10'd0;
            error_event_last <= 10'd0;
        end else begin
            stop <= stop_next;
            soft_reset <= soft_reset_next;
            release_pending <= release_pending_next;
            swap_pending <= swap_pending_next;
            // a new request waits until the acknowledge of the last one has fallen
            swap_request <= swap_pending_next && !swap_done;
            error_flags <= error_next;
            error_event_last <= error_event;
        end
    end

    // coefficient and shadow writes, without reset
    // A write is registered at the end of its data phase and stored in coef_store or table_store
    // one cycle later, so that ahb_wdata reaches a few port registers and not every storage flop.
    // These registers have no reset, so a write completed just before hresetn is still stored.
    always_ff @(posedge hclk) begin
        storage_pending <= write_pending && write_word[9:8] == 2'b00;
        if (write_pending) begin
            storage_word <= write_word;
            storage_data <= ahb_wdata[15:0];
        end
    end

endmodule
