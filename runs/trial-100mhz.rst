The 100 MHz grade on the present floorplan
==========================================

The 100 MHz grade of the next base-layer release runs ``clk_core`` at 10.0 ns
at ss, with the 5% derates, a setup uncertainty of 0.300 ns (3% of the period)
and a hold uncertainty of 50 ps. Every other clock and port budget stays as in
the specification, section "Clock trees and timing budgets". The constraints
take the core period from ``CORE_PERIOD_NS``, and ``GRADE=100`` builds with it
in a folder of its own.

Run h1 took release 3.0's sources through synthesis, placement, the clock trees
and global routing at 10.0 ns, with the floorplan, scan, clock gates and flow
of the 90 MHz grade and no change to the RTL. Run h2 routed h1 in detail up to
the final database, without the ECO stage. The figures before the change are
those of the 90 MHz layout of the same sources, run n1 (``make route``; its
global route and its final database after the ECO stage), timed at 10.0 ns
and at its own 11.111 ns.

At 10.0 ns every class meets setup and hold, in h1 with +0.504 ns and in h2
with +0.566 ns at worst, both on a butterfly of the FFT. The 90 MHz layout
judged at 10.0 ns misses by 0.236 ns at global route and by 0.387 ns routed,
on 43 and 46 endpoints of the core stages. Synthesis and layout at 10.0 ns
close that gap for 95 more cells and 0.6% more cell area at global route.

Runs
----

Every step ran with four threads (``NUM_CORES=4``, ``ROUTE_CORES=4``).

===  ====================================================  ===========  =====================================
run  command                                               time         steps
===  ====================================================  ===========  =====================================
h1   ``make place GRADE=100 NUM_CORES=4``                  1 min 42 s   synthesis, floorplan, placement and
                                                                        its report
h1   ``make grt GRADE=100 NUM_CORES=4 ROUTE_CORES=4``      2 min 25 s   clock trees and repair, global route,
                                                                        timing of both stages at ss and ff,
                                                                        congestion map
h2   ``make GRADE=100 NUM_CORES=4 ROUTE_CORES=4``          1 min 59 s   detailed route, fill, final report,
     ``build/flow-100mhz/reports/6_final_timing.txt``                   timing of the final database
===  ====================================================  ===========  =====================================

``make route`` was not used for h2, because after the final database it runs
the ECO stage, whose sign-off run of the slack and electrical checks writes
outside the grade's build folder, and then draws the layout picture of the
90 MHz grade into ``runs/``. The router reported no violation after detailed
routing.

The class reports were ``make path-classes GRADE=100`` on h1's global route
and the same with ``CLASSES_STAGE=6_final`` on h2. The 90 MHz layout was read
from copies of its two databases, so that both periods time the same layout,
with ``CLASSES_ODB`` naming the copy, ``CLASSES_OUT`` a report folder of its
own and ``CORE_PERIOD_NS`` at 10.0 or 11.111. Each report took 10 to 18
seconds. The tree figures come from ``make stage-tree-check GRADE=100`` with
``TREE_STAGE`` at ``4_cts``, ``5_1_grt`` and ``6_final``.

Path classes
------------

``scripts/path_classes.tcl`` takes the worst path of every endpoint in each
path group, as the stage timing report counts them, and puts it in exactly
one class: setup and recovery at ss, hold and removal at ff. The classes are
found by query, from the database's macros, the registers, the clock gate
cells, the reset pins and the path groups.

=====================================  ====================================================================
class                                  paths
=====================================  ====================================================================
core logic stages                      ``clk_core`` register to register, none of the below
SRAM read data to capture flops        from a macro's read-data pin (half a cycle, 5.0 ns at 10.0 ns)
SRAM address and data inputs           to a macro's input pin
crossings into ``clk_core``            crossing bounds from a register to a ``clk_core`` register
clock-gate enables                     to the enable of an integrated clock gate, and clock gating checks
reset recovery and removal             recovery and removal on ``clk_core``, and the bounds of the reset pins
``clk_core`` ports                     ``scan_out`` of the four core chains and the scan input of their first
                                       flops
one class for each other clock         every path that the clock captures
=====================================  ====================================================================

The class of ``clk_core`` ports was added to the grade's list, so that every
endpoint has a class. A bound that ends at
a clear pin or at a test-mode multiplexer has no capture clock, and takes the
clock of its end register, or else that of the reset pin that it starts from.
The report fails with a ``FAIL`` line and exit status 1 when a query matches
nothing, an endpoint falls in no class or in more than one, or a class has no
setup endpoint. ``make path-classes-selftest`` gave it two bad inputs on h1's
global route, and it refused both:

* the plain clock gate ``sky130_fd_sc_hd__dlclkp_*``, which the netlist does
  not use: ``FAIL  query clock gates (sky130_fd_sc_hd__dlclkp_*) matches
  nothing``
* the reset pins without ``rst_core_n``: ``FAIL  setup at slow: 5 endpoints in
  no class``, the pin's bounds to the test-mode multiplexers

Setup and recovery at ss, worst slack in ns with the failing endpoints in
parentheses:

=====================================  ============  ============  ============  ============  ============
class                                  h1, global    h2, routed    90 MHz        90 MHz        90 MHz
                                       route                       layout,       layout,       layout,
                                                                   global route  routed        routed at
                                                                   at 10.0 ns    at 10.0 ns    11.111 ns
=====================================  ============  ============  ============  ============  ============
core logic stages                      +0.504 (0)    +0.566 (0)    -0.236 (43)   -0.387 (46)   +0.690 (0)
SRAM read data to capture flops        +3.296 (0)    +3.058 (0)    +3.199 (0)    +3.304 (0)    +3.826 (0)
SRAM address and data inputs           +7.576 (0)    +7.646 (0)    +6.921 (0)    +7.070 (0)    +8.147 (0)
crossings into ``clk_core``            +3.582 (0)    +3.728 (0)    +2.963 (0)    +3.047 (0)    +3.047 (0)
clock-gate enables                     +3.536 (0)    +3.772 (0)    +1.373 (0)    +2.213 (0)    +3.290 (0)
reset recovery and removal             +3.467 (0)    +3.991 (0)    +1.196 (0)    +2.302 (0)    +3.379 (0)
``clk_core`` ports                     +3.605 (0)    +3.917 (0)    +4.145 (0)    +4.588 (0)    +5.665 (0)
``clk_pt``                             +7.024 (0)    +7.177 (0)    +6.705 (0)    +6.953 (0)    +6.953 (0)
``clk_rx``                             +6.625 (0)    +6.920 (0)    +4.199 (0)    +4.348 (0)    +4.348 (0)
``clk_tx``                             +5.734 (0)    +5.848 (0)    +5.862 (0)    +6.064 (0)    +6.064 (0)
``hclk``                               +0.501 (0)    +0.670 (0)    +0.378 (0)    +0.549 (0)    +0.549 (0)
=====================================  ============  ============  ============  ============  ============

Hold and removal at ff, worst slack in ns, with no failing endpoint in any
column. Crossings have no hold check, since the constraints take it off them.

=====================================  ============  ============  ============  ============
class                                  h1, global    h2, routed    90 MHz        90 MHz
                                       route                       layout,       layout,
                                                                   global route  routed
=====================================  ============  ============  ============  ============
core logic stages                      +0.104        +0.096        +0.109        +0.089
SRAM read data to capture flops        +5.149        +5.155        +5.037        +5.149
SRAM address and data inputs           +0.107        +0.105        +0.100        +0.097
clock-gate enables                     +0.271        +0.219        +0.275        +0.252
reset recovery and removal             +0.142        +0.139        +0.144        +0.157
``clk_core`` ports                     +0.204        +0.156        +0.134        +0.187
``clk_pt``                             +0.095        +0.096        +0.096        +0.100
``clk_rx``                             +0.101        +0.117        +0.145        +0.156
``clk_tx``                             +0.183        +0.162        +0.187        +0.188
``hclk``                               +0.107        +0.119        +0.113        +0.128
=====================================  ============  ============  ============  ============

The 90 MHz layout's hold is given at 10.0 ns. At 11.111 ns it is the same
but for the SRAM read data, whose launch at the falling edge moves with the
period (+5.705 ns routed). Its routed column at 11.111 ns agrees with its own
stage report of the final database (core +0.690 ns, recovery +3.379 ns,
crossing bounds +3.047 ns, hold +0.089 ns).

Tree, routing and size
----------------------

=========================================  ===================  ===================  =======================
figure                                     h1                   h2                   90 MHz flow
=========================================  ===================  ===================  =======================
``clk_core`` skew and insertion at ss      0.514, 3.332 ns      0.557, 3.170 ns      0.617 (over the 0.6 ns
(limits 0.6 and 3.5 ns)                    (placement);         (extracted)          target), 3.236 ns
                                           0.593, 3.337 ns                           (routed, extracted)
                                           (global routes)
global route over the adjusted capacity    2,899 tracks on      as h1                1,422 tracks on 1,075
                                           2,292 edges                               edges (3,039 on 2,381
                                                                                     for release 2.0, d25)
cells and registers after synthesis        43,948 and 15,648                         43,257 and 15,648
cell area after synthesis                  541,125 um²                               536,077 um²
cells after global route                   59,454                                    59,359
cell area after global route               793,774 um²                               788,883 um²
cells and cell area, final                                      59,580, 794,097 um²  60,696, 796,553 um²
                                                                                     (after the ECO stage)
placed ``clk_core`` slack, ideal clocks    +0.528 ns                                 +0.562 ns at 11.111 ns
=========================================  ===================  ===================  =======================

Cell area excludes the macros (1,331,927 um²), and the cells counted after
global route exclude taps and fill. Every clock-tree check passed for h1 and
h2, with the other clocks well within their targets. The extraction of the
routed designs is the flow's own, not sign-off's, and under it the 90 MHz
layout's core skew reads 0.617 ns. The worst 50 um tiles of h1's global route
lie at the west edge (x 0 to 100 um, y 900 um, 96 and 86 tracks) and at x 600
to 700 um, y 400 to 450 um (93 and 85 tracks).

Worst paths
-----------

The first failing path of the one failing class, the core stages of the
90 MHz layout at 10.0 ns, routed (trimmed)::

    Startpoint: synthesis_mac.coef_q[0][1]$_DFFE_PP_
    Endpoint: synthesis_mac.partial_high[1][22]$_DFFE_PP_
                                2.917    2.917   clock network delay (propagated)
         2    0.017    0.149    0.760    3.677 ^ synthesis_mac.coef_q[0][1]$_DFFE_PP_/Q (sky130_fd_sc_hd__sdfxtp_2)
        16    0.071    0.307    0.323    4.513 ^ _46893_/Y (sky130_fd_sc_hd__inv_4)
         1    0.006    0.131    0.824    6.388 v _47249_/COUT (sky130_fd_sc_hd__fa_2)
         1    0.006    0.166    0.971    7.359 v _47250_/COUT (sky130_fd_sc_hd__fa_1)
         1    0.007    0.133    0.780    8.139 v _47251_/COUT (sky130_fd_sc_hd__fa_2)
         2    0.008    0.138    0.776    8.914 v _47277_/COUT (sky130_fd_sc_hd__fa_2)
         2    0.013    0.164    0.777    9.928 v _47296_/COUT (sky130_fd_sc_hd__fa_2)
                       0.110    0.000   12.384 v synthesis_mac.partial_high[1][22]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)
                               10.000   10.000   clock clk_core (rise edge)
                                2.626   12.626   clock network delay (propagated)
                               -0.300   12.326   clock uncertainty
                                0.117   12.443   clock reconvergence pessimism
                               -0.445   11.997   library setup time
                                        -0.387   slack (VIOLATED)

The worst path of h2, on the same class (trimmed)::

    Startpoint: fft.rotate3.out_imag[1]$_DFF_P_
    Endpoint: fft.stage4.out_imag[15]$_DFF_P_
                                2.905    2.905   clock network delay (propagated)
         2    0.014    0.140    0.740    3.645 v fft.rotate3.out_imag[1]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
         2    0.010    0.184    0.417    5.674 ^ _39459_/COUT (sky130_fd_sc_hd__fa_1)
         2    0.010    0.183    0.479    7.453 ^ _39502_/COUT (sky130_fd_sc_hd__fa_1)
         1    0.006    0.171    0.917    8.560 v _39514_/COUT (sky130_fd_sc_hd__fa_1)
         2    0.008    0.190    0.963    9.523 v _39517_/COUT (sky130_fd_sc_hd__fa_1)
         2    0.007    0.183    0.884   10.407 v _39527_/X (sky130_fd_sc_hd__maj3_1)
                       0.244    0.000   11.509 ^ fft.stage4.out_imag[15]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                               10.000   10.000   clock clk_core (rise edge)
                                2.531   12.531   clock network delay (propagated)
                               -0.300   12.231   clock uncertainty
                                0.117   12.348   clock reconvergence pessimism
                               -0.273   12.075   library setup time
                                         0.566   slack (MET)

In h1 the same path has +0.504 ns. The worst ``hclk`` path of h1, from
``ahb_addr[4]`` through the read multiplexer into ``ahb_rdata[9]``, has
+0.501 ns of its 8.4 ns and does not depend on the core period.

Diagnosis
---------

Only the core stages fail, and only on the 90 MHz layout timed at 10.0 ns. Its
46 failing endpoints lie on the arithmetic of the datapath. They were grouped
by unit from a list of the failing endpoints, taken in a timing session of
the same database and parasitics that is not kept in the project.

================================================================  =========  =========
start and end registers                                           endpoints  worst (ns)
================================================================  =========  =========
``synthesis_mac.coef_q`` to ``synthesis_mac.partial_high``        10         -0.387
``fft.stage1.delay_real`` to itself                               3          -0.323
``dly1.read_data`` to ``analysis_mac.partial_low``                2          -0.191
``fft.rotate3.out_real`` to ``fft.stage4.delay_real``             4          -0.160
``analysis_mac.partial_high`` to ``analysis_mac.product``         5          -0.147
``fft.twiddle8.product_real`` to ``fft.twiddle8.out_real``        10         -0.143
``fft.twiddle8.out_imag`` to ``fft.stage5.delay_imag``            5          -0.107
six more pairs of the FFT and ``synthesis_mac``                   7          -0.081 to
                                                                             -0.008
================================================================  =========  =========

The worst of them is the first stage of the synthesis bank's window product
(``synthesis_mac``). The RTL splits each product at bit 8 of the window
input: ``partial_high`` takes the 16-bit coefficient ``coef_q`` times the
signed upper byte, and the next stage adds it, shifted, to the lower byte's
product. At 11.111 ns synthesis built the upper product with a carry chain of
five full adders (4.1 ns of its 9.5 ns), and the clock reached the capture
register 0.291 ns before the launch register, of which 0.117 ns comes back as
reconvergence pessimism. The FFT's failing paths are the butterflies' rounded
half sums and differences (``half_sum`` and ``half_difference`` of the FFT's
stage) and the W8 products (``fft.twiddle8``).

The fix is the one h1 made: synthesis, repair and placement at the grade's
period. No stage split, moved register or change of floorplan or tree is
needed. The gain is measured, not estimated. The class's worst slack went
from -0.236 to +0.504 ns at global route (0.74 ns) and from -0.387 to
+0.566 ns routed (0.95 ns), and the endpoint above went from -0.387 to
+1.263 ns in h2, where synthesis gave the upper product three full adders and
a chain of AND-OR gates after them. The netlist at 10.0 ns holds 1,352 full adders against
1,461 at 11.111 ns.

The margin left in h2, +0.566 ns, is on the FFT's span-2 stage
(``fft.stage4``): the rounded half sum of the rotated word from ``fft.rotate3``
and its partner from the delay line, a 17-bit add behind the butterfly's
multiplexer. Its launch clock arrives 0.374 ns after the capture clock, and
0.257 ns of that is left after the reconvergence pessimism. A tree that puts
the leaves of ``fft.rotate3`` and ``fft.stage4`` together would give back up
to about 0.26 ns there, taken as that difference from the path report. The
next paths (``fft.twiddle32`` products, +0.657 ns, and ``synthesis_mac``,
+0.673 ns) would then bind, so the core class would gain about 0.09 ns.

The SRAM read paths keep +3.058 ns of their half cycle. The specification's
budget leaves about 3.6 ns at this period for the wire and the skew between
macro and flop (section "The 100 MHz grade", with the 2 kbyte macros' clock to
``dout1``), so wire and skew take about 0.6 ns of it.

Sign-off's checks on h2
-----------------------

Three runs of sign-off's own checks judged h2 with the grade's configuration
(``signoff/murnau_csw_100mhz.toml``, ``-D flow=build/flow-100mhz`` and the
layout at ``base/6_final``), each with its own ``--out``:

=====  ===========================================================  =================================================
run    command                                                      result
=====  ===========================================================  =================================================
hs1    ``CORE_PERIOD_NS=10.0 signoff run ... --only                 slack PASS (45 items): ``clk_core`` +0.706 ns,
       slack,clocks,electrical,parasitics``, 6 threads, 5 min       ``hclk`` +0.577 ns, hold +0.083 ns at ff;
                                                                    clocks FAIL: 97 clock pins over 150 ps at tt,
                                                                    worst 160.12 ps; electrical FAIL: 3 pins over
                                                                    0.75 ns at ss, worst 0.898 ns
pw1    ``CORE_PERIOD_NS=10.0 signoff run ... --only power``          113.94 mW on the workload at 10.0 ns
pw2    ``signoff run signoff/murnau_csw.toml --only power`` on h2    108.03 mW on the workload at 11.111 ns
=====  ===========================================================  =================================================

Sign-off's parasitics read the core stages 0.140 ns better than the flow's
extraction (+0.706 against +0.566 ns), as on n1 (+0.817 against +0.690 ns).
The clock slew and the three slow pins are what the ECO stage repairs, which
h2 did not run: on n1 it left 141.7 ps at worst and no slew miss. The
configuration's ``sdc`` check was left out, because the locked limits hold the
core clock's setup uncertainty to at least 0.334 ns, the figure of the 90 MHz
grade, against the grade's 0.300 ns.

Not run or unchecked
--------------------

* No ECO stage and no whole sign-off run on h2. Apart from hs1, pw1 and pw2
  its figures use the flow's own extraction, and its IR drop, DRC, LVS and
  GDS were not checked. The flow's extraction read the 90 MHz layout's core
  skew as 0.617 ns, over the 0.6 ns target, where the clock-tree check with
  sign-off's parasitics (so21) read 0.532 ns.
* Shift mode was not timed, and hold at ss was only read from the stage
  timing reports (h1: +0.375 ns at worst, on ``clk_core``).
* The grade's function at 10.0 ns, the scan shift and the equivalence of the
  netlists were not run on h1 or h2.
* A class is that of an endpoint's worst path in each path group. An endpoint
  with paths of two classes in one group is counted once, in the class of the
  worse (the core reset synchronizer's clears, bounded from ``rst_core_n`` and
  crossing from ``clk_rx``, count as crossings).
* The global route of h1 stays over the adjusted capacity by 2,899 tracks,
  below release 2.0's 3,039 but twice the 90 MHz flow's present 1,422. The
  router closed h2 with no violation.
