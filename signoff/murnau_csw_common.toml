# Settings of the design that every configuration of it shares

# Feed points of the IR check where the chip's met5 straps, taken to run east to west every 180 um
# from 90 um up, cross the block's met4 straps. flow/power_sources.py writes them from the
# floorplan's DEF; the 4 mW of each macro stand in the specification's limits.
[power]
sources.VDD = [
    ["met4", 39.720, 90.0], ["met4", 39.720, 270.0], ["met4", 39.720, 450.0], ["met4", 39.720, 630.0],
    ["met4", 39.720, 810.0], ["met4", 39.720, 990.0], ["met4", 39.720, 1170.0], ["met4", 39.720, 1350.0],
    ["met4", 94.000, 90.0], ["met4", 94.000, 270.0], ["met4", 94.000, 450.0], ["met4", 94.000, 630.0],
    ["met4", 94.000, 810.0], ["met4", 94.000, 990.0], ["met4", 94.000, 1170.0], ["met4", 94.000, 1350.0],
    ["met4", 128.960, 630.0], ["met4", 128.960, 810.0], ["met4", 128.960, 1350.0], ["met4", 129.830, 90.0],
    ["met4", 129.830, 270.0], ["met4", 129.830, 450.0], ["met4", 129.830, 990.0], ["met4", 129.830, 1170.0],
    ["met4", 148.280, 630.0], ["met4", 148.280, 810.0], ["met4", 148.280, 1350.0], ["met4", 202.560, 630.0],
    ["met4", 202.560, 810.0], ["met4", 202.560, 1350.0], ["met4", 256.840, 630.0], ["met4", 256.840, 810.0],
    ["met4", 256.840, 1350.0], ["met4", 311.120, 630.0], ["met4", 311.120, 810.0], ["met4", 311.120, 1350.0],
    ["met4", 365.400, 630.0], ["met4", 365.400, 810.0], ["met4", 365.400, 1350.0], ["met4", 419.680, 630.0],
    ["met4", 419.680, 810.0], ["met4", 419.680, 1350.0], ["met4", 473.960, 630.0], ["met4", 473.960, 810.0],
    ["met4", 473.960, 1350.0], ["met4", 528.240, 630.0], ["met4", 528.240, 810.0], ["met4", 528.240, 1350.0],
    ["met4", 582.520, 630.0], ["met4", 582.520, 810.0], ["met4", 582.520, 1350.0], ["met4", 597.480, 630.0],
    ["met4", 597.480, 810.0], ["met4", 597.480, 1350.0], ["met4", 598.350, 90.0], ["met4", 598.350, 270.0],
    ["met4", 598.350, 450.0], ["met4", 598.350, 990.0], ["met4", 598.350, 1170.0], ["met4", 636.800, 90.0],
    ["met4", 636.800, 270.0], ["met4", 636.800, 450.0], ["met4", 636.800, 630.0], ["met4", 636.800, 810.0],
    ["met4", 636.800, 990.0], ["met4", 636.800, 1170.0], ["met4", 636.800, 1350.0], ["met4", 679.120, 630.0],
    ["met4", 679.120, 810.0], ["met4", 679.120, 1350.0], ["met4", 679.990, 90.0], ["met4", 679.990, 270.0],
    ["met4", 679.990, 450.0], ["met4", 679.990, 990.0], ["met4", 679.990, 1170.0], ["met4", 691.080, 630.0],
    ["met4", 691.080, 810.0], ["met4", 691.080, 1350.0], ["met4", 745.360, 630.0], ["met4", 745.360, 810.0],
    ["met4", 745.360, 1350.0], ["met4", 799.640, 630.0], ["met4", 799.640, 810.0], ["met4", 799.640, 1350.0],
    ["met4", 853.920, 630.0], ["met4", 853.920, 810.0], ["met4", 853.920, 1350.0], ["met4", 908.200, 630.0],
    ["met4", 908.200, 810.0], ["met4", 908.200, 1350.0], ["met4", 962.480, 630.0], ["met4", 962.480, 810.0],
    ["met4", 962.480, 1350.0], ["met4", 1016.760, 630.0], ["met4", 1016.760, 810.0], ["met4", 1016.760, 1350.0],
    ["met4", 1071.040, 630.0], ["met4", 1071.040, 810.0], ["met4", 1071.040, 1350.0], ["met4", 1125.320, 630.0],
    ["met4", 1125.320, 810.0], ["met4", 1125.320, 1350.0], ["met4", 1179.600, 630.0], ["met4", 1179.600, 810.0],
    ["met4", 1179.600, 1350.0], ["met4", 1233.880, 630.0], ["met4", 1233.880, 810.0], ["met4", 1233.880, 1350.0],
    ["met4", 1288.160, 630.0], ["met4", 1288.160, 810.0], ["met4", 1288.160, 1350.0], ["met4", 1342.440, 630.0],
    ["met4", 1342.440, 810.0], ["met4", 1342.440, 1350.0], ["met4", 1350.960, 630.0], ["met4", 1350.960, 810.0],
    ["met4", 1350.960, 1350.0], ["met4", 1351.830, 90.0], ["met4", 1351.830, 270.0], ["met4", 1351.830, 450.0],
    ["met4", 1351.830, 990.0], ["met4", 1351.830, 1170.0], ["met4", 1396.720, 90.0], ["met4", 1396.720, 270.0],
    ["met4", 1396.720, 450.0], ["met4", 1396.720, 630.0], ["met4", 1396.720, 810.0], ["met4", 1396.720, 990.0],
    ["met4", 1396.720, 1170.0], ["met4", 1396.720, 1350.0], ["met4", 1442.260, 630.0], ["met4", 1442.260, 810.0],
    ["met4", 1442.260, 1350.0], ["met4", 1443.130, 90.0], ["met4", 1443.130, 270.0], ["met4", 1443.130, 450.0],
    ["met4", 1443.130, 990.0], ["met4", 1443.130, 1170.0], ["met4", 1451.000, 630.0], ["met4", 1451.000, 810.0],
    ["met4", 1451.000, 1350.0], ["met4", 1505.280, 630.0], ["met4", 1505.280, 810.0], ["met4", 1505.280, 1350.0],
    ["met4", 1559.560, 630.0], ["met4", 1559.560, 810.0], ["met4", 1559.560, 1350.0], ["met4", 1613.840, 630.0],
    ["met4", 1613.840, 810.0], ["met4", 1613.840, 1350.0], ["met4", 1668.120, 630.0], ["met4", 1668.120, 810.0],
    ["met4", 1668.120, 1350.0], ["met4", 1722.400, 630.0], ["met4", 1722.400, 810.0], ["met4", 1722.400, 1350.0],
    ["met4", 1776.680, 630.0], ["met4", 1776.680, 810.0], ["met4", 1776.680, 1350.0], ["met4", 1830.960, 630.0],
    ["met4", 1830.960, 810.0], ["met4", 1830.960, 1350.0], ["met4", 1885.240, 630.0], ["met4", 1885.240, 810.0],
    ["met4", 1885.240, 1350.0], ["met4", 1910.780, 630.0], ["met4", 1910.780, 810.0], ["met4", 1910.780, 1350.0],
    ["met4", 1911.650, 90.0], ["met4", 1911.650, 270.0], ["met4", 1911.650, 450.0], ["met4", 1911.650, 990.0],
    ["met4", 1911.650, 1170.0], ["met4", 1939.520, 90.0], ["met4", 1939.520, 270.0], ["met4", 1939.520, 450.0],
    ["met4", 1939.520, 630.0], ["met4", 1939.520, 810.0], ["met4", 1939.520, 990.0], ["met4", 1939.520, 1170.0],
    ["met4", 1939.520, 1350.0], ["met4", 1993.800, 90.0], ["met4", 1993.800, 270.0], ["met4", 1993.800, 450.0],
    ["met4", 1993.800, 630.0], ["met4", 1993.800, 810.0], ["met4", 1993.800, 990.0], ["met4", 1993.800, 1170.0],
    ["met4", 1993.800, 1350.0], ["met4", 2048.080, 90.0], ["met4", 2048.080, 270.0], ["met4", 2048.080, 450.0],
    ["met4", 2048.080, 630.0], ["met4", 2048.080, 810.0], ["met4", 2048.080, 990.0], ["met4", 2048.080, 1170.0],
    ["met4", 2048.080, 1350.0], ["met4", 2102.360, 90.0], ["met4", 2102.360, 270.0], ["met4", 2102.360, 450.0],
    ["met4", 2102.360, 630.0], ["met4", 2102.360, 810.0], ["met4", 2102.360, 990.0], ["met4", 2102.360, 1170.0],
    ["met4", 2102.360, 1350.0],
]
sources.VSS = [
    ["met4", 34.720, 90.0], ["met4", 34.720, 270.0], ["met4", 34.720, 450.0], ["met4", 34.720, 630.0],
    ["met4", 34.720, 810.0], ["met4", 34.720, 990.0], ["met4", 34.720, 1170.0], ["met4", 34.720, 1350.0],
    ["met4", 89.000, 90.0], ["met4", 89.000, 270.0], ["met4", 89.000, 450.0], ["met4", 89.000, 630.0],
    ["met4", 89.000, 810.0], ["met4", 89.000, 990.0], ["met4", 89.000, 1170.0], ["met4", 89.000, 1350.0],
    ["met4", 125.560, 630.0], ["met4", 125.560, 810.0], ["met4", 125.560, 1350.0], ["met4", 126.430, 90.0],
    ["met4", 126.430, 270.0], ["met4", 126.430, 450.0], ["met4", 126.430, 990.0], ["met4", 126.430, 1170.0],
    ["met4", 143.280, 630.0], ["met4", 143.280, 810.0], ["met4", 143.280, 1350.0], ["met4", 197.560, 630.0],
    ["met4", 197.560, 810.0], ["met4", 197.560, 1350.0], ["met4", 251.840, 630.0], ["met4", 251.840, 810.0],
    ["met4", 251.840, 1350.0], ["met4", 306.120, 630.0], ["met4", 306.120, 810.0], ["met4", 306.120, 1350.0],
    ["met4", 360.400, 630.0], ["met4", 360.400, 810.0], ["met4", 360.400, 1350.0], ["met4", 414.680, 630.0],
    ["met4", 414.680, 810.0], ["met4", 414.680, 1350.0], ["met4", 468.960, 630.0], ["met4", 468.960, 810.0],
    ["met4", 468.960, 1350.0], ["met4", 523.240, 630.0], ["met4", 523.240, 810.0], ["met4", 523.240, 1350.0],
    ["met4", 577.520, 630.0], ["met4", 577.520, 810.0], ["met4", 577.520, 1350.0], ["met4", 600.880, 630.0],
    ["met4", 600.880, 810.0], ["met4", 600.880, 1350.0], ["met4", 601.750, 90.0], ["met4", 601.750, 270.0],
    ["met4", 601.750, 450.0], ["met4", 601.750, 990.0], ["met4", 601.750, 1170.0], ["met4", 631.800, 90.0],
    ["met4", 631.800, 270.0], ["met4", 631.800, 450.0], ["met4", 631.800, 630.0], ["met4", 631.800, 810.0],
    ["met4", 631.800, 990.0], ["met4", 631.800, 1170.0], ["met4", 631.800, 1350.0], ["met4", 675.720, 630.0],
    ["met4", 675.720, 810.0], ["met4", 675.720, 1350.0], ["met4", 676.590, 90.0], ["met4", 676.590, 270.0],
    ["met4", 676.590, 450.0], ["met4", 676.590, 990.0], ["met4", 676.590, 1170.0], ["met4", 686.080, 630.0],
    ["met4", 686.080, 810.0], ["met4", 686.080, 1350.0], ["met4", 740.360, 630.0], ["met4", 740.360, 810.0],
    ["met4", 740.360, 1350.0], ["met4", 794.640, 630.0], ["met4", 794.640, 810.0], ["met4", 794.640, 1350.0],
    ["met4", 848.920, 630.0], ["met4", 848.920, 810.0], ["met4", 848.920, 1350.0], ["met4", 903.200, 630.0],
    ["met4", 903.200, 810.0], ["met4", 903.200, 1350.0], ["met4", 957.480, 630.0], ["met4", 957.480, 810.0],
    ["met4", 957.480, 1350.0], ["met4", 1011.760, 630.0], ["met4", 1011.760, 810.0], ["met4", 1011.760, 1350.0],
    ["met4", 1066.040, 630.0], ["met4", 1066.040, 810.0], ["met4", 1066.040, 1350.0], ["met4", 1120.320, 630.0],
    ["met4", 1120.320, 810.0], ["met4", 1120.320, 1350.0], ["met4", 1174.600, 630.0], ["met4", 1174.600, 810.0],
    ["met4", 1174.600, 1350.0], ["met4", 1228.880, 630.0], ["met4", 1228.880, 810.0], ["met4", 1228.880, 1350.0],
    ["met4", 1283.160, 630.0], ["met4", 1283.160, 810.0], ["met4", 1283.160, 1350.0], ["met4", 1337.440, 630.0],
    ["met4", 1337.440, 810.0], ["met4", 1337.440, 1350.0], ["met4", 1354.360, 630.0], ["met4", 1354.360, 810.0],
    ["met4", 1354.360, 1350.0], ["met4", 1355.230, 90.0], ["met4", 1355.230, 270.0], ["met4", 1355.230, 450.0],
    ["met4", 1355.230, 990.0], ["met4", 1355.230, 1170.0], ["met4", 1391.720, 90.0], ["met4", 1391.720, 270.0],
    ["met4", 1391.720, 450.0], ["met4", 1391.720, 630.0], ["met4", 1391.720, 810.0], ["met4", 1391.720, 990.0],
    ["met4", 1391.720, 1170.0], ["met4", 1391.720, 1350.0], ["met4", 1438.860, 630.0], ["met4", 1438.860, 810.0],
    ["met4", 1438.860, 1350.0], ["met4", 1439.730, 90.0], ["met4", 1439.730, 270.0], ["met4", 1439.730, 450.0],
    ["met4", 1439.730, 990.0], ["met4", 1439.730, 1170.0], ["met4", 1446.000, 630.0], ["met4", 1446.000, 810.0],
    ["met4", 1446.000, 1350.0], ["met4", 1500.280, 630.0], ["met4", 1500.280, 810.0], ["met4", 1500.280, 1350.0],
    ["met4", 1554.560, 630.0], ["met4", 1554.560, 810.0], ["met4", 1554.560, 1350.0], ["met4", 1608.840, 630.0],
    ["met4", 1608.840, 810.0], ["met4", 1608.840, 1350.0], ["met4", 1663.120, 630.0], ["met4", 1663.120, 810.0],
    ["met4", 1663.120, 1350.0], ["met4", 1717.400, 630.0], ["met4", 1717.400, 810.0], ["met4", 1717.400, 1350.0],
    ["met4", 1771.680, 630.0], ["met4", 1771.680, 810.0], ["met4", 1771.680, 1350.0], ["met4", 1825.960, 630.0],
    ["met4", 1825.960, 810.0], ["met4", 1825.960, 1350.0], ["met4", 1880.240, 630.0], ["met4", 1880.240, 810.0],
    ["met4", 1880.240, 1350.0], ["met4", 1914.180, 630.0], ["met4", 1914.180, 810.0], ["met4", 1914.180, 1350.0],
    ["met4", 1915.050, 90.0], ["met4", 1915.050, 270.0], ["met4", 1915.050, 450.0], ["met4", 1915.050, 990.0],
    ["met4", 1915.050, 1170.0], ["met4", 1934.520, 90.0], ["met4", 1934.520, 270.0], ["met4", 1934.520, 450.0],
    ["met4", 1934.520, 630.0], ["met4", 1934.520, 810.0], ["met4", 1934.520, 990.0], ["met4", 1934.520, 1170.0],
    ["met4", 1934.520, 1350.0], ["met4", 1988.800, 90.0], ["met4", 1988.800, 270.0], ["met4", 1988.800, 450.0],
    ["met4", 1988.800, 630.0], ["met4", 1988.800, 810.0], ["met4", 1988.800, 990.0], ["met4", 1988.800, 1170.0],
    ["met4", 1988.800, 1350.0], ["met4", 2043.080, 90.0], ["met4", 2043.080, 270.0], ["met4", 2043.080, 450.0],
    ["met4", 2043.080, 630.0], ["met4", 2043.080, 810.0], ["met4", 2043.080, 990.0], ["met4", 2043.080, 1170.0],
    ["met4", 2043.080, 1350.0], ["met4", 2097.360, 90.0], ["met4", 2097.360, 270.0], ["met4", 2097.360, 450.0],
    ["met4", 2097.360, 630.0], ["met4", 2097.360, 810.0], ["met4", 2097.360, 990.0], ["met4", 2097.360, 1170.0],
    ["met4", 2097.360, 1350.0],
]

# run-time copies: antenna gate areas on the inputs, supply rails opened to the macro edge
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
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
reason = "the AHB reset pin, released through the hclk reset synchronizer, and together with rst_core_n through the stop sequence's reset synchronizer on clk_core"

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

# The outline of the frozen netlist (s4) at 45% starting utilization, a die of 2120 x 1381 um,
# within the outline of the limits, which was fixed from the first synthesis.
[[goal]]
figure = "die_area_um2"
max = 2927720
