Hand-off figures
================

Written by ``make handoff-report`` (``scripts/handoff_report.py``) from the
views of the routed design d22 (``make views``), its clock-tree check and the
report of sign-off run so13. The sign-off verdict was PASS.

Timing
------

Sign-off run so13, every endpoint with the sign-off constraints (``buf_2`` on
every input). The views' sessions read the same layout without the port
drivers, as the Liberty views are written; their worst slacks are given beside.

=====  ============  =========  =========  =======  ========  ========  =======  ===========  ==========
mode   corner        setup WNS  setup TNS  failing  hold WNS  hold TNS  failing  views setup  views hold
=====  ============  =========  =========  =======  ========  ========  =======  ===========  ==========
func   ss_100C_1v60  +0.493     0.000      0        +0.432    0.000     0        +0.599       +0.214
func   tt_025C_1v80  +4.272     0.000      0        +0.188    0.000     0        +4.291       +0.072
func   ff_n40C_1v95  +4.486     0.000      0        +0.101    0.000     0        +4.479       +0.024
shift  ss_100C_1v60  +0.996     0.000      0        +0.432    0.000     0        +1.072       +0.214
shift  tt_025C_1v80  +5.268     0.000      0        +0.188    0.000     0        not written
shift  ff_n40C_1v95  +7.004     0.000      0        +0.101    0.000     0        +7.033       +0.024
=====  ============  =========  =========  =======  ========  ========  =======  ===========  ==========

Slacks are in ns. Hold includes removal and setup includes recovery, as
sign-off groups them.

Clock insertion
---------------

Mean arrival at each clock's registers, from the clock pin, in ns. The sign-off
figures have a ``buf_2`` at the pin; the views' figures have none, as the chip
top's own driver takes its place. The Liberty tree is the func view's earliest
and latest clock-tree path for an ideal edge at the pin, rising.

========  ===========  ========  ===============  ===========  ========  ===============  ===========  ========  ===============
clock     ss sign-off  ss views  ss Liberty tree  tt sign-off  tt views  tt Liberty tree  ff sign-off  ff views  ff Liberty tree
========  ===========  ========  ===============  ===========  ========  ===============  ===========  ========  ===============
clk_core  2.880        2.767     2.633 to 3.124   1.593        1.533     1.454 to 1.741   1.070        1.031     0.969 to 1.166
clk_rx    2.105        1.929     1.750 to 2.131   1.162        1.067     0.995 to 1.166   0.764        0.701     0.664 to 0.753
clk_tx    1.189        0.845     0.822 to 0.882   0.689        0.494     0.479 to 0.517   0.474        0.342     0.330 to 0.355
hclk      2.990        2.598     2.443 to 2.868   1.650        1.428     1.357 to 1.569   1.078        0.924     0.878 to 1.005
clk_pt    2.342        2.228     2.185 to 2.282   1.304        1.242     1.218 to 1.273   0.847        0.807     0.790 to 0.828
========  ===========  ========  ===============  ===========  ========  ===============  ===========  ========  ===============

The clock-tree check at ss_100C_1v60 with the sign-off run's parasitics (0
misses of 16 checks), from the clock pin with ``buf_2`` at it, in ns:

========  ========  ======  =====  ================
clock     earliest  latest  skew   insertion target
========  ========  ======  =====  ================
clk_core  2.884     3.399   0.515  3.5
clk_rx    2.022     2.422   0.401  none
clk_tx    1.224     1.288   0.064  none
hclk      2.976     3.422   0.446  none
clk_pt    2.414     2.515   0.101  3.0
========  ========  ======  =====  ================

Power, IR drop, DRC and LVS
---------------------------

Power (pass): 108.9 mW on the run test=workload, mode func, corner
tt_025C_1v80.

=============  ======
part           mW
=============  ======
total          108.90
internal       56.44
switching      28.38
leakage        0.07
clock network  22.47
registers      21.12
logic          17.38
macros         47.93
=============  ======

IR (pass):

* drop/VDD: 0.28378 % (at most 3), 5.11 mV at
  fft.stage1.delay_index[11]$_DFF_P_ (1081.23, 13.6)
* drop/VSS: 0.22756 % (at most 3), 4.1 mV at fft.stage1.delay_imag[133]$_DFF_P_
  (1087.67, 16.32)
* note: static, with ideal supplies: VDD at the 205 points of power.sources;
  VSS at the 205 points of power.sources

DRC (pass):

* gds/wires: 0 shapes of the database are missing from the GDS
* gds/cells: 0 cells differ between the GDS and the database
* deck: ran 236 KLayout rules; markers in build/signoff-routed/drc
* note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8,
  sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
* note: density was not checked

LVS (pass):

* gds/wires: 0 shapes of the database are missing from the GDS
* gds/cells: 0 cells differ between the GDS and the database
* gds/macros: 0 macros differ from their own GDS files
* macro/sky130_sram_1kbyte_1rw1r_32x256_8: 0 faults at the macro's edge
* macro/sky130_sram_2kbyte_1rw1r_32x512_8: 0 faults at the macro's edge
* opens: 0 opens
* shorts: 0 shorts
* cell_pins: 0 LEF pins have no label in their cell's layout
* ports: 0 port faults
* devices: 0 devices or device layers are drawn outside the netlist's cells
* top/murnau_csw: compared 188115 instances, 61902 nets and 326 ports
* note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8,
  sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
