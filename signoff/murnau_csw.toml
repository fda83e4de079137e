include = "signoff/murnau_csw.limits.toml"
design = "design.json"
patience = 2

# the layout judged; -D layout=.../3_place gives the placed design to the checks that need no routing
[vars]
layout = "build/flow/orfs/results/sky130hd/murnau_csw/eco/6_final"

[files]
synth = "build/flow/synth/murnau_csw.v"
def = "$layout.def"
gds = "$layout.gds"


# Feed points of the IR check where the chip's met5 straps, taken to run east to west every 180 um
# from 90 um up, cross the block's met4 straps. flow/power_sources.py writes them from the
# floorplan's DEF; the 4 mW of each macro stand in the specification's limits.
[power]
sources.VDD = [
    ["met4", 28.690, 90.0], ["met4", 28.690, 270.0], ["met4", 28.690, 450.0], ["met4", 28.690, 630.0],
    ["met4", 28.690, 810.0], ["met4", 28.690, 990.0], ["met4", 28.690, 1170.0], ["met4", 28.690, 1350.0],
    ["met4", 82.970, 90.0], ["met4", 82.970, 270.0], ["met4", 82.970, 450.0], ["met4", 82.970, 630.0],
    ["met4", 82.970, 810.0], ["met4", 82.970, 990.0], ["met4", 82.970, 1170.0], ["met4", 82.970, 1350.0],
    ["met4", 125.280, 630.0], ["met4", 125.280, 810.0], ["met4", 126.150, 90.0], ["met4", 126.150, 270.0],
    ["met4", 126.150, 450.0], ["met4", 126.150, 990.0], ["met4", 126.150, 1170.0], ["met4", 126.150, 1350.0],
    ["met4", 137.250, 630.0], ["met4", 137.250, 810.0], ["met4", 191.530, 630.0], ["met4", 191.530, 810.0],
    ["met4", 245.810, 630.0], ["met4", 245.810, 810.0], ["met4", 300.090, 630.0], ["met4", 300.090, 810.0],
    ["met4", 354.370, 630.0], ["met4", 354.370, 810.0], ["met4", 408.650, 630.0], ["met4", 408.650, 810.0],
    ["met4", 462.930, 630.0], ["met4", 462.930, 810.0], ["met4", 517.210, 630.0], ["met4", 517.210, 810.0],
    ["met4", 571.490, 630.0], ["met4", 571.490, 810.0], ["met4", 593.800, 630.0], ["met4", 593.800, 810.0],
    ["met4", 594.670, 90.0], ["met4", 594.670, 270.0], ["met4", 594.670, 450.0], ["met4", 594.670, 990.0],
    ["met4", 594.670, 1170.0], ["met4", 594.670, 1350.0], ["met4", 625.770, 90.0], ["met4", 625.770, 270.0],
    ["met4", 625.770, 450.0], ["met4", 625.770, 630.0], ["met4", 625.770, 810.0], ["met4", 625.770, 990.0],
    ["met4", 625.770, 1170.0], ["met4", 625.770, 1350.0], ["met4", 665.320, 630.0], ["met4", 665.320, 810.0],
    ["met4", 666.190, 90.0], ["met4", 666.190, 270.0], ["met4", 666.190, 450.0], ["met4", 666.190, 990.0],
    ["met4", 666.190, 1170.0], ["met4", 666.190, 1350.0], ["met4", 680.050, 630.0], ["met4", 680.050, 810.0],
    ["met4", 734.330, 630.0], ["met4", 734.330, 810.0], ["met4", 788.610, 630.0], ["met4", 788.610, 810.0],
    ["met4", 842.890, 630.0], ["met4", 842.890, 810.0], ["met4", 897.170, 630.0], ["met4", 897.170, 810.0],
    ["met4", 951.450, 630.0], ["met4", 951.450, 810.0], ["met4", 1005.730, 630.0], ["met4", 1005.730, 810.0],
    ["met4", 1060.010, 630.0], ["met4", 1060.010, 810.0], ["met4", 1114.290, 630.0], ["met4", 1114.290, 810.0],
    ["met4", 1168.570, 630.0], ["met4", 1168.570, 810.0], ["met4", 1222.850, 630.0], ["met4", 1222.850, 810.0],
    ["met4", 1277.130, 630.0], ["met4", 1277.130, 810.0], ["met4", 1331.410, 630.0], ["met4", 1331.410, 810.0],
    ["met4", 1337.160, 630.0], ["met4", 1337.160, 810.0], ["met4", 1338.030, 90.0], ["met4", 1338.030, 270.0],
    ["met4", 1338.030, 450.0], ["met4", 1338.030, 990.0], ["met4", 1338.030, 1170.0], ["met4", 1338.030, 1350.0],
    ["met4", 1385.690, 90.0], ["met4", 1385.690, 270.0], ["met4", 1385.690, 450.0], ["met4", 1385.690, 630.0],
    ["met4", 1385.690, 810.0], ["met4", 1385.690, 990.0], ["met4", 1385.690, 1170.0], ["met4", 1385.690, 1350.0],
    ["met4", 1428.460, 630.0], ["met4", 1428.460, 810.0], ["met4", 1429.330, 90.0], ["met4", 1429.330, 270.0],
    ["met4", 1429.330, 450.0], ["met4", 1429.330, 990.0], ["met4", 1429.330, 1170.0], ["met4", 1429.330, 1350.0],
    ["met4", 1439.970, 630.0], ["met4", 1439.970, 810.0], ["met4", 1494.250, 630.0], ["met4", 1494.250, 810.0],
    ["met4", 1548.530, 630.0], ["met4", 1548.530, 810.0], ["met4", 1602.810, 630.0], ["met4", 1602.810, 810.0],
    ["met4", 1657.090, 630.0], ["met4", 1657.090, 810.0], ["met4", 1711.370, 630.0], ["met4", 1711.370, 810.0],
    ["met4", 1765.650, 630.0], ["met4", 1765.650, 810.0], ["met4", 1819.930, 630.0], ["met4", 1819.930, 810.0],
    ["met4", 1874.210, 630.0], ["met4", 1874.210, 810.0], ["met4", 1896.980, 630.0], ["met4", 1896.980, 810.0],
    ["met4", 1897.850, 90.0], ["met4", 1897.850, 270.0], ["met4", 1897.850, 450.0], ["met4", 1897.850, 990.0],
    ["met4", 1897.850, 1170.0], ["met4", 1897.850, 1350.0], ["met4", 1928.490, 90.0], ["met4", 1928.490, 270.0],
    ["met4", 1928.490, 450.0], ["met4", 1928.490, 630.0], ["met4", 1928.490, 810.0], ["met4", 1928.490, 990.0],
    ["met4", 1928.490, 1170.0], ["met4", 1928.490, 1350.0], ["met4", 1982.770, 90.0], ["met4", 1982.770, 270.0],
    ["met4", 1982.770, 450.0], ["met4", 1982.770, 630.0], ["met4", 1982.770, 810.0], ["met4", 1982.770, 990.0],
    ["met4", 1982.770, 1170.0], ["met4", 1982.770, 1350.0], ["met4", 2037.050, 90.0], ["met4", 2037.050, 270.0],
    ["met4", 2037.050, 450.0], ["met4", 2037.050, 630.0], ["met4", 2037.050, 810.0], ["met4", 2037.050, 990.0],
    ["met4", 2037.050, 1170.0], ["met4", 2037.050, 1350.0], ["met4", 2091.330, 90.0], ["met4", 2091.330, 270.0],
    ["met4", 2091.330, 450.0], ["met4", 2091.330, 630.0], ["met4", 2091.330, 810.0], ["met4", 2091.330, 990.0],
    ["met4", 2091.330, 1170.0], ["met4", 2091.330, 1350.0],
]
sources.VSS = [
    ["met4", 23.690, 90.0], ["met4", 23.690, 270.0], ["met4", 23.690, 450.0], ["met4", 23.690, 630.0],
    ["met4", 23.690, 810.0], ["met4", 23.690, 990.0], ["met4", 23.690, 1170.0], ["met4", 23.690, 1350.0],
    ["met4", 77.970, 90.0], ["met4", 77.970, 270.0], ["met4", 77.970, 450.0], ["met4", 77.970, 630.0],
    ["met4", 77.970, 810.0], ["met4", 77.970, 990.0], ["met4", 77.970, 1170.0], ["met4", 77.970, 1350.0],
    ["met4", 121.880, 630.0], ["met4", 121.880, 810.0], ["met4", 122.750, 90.0], ["met4", 122.750, 270.0],
    ["met4", 122.750, 450.0], ["met4", 122.750, 990.0], ["met4", 122.750, 1170.0], ["met4", 122.750, 1350.0],
    ["met4", 132.250, 630.0], ["met4", 132.250, 810.0], ["met4", 186.530, 630.0], ["met4", 186.530, 810.0],
    ["met4", 240.810, 630.0], ["met4", 240.810, 810.0], ["met4", 295.090, 630.0], ["met4", 295.090, 810.0],
    ["met4", 349.370, 630.0], ["met4", 349.370, 810.0], ["met4", 403.650, 630.0], ["met4", 403.650, 810.0],
    ["met4", 457.930, 630.0], ["met4", 457.930, 810.0], ["met4", 512.210, 630.0], ["met4", 512.210, 810.0],
    ["met4", 566.490, 630.0], ["met4", 566.490, 810.0], ["met4", 597.200, 630.0], ["met4", 597.200, 810.0],
    ["met4", 598.070, 90.0], ["met4", 598.070, 270.0], ["met4", 598.070, 450.0], ["met4", 598.070, 990.0],
    ["met4", 598.070, 1170.0], ["met4", 598.070, 1350.0], ["met4", 620.770, 90.0], ["met4", 620.770, 270.0],
    ["met4", 620.770, 450.0], ["met4", 620.770, 630.0], ["met4", 620.770, 810.0], ["met4", 620.770, 990.0],
    ["met4", 620.770, 1170.0], ["met4", 620.770, 1350.0], ["met4", 661.920, 630.0], ["met4", 661.920, 810.0],
    ["met4", 662.790, 90.0], ["met4", 662.790, 270.0], ["met4", 662.790, 450.0], ["met4", 662.790, 990.0],
    ["met4", 662.790, 1170.0], ["met4", 662.790, 1350.0], ["met4", 675.050, 630.0], ["met4", 675.050, 810.0],
    ["met4", 729.330, 630.0], ["met4", 729.330, 810.0], ["met4", 783.610, 630.0], ["met4", 783.610, 810.0],
    ["met4", 837.890, 630.0], ["met4", 837.890, 810.0], ["met4", 892.170, 630.0], ["met4", 892.170, 810.0],
    ["met4", 946.450, 630.0], ["met4", 946.450, 810.0], ["met4", 1000.730, 630.0], ["met4", 1000.730, 810.0],
    ["met4", 1055.010, 630.0], ["met4", 1055.010, 810.0], ["met4", 1109.290, 630.0], ["met4", 1109.290, 810.0],
    ["met4", 1163.570, 630.0], ["met4", 1163.570, 810.0], ["met4", 1217.850, 630.0], ["met4", 1217.850, 810.0],
    ["met4", 1272.130, 630.0], ["met4", 1272.130, 810.0], ["met4", 1326.410, 630.0], ["met4", 1326.410, 810.0],
    ["met4", 1340.560, 630.0], ["met4", 1340.560, 810.0], ["met4", 1341.430, 90.0], ["met4", 1341.430, 270.0],
    ["met4", 1341.430, 450.0], ["met4", 1341.430, 990.0], ["met4", 1341.430, 1170.0], ["met4", 1341.430, 1350.0],
    ["met4", 1380.690, 90.0], ["met4", 1380.690, 270.0], ["met4", 1380.690, 450.0], ["met4", 1380.690, 630.0],
    ["met4", 1380.690, 810.0], ["met4", 1380.690, 990.0], ["met4", 1380.690, 1170.0], ["met4", 1380.690, 1350.0],
    ["met4", 1425.060, 630.0], ["met4", 1425.060, 810.0], ["met4", 1425.930, 90.0], ["met4", 1425.930, 270.0],
    ["met4", 1425.930, 450.0], ["met4", 1425.930, 990.0], ["met4", 1425.930, 1170.0], ["met4", 1425.930, 1350.0],
    ["met4", 1434.970, 630.0], ["met4", 1434.970, 810.0], ["met4", 1489.250, 630.0], ["met4", 1489.250, 810.0],
    ["met4", 1543.530, 630.0], ["met4", 1543.530, 810.0], ["met4", 1597.810, 630.0], ["met4", 1597.810, 810.0],
    ["met4", 1652.090, 630.0], ["met4", 1652.090, 810.0], ["met4", 1706.370, 630.0], ["met4", 1706.370, 810.0],
    ["met4", 1760.650, 630.0], ["met4", 1760.650, 810.0], ["met4", 1814.930, 630.0], ["met4", 1814.930, 810.0],
    ["met4", 1869.210, 630.0], ["met4", 1869.210, 810.0], ["met4", 1900.380, 630.0], ["met4", 1900.380, 810.0],
    ["met4", 1901.250, 90.0], ["met4", 1901.250, 270.0], ["met4", 1901.250, 450.0], ["met4", 1901.250, 990.0],
    ["met4", 1901.250, 1170.0], ["met4", 1901.250, 1350.0], ["met4", 1923.490, 90.0], ["met4", 1923.490, 270.0],
    ["met4", 1923.490, 450.0], ["met4", 1923.490, 630.0], ["met4", 1923.490, 810.0], ["met4", 1923.490, 990.0],
    ["met4", 1923.490, 1170.0], ["met4", 1923.490, 1350.0], ["met4", 1977.770, 90.0], ["met4", 1977.770, 270.0],
    ["met4", 1977.770, 450.0], ["met4", 1977.770, 630.0], ["met4", 1977.770, 810.0], ["met4", 1977.770, 990.0],
    ["met4", 1977.770, 1170.0], ["met4", 1977.770, 1350.0], ["met4", 2032.050, 90.0], ["met4", 2032.050, 270.0],
    ["met4", 2032.050, 450.0], ["met4", 2032.050, 630.0], ["met4", 2032.050, 810.0], ["met4", 2032.050, 990.0],
    ["met4", 2032.050, 1170.0], ["met4", 2032.050, 1350.0], ["met4", 2086.330, 90.0], ["met4", 2086.330, 270.0],
    ["met4", 2086.330, 450.0], ["met4", 2086.330, 630.0], ["met4", 2086.330, 810.0], ["met4", 2086.330, 990.0],
    ["met4", 2086.330, 1170.0], ["met4", 2086.330, 1350.0],
]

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

# AHB-Lite inputs that the slave ignores, as the interface description's AHB-Lite slave section
# gives: every access is a word access, only HTRANS[1] starts a transfer, and writable fields
# lie in bits 15:0
[[allow]]
what = "unread_input"
names = ["ahb_size", "ahb_burst", "ahb_prot", "ahb_mastlock", "ahb_addr[0]", "ahb_addr[1]", "ahb_trans[0]", "ahb_wdata[16]", "ahb_wdata[17]", "ahb_wdata[18]", "ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "HSIZE, HBURST, HPROT and HMASTLOCK are accepted and ignored, the byte address bits are ignored, HTRANS[0] only tells NONSEQ from SEQ, and no writable field lies above bit 15 (the register map)"

# every storage bit written as 1 and as 0 and read back, which the bench's tables do not reach
[[extra_bench]]
top = "storage_tb"
files = ["tests/storage/storage_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]

# hand-off views, written from the routed design by make views and committed in views/
[[rebuilt]]
committed = "views/murnau_csw.lef"
built = "build/flow/views_out/murnau_csw.lef"

[[rebuilt]]
committed = "views/murnau_csw_*.lib"
built = "build/flow/views_out/murnau_csw_*.lib"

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
from = ["rx_fifo.storage", "tx_fifo.fifo[*].storage"]
reason = "FIFO words, read only from slots that the synchronized Gray write pointer shows written"

[[crossing]]
scheme = "qualified"
from = ["table_store.shadow"]
reason = "the shadow table, copied into the active table beside it in one cycle once the swap request has crossed, or at the alignment after a core reset"

[[crossing]]
scheme = "static"
from = ["coef_store.storage"]
reason = "coefficients, which AHB writes only while the core is stopped or in reset; the read registers of both MACs load only after the memory clear and the alignment that follow every core reset"

