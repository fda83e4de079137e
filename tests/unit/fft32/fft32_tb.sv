module fft32_tb;

    localparam int TAG_WIDTH = 8;
    localparam int MAX_CYCLES = 1 << 21;
    localparam int MAX_WORDS = 1 << 19;
    localparam int MAX_TRANSFORMS = MAX_WORDS / 32;
    localparam int REPORT_LIMIT = 20;

    logic                 clk;
    logic                 rst_n;
    logic                 in_valid;
    logic [4:0]           in_index;
    logic                 in_inverse;
    logic [TAG_WIDTH-1:0] in_tag;
    logic signed [15:0]   in_real;
    logic signed [15:0]   in_imag;
    logic                 out_valid;
    logic                 out_gate;
    logic [4:0]           out_index;
    logic                 out_inverse;
    logic [TAG_WIDTH-1:0] out_tag;
    logic signed [15:0]   out_real;
    logic signed [15:0]   out_imag;

    fft32 #(.TAG_WIDTH(TAG_WIDTH)) dut (.*);

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    // stimulus: rst_n, valid, index, inverse, tag, real, imag
    logic [47:0]  stimulus [MAX_CYCLES];
    // expected: cycle of the input word with index 0 plus position, transform, index, inverse, tag, real, imag
    logic [127:0] expected [MAX_WORDS];
    logic         transform_failed [MAX_TRANSFORMS];
    int           transform_words [MAX_TRANSFORMS];

    string stimulus_file;
    string expected_file;
    int    cycles;
    int    words;
    int    transforms;
    int    next;
    int    reports;
    int    unexpected;
    int    passed;
    int    failed;

    function automatic void report(string message);
        if (reports < REPORT_LIMIT) begin
            $display("fft32_tb: %s", message);
        end
        reports++;
    endfunction

    task automatic check_output(input int cycle);
        logic [95:0] word;
        logic [63:0] seen;
        int due;
        int transform;
        // a word whose cycle has passed was never seen
        while (next < words && int'(expected[next][127:96]) + dut.LATENCY < cycle) begin
            transform = int'(expected[next][95:64]);
            report($sformatf("cycle %0d: transform %0d lost its word with index %0d", cycle, transform,
                             expected[next][52:48]));
            transform_failed[transform] = 1'b1;
            next++;
        end
        due = next < words ? int'(expected[next][127:96]) + dut.LATENCY : -1;
        seen = {11'd0, out_index, 7'd0, out_inverse, out_tag, out_real, out_imag};
        if (due == cycle) begin
            word = expected[next][95:0];
            transform = int'(word[95:64]);
            transform_words[transform]++;
            if (!out_valid) begin
                report($sformatf("cycle %0d: no output, transform %0d index %0d due", cycle, transform, word[52:48]));
                transform_failed[transform] = 1'b1;
            end else if (seen != word[63:0]) begin
                report($sformatf("cycle %0d: transform %0d got index %0d inverse %0d tag %0d (%0d, %0d), expected index %0d inverse %0d tag %0d (%0d, %0d)",
                                 cycle, transform, out_index, out_inverse, out_tag, out_real, out_imag,
                                 word[52:48], word[40], word[39:32], signed'(word[31:16]), signed'(word[15:0])));
                transform_failed[transform] = 1'b1;
            end
            next++;
        end else if (out_valid) begin
            report($sformatf("cycle %0d: unexpected output index %0d tag %0d", cycle, out_index, out_tag));
            unexpected++;
        end
        if (out_gate !== out_valid) begin
            report($sformatf("cycle %0d: out_gate %b differs from out_valid %b", cycle, out_gate, out_valid));
            unexpected++;
        end
    endtask

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)
            || !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("words=%d", words)
            || !$value$plusargs("transforms=%d", transforms)) begin
            $fatal(1, "fft32_tb: needs +stimulus, +expected, +cycles, +words and +transforms");
        end
        if (cycles > MAX_CYCLES || words > MAX_WORDS || transforms * 32 != words) begin
            $fatal(1, "fft32_tb: %0d cycles, %0d words and %0d transforms do not fit", cycles, words, transforms);
        end
        $readmemh(stimulus_file, stimulus, 0, cycles - 1);
        $readmemh(expected_file, expected, 0, words - 1);
        $display("fft32_tb: LATENCY %0d, %0d cycles, %0d transforms", dut.LATENCY, cycles, transforms);

        {rst_n, in_valid, in_index, in_inverse, in_tag, in_real, in_imag} = '0;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            check_output(cycle);
            {rst_n, in_valid, in_index, in_inverse, in_tag, in_real, in_imag} = stimulus[cycle];
        end
        for (int cycle = cycles; cycle < cycles + dut.LATENCY + 64; cycle++) begin
            @(negedge clk);
            check_output(cycle);
            in_valid = 1'b0;
        end

        for (int transform = 0; transform < transforms; transform++) begin
            if (transform_failed[transform] || transform_words[transform] != 32) begin
                failed++;
            end else begin
                passed++;
            end
        end
        if (next != words) begin
            $display("fft32_tb: %0d expected words were never checked", words - next);
        end
        if (unexpected != 0) begin
            $display("fft32_tb: %0d output words matched no transform", unexpected);
        end
        $display("fft32: %0d passed, %0d failed", passed, failed + unexpected);
        if (failed != 0 || unexpected != 0 || next != words || passed != transforms) begin
            $fatal(1, "fft32_tb: FAILED");
        end
        $finish;
    end

endmodule
