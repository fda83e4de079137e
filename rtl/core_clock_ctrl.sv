module core_clock_ctrl (
    input  logic clk_core,
    input  logic rst_core_n,
    input  logic rx_rst_n,
    input  logic test_mode,
    input  logic scan_en,

    input  logic hclk,
    input  logic hresetn,
    input  logic stop,
    input  logic soft_reset,

    output logic clk_core_gated,
    output logic core_rst_n,
    output logic stop_ack,
    output logic core_reset
);

    localparam int HOLD_CYCLES = 32;
    localparam int ACK_CYCLES = 48;

    logic       stop_reset_request_n;
    logic       stop_rst_n;
    logic       restart_request_n;
    logic       restart_rst_n;
    logic       core_request_n;
    logic       stop_request;
    logic       stop_hold;
    logic       gate_enable;
    logic       stopped;
    logic [5:0] restart_count;
    logic       restart_done;
    logic       hold_released;
    logic       core_in_reset;

    // free-running clock resets
    // In test_mode every reset comes from rst_core_n alone, so no scan flop drives one.
    // The stop sequence is reset only while rst_core_n and hresetn are both low. A core reset from
    // any one source leaves a stop and its acknowledge standing, and hresetn alone ends a stop
    // through its request, so STOP_ACK still falls 48 cycles after the hold ends.
    assign stop_reset_request_n = test_mode ? rst_core_n : rst_core_n || hresetn;
    assign restart_request_n = test_mode ? rst_core_n : rst_core_n && !soft_reset && rx_rst_n;

    reset_sync stop_reset_synchronizer (
        .clk        (clk_core),
        .rst_n      (stop_reset_request_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_core_n),
        .rst_n_out  (stop_rst_n)
    );

    reset_sync restart_reset_synchronizer (
        .clk        (clk_core),
        .rst_n      (restart_request_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_core_n),
        .rst_n_out  (restart_rst_n)
    );

    // stop sequence
    // Hold the core reset, then close the gate, then acknowledge. On release the gate opens first
    // and the hold ends after it.
    sync_cell stop_sync (
        .clk   (clk_core),
        .rst_n (stop_rst_n),
        .d     (stop),
        .q     (stop_request)
    );

    always_ff @(posedge clk_core or negedge stop_rst_n) begin
        if (!stop_rst_n) begin
            stop_hold <= 1'b0;
            gate_enable <= 1'b1;
            stopped <= 1'b0;
        end else begin
            if (stop_request) begin
                stop_hold <= 1'b1;
            end else if (gate_enable) begin
                stop_hold <= 1'b0;
            end

            if (stop_request && !hold_released) begin
                gate_enable <= 1'b0;
            end else if (!stop_request) begin
                gate_enable <= 1'b1;
            end

            if (stop_request && !gate_enable) begin
                stopped <= 1'b1;
            end else if (!stop_request && restart_done) begin
                stopped <= 1'b0;
            end
        end
    end

    // reset hold
    // Every core reset lasts at least HOLD_CYCLES free cycles after its last source ends, so that
    // the receive and transmit sides see it through their synchronizers whatever its source.
    // A stop is acknowledged until the count reaches ACK_CYCLES, by which time the released core
    // reset has reached hclk, so STOP_ACK never falls before STATUS.CORE_RESET does.
    assign restart_done = restart_count == 6'(ACK_CYCLES);

    always_ff @(posedge clk_core or negedge restart_rst_n) begin
        if (!restart_rst_n) begin
            restart_count <= 6'd0;
            hold_released <= 1'b0;
        end else begin
            if (stop_hold) begin
                restart_count <= 6'd0;
            end else if (!restart_done) begin
                restart_count <= restart_count + 6'd1;
            end
            hold_released <= !stop_hold && restart_count >= 6'(HOLD_CYCLES);
        end
    end

    // gated core clock and its reset
    clock_gate root_gate (
        .clk         (clk_core),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_core_gated)
    );

    assign core_request_n = test_mode ? rst_core_n : rst_core_n && !soft_reset && rx_rst_n && hold_released;

    reset_sync core_reset_synchronizer (
        .clk        (clk_core_gated),
        .rst_n      (core_request_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_core_n),
        .rst_n_out  (core_rst_n)
    );

    // status for hclk
    // Neither takes hresetn, so both are valid in the first cycle after it.
    assign core_in_reset = !core_rst_n;

    sync_cell stop_ack_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (stopped),
        .q     (stop_ack)
    );

    sync_cell core_reset_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (core_in_reset),
        .q     (core_reset)
    );

endmodule
