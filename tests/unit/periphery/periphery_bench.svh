// included in the body of each periphery testbench

`define time_limit(length) \
    initial begin \
        #(length); \
        $display("FAIL: time-out"); \
        $finish; \
    end

// a free-running clock from a seeded phase
`define random_phase_clock(signal, period) \
    initial begin \
        #(random_time(0.0, period)); \
        forever #((period) / 2.0) signal = !signal; \
    end

// a reset wrapper in functional mode, from a pin
`define pin_reset(instance, clock, pin_n, reset_n) \
    reset_sync instance ( \
        .clk        (clock), \
        .rst_n      (pin_n), \
        .test_mode  (1'b0), \
        .test_rst_n (1'b1), \
        .rst_n_out  (reset_n) \
    )

int errors = 0;
int shown_errors = 20;

function automatic realtime random_time(realtime low, realtime high);
    return low + (high - low) * real'($urandom_range(0, 1000000)) / 1000000.0;
endfunction

function automatic int gray_to_int(logic [4:0] gray);
    int value;
    value = 0;
    for (int bit_index = 4; bit_index >= 0; bit_index--) begin
        value = value | ((((value >> (bit_index + 1)) & 1) ^ gray[bit_index]) << bit_index);
    end
    return value;
endfunction

// every error counts, the first ones are shown
task automatic fail(string message);
    errors++;
    if (errors <= shown_errors) begin
        $display("ERROR at %0.1f ns: %s", $realtime, message);
    end
endtask

task automatic finish_test();
    if (errors == 0) begin
        $display("PASS");
    end else begin
        $display("FAIL: %0d errors", errors);
    end
    $finish;
endtask

task automatic pulse_pin(ref logic pin_n, input realtime length);
    pin_n = 1'b0;
    #(length);
    pin_n = 1'b1;
endtask

// resets that the checks across two clocks look back on
realtime reset_start[$];
realtime reset_end[$];
realtime far_margin;

// long enough for both sides to see it
function automatic realtime reset_length(realtime shortest, realtime own_period, realtime other_period);
    return shortest > 4.0 * other_period + 2.0 * own_period ? shortest : 4.0 * other_period + 2.0 * own_period;
endfunction

task automatic recorded_reset(ref logic pin_n, input realtime length);
    reset_start.push_back($realtime);
    pulse_pin(pin_n, length);
    reset_end.push_back($realtime);
endtask

function automatic bit any_reset_between(realtime from, realtime till);
    for (int index = 0; index < reset_start.size(); index++) begin
        realtime finish;
        finish = index < reset_end.size() ? reset_end[index] + far_margin : $realtime + 1.0;
        if (reset_start[index] <= till && finish >= from) begin
            return 1'b1;
        end
    end
    return 1'b0;
endfunction
