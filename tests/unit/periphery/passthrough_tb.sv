`timescale 1ns / 1ps

module passthrough_tb;

    `include "periphery_bench.svh"

    localparam realtime PT_PERIOD = 25.0;

    logic        clk_pt = 1'b0;
    logic        rst_pt_n = 1'b0;
    logic [71:0] pt_in_data = 72'd0;
    logic        pt_in_valid = 1'b0;
    logic [71:0] pt_out_data;
    logic        pt_out_valid;

    logic [72:0] history [2];
    int          filled = 0;
    int          checked = 0;

    passthrough dut (
        .clk_pt       (clk_pt),
        .rst_pt_n     (rst_pt_n),
        .test_mode    (1'b0),
        .pt_in_data   (pt_in_data),
        .pt_in_valid  (pt_in_valid),
        .pt_out_data  (pt_out_data),
        .pt_out_valid (pt_out_valid)
    );

    initial begin
        #(real'($urandom_range(0, 25000)) / 1000.0);
        forever #(PT_PERIOD / 2.0) clk_pt = !clk_pt;
    end

    // outputs equal the inputs two cycles earlier, and zero until two words have passed after reset
    always @(posedge clk_pt) begin
        if (!dut.rst_n) begin
            filled = 0;
        end else begin
            if (filled == 2) begin
                if ({pt_out_valid, pt_out_data} !== history[1]) begin
                    fail($sformatf("output %h, expected %h", {pt_out_valid, pt_out_data}, history[1]));
                end
                checked++;
            end else if ({pt_out_valid, pt_out_data} !== 73'd0) begin
                fail("output not zero after reset");
            end
            history[1] = history[0];
            history[0] = {pt_in_valid, pt_in_data};
            if (filled < 2) begin
                filled++;
            end
        end
        pt_in_data <= {$urandom, $urandom, 8'($urandom)};
        pt_in_valid <= 1'($urandom);
    end

    always @(negedge rst_pt_n) begin
        #0.1;
        if ({pt_out_valid, pt_out_data} !== 73'd0) begin
            fail("rst_pt_n did not clear the outputs");
        end
    end

    initial begin
        #(250.0);
        rst_pt_n = 1'b1;
        repeat (20) begin
            #(real'($urandom_range(100, 5000)));
            pulse_pin(rst_pt_n, 250.0);
        end
        #(1000.0);
        $display("%0d words checked", checked);
        finish_test();
    end

endmodule
