Hand-off figures
================

Written by ``make handoff-report`` (``scripts/handoff_report.py``) from the
views of the routed design d6 (``make views``), its clock-tree check and the
report of sign-off run so5. The sign-off verdict was PASS.

Timing
------

Sign-off run so5, every endpoint with the sign-off constraints (``buf_2`` on
every input). The views' sessions read the same layout without the port
drivers, as the Liberty views are written; their worst slacks are given beside.

=====  ============  =========  =========  =======  ========  ========  =======  ===========  ==========
mode   corner        setup WNS  setup TNS  failing  hold WNS  hold TNS  failing  views setup  views hold
=====  ============  =========  =========  =======  ========  ========  =======  ===========  ==========
func   ss_100C_1v60  +0.478     0.000      0        +0.323    0.000     0        +0.595       +0.323
func   tt_025C_1v80  +4.155     0.000      0        +0.167    0.000     0        +4.143       +0.133
func   ff_n40C_1v95  +4.345     0.000      0        +0.102    0.000     0        +4.338       +0.054
shift  ss_100C_1v60  +1.255     0.000      0        +0.323    0.000     0        +1.334       +0.323
shift  tt_025C_1v80  +5.349     0.000      0        +0.167    0.000     0        not written
shift  ff_n40C_1v95  +7.066     0.000      0        +0.102    0.000     0        +7.095       +0.054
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
clk_core  3.622        3.513     3.042 to 4.549   1.979        1.921     1.662 to 2.435   1.293        1.255     1.093 to 1.564
clk_rx    2.033        1.907     1.788 to 2.110   1.127        1.057     0.991 to 1.153   0.742        0.698     0.655 to 0.756
clk_tx    1.537        1.143     1.119 to 1.184   0.885        0.661     0.645 to 0.686   0.603        0.449     0.437 to 0.466
hclk      3.442        3.190     2.975 to 3.396   1.892        1.750     1.643 to 1.845   1.242        1.145     1.074 to 1.197
clk_pt    2.284        2.173     2.121 to 2.234   1.275        1.215     1.185 to 1.249   0.827        0.787     0.768 to 0.809
========  ===========  ========  ===============  ===========  ========  ===============  ===========  ========  ===============

The clock-tree check at ss_100C_1v60 with the sign-off run's parasitics (2
misses of 16 checks), from the clock pin with ``buf_2`` at it, in ns:

========  ========  ======  =====  ================
clock     earliest  latest  skew   insertion target
========  ========  ======  =====  ================
clk_core  3.312     4.890   1.578  3.5
clk_rx    2.010     2.348   0.339  none
clk_tx    1.589     1.657   0.068  none
hclk      3.388     3.831   0.442  none
clk_pt    2.344     2.462   0.119  3.0
========  ========  ======  =====  ================

Power, IR drop, DRC and LVS
---------------------------

Power (pass): 105.9 mW on the run test=workload, mode func, corner
tt_025C_1v80.

=============  ======
part           mW
=============  ======
total          105.92
internal       55.56
switching      26.28
leakage        0.07
clock network  19.71
registers      21.04
logic          17.23
macros         47.94
=============  ======

IR (pass):

* drop/VDD: 0.14356 % (at most 3), 2.58 mV at
  fft.stage1.delay_index[41]$_DFF_P_ (1083.99, 24.48)
* drop/VSS: 0.14611 % (at most 3), 2.63 mV at
  fft.stage1.delay_index[20]$_DFF_P_ (1081.69, 21.76)
* note: static, with ideal supplies: VDD at the 174 points of power.sources;
  VSS at the 174 points of power.sources

DRC (pass):

* gds/wires: 0 shapes of the database are missing from the GDS
* gds/cells: 0 cells differ between the GDS and the database
* deck: ran 236 KLayout rules; markers in
  /var/cache/murnau/build/signoff-routed/drc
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
* top/murnau_csw: compared 210205 instances, 63746 nets and 326 ports
* note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8,
  sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
