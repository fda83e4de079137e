Hand-off figures
================

Written by ``make handoff-report`` (``scripts/handoff_report.py``) from the
views of the routed design d25 (``make views``), its clock-tree check and the
report of sign-off run so17. The sign-off verdict was PASS.

Timing
------

Sign-off run so17, every endpoint with the sign-off constraints (``buf_2`` on
every input). The views' sessions read the same layout without the port
drivers, as the Liberty views are written; their worst slacks are given beside.

=====  ============  =========  =========  =======  ========  ========  =======  ===========  ==========
mode   corner        setup WNS  setup TNS  failing  hold WNS  hold TNS  failing  views setup  views hold
=====  ============  =========  =========  =======  ========  ========  =======  ===========  ==========
func   ss_100C_1v60  +0.837     0.000      0        +0.405    0.000     0        +0.836       +0.275
func   tt_025C_1v80  +4.289     0.000      0        +0.196    0.000     0        +4.257       +0.096
func   ff_n40C_1v95  +4.456     0.000      0        +0.104    0.000     0        +4.436       +0.038
shift  ss_100C_1v60  +1.591     0.000      0        +0.461    0.000     0        +1.659       +0.275
shift  tt_025C_1v80  +5.386     0.000      0        +0.215    0.000     0        not written
shift  ff_n40C_1v95  +6.979     0.000      0        +0.104    0.000     0        +7.002       +0.038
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
clk_core  2.954        2.762     2.596 to 3.113   1.647        1.539     1.434 to 1.735   1.110        1.037     0.967 to 1.169
clk_rx    1.813        1.455     1.382 to 1.555   1.014        0.813     0.788 to 0.861   0.683        0.548     0.530 to 0.576
clk_tx    1.307        0.923     0.888 to 0.968   0.755        0.541     0.524 to 0.564   0.516        0.372     0.360 to 0.387
hclk      2.778        2.399     2.265 to 2.645   1.539        1.329     1.264 to 1.457   1.018        0.877     0.838 to 0.958
clk_pt    2.362        2.224     2.163 to 2.300   1.333        1.258     1.226 to 1.302   0.870        0.821     0.799 to 0.849
========  ===========  ========  ===============  ===========  ========  ===============  ===========  ========  ===============

The clock-tree check at ss_100C_1v60 with the sign-off run's parasitics (0
misses of 17 checks), from the clock pin with ``buf_2`` at it, in ns:

========  ========  ======  =====  ================
clock     earliest  latest  skew   insertion target
========  ========  ======  =====  ================
clk_core  2.927     3.470   0.542  3.5
clk_rx    1.828     2.009   0.181  none
clk_tx    1.336     1.419   0.083  none
hclk      2.776     3.176   0.399  none
clk_pt    2.416     2.559   0.144  3.0
========  ========  ======  =====  ================

Power, IR drop, DRC and LVS
---------------------------

Power (pass): 108 mW on the run test=workload, mode func, corner tt_025C_1v80.

=============  ======
part           mW
=============  ======
total          107.95
internal       55.79
switching      28.09
leakage        0.07
clock network  21.64
registers      21.33
logic          17.06
macros         47.91
=============  ======

IR (pass):

* drop/VDD: 0.25911 % (at most 3), 4.66 mV at
  fft.stage1.delay_real[179]$_DFF_P_ (1104.69, 13.6)
* drop/VSS: 0.20689 % (at most 3), 3.72 mV at
  fft.stage1.delay_real[163]$_DFF_P_ (1105.61, 16.32)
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
* top/murnau_csw: compared 187754 instances, 61802 nets and 326 ports
* note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8,
  sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
