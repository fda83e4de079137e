`timescale 1ns / 1ps

module ahb_regs_tb;

    `include "periphery_bench.svh"

    localparam realtime HCLK_PERIOD = 20.0;
    localparam realtime CORE_PERIOD = 11.111;
    localparam logic [11:0] CTRL = 12'h400;
    localparam logic [11:0] SWAP = 12'h404;
    localparam logic [11:0] STATUS = 12'h408;
    localparam logic [11:0] ERROR = 12'h40C;
    localparam logic [11:0] ID = 12'h410;
    localparam logic [11:0] LEVELS = 12'h414;

    logic          hclk = 1'b0;
    logic          clk_core = 1'b0;
    logic          hresetn = 1'b0;
    logic          rst_core_n = 1'b0;
    logic          rst_rx_n = 1'b1;
    logic          hrst_n;
    logic          ahb_sel = 1'b0;
    logic [11:0]   ahb_addr = 12'd0;
    logic [1:0]    ahb_trans = 2'd0;
    logic          ahb_write = 1'b0;
    logic [31:0]   ahb_wdata = 32'd0;
    logic [31:0]   ahb_rdata;
    logic          ahb_readyout;
    logic          ahb_resp;
    logic          storage_pending;
    logic [9:0]    storage_word;
    logic [15:0]   storage_data;
    logic [6:0]    store_read_word;
    logic [15:0]   coef_read_data;
    logic [7:0]    table_read_data;
    logic          stop;
    logic          soft_reset;
    logic          swap_request;
    logic          swap_acknowledge;
    logic          stop_ack;
    logic          core_reset;
    logic          core_aligned;
    logic [9:0]    error_event = 10'd0;
    logic [4:0]    rx_high_gray = 5'd0;
    logic [2:0]    hold_high_gray = 3'd0;
    logic [4:0]    tx_high_gray = 5'd0;
    logic [4:0]    tx_low_gray = 5'd0;
    logic          clk_core_gated;
    logic          core_rst_n;

    ahb_regs dut (
        .hclk             (hclk),
        .hresetn          (hresetn),
        .test_mode        (1'b0),
        .hrst_n           (hrst_n),
        .ahb_sel          (ahb_sel),
        .ahb_addr         (ahb_addr),
        .ahb_trans        (ahb_trans),
        .ahb_write        (ahb_write),
        .ahb_size         (3'd2),
        .ahb_burst        (3'd0),
        .ahb_prot         (4'd3),
        .ahb_mastlock     (1'b0),
        .ahb_ready        (ahb_readyout),
        .ahb_wdata        (ahb_wdata),
        .ahb_rdata        (ahb_rdata),
        .ahb_readyout     (ahb_readyout),
        .ahb_resp         (ahb_resp),
        .storage_pending  (storage_pending),
        .storage_word     (storage_word),
        .storage_data     (storage_data),
        .read_word        (store_read_word),
        .coef_read_data   (coef_read_data),
        .table_read_data  (table_read_data),
        .stop             (stop),
        .soft_reset       (soft_reset),
        .swap_request     (swap_request),
        .swap_acknowledge (swap_acknowledge),
        .stop_ack         (stop_ack),
        .core_reset       (core_reset),
        .core_aligned     (core_aligned),
        .error_event      (error_event),
        .rx_high_gray     (rx_high_gray),
        .hold_high_gray   (hold_high_gray),
        .tx_high_gray     (tx_high_gray),
        .tx_low_gray      (tx_low_gray)
    );

    coef_store coef_store (
        .hclk                  (hclk),
        .storage_pending       (storage_pending),
        .storage_word          (storage_word),
        .storage_data          (storage_data),
        .ahb_read_word         (store_read_word),
        .ahb_read_data         (coef_read_data),
        .clk                   (clk_core_gated),
        .rst_n                 (core_rst_n),
        .analysis_read_enable  (1'b0),
        .analysis_read_index   (6'd0),
        .analysis_read_pair    (),
        .synthesis_read_enable (1'b0),
        .synthesis_read_index  (6'd0),
        .synthesis_read_pair   ()
    );

    table_store table_store (
        .hclk            (hclk),
        .storage_pending (storage_pending),
        .storage_word    (storage_word),
        .storage_data    (storage_data[7:0]),
        .ahb_read_word   (store_read_word),
        .ahb_read_data   (table_read_data),
        .clk             (clk_core_gated),
        .rst_n           (core_rst_n),
        .copy            (1'b0),
        .read_enable     (1'b0),
        .read_index      (7'd0),
        .entry           ()
    );

    core_clock_ctrl clock_control (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .rx_rst_n       (rst_rx_n),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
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

    `random_phase_clock(hclk, HCLK_PERIOD)

    `random_phase_clock(clk_core, CORE_PERIOD)

    // core model: table copy at alignment after each reset, and on a pending swap at a frame
    // boundary when allowed
    logic request_seen;
    logic acknowledge_level = 1'b0;
    logic aligned_level = 1'b0;
    int   clear_count = 0;
    int   frame_count = 0;
    int   release_count = 0;
    int   copies = 0;
    bit   allow_swap = 1'b1;
    bit   hold_alignment = 1'b0;

    sync_cell request_sync (
        .clk   (clk_core_gated),
        .rst_n (core_rst_n),
        .d     (swap_request),
        .q     (request_seen)
    );

    always @(posedge clk_core_gated or negedge core_rst_n) begin
        if (!core_rst_n) begin
            acknowledge_level <= 1'b0;
            aligned_level <= 1'b0;
            clear_count <= 0;
            frame_count <= 0;
        end else begin
            bit copy;
            copy = 1'b0;
            if (!aligned_level) begin
                clear_count <= clear_count + 1;
                if (clear_count >= 90 && !hold_alignment) begin
                    aligned_level <= 1'b1;
                    copy = 1'b1;
                end
            end else begin
                frame_count <= frame_count == 99 ? 0 : frame_count + 1;
                copy = allow_swap && frame_count == 99 && request_seen && !acknowledge_level;
            end
            // the acknowledge falls some cycles after the request, which the protocol allows
            release_count <= request_seen ? 0 : release_count + 1;
            if (copy) begin
                acknowledge_level <= request_seen;
                copies <= copies + 1;
            end else if (!request_seen && release_count == 20) begin
                acknowledge_level <= 1'b0;
            end
        end
    end

    assign swap_acknowledge = acknowledge_level;
    assign core_aligned = aligned_level;

    // AHB master: pipelined transfers from a queue, results in order
    typedef struct {
        bit          write;
        logic [11:0] address;
        logic [31:0] data;
    } transfer_t;

    typedef struct {
        bit          error;
        logic [31:0] data;
        int          waits;
        bit          first_error_low;
    } result_t;

    transfer_t pending_queue[$];
    result_t   results[$];
    bit        address_valid = 1'b0;
    transfer_t address_phase;
    bit        data_valid = 1'b0;
    transfer_t data_phase;
    int        data_waits = 0;
    bit        error_first = 1'b0;

    always @(posedge hclk) begin
        bit ready;
        ready = ahb_readyout;
        if (data_valid) begin
            if (ready) begin
                results.push_back('{ahb_resp, ahb_rdata, data_waits, error_first});
                data_valid = 1'b0;
                data_waits = 0;
                error_first = 1'b0;
            end else begin
                if (ahb_resp) begin
                    error_first = 1'b1;
                end else begin
                    data_waits++;
                end
            end
        end
        if (ready) begin
            if (address_valid) begin
                data_valid = 1'b1;
                data_phase = address_phase;
                ahb_wdata <= address_phase.write ? address_phase.data : 32'hDEAD_BEEF;
            end
            address_valid = pending_queue.size() > 0;
            if (address_valid) begin
                address_phase = pending_queue.pop_front();
            end
            ahb_sel <= address_valid;
            ahb_trans <= address_valid ? 2'b10 : 2'b00;
            ahb_write <= address_valid && address_phase.write;
            ahb_addr <= address_valid ? address_phase.address : 12'hFFF;
        end
    end

    task automatic run();
        wait (pending_queue.size() == 0);
        @(posedge hclk);
        while (address_valid || data_valid) begin
            @(posedge hclk);
        end
        #1;
    endtask

    task automatic queue_write(logic [11:0] address, logic [31:0] data);
        pending_queue.push_back('{1'b1, address, data});
    endtask

    task automatic queue_read(logic [11:0] address);
        pending_queue.push_back('{1'b0, address, 32'd0});
    endtask

    function automatic result_t next_result();
        if (results.size() == 0) begin
            errors++;
            $display("ERROR at %0.1f ns: missing AHB response", $realtime);
            return '{1'b1, 32'd0, 0, 1'b0};
        end
        return results.pop_front();
    endfunction

    // check one response: OKAY without wait states, or the two-cycle ERROR
    task automatic expect_response(string what, bit error, int waits = 0);
        result_t result;
        result = next_result();
        if (result.error != error) begin
            fail($sformatf("%s: %s response", what, result.error ? "ERROR" : "OKAY"));
        end else if (error && !result.first_error_low) begin
            fail($sformatf("%s: ERROR without ahb_readyout low in its first cycle", what));
        end
        if (result.waits != waits) begin
            fail($sformatf("%s: %0d wait states", what, result.waits));
        end
    endtask

    task automatic write_word(logic [11:0] address, logic [31:0] data, bit error = 1'b0);
        queue_write(address, data);
        run();
        expect_response($sformatf("write %h", address), error);
    endtask

    task automatic read_word(logic [11:0] address, output logic [31:0] data);
        result_t result;
        queue_read(address);
        run();
        result = next_result();
        if (result.error || result.waits != 0) begin
            fail($sformatf("read %h: error %b, %0d wait states", address, result.error, result.waits));
        end
        data = result.data;
    endtask

    task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] data;
        read_word(address, data);
        if ((data & mask) != (expected & mask)) begin
            fail($sformatf("read %h gave %h, expected %h", address, data, expected));
        end
    endtask

    task automatic wait_status(int bit_index, logic value, int limit = 400);
        logic [31:0] data;
        for (int tries = 0; tries < limit; tries++) begin
            read_word(STATUS, data);
            if (data[bit_index] == value) begin
                return;
            end
        end
        fail($sformatf("STATUS bit %0d never became %b", bit_index, value));
    endtask

    // coefficient and table values the block must hold
    logic [15:0] coef_model [128];
    logic [7:0]  table_model [128];

    // storage follows a write's data phase by one cycle
    task automatic check_storage(string when);
        @(posedge hclk);
        #1;
        for (int index = 0; index < 128; index++) begin
            if (coef_store.storage[index] !== coef_model[index]) begin
                fail($sformatf("%s: h[%0d] = %h, expected %h", when, index, coef_store.storage[index], coef_model[index]));
                return;
            end
            if (table_store.shadow[index] !== table_model[index]) begin
                fail($sformatf("%s: table entry %0d = %h, expected %h", when, index, table_store.shadow[index], table_model[index]));
                return;
            end
        end
    endtask

    // a coefficient and a table write, with the outcome the refusal table gives
    task automatic try_writes(string state, bit coef_refused, bit table_refused);
        int coef_index;
        int table_index;
        logic [15:0] coef_value;
        logic [7:0] table_value;
        coef_index = $urandom_range(0, 127);
        table_index = $urandom_range(0, 127);
        coef_value = 16'($urandom);
        table_value = 8'($urandom);
        queue_write(12'(4 * coef_index), {16'hFFFF, coef_value});
        queue_write(12'h200 + 12'(4 * table_index), {24'hFFFFFF, table_value});
        run();
        expect_response({state, ": coefficient write"}, coef_refused);
        expect_response({state, ": table write"}, table_refused);
        if (!coef_refused) begin
            coef_model[coef_index] = coef_value;
        end
        if (!table_refused) begin
            table_model[table_index] = table_value;
        end
        check_storage(state);
    endtask

    task automatic pulse_events(logic [9:0] bits);
        @(negedge hclk);
        error_event = bits;
        @(negedge hclk);
        error_event = 10'd0;
    endtask

    // when an event arrives against the write-1-to-clear of its flag
    typedef enum int {
        NO_EVENT,
        ADDRESS_PHASE,
        DATA_PHASE,
        CYCLE_AFTER
    } event_timing_t;

    // One flag is cleared while the others stay set, and its event is driven for one hclk cycle as
    // the timing asks. The read follows the write back to back, so its address phase is the
    // write's data phase.
    task automatic clear_against_event(int flag, event_timing_t timing, bit was_set);
        logic [9:0] mask;
        logic [9:0] start;
        bit seen_at_once;
        bit seen_later;
        result_t result;
        logic [31:0] data;
        string what;

        mask = 10'd1 << flag;
        start = was_set ? 10'h3FF : ~mask;
        what = $sformatf("ERROR bit %0d, %s, flag %0s before", flag, timing.name(), was_set ? "set" : "clear");
        write_word(ERROR, 32'h3FF);
        pulse_events(start);
        expect_read(ERROR, {22'd0, start});

        fork
            begin
                queue_write(ERROR, {22'd0, mask});
                queue_read(ERROR);
                run();
            end
            if (timing != NO_EVENT) begin
                @(negedge hclk iff (ahb_sel && ahb_trans[1] && ahb_write && ahb_addr == ERROR));
                repeat (int'(timing) - int'(ADDRESS_PHASE)) @(negedge hclk);
                if (dut.error_write != (timing == DATA_PHASE)) begin
                    fail($sformatf("%s: the event missed its cycle", what));
                end
                error_event = mask;
                @(negedge hclk);
                error_event = 10'd0;
            end
        join

        // an event in the address or data phase beats the clear, whether or not the flag was set;
        // one in the next cycle sets the flag again
        seen_at_once = timing == ADDRESS_PHASE || timing == DATA_PHASE;
        seen_later = timing != NO_EVENT;
        expect_response({what, ": clear"}, 1'b0);
        result = next_result();
        if (result.error || result.data != {22'd0, ~mask | (seen_at_once ? mask : 10'd0)}) begin
            fail($sformatf("%s: read straight after the clear gave %h", what, result.data));
        end
        read_word(ERROR, data);
        if (data != {22'd0, ~mask | (seen_later ? mask : 10'd0)}) begin
            fail($sformatf("%s: later read gave %h", what, data));
        end
    endtask

    // restart count
    typedef enum int {
        CORE_PIN,
        RX_PIN,
        SOFT_RESET_BIT,
        STOP_BIT
    } restart_cause_t;

    function automatic string cause_name(restart_cause_t cause);
        case (cause)
            CORE_PIN: return "rst_core_n";
            RX_PIN: return "rst_rx_n";
            SOFT_RESET_BIT: return "SOFT_RESET";
            default: return "STOP";
        endcase
    endfunction

    function automatic int count_after(int count);
        return count == 15 ? 15 : count + 1;
    endfunction

    // where the last fall of CORE_RESET landed against the internal reset
    logic core_reset_last = 1'b0;
    logic hrst_n_last = 1'b0;
    bit   fall_in_reset = 1'b0;
    bit   fall_in_first_cycle = 1'b0;

    always @(posedge hclk) begin
        if (core_reset_last && !core_reset) begin
            fall_in_reset = !hrst_n;
            fall_in_first_cycle = hrst_n && !hrst_n_last;
        end
        core_reset_last = core_reset;
        hrst_n_last = hrst_n;
    end

    // keeps a STATUS read in the address phase of every cycle
    bit feeding = 1'b0;

    always @(negedge hclk) begin
        if (feeding && pending_queue.size() < 2) begin
            queue_read(STATUS);
        end
    end

    task automatic expect_restarts(int count, string what);
        logic [31:0] data;
        read_word(STATUS, data);
        if (data[31:4] != 28'(count)) begin
            fail($sformatf("%s: STATUS %h, expected RESTARTS %0d", what, data, count));
        end
    endtask

    task automatic check_series_read(result_t result, int expected, int index, string what);
        if (result.error || result.waits != 0) begin
            fail($sformatf("%s: read %0d of STATUS had error %b, %0d wait states", what, index, result.error, result.waits));
        end
        if (result.data[31:8] != 24'd0 || result.data[7:4] != 4'(expected)) begin
            fail($sformatf("%s: read %0d of STATUS gave %h, expected RESTARTS %0d", what, index, result.data, expected));
        end
    endtask

    // One STATUS read in every cycle until eight reads after the fall of CORE_RESET. The count must
    // stay at its old value while CORE_RESET reads 1 and show the new one from the first read in
    // which it reads 0, the read of the cycle of the fall.
    task automatic watch_restart(int count_before, string what, bit in_reset, bit release_write = 1'b0);
        result_t result;
        int reads;
        int reads_after;
        bit fallen;

        if (release_write) begin
            queue_write(CTRL, 32'h0);
        end
        feeding = 1'b1;
        reads = 0;
        reads_after = 0;
        fallen = 1'b0;
        while (reads_after < 8 && reads < 300) begin
            while (results.size() == 0) begin
                @(negedge hclk);
            end
            result = results.pop_front();
            if (release_write) begin
                release_write = 1'b0;
                if (result.error) begin
                    fail($sformatf("%s: release write refused", what));
                end
                continue;
            end
            reads++;
            if (result.data[1]) begin
                if (fallen) begin
                    fail($sformatf("%s: CORE_RESET reads 1 again in read %0d", what, reads));
                end
                in_reset = 1'b1;
            end else if (in_reset) begin
                fallen = 1'b1;
                in_reset = 1'b0;
            end
            if (fallen) begin
                reads_after++;
            end
            check_series_read(result, fallen ? count_after(count_before) : count_before, reads, what);
        end
        feeding = 1'b0;
        run();
        while (results.size() > 0) begin
            result = results.pop_front();
            reads++;
            if (result.data[1]) begin
                fail($sformatf("%s: CORE_RESET reads 1 again in read %0d", what, reads));
            end
            check_series_read(result, fallen ? count_after(count_before) : count_before, reads, what);
        end
        if (!fallen) begin
            fail($sformatf("%s: CORE_RESET does not fall within %0d reads", what, reads));
        end
    endtask

    // reads of STATUS back to back, all with the same count and CORE_RESET
    task automatic quiet_reads(int count, logic core_in_reset, int reads, string what);
        result_t result;
        for (int index = 0; index < reads; index++) begin
            queue_read(STATUS);
        end
        run();
        for (int index = 0; index < reads; index++) begin
            result = next_result();
            check_series_read(result, count, index + 1, what);
            if (result.data[1] != core_in_reset) begin
                fail($sformatf("%s: read %0d of STATUS gave %h, CORE_RESET %b expected", what, index + 1, result.data, core_in_reset));
            end
        end
    endtask

    // a pin pulse four cycles on, while the caller's reads run
    task automatic pulse_soon(restart_cause_t pin);
        fork
            begin
                repeat (4) @(negedge hclk);
                if (pin == CORE_PIN) begin
                    pulse_pin(rst_core_n, 250.0);
                end else begin
                    pulse_pin(rst_rx_n, 250.0);
                end
            end
        join_none
    endtask

    // a pin pulse starts while the reads run, so that they also see the reset arrive
    task automatic restart_by(restart_cause_t cause, int count_before);
        string what;
        what = $sformatf("restart from %0d by %s", count_before, cause_name(cause));
        case (cause)
            CORE_PIN, RX_PIN: begin
                pulse_soon(cause);
                watch_restart(count_before, what, 1'b0);
            end
            default: begin
                write_word(CTRL, cause == STOP_BIT ? 32'h1 : 32'h2);
                wait_status(cause == STOP_BIT ? 0 : 1, 1'b1);
                expect_restarts(count_before, {what, ", in reset"});
                watch_restart(count_before, what, 1'b1, 1'b1);
            end
        endcase
        wait_status(0, 1'b0);
    endtask

    // a pin pulse while STOP or SOFT_RESET holds the core makes no fall of its own
    task automatic restart_held(restart_cause_t hold, restart_cause_t pin, int count_before);
        string what;
        what = $sformatf("restart from %0d by %s with %s during it", count_before, cause_name(hold), cause_name(pin));
        write_word(CTRL, hold == STOP_BIT ? 32'h1 : 32'h2);
        wait_status(hold == STOP_BIT ? 0 : 1, 1'b1);
        pulse_soon(pin);
        quiet_reads(count_before, 1'b1, 60, {what, ", held"});
        watch_restart(count_before, what, 1'b1, 1'b1);
        wait_status(0, 1'b0);
    endtask

    // A read presented as hresetn rises is held through the internal reset and decided in its
    // first cycle.
    task automatic read_first_cycle(int count, logic core_in_reset, string what);
        result_t result;
        hresetn = 1'b1;
        queue_read(STATUS);
        run();
        result = next_result();
        if (result.error || result.waits != 1) begin
            fail($sformatf("%s: read of STATUS had error %b, %0d wait states, not decided in the first cycle", what, result.error, result.waits));
        end
        if (result.data[31:4] != 28'(count) || result.data[1] != core_in_reset) begin
            fail($sformatf("%s: STATUS %h in the first cycle after the internal reset, expected RESTARTS %0d and CORE_RESET %b", what, result.data, count, core_in_reset));
        end
    endtask

    // Every register read back to back as whole words, to show RESTARTS in no read but STATUS.
    // While stopped, CTRL holds STOP and SWAP shows the copy pending after the restart.
    task automatic expect_every_read(int count, bit stopped, string what);
        logic [11:0] addresses [9];
        logic [31:0] expected [9];
        int coef_index;
        int table_index;
        result_t result;

        if (stopped) begin
            wait_status(0, 1'b1);
        end else begin
            wait_status(2, 1'b0);
            wait_status(3, 1'b1);
        end
        coef_index = $urandom_range(0, 127);
        table_index = $urandom_range(0, 127);
        addresses = '{ID, CTRL, SWAP, STATUS, ERROR, LEVELS, 12'h418, 12'(4 * coef_index), 12'h200 + 12'(4 * table_index)};
        expected = '{32'h4353_5730, {31'd0, stopped}, {31'd0, stopped}, (stopped ? 32'h7 : 32'h8) | 32'(count) << 4, 32'd0,
                     {3'd0, 5'd4, 3'd0, 5'd9, 5'd0, 3'd4, 3'd0, 5'd16}, 32'd0, {16'd0, coef_model[coef_index]},
                     {24'd0, table_model[table_index]}};
        foreach (addresses[index]) begin
            queue_read(addresses[index]);
        end
        run();
        foreach (addresses[index]) begin
            result = next_result();
            if (result.error || result.waits != 0 || result.data != expected[index]) begin
                fail($sformatf("%s: read %h gave %h, expected %h", what, addresses[index], result.data, expected[index]));
            end
        end
    endtask

    task automatic check_restarts();
        restart_cause_t causes [4] = '{CORE_PIN, RX_PIN, SOFT_RESET_BIT, STOP_BIT};
        int count;

        // each cause alone
        count = 1;
        foreach (causes[index]) begin
            restart_by(causes[index], count);
            count++;
        end

        // pin pulses while STOP or SOFT_RESET holds the core
        restart_held(STOP_BIT, CORE_PIN, count++);
        restart_held(STOP_BIT, RX_PIN, count++);
        restart_held(SOFT_RESET_BIT, CORE_PIN, count++);
        restart_held(SOFT_RESET_BIT, RX_PIN, count++);
        expect_restarts(count, "after the held restarts");

        // hresetn alone with the core running clears the count and adds none
        @(negedge hclk);
        hresetn = 1'b0;
        #(250.0);
        read_first_cycle(0, 1'b0, "hresetn alone");
        quiet_reads(0, 1'b0, 40, "after hresetn alone");

        // first start after hresetn, with the core still in reset when the internal reset ends
        restart_by(CORE_PIN, 0);
        @(negedge hclk);
        hresetn = 1'b0;
        rst_core_n = 1'b0;
        #(250.0);
        rst_core_n = 1'b1;
        #(random_time(0.0, 20.0));
        read_first_cycle(0, 1'b1, "hresetn with rst_core_n");
        watch_restart(0, "first start after hresetn", 1'b1);
        wait_status(3, 1'b1);

        // a fall in the first cycle after the internal reset counts
        restart_by(STOP_BIT, 1);
        restart_by(RX_PIN, 2);
        @(negedge hclk);
        hresetn = 1'b0;
        rst_core_n = 1'b0;
        #(250.0);
        rst_core_n = 1'b1;
        @(posedge core_rst_n);
        read_first_cycle(1, 1'b0, "fall in the first cycle after the internal reset");
        if (!fall_in_first_cycle) begin
            fail("fall in the first cycle after the internal reset: the fall missed its cycle");
        end
        quiet_reads(1, 1'b0, 20, "after a fall in the first cycle");

        // a fall in the last cycle of the internal reset does not
        @(negedge hclk);
        hresetn = 1'b0;
        rst_core_n = 1'b0;
        #(250.0);
        rst_core_n = 1'b1;
        @(posedge core_rst_n);
        @(posedge hclk);
        #(1.0);
        read_first_cycle(0, 1'b0, "fall in the last cycle of the internal reset");
        if (!fall_in_reset || fall_in_first_cycle) begin
            fail("fall in the last cycle of the internal reset: the fall missed its cycle");
        end
        quiet_reads(0, 1'b0, 20, "after a fall in the internal reset");

        // hresetn in the cycle of a fall clears the count and loses the fall
        restart_by(RX_PIN, 0);
        restart_by(SOFT_RESET_BIT, 1);
        wait_status(3, 1'b1);
        fork
            pulse_pin(rst_core_n, 250.0);
        join_none
        @(negedge core_reset);
        #(random_time(1.0, 15.0));
        hresetn = 1'b0;
        #(250.0);
        read_first_cycle(0, 1'b0, "hresetn in the cycle of a fall");
        if (!fall_in_reset) begin
            fail("hresetn in the cycle of a fall: the fall missed its cycle");
        end
        quiet_reads(0, 1'b0, 20, "after hresetn in the cycle of a fall");

        // from 0 through 15, then held at 15
        for (count = 0; count < 18; count++) begin
            restart_by(causes[count % 4], count > 15 ? 15 : count);
        end
        expect_restarts(15, "after 18 restarts");

        // every read at 15
        expect_every_read(15, 1'b0, "RESTARTS at 15");
        write_word(CTRL, 32'h1);
        expect_every_read(15, 1'b1, "RESTARTS at 15, stopped");
        write_word(CTRL, 32'h0);
        wait_status(0, 1'b0);
        expect_restarts(15, "restart at 15");

        // hresetn clears a full count
        @(negedge hclk);
        hresetn = 1'b0;
        #(250.0);
        read_first_cycle(0, 1'b0, "hresetn at 15");
        wait_status(3, 1'b1);

        // every read at 5, with bits 2 and 0 of the count set
        for (count = 0; count < 5; count++) begin
            restart_by(causes[count % 4], count);
        end
        expect_every_read(5, 1'b0, "RESTARTS at 5");
        write_word(CTRL, 32'h1);
        expect_every_read(5, 1'b1, "RESTARTS at 5, stopped");
        write_word(CTRL, 32'h0);
        wait_status(0, 1'b0);
        expect_restarts(6, "restart at 5");
    endtask

    initial begin
        logic [31:0] data;
        int copies_before;
        shown_errors = 30;

        #(random_time(100.0, 300.0));
        rst_core_n = 1'b1;
        #(random_time(0.0, 100.0));
        hresetn = 1'b1;
        repeat (3) @(posedge hclk);

        // identity, reset values, reserved space
        expect_read(ID, 32'h4353_5730);
        expect_read(CTRL, 32'd0);
        expect_read(ERROR, 32'd0);
        expect_read(12'h418, 32'd0);
        expect_read(12'hFFC, 32'd0);
        write_word(12'h418, 32'hFFFF_FFFF);
        expect_read(12'h418, 32'd0);
        wait_status(3, 1'b1);
        expect_read(SWAP, 32'd0);
        expect_read(STATUS, 32'h0000_0018);

        // LEVELS, Gray-coded in their own domains
        rx_high_gray = 5'b11000;
        hold_high_gray = 3'b110;
        tx_high_gray = 5'b01101;
        tx_low_gray = 5'b00110;
        repeat (3) @(posedge hclk);
        expect_read(LEVELS, {3'd0, 5'd4, 3'd0, 5'd9, 5'd0, 3'd4, 3'd0, 5'd16});

        // stop, then load the whole plan with back-to-back writes
        write_word(CTRL, 32'h1);
        wait_status(0, 1'b1);
        expect_read(STATUS, 32'h0000_0017);
        for (int index = 0; index < 128; index++) begin
            coef_model[index] = 16'($urandom);
            table_model[index] = 8'($urandom);
            queue_write(12'(4 * index), {16'h5A5A, coef_model[index]});
            queue_write(12'h200 + 12'(4 * index), {24'hA5A5A5, table_model[index]});
        end
        run();
        for (int index = 0; index < 256; index++) begin
            expect_response("plan load", 1'b0);
        end
        check_storage("plan load");
        for (int index = 0; index < 128; index++) begin
            queue_read(12'(4 * index));
            queue_read(12'h200 + 12'(4 * index));
        end
        run();
        for (int index = 0; index < 128; index++) begin
            result_t result;
            result = next_result();
            if (result.error || result.waits != 0 || result.data != {16'd0, coef_model[index]}) begin
                fail($sformatf("read back h[%0d] = %h", index, result.data));
            end
            result = next_result();
            if (result.error || result.waits != 0 || result.data != {24'd0, table_model[index]}) begin
                fail($sformatf("read back table entry %0d = %h", index, result.data));
            end
        end

        // a read in the cycle after a write to the same register
        queue_write(12'h008, 32'h0000_1234);
        queue_read(12'h008);
        queue_write(12'h20C, 32'h0000_0056);
        queue_read(12'h20C);
        queue_write(CTRL, 32'h3);
        queue_read(CTRL);
        queue_write(CTRL, 32'h1);
        queue_read(CTRL);
        queue_write(12'h014, 32'h0000_4321);
        queue_read(12'h01C);
        queue_read(12'h014);
        run();
        coef_model[2] = 16'h1234;
        table_model[3] = 8'h56;
        coef_model[5] = 16'h4321;
        expect_response("write h[2]", 1'b0);
        begin
            result_t result;
            result = next_result();
            if (result.data != 32'h1234) fail($sformatf("h[2] read after its write gave %h", result.data));
            expect_response("write table 3", 1'b0);
            result = next_result();
            if (result.data != 32'h56) fail($sformatf("table entry 3 read after its write gave %h", result.data));
            expect_response("write CTRL", 1'b0);
            result = next_result();
            if (result.data != 32'h3) fail($sformatf("CTRL read after its write gave %h", result.data));
            expect_response("write CTRL", 1'b0);
            result = next_result();
            if (result.data != 32'h1) fail($sformatf("CTRL read after its write gave %h", result.data));
            expect_response("write h[5]", 1'b0);
            result = next_result();
            if (result.data != {16'd0, coef_model[7]}) fail($sformatf("h[7] read gave %h", result.data));
            result = next_result();
            if (result.data != 32'h4321) fail($sformatf("h[5] read two cycles after its write gave %h", result.data));
        end
        check_storage("read after write");
        try_writes("stopped", 1'b0, 1'b0);

        // the write that releases the stop ends the permission at once
        queue_write(CTRL, 32'h0);
        for (int index = 0; index < 6; index++) begin
            queue_write(12'(4 * index), 32'hFFFF);
        end
        run();
        expect_response("release", 1'b0);
        for (int index = 0; index < 6; index++) begin
            expect_response("coefficient write after the release", 1'b1);
        end
        check_storage("release");
        while (1) begin
            read_word(STATUS, data);
            if (!data[0]) break;
            try_writes("releasing", 1'b1, data[1] ? 1'b0 : 1'b1);
        end
        if (data[1]) begin
            fail("STOP_ACK fell before CORE_RESET");
        end

        // running with the copy after the restart pending, then without
        try_writes("running before the table copy", 1'b1, !swap_done_now());
        wait_status(2, 1'b0);
        try_writes("running", 1'b1, 1'b0);

        // a requested swap, read back in the next cycle; a second request while it is pending
        // has no further effect
        allow_swap = 1'b0;
        copies_before = copies;
        queue_write(SWAP, 32'h1);
        queue_read(STATUS);
        queue_read(SWAP);
        run();
        expect_response("swap request", 1'b0);
        begin
            result_t result;
            result = next_result();
            if (!result.data[2]) fail("STATUS read after a swap request shows no swap pending");
            result = next_result();
            if (!result.data[0]) fail("SWAP read after a swap request shows no swap pending");
        end
        try_writes("swap pending", 1'b1, 1'b1);
        write_word(SWAP, 32'h1);
        allow_swap = 1'b1;
        wait_status(2, 1'b0);
        #(3000.0);
        if (copies != copies_before + 1) begin
            fail($sformatf("%0d table copies for two requests", copies - copies_before));
        end
        try_writes("swap done", 1'b1, 1'b0);

        // a request made just after a swap ends waits for the acknowledge to fall, and is not lost
        allow_swap = 1'b0;
        write_word(SWAP, 32'h1);
        allow_swap = 1'b1;
        @(negedge dut.swap_pending);
        copies_before = copies;
        write_word(SWAP, 32'h1);
        if (!swap_acknowledge) begin
            fail("acknowledge fell before the second request; the case is not covered");
        end
        wait_status(2, 1'b0);
        if (copies != copies_before + 1) begin
            fail("a swap requested while the last acknowledge was high was lost");
        end

        // a stop while a swap is pending replaces it by the copy after the restart
        allow_swap = 1'b0;
        copies_before = copies;
        write_word(SWAP, 32'h1);
        queue_write(CTRL, 32'h1);
        queue_write(12'h000, 32'hFFFF);
        queue_write(12'h200, 32'hFF);
        run();
        expect_response("stop", 1'b0);
        expect_response("coefficient write while stopping", 1'b1);
        expect_response("table write while stopping", 1'b1);
        check_storage("stopping");
        wait_status(0, 1'b1);
        expect_read(SWAP, 32'h1);
        try_writes("stopped with a swap pending", 1'b0, 1'b0);
        write_word(CTRL, 32'h0);
        allow_swap = 1'b1;
        wait_status(2, 1'b0);
        if (copies != copies_before + 1) begin
            fail($sformatf("%0d table copies after a stop with a pending swap", copies - copies_before));
        end

        // software reset: writes allowed while in reset, the copy pending after it
        write_word(CTRL, 32'h2);
        wait_status(1, 1'b1);
        expect_read(SWAP, 32'h1);
        try_writes("software reset", 1'b0, 1'b0);
        write_word(SWAP, 32'h1);
        write_word(CTRL, 32'h0);
        wait_status(1, 1'b0);
        try_writes("running after software reset", 1'b1, !swap_done_now());
        wait_status(2, 1'b0);

        // rst_core_n while SOFT_RESET holds a released stop
        write_word(CTRL, 32'h3);
        wait_status(0, 1'b1);
        write_word(CTRL, 32'h2);
        expect_read(STATUS, 32'h3, 32'h3);
        #(1000.0);
        pulse_pin(rst_core_n, 300.0);
        #(1000.0);
        expect_read(STATUS, 32'h3, 32'h3);
        begin
            result_t result;
            queue_write(12'h014, 32'h0000_0000);
            run();
            result = next_result();
            if (!result.error || !result.first_error_low) begin
                fail("coefficient write after rst_core_n with the stop released: not refused");
            end
            if (!result.error) begin
                coef_model[5] = 16'h0000;
            end
        end
        check_storage("rst_core_n with the stop released");
        write_word(CTRL, 32'h0);
        while (1) begin
            read_word(STATUS, data);
            if (!data[0]) break;
            try_writes("released after rst_core_n", 1'b1, data[1] ? 1'b0 : 1'b1);
        end
        if (data[1]) begin
            fail("rst_core_n with the stop released: STOP_ACK fell before CORE_RESET");
        end
        wait_status(2, 1'b0);

        // sticky flags: set by events, cleared by writing one, bits above 9 ignored
        pulse_events(10'b1100101101);
        expect_read(ERROR, 32'h32D);
        write_word(ERROR, 32'h0000_0109);
        expect_read(ERROR, 32'h224);
        write_word(ERROR, 32'hFFFF_FC00);
        expect_read(ERROR, 32'h224);
        write_word(ERROR, 32'hFFFF_FFFF);
        expect_read(ERROR, 32'h0);

        // every flag against its own clear
        for (int flag = 0; flag < 10; flag++) begin
            for (int timing = int'(NO_EVENT); timing <= int'(CYCLE_AFTER); timing++) begin
                clear_against_event(flag, event_timing_t'(timing), 1'b1);
                clear_against_event(flag, event_timing_t'(timing), 1'b0);
            end
        end
        write_word(ERROR, 32'h3FF);
        expect_read(ERROR, 32'h0);

        // hresetn alone while the core waits for its marker: the shadow table stays locked and the
        // swap shows as pending until the copy at alignment, although the request is gone
        hold_alignment = 1'b1;
        write_word(CTRL, 32'h2);
        wait_status(1, 1'b1);
        write_word(CTRL, 32'h0);
        wait_status(1, 1'b0);
        pulse_pin(hresetn, 250.0);
        repeat (3) @(posedge hclk);
        expect_read(SWAP, 32'h1);
        expect_read(STATUS, 32'h0000_0004);
        try_writes("unaligned after hresetn", 1'b1, 1'b1);
        copies_before = copies;
        hold_alignment = 1'b0;
        wait_status(3, 1'b1);
        expect_read(SWAP, 32'h0);
        if (copies != copies_before + 1) begin
            fail("no table copy at the alignment after hresetn");
        end
        try_writes("aligned after hresetn", 1'b1, 1'b0);

        // hresetn alone: the core keeps running, registers clear, storage stays
        begin
            int resets_before;
            resets_before = clock_control.core_rst_n;
            pulse_pin(hresetn, 250.0);
            repeat (3) @(posedge hclk);
            expect_read(ERROR, 32'h0);
            expect_read(CTRL, 32'h0);
            expect_read(SWAP, 32'h0);
            check_storage("hresetn");
            if (!core_rst_n) begin
                fail("hresetn reset the core");
            end
        end

        // a transfer whose address phase falls in the first or second cycle after hresetn rises
        // is held, not lost; one in the third cycle is served at once
        for (int cycle = 0; cycle < 3; cycle++) begin
            for (int kind = 0; kind < 3; kind++) begin
                logic [7:0] value;
                int index;
                result_t result;
                value = 8'($urandom);
                index = $urandom_range(0, 127);
                @(negedge hclk);
                hresetn = 1'b0;
                #(250.0);
                for (int step = 0; step < 3; step++) begin
                    @(negedge hclk);
                    if (step == 1) begin
                        hresetn = 1'b1;
                    end
                    if (step == cycle) begin
                        case (kind)
                            0: queue_write(12'h200 + 12'(4 * index), {24'd0, value});
                            1: queue_read(12'h200 + 12'(4 * index));
                            default: queue_write(12'(4 * index), 32'h0000_FFFF);
                        endcase
                    end
                end
                run();
                result = next_result();
                if ((result.waits == 0) != (cycle == 2)) begin
                    fail($sformatf("transfer in cycle %0d after hresetn had %0d wait states", cycle + 1, result.waits));
                end
                case (kind)
                    0: begin
                        if (result.error) fail("table write after hresetn refused");
                        table_model[index] = value;
                    end
                    1: begin
                        if (result.error || result.data != {24'd0, table_model[index]}) fail($sformatf("table read after hresetn gave %h", result.data));
                    end
                    default: begin
                        if (!result.error || !result.first_error_low) fail("coefficient write after hresetn not refused");
                    end
                endcase
                check_storage("transfer after hresetn");
            end
        end

        // hresetn while stopped ends the stop and the core restarts
        write_word(CTRL, 32'h1);
        wait_status(0, 1'b1);
        pulse_pin(hresetn, 250.0);
        repeat (3) @(posedge hclk);
        expect_read(STATUS, 32'h0000_0006, 32'hFFFF_FFF6);
        do begin
            read_word(STATUS, data);
        end while (data[0]);
        if (data[1]) begin
            fail("hresetn while stopped: STOP_ACK fell before CORE_RESET");
        end
        wait_status(1, 1'b0);
        wait_status(2, 1'b0);
        expect_restarts(1, "restart after hresetn while stopped");

        check_restarts();

        finish_test();
    end

    function automatic bit swap_done_now();
        return !dut.swap_shown;
    endfunction

endmodule
