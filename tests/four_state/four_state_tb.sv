`timescale 1ns/1ps
module four_state_tb;

    localparam realtime RESET_NS = 250.0;
    localparam realtime SETTLE_NS = 2000.0;
    localparam realtime WINDOW_NS = 1000.0;
    localparam int SAMPLES = 97;

    logic        clk_core = 1'b0;
    logic        clk_rx = 1'b0;
    logic        clk_tx = 1'b0;
    logic        hclk = 1'b0;
    logic        clk_pt = 1'b0;
    logic        rst_core_n;
    logic        rst_rx_n;
    logic        rst_tx_n;
    logic        hresetn;
    logic        rst_pt_n;

    logic        ahb_sel = 1'b0;
    logic [11:0] ahb_addr = 12'd0;
    logic [1:0]  ahb_trans = 2'd0;

    logic [23:0] tx_data;
    logic [1:0]  tx_beam;
    logic        tx_valid;
    logic        tx_frame;
    logic [71:0] pt_out_data;
    logic        pt_out_valid;
    logic [31:0] ahb_rdata;
    logic        ahb_readyout;
    logic        ahb_resp;
    logic [7:0]  scan_out;

    murnau_csw dut (
        .clk_core     (clk_core),
        .clk_rx       (clk_rx),
        .clk_tx       (clk_tx),
        .hclk         (hclk),
        .clk_pt       (clk_pt),
        .rst_core_n   (rst_core_n),
        .rst_rx_n     (rst_rx_n),
        .rst_tx_n     (rst_tx_n),
        .hresetn      (hresetn),
        .rst_pt_n     (rst_pt_n),
        .rx_data      (24'd0),
        .rx_beam      (2'd0),
        .rx_valid     (1'b0),
        .rx_frame     (1'b0),
        .tx_data      (tx_data),
        .tx_beam      (tx_beam),
        .tx_valid     (tx_valid),
        .tx_frame     (tx_frame),
        .pt_in_data   (72'd0),
        .pt_in_valid  (1'b0),
        .pt_out_data  (pt_out_data),
        .pt_out_valid (pt_out_valid),
        .ahb_sel      (ahb_sel),
        .ahb_addr     (ahb_addr),
        .ahb_trans    (ahb_trans),
        .ahb_write    (1'b0),
        .ahb_size     (3'd2),
        .ahb_burst    (3'd0),
        .ahb_prot     (4'd0),
        .ahb_mastlock (1'b0),
        .ahb_ready    (1'b1),
        .ahb_wdata    (32'd0),
        .ahb_rdata    (ahb_rdata),
        .ahb_readyout (ahb_readyout),
        .ahb_resp     (ahb_resp),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out)
    );

    // clocks at their nominal periods, each from a seeded phase
    initial begin
        #($urandom_range(999) * 0.011111);
        forever begin
            #5.556 clk_core = 1'b1;
            #5.555 clk_core = 1'b0;
        end
    end

    initial begin
        #($urandom_range(999) * 0.050);
        forever #25.0 clk_rx = !clk_rx;
    end

    initial begin
        #($urandom_range(999) * 0.050);
        forever #25.0 clk_tx = !clk_tx;
    end

    initial begin
        #($urandom_range(999) * 0.020);
        forever #10.0 hclk = !hclk;
    end

    initial begin
        #($urandom_range(999) * 0.025);
        forever #12.5 clk_pt = !clk_pt;
    end

    // each reset held for the minimum and released on a falling edge of its own clock
    // The resets start unknown and fall after the start, so that every asynchronous clear sees an
    // edge. A falling edge of a declaration's initial value would not be an event.
    realtime asserted;
    realtime released [5];

    initial begin
        #0.5;
        rst_core_n = 1'b0;
        rst_rx_n = 1'b0;
        rst_tx_n = 1'b0;
        hresetn = 1'b0;
        rst_pt_n = 1'b0;
        asserted = $realtime;
        #RESET_NS;
        fork
            begin
                @(negedge clk_core) rst_core_n = 1'b1;
                released[0] = $realtime;
            end
            begin
                @(negedge clk_rx) rst_rx_n = 1'b1;
                released[1] = $realtime;
            end
            begin
                @(negedge clk_tx) rst_tx_n = 1'b1;
                released[2] = $realtime;
            end
            begin
                @(negedge hclk) hresetn = 1'b1;
                released[3] = $realtime;
            end
            begin
                @(negedge clk_pt) rst_pt_n = 1'b1;
                released[4] = $realtime;
            end
        join
    end

    // outputs and their values at rest
    localparam int OUTPUTS = 10;
    string       name [OUTPUTS] = '{"ahb_readyout ", "ahb_resp     ", "ahb_rdata    ", "tx_valid     ",
                                    "tx_frame     ", "tx_beam      ", "tx_data      ", "pt_out_valid ",
                                    "pt_out_data  ", "scan_out     "};
    logic [71:0] value [OUTPUTS];
    logic [71:0] expected [OUTPUTS] = '{72'd1, 72'd0, 72'd0, 72'd0, 72'd0, 72'd0, 72'd0, 72'd0, 72'd0, 72'd0};
    bit          checked [OUTPUTS] = '{1, 1, 0, 1, 1, 1, 1, 1, 1, 0};
    int          width [OUTPUTS] = '{1, 1, 32, 1, 1, 2, 24, 1, 72, 8};
    int          unknown [OUTPUTS];
    int          wrong [OUTPUTS];
    realtime     first_bad [OUTPUTS];
    logic [71:0] first_value [OUTPUTS];

    // short outputs in binary, so that an unknown bit can be placed
    function automatic string text(input logic [71:0] bits, input int size);
        string result;
        if (size > 8) begin
            return $sformatf("%0h", bits);
        end
        result = "";
        for (int bit_index = size - 1; bit_index >= 0; bit_index--) begin
            result = {result, $sformatf("%b", bits[bit_index])};
        end
        return result;
    endfunction

    always_comb begin
        value[0] = 72'(ahb_readyout);
        value[1] = 72'(ahb_resp);
        value[2] = 72'(ahb_rdata);
        value[3] = 72'(tx_valid);
        value[4] = 72'(tx_frame);
        value[5] = 72'(tx_beam);
        value[6] = 72'(tx_data);
        value[7] = 72'(pt_out_valid);
        value[8] = pt_out_data;
        value[9] = 72'(scan_out);
    end

    // registers with a reset, read once each after the idle window
    localparam int READS = 6;
    string       register_name [READS] = '{"CTRL   ", "SWAP   ", "STATUS ", "ERROR  ", "ID     ", "LEVELS "};
    logic [11:0] register_address [READS] = '{12'h400, 12'h404, 12'h408, 12'h40C, 12'h410, 12'h414};

    task automatic read_register(input logic [11:0] address, output logic [31:0] data, output logic okay);
        @(negedge hclk);
        ahb_sel = 1'b1;
        ahb_addr = address;
        ahb_trans = 2'b10;
        @(negedge hclk);
        ahb_sel = 1'b0;
        ahb_addr = 12'd0;
        ahb_trans = 2'b00;
        data = ahb_rdata;
        okay = ahb_readyout === 1'b1 && ahb_resp === 1'b0;
    endtask

    initial begin
        int failures;
        realtime last;
        logic [31:0] data;
        logic okay;

        #(RESET_NS + 100.0);
        last = 0.0;
        foreach (released[index]) begin
            if (released[index] > last) begin
                last = released[index];
            end
        end
        $display("resets asserted at %0.3f ns, released by %0.3f ns, outputs sampled from %0.3f ns",
                 asserted, last, last + SETTLE_NS);
        #(last + SETTLE_NS - $realtime);

        // idle window
        for (int sample = 0; sample < SAMPLES; sample++) begin
            for (int index = 0; index < OUTPUTS; index++) begin
                if ($isunknown(value[index]) || (checked[index] && value[index] !== expected[index])) begin
                    if (unknown[index] + wrong[index] == 0) begin
                        first_bad[index] = $realtime;
                        first_value[index] = value[index];
                    end
                    if ($isunknown(value[index])) begin
                        unknown[index]++;
                    end else begin
                        wrong[index]++;
                    end
                end
            end
            #(WINDOW_NS / SAMPLES);
        end

        failures = 0;
        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown[index] > 0) begin
                failures++;
                $display("FAIL  %s unknown in %0d of %0d samples, first at %0.3f ns: %s",
                         name[index], unknown[index], SAMPLES, first_bad[index], text(first_value[index], width[index]));
            end else if (wrong[index] > 0) begin
                failures++;
                $display("FAIL  %s away from its rest value %0h in %0d of %0d samples, first at %0.3f ns: %s",
                         name[index], expected[index], wrong[index], SAMPLES, first_bad[index], text(first_value[index], width[index]));
            end else begin
                $display("ok    %s %s", name[index], text(value[index], width[index]));
            end
        end

        // register reads
        for (int index = 0; index < READS; index++) begin
            read_register(register_address[index], data, okay);
            if ($isunknown(data)) begin
                failures++;
                $display("FAIL  read %s unknown: %h", register_name[index], data);
            end else if (!okay) begin
                failures++;
                $display("FAIL  read %s response readyout %b resp %b", register_name[index], ahb_readyout, ahb_resp);
            end else if (register_address[index] == 12'h410 && data !== 32'h4353_5730) begin
                failures++;
                $display("FAIL  read %s %h, not 43535730", register_name[index], data);
            end else begin
                $display("ok    read %s %h", register_name[index], data);
            end
        end

        if (failures == 0) begin
            $display("FOUR-STATE PASS: %0d outputs and %0d register reads known after reset", OUTPUTS, READS);
        end else begin
            $display("FOUR-STATE FAIL: %0d outputs or register reads unknown or wrong after reset", failures);
            $error("outputs unknown after reset");
        end
        $finish;
    end

endmodule
