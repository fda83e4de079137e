kind = "block"
kit = "sky130hd"

# planned size about 38,000 cells, set at twice that because synthesis settings alone move the count by half
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

[timing]
max_delay_ns = 10.0

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.334]

[[timing.clock]]
name = "clk_rx"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "clk_tx"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_pt"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# west samples, timed at the pins of the forwarded clock
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [1.0, 22.5]
against = "pin"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# west pass-through
[[timing.port]]
name = "pt_in_*"
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# east samples, timed at the DAC interface clock pin
[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 20.0]
against = "pin"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# east pass-through
[[timing.port]]
name = "pt_out_*"
modes = ["func"]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# north AHB-Lite
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# every other port, clocks included
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# four beams at 5 MS/s each, from the workload run
[[goal]]
figure = "bench_sustained_msps"
min = 19.98

# outline fixed at RTL freeze: 45% starting utilization at 1.5:1 gives a die of 2142 x 1434 um
[[goal]]
figure = "die_area_um2"
max = 3071628

# five core stop, reset and restart commands under sustained traffic
[[goal]]
figure = "bench_max_core_restarts"
min = 5

# output bit-exact with the reference model within seven frames of each restart
[[goal]]
figure = "bench_max_restart_us"
max = 90.0

# no pass-through word lost, added or changed, and no AHB transfer left without its response
[[goal]]
figure = "bench_max_pt_errors"
max = 0

[[goal]]
figure = "bench_max_ahb_missed"
max = 0
