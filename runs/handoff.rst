Hand-off figures
================

Written by ``make handoff-report`` (``scripts/handoff_report.py``) from the
views of the routed design d9 (``make views``), its clock-tree check and the
report of sign-off run so8. The sign-off verdict was PASS.

Timing
------

Sign-off run so8, every endpoint with the sign-off constraints (``buf_2`` on
every input). The views' sessions read the same layout without the port
drivers, as the Liberty views are written; their worst slacks are given beside.

=====  ============  =========  =========  =======  ========  ========  =======  ===========  ==========
mode   corner        setup WNS  setup TNS  failing  hold WNS  hold TNS  failing  views setup  views hold
=====  ============  =========  =========  =======  ========  ========  =======  ===========  ==========
func   ss_100C_1v60  +0.571     0.000      0        +0.486    0.000     0        +0.712       +0.336
func   tt_025C_1v80  +4.332     0.000      0        +0.198    0.000     0        +4.340       +0.126
func   ff_n40C_1v95  +4.500     0.000      0        +0.101    0.000     0        +4.494       +0.056
shift  ss_100C_1v60  +0.875     0.000      0        +0.486    0.000     0        +0.933       +0.336
shift  tt_025C_1v80  +5.297     0.000      0        +0.198    0.000     0        not written
shift  ff_n40C_1v95  +7.111     0.000      0        +0.101    0.000     0        +7.133       +0.056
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
clk_core  2.681        2.582     2.464 to 2.933   1.513        1.460     1.356 to 1.663   1.028        0.993     0.887 to 1.125
clk_rx    1.729        1.379     1.244 to 1.520   0.970        0.774     0.719 to 0.833   0.655        0.522     0.492 to 0.553
clk_tx    1.613        1.350     1.303 to 1.504   0.929        0.781     0.752 to 0.867   0.634        0.535     0.517 to 0.589
hclk      3.660        3.265     3.024 to 3.521   2.032        1.808     1.703 to 1.939   1.329        1.174     1.104 to 1.256
clk_pt    2.300        2.183     2.128 to 2.247   1.286        1.222     1.190 to 1.258   0.833        0.791     0.769 to 0.814
========  ===========  ========  ===============  ===========  ========  ===============  ===========  ========  ===============

The clock-tree check at ss_100C_1v60 with the sign-off run's parasitics (0
misses of 16 checks), from the clock pin with ``buf_2`` at it, in ns:

========  ========  ======  =====  ================
clock     earliest  latest  skew   insertion target
========  ========  ======  =====  ================
clk_core  2.691     3.182   0.491  3.5
clk_rx    1.673     1.963   0.290  none
clk_tx    1.644     1.856   0.211  none
hclk      3.590     4.112   0.522  none
clk_pt    2.357     2.483   0.126  3.0
========  ========  ======  =====  ================

Power, IR drop, DRC and LVS
---------------------------

Power (pass): 119.7 mW on the run test=workload, mode func, corner
tt_025C_1v80.

=============  ======
part           mW
=============  ======
total          119.65
internal       64.05
switching      31.53
leakage        0.07
clock network  33.84
registers      21.00
logic          16.86
macros         47.95
=============  ======

IR (pass):

* drop/VDD: 0.19817 % (at most 3), 3.57 mV at clkbuf_2_2_0_hclk (932.88,
  1417.12)
* drop/VSS: 0.21111 % (at most 3), 3.8 mV at core_l3_0 (818.8, 1414.4)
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
* top/murnau_csw: compared 207653 instances, 64089 nets and 326 ports
* note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8,
  sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
