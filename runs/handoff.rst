Hand-off figures
================

Written by ``make handoff-report`` (``scripts/handoff_report.py``) from the
views of the routed design d4 (``make views``), its clock-tree check and the
report of sign-off run so2. The sign-off verdict was PASS.

Timing
------

Sign-off run so2, every endpoint with the sign-off constraints (``buf_2`` on
every input). The views' sessions read the same layout without the port
drivers, as the Liberty views are written; their worst slacks are given beside.

=====  ============  =========  =========  =======  ========  ========  =======  ===========  ==========
mode   corner        setup WNS  setup TNS  failing  hold WNS  hold TNS  failing  views setup  views hold
=====  ============  =========  =========  =======  ========  ========  =======  ===========  ==========
func   ss_100C_1v60  +0.795     0.000      0        +0.433    0.000     0        +0.913       +0.238
func   tt_025C_1v80  +4.413     0.000      0        +0.180    0.000     0        +4.376       +0.092
func   ff_n40C_1v95  +4.562     0.000      0        +0.092    0.000     0        +4.538       +0.038
shift  ss_100C_1v60  +2.303     0.000      0        +0.433    0.000     0        +2.406       +0.238
shift  tt_025C_1v80  +5.929     0.000      0        +0.180    0.000     0        not written
shift  ff_n40C_1v95  +7.321     0.000      0        +0.092    0.000     0        +7.352       +0.038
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
clk_core  3.007        2.803     2.544 to 2.884   1.708        1.595     1.396 to 1.636   1.161        1.084     0.931 to 1.116
clk_rx    1.488        1.084     1.073 to 1.092   0.856        0.627     0.619 to 0.632   0.582        0.425     0.419 to 0.429
clk_tx    1.546        1.270     1.261 to 1.288   0.893        0.734     0.726 to 0.744   0.618        0.509     0.494 to 0.518
hclk      2.676        2.381     2.241 to 2.487   1.499        1.334     1.259 to 1.383   1.002        0.893     0.844 to 0.927
clk_pt    2.469        2.355     2.284 to 2.401   1.380        1.318     1.279 to 1.340   0.905        0.865     0.840 to 0.878
========  ===========  ========  ===============  ===========  ========  ===============  ===========  ========  ===============

The clock-tree check at ss_100C_1v60 with the sign-off run's parasitics (0
misses of 16 checks), from the clock pin with ``buf_2`` at it, in ns:

========  ========  ======  =====  ================
clock     earliest  latest  skew   insertion target
========  ========  ======  =====  ================
clk_core  2.894     3.242   0.348  3.5
clk_rx    1.551     1.571   0.020  none
clk_tx    1.615     1.643   0.028  none
hclk      2.662     2.921   0.259  none
clk_pt    2.518     2.640   0.123  3.0
========  ========  ======  =====  ================

Power, IR drop, DRC and LVS
---------------------------

Power (pass): 134.3 mW on the run test=workload, mode func, corner
tt_025C_1v80.

=============  ======
part           mW
=============  ======
total          134.31
internal       79.20
switching      31.04
leakage        0.07
clock network  22.05
registers      46.38
logic          17.98
macros         47.91
=============  ======

IR (pass):

* drop/VDD: 0.093 % (at most 3), 1.67 mV at clkbuf_4_0_0_clk_core (986.47,
  1640.16)
* drop/VSS: 0.090056 % (at most 3), 1.62 mV at clkbuf_0__000385_ (1009.24,
  1642.88)
* note: static, with ideal supplies: VDD at the 234 points of power.sources;
  VSS at the 231 points of power.sources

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
* top/murnau_csw: compared 286827 instances, 70784 nets and 326 ports
* note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8,
  sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
