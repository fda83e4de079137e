module rx_port (
    input  logic        clk_rx,
    input  logic        rst_rx_n,
    input  logic        test_mode,
    input  logic [23:0] rx_data,
    input  logic [1:0]  rx_beam,
    input  logic        rx_valid,
    input  logic        rx_frame,
    // the internal reset is also read as data by the clock-gate copy of write_valid
    /* verilator lint_off SYNCASYNCNET */
    output logic        rx_rst_n,
    output logic        write_valid,
    output logic        write_gate,
    output logic [26:0] write_word
);

    reset_sync reset_synchronizer (
        .clk        (clk_rx),
        .rst_n      (rst_rx_n),
        .test_mode  (test_mode),
        .test_rst_n (rst_rx_n),
        .rst_n_out  (rx_rst_n)
    );

    // input registers
    always_ff @(posedge clk_rx or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= rx_valid;
        end
    end

    // write_valid without reset, for the clock gates of the receive FIFO. It takes the reset as
    // data, so that no word is stored while the core may still read the slots that the reset
    // has given up.
    always_ff @(posedge clk_rx) begin
        write_gate <= rx_valid && rx_rst_n;
        write_word <= {rx_frame, rx_beam, rx_data};
    end

endmodule
