include = "signoff/murnau_csw.limits.toml"
design = "design.json"
patience = 2

# the layout judged; -D layout=.../3_place gives the placed design to the checks that need no routing
[vars]
layout = "build/flow/orfs/results/sky130hd/murnau_csw/base/6_final"

[files]
synth = "build/flow/synth/murnau_csw.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["flow/murnau_csw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/murnau_csw_shift.sdc"]

# run-time copies: antenna gate areas on the inputs, supply rails opened to the macro edge
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# scan ports, timed on their chains' clocks; in func mode only scan_out carries a path
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# shift keeps the functional ports' budgets at 40 ns, all at the mean clock arrival
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [1.0, 22.5]

[[timing.port]]
name = "pt_in_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "pt_out_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["*.ram/addr0*", "*.ram/addr1*", "*.ram/wmask0*"]
reason = "the macros' 0.04 ns transition limit on address and mask pins is below what any sky130hd cell gives; these pins are held to the SDC's design limit, with their registers placed beside them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped for its scan twin after the floorplan and the chains are stitched after the first global placement"

# crossings of the specification's crossing table, as the netlist names their registers
[[crossing]]
scheme = "synchroniser"
from = ["ahb_regs.stop", "ahb_regs.swap_request", "commutator.aligned", "commutator.hold_high_gray", "core_clock_ctrl.stopped", "frame_switch.ack_level", "rx_fifo.read_gray", "rx_fifo.rx_high_gray", "rx_fifo.write_gray", "tx_fifo.read_gray", "tx_fifo.tx_high_gray", "tx_fifo.write_gray", "tx_port.tx_low_gray", "*_event.level", "*_event.level_sync.q"]
reason = "FIFO Gray pointers, Gray-coded levels, the stop and swap requests and their acknowledges, the status bits and the error-event handshakes, each into its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["ahb_regs.soft_reset", "core_clock_ctrl.core_reset_synchronizer.released", "rx_port.reset_synchronizer.released", "tx_port.reset_synchronizer.released"]
reason = "the software reset and each domain's released reset, which clear the core reset synchronizers and reach the far FIFO sides through synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx_n", "rst_tx_n", "rst_pt_n"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through their own domains' synchronizers"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["ahb_regs.held", "ahb_regs.ahb_readyout"]
reason = "these two registers take hresetn itself, so that a transfer started in the two cycles after its release waits; an AHB-Lite system releases HRESETn on a rising edge of HCLK"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "the AHB reset pin, released through the hclk reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["rx_fifo.storage", "tx_fifo.storage"]
reason = "FIFO words, read only from slots that the synchronized Gray write pointer shows written"

[[crossing]]
scheme = "qualified"
from = ["ahb_regs.shadow_table"]
reason = "the shadow table, copied into the active table in one cycle once the swap request has crossed"

[[crossing]]
scheme = "static"
from = ["ahb_regs.coef"]
reason = "coefficients, which AHB writes only while the core is stopped or in reset"

