`timescale 1ns/1ps
module scan_tb;

    import scan_setup::*;

    localparam realtime PERIOD_NS = 40.0;
    localparam int LONGEST = max_length();
    localparam int SEGMENT = LONGEST + 16;
    localparam int CYCLES = 3 * SEGMENT;

    function automatic int max_length();
        int longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length(chain) > longest) begin
                longest = length(chain);
            end
        end
        return longest;
    endfunction

    // every clock at the shift period, in phase, as a tester gives them
    logic       clk = 1'b0;
    logic [7:0] scan_in = 8'd0;
    logic [7:0] scan_out;

    murnau_csw dut (
        .clk_core     (clk),
        .clk_rx       (clk),
        .clk_tx       (clk),
        .hclk         (clk),
        .clk_pt       (clk),
        .rst_core_n   (1'b1),
        .rst_rx_n     (1'b1),
        .rst_tx_n     (1'b1),
        .hresetn      (1'b1),
        .rst_pt_n     (1'b1),
        .rx_data      (24'd0),
        .rx_beam      (2'd0),
        .rx_valid     (1'b0),
        .rx_frame     (1'b0),
        .tx_data      (),
        .tx_beam      (),
        .tx_valid     (),
        .tx_frame     (),
        .pt_in_data   (72'd0),
        .pt_in_valid  (1'b0),
        .pt_out_data  (),
        .pt_out_valid (),
        .ahb_sel      (1'b0),
        .ahb_addr     (12'd0),
        .ahb_trans    (2'd0),
        .ahb_write    (1'b0),
        .ahb_size     (3'd2),
        .ahb_burst    (3'd0),
        .ahb_prot     (4'd0),
        .ahb_mastlock (1'b0),
        .ahb_ready    (1'b1),
        .ahb_wdata    (32'd0),
        .ahb_rdata    (),
        .ahb_readyout (),
        .ahb_resp     (),
        .test_mode    (1'b1),
        .scan_en      (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    always #(PERIOD_NS / 2) clk = !clk;

    // a flush of ones longer than the longest chain, a pseudo-random segment, then zeros
    bit   pattern [CHAINS][CYCLES];
    logic seen [CHAINS][CYCLES];

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int cycle = 0; cycle < CYCLES; cycle++) begin
                if (cycle < SEGMENT) begin
                    pattern[chain][cycle] = 1'b1;
                end else if (cycle < 2 * SEGMENT) begin
                    pattern[chain][cycle] = 1'($urandom);
                end else begin
                    pattern[chain][cycle] = 1'b0;
                end
            end
        end
    end

    // inputs change on the falling edge and outputs are read just before it
    int mismatches [CHAINS];
    int unknowns [CHAINS];
    int first_bad [CHAINS];

    function automatic int emerges_after(int chain);
        for (int delay = 1; delay <= SEGMENT; delay++) begin
            bit match = 1'b1;
            for (int bit_index = SEGMENT; bit_index < 2 * SEGMENT && match; bit_index++) begin
                if (seen[chain][bit_index + delay - 1] !== (pattern[chain][bit_index] ^ inverts(chain))) begin
                    match = 1'b0;
                end
            end
            if (match) begin
                return delay;
            end
        end
        return -1;
    endfunction

    initial begin
        int failures;
        int delay;
        string detail;

        $display("shifting %0d cycles at %0.1f ns, longest chain %0d", CYCLES, PERIOD_NS, LONGEST);
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern[chain][cycle];
            end
            @(posedge clk);
            #(PERIOD_NS / 2 - 0.1);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][cycle] = scan_out[chain];
            end
            @(negedge clk);
        end

        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            first_bad[chain] = -1;
            for (int cycle = length(chain) - 1; cycle < CYCLES; cycle++) begin
                if ($isunknown(seen[chain][cycle])) begin
                    unknowns[chain]++;
                end else if (seen[chain][cycle] !== (pattern[chain][cycle - length(chain) + 1] ^ inverts(chain))) begin
                    mismatches[chain]++;
                end else begin
                    continue;
                end
                if (first_bad[chain] < 0) begin
                    first_bad[chain] = cycle;
                end
            end
            if (mismatches[chain] + unknowns[chain] == 0) begin
                $display("pass  chain %0d  %0d flops  %0d bits checked", chain, length(chain), CYCLES - length(chain) + 1);
            end else begin
                failures++;
                delay = emerges_after(chain);
                if (delay > 0) begin
                    detail = $sformatf("the pattern emerges after %0d cycles", delay);
                end else begin
                    detail = "the pattern does not emerge";
                end
                $display("FAIL  chain %0d  %0d flops  %0d wrong and %0d unknown of %0d bits, first at cycle %0d, %s",
                         chain, length(chain), mismatches[chain], unknowns[chain], CYCLES - length(chain) + 1,
                         first_bad[chain], detail);
            end
        end

        if (failures == 0) begin
            $display("SCAN PASS: %0d chains shift exactly their length", CHAINS);
        end else begin
            $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
            $error("scan chains broken");
        end
        $finish;
    end

endmodule
