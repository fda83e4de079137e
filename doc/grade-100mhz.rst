The 100 MHz grade
=================

Release 3.0 is a base-layer release of Murnau-CSW for a faster speed grade.
``clk_core`` runs at 10.0 ns at ss, 1.60 V, 100 C, with 5% derates, a setup
uncertainty of 0.300 ns and a hold uncertainty of 50 ps. Every other clock,
port budget and target of the specification stays as it is, and the beam rate
stays 5 MS/s. The same layout is signed off at 90 MHz as well, so a part that
misses 100 MHz can still be sold at the old grade. The function at the ports
and registers is release 2.1's, and ``ID`` reads ``0x4353_5730``.

The budgets of the grade are in the specification, section "The 100 MHz
grade". This plan says what changes to meet them, what each change is
expected to give, and which findings of the earlier releases the base-layer
release takes up.

Targets
-------

=======================================  ===============================================
target                                   release 3.0
=======================================  ===============================================
``clk_core`` setup at ss, 5% OCV         met at 10.0 ns with 0.300 ns of uncertainty
hold at ss and ff                        met, 50 ps of uncertainty
``clk_core`` tree                        skew 0.6 ns, insertion 3.5 ns
other clocks, ports, IR drop, layers     as the specification's, unchanged
restart                                  bit-exact within 90 us, five restarts under load
throughput                               at least 19.98 MS/s
coverage and mutants                     as the specification's, unchanged
outline, ports, pins, pin order          release 2.1's, under a frozen table
macros                                   release 2.1's places; a move needs a reason here
spare cells and revision ties            as in release 2.0: about 2% of the logic cells,
                                         every logic cell within 200 um of a group
90 MHz grade                             signed off on the same layout, workload power
                                         at most 107.98 mW (release 2.1, so19)
power at 100 MHz                         reported
=======================================  ===============================================

Where the grade stands
----------------------

The layout of the present sources at 90 MHz (run n1) keeps +0.690 ns on the
core stages. Timed at 10.0 ns it misses by 0.387 ns on 46 endpoints, all on
arithmetic: the synthesis bank's window product (``synthesis_mac.coef_q`` to
``partial_high``), the FFT's rounded half sums and the W8 products. The same
sources synthesized and placed at 10.0 ns on the same floorplan (trial h1)
meet every path class at global route with +0.504 ns on the core stages, and
routed (h2) with +0.566 ns, at 95 more cells. Hold at ff is +0.095 ns and
the core tree's skew and insertion are 0.557 and 3.170 ns (h2, the flow's own
extraction). The record is "The 100 MHz grade on the present floorplan".

================================  =============  =============  =============
worst setup at ss (ns)            n1 at 10.0 ns  h1, global     h2, routed
                                  (routed)       route
================================  =============  =============  =============
core logic stages                 -0.387 (46)    +0.504         +0.566
SRAM read data, half a cycle      +3.304         +3.296         +3.058
SRAM address and data inputs      +7.070         +7.576         +7.646
crossings into ``clk_core``       +3.047         +3.582         +3.728
clock-gate enables                +2.213         +3.536         +3.772
reset recovery                    +2.302         +3.467         +3.991
================================  =============  =============  =============

The gap is therefore closed by building the layout for the grade, not by
changing the RTL. Sign-off's slack check, run on h2 with its own parasitics
at 10.0 ns (run hs1), passed every mode and corner: +0.706 ns on ``clk_core``,
+0.577 ns on the AHB read path of ``hclk`` and +0.083 ns of hold at ff. Its
clock check failed on 97 clock pins between 150 and 160 ps of slew at tt, and
its electrical check on three pins over 0.75 ns at ss, which are what the ECO
stage repairs and h2 had not been through. What remains is to carry the
layout through the ECO stage and sign-off, and to take up the findings that
wait for a base-layer release.

Changes
-------

===================================================  ============================  =============================
change                                               where                         expected gain
===================================================  ============================  =============================
synthesis, repair and placement at 10.0 ns           flow (``GRADE=100`` made the  core stages from -0.387 to
(``CORE_PERIOD_NS``)                                 default)                      about +0.5 ns, measured (h2)
the core clock control beside its clock and reset    floorplan: a region for       ``rst_core_n`` to its
pins, at the north-east corner                       ``core_clock_ctrl`` near      synchronizer from +2.945 to
                                                     (1370, 1300) um               about +6.5 ns (rp1, release
                                                                                   1.4's route)
spare groups beside the AHB read-data registers      spare placement: two groups   a read change's join costs
                                                     at the ``ahb_rdata``          about 0.3 ns in place of
                                                     registers, one for each       1.56 ns (sr3)
                                                     half word
the overflow column above the first gap              placement: a partial          global route under 1,000
                                                     blockage over that column     tracks over capacity (n1:
                                                                                   1,422, h1: 2,899)
the FFT's span-2 stage, the worst path of h2         tree: the leaves of           about 0.26 ns on that path,
                                                     ``fft.rotate3`` and           0.09 ns on the class
                                                     ``fft.stage4`` together
===================================================  ============================  =============================

No stage is split and no register is moved in the RTL. The worst paths of h2
(the FFT's span-2 butterfly, the 32-point twiddle products and the synthesis
MAC, +0.566 to +0.673 ns in the flow's report) read better at sign-off, as
on n1 (``clk_core`` +0.690 ns in the flow, +0.817 ns in so21) and on h2
itself (+0.706 ns in hs1). Should a stage miss after the ECO stage, the first
candidate is the synthesis MAC's upper partial product, which can be split at
bit 12 of the window input into a third partial product at the cost of one
more adder stage and 16 flops a beam.

Core clock control. In release 2.0 the placer put the clock control's
registers at the core's west edge, 1.53 mm from their pins, and hold repair
added two delay cells behind the reset gate for a removal check that the
distance made (run record "Release 2.0: base-layer respin", section "Reset
paths"). A region beside the root clock gate, which already stands at the
pins, holds the stop synchronizer, the gate enable, the hold and the core
reset synchronizer together. The core reset's fan-out starts there as
before, and its buffers are the tree that repair builds from that point.

Spare groups. The read-data registers of ``ahb_regs`` lie 90 to 330 um from
the present groups, which stand at the centre of the unit's cells. Release
2.1 therefore joined its read term at gates off the address paths. Two
groups at the registers themselves let a later change enter a read-data cone
next to its register.

Overflow. n1 ends global routing 1,422 tracks over the adjusted capacity and
h1 2,899, in the column of the band above the first gap and the gap's south
half, as in release 2.0. A partial blockage of that column lowers the
placement density where the vertical tracks run out. The placement density of
0.55 that cut the overflow to 928 tracks in g8 lengthened the core tree to
3.49 ns and is not used. If the blockage fails, the row in ``signoff/pending``
stays with the best figure.

Tree. The core tree is the project's own, balanced by its structure (run
record "Clock trees"). It met 0.557 and 3.170 ns in h2, where the 90 MHz flow
measured 0.617 ns of skew under the flow's extraction. The ECO stage's clock
slew repair and the balancing after routing stay as they are.

Hold. Hold does not depend on the period. The ECO stage's hold repair at ff
and the margin of ``ECO_HOLD_SLACK_MARGIN`` stay. h2 kept +0.096 ns at ff.

Both grades on one layout
-------------------------

The layout is built and repaired at 10.0 ns, and the 90 MHz grade is judged on
it with the 90 MHz constraints. Setup at 90 MHz then has 1.111 ns more of
period and 0.034 ns more uncertainty on every core path, so its slack is the
100 MHz slack plus about 1.08 ns. Hold and removal are the same at both
grades, since neither depends on the period. The other four clocks do not
change. The SRAM half cycle grows by 0.556 ns at 90 MHz.

Sign-off runs the grades as two configurations on the same layout:
``signoff/murnau_csw.toml`` at 11.111 ns and ``signoff/murnau_csw_100mhz.toml``
at 10.0 ns. Each sets the core period of the constraints in its modes
(``CORE_PERIOD_NS``), so the caller's environment cannot choose it, and the
100 MHz one has a design description with the core clock at 10.0 ns, which
make writes from ``design.json``. make passes both the flow folder of the
layout (``-D flow``), so that the netlists and views judged are those of the
build. The bench runs unchanged at both periods, since every limit that
follows the core clock is derived from it (specification, section "Figures
that follow the core clock"), and ``make bench-grades`` runs all of its runs
at both.

The specification's limits hold the core clock's setup uncertainty to at
least 0.334 ns, the 3% of 11.111 ns, so the 100 MHz configuration fails their
sdc check at the grade's 0.300 ns. Until the grade's own limits are set, that
configuration runs the function checks alone (``make grade-100-function`` in
CI, ``make grade-100-netlists`` in ``make signoff``), and its timing, layout
and power checks were run by hand on h2 (hs1, pw1). The closure adds them to
``make signoff``.

Restart and crossings
---------------------

Restart timing is counted in core cycles where the core counts (the 32-cycle
reset stretch, the 256-cycle memory clear, the 48 cycles until ``STOP_ACK``
falls) and in frames of the input, which do not move. At 10.0 ns those core
parts take 10% less time, and the alignment at the next input marker
dominates the restart, so the 90 us bound keeps its margin: sign-off's bench
at 10.0 ns gives 19.935 us for the worst restart, against 18.415 us at
11.111 ns (runs of the function checks on release 3.0's sources).

The crossing FIFOs see the same input and output rates, and the core drains
the receive FIFO faster. The crossing bound of 10 ns into ``clk_core`` equals
the core period at 100 MHz. The Gray pointers and levels that ``clk_core``
launches step once a core cycle, and under the 10 ns bound, which leaves out
the clock skew, their bits could spread over 11.1 ns. Their bound is 8.0 ns
from release 3.0's sources on (specification, section "Crossings and ports"),
which n2 and so22 meet. The first stage of a ``clk_core`` synchronizer has
1.1 ns less to settle, 10.0 ns less the flop's clock to Q and setup. The
synchronizers keep two stages, and their failure rate at either grade is not
computed.

The bench's worst restart is a sample of where its releases fell in the input
frame: the wait for the next marker adds up to one frame (12.8 us) to the
core's part, so a restart ends within 24.4 us at 90 MHz and 24.1 us at
100 MHz. The bench run ``restart_sweep`` moves the release across one input
frame in 20 steps and holds every restart to that bound: its worst is 22.2 us
and 22.0 us.

Power
-----

The workload power of release 2.1 is 107.98 mW at 90 MHz (so19), against the
specification's 105.9 mW (so4), a row of ``signoff/pending``. The workload
feeds the same samples over the same time at either grade, so the logic does
the same work and only the clocked part follows the core clock: at 100 MHz
the FFT's input is busy 64 of every 80 core cycles, where it was busy 64 of
72.

=========================  ================  ================  ================
power at tt (mW)           n1 at 90 MHz      h2 at 90 MHz      h2 at 100 MHz
                           (so21)            (pw2)             (pw1)
=========================  ================  ================  ================
macros                     47.92             47.92             50.56
clock network              24.13             21.08             22.93
registers                  21.55             21.49             22.85
logic                      17.59             17.54             17.60
total                      111.20            108.03            113.94
=========================  ================  ================  ================

pw1 and pw2 are sign-off's power check on h2 with each grade's period. The
100 MHz grade costs 5.9 mW (5.5%), all of it in the clocked part. n1's clock
network takes 3.05 mW more than h2's, and n1 has been through the ECO stage,
which gives a stronger driver to every clock leaf above 140 ps at tt, where
h2 has 97 pins above 150 ps (hs1). h2 is 0.05 mW over the aim of 107.98 mW at
90 MHz before any of that repair, and n1 3.22 mW over after it, so the aim is
not met by the layout as it stands. The plan builds the clock leaves to the
ECO stage's own 140 ps at tt, with fewer sinks where the slew is high, so
that the stage upsizes no leaf. That is expected to keep the clock network
near h2's 21.1 mW (an estimate, to be measured at global route with the
clock-pin slew report of ``make tree-trial``). The rest, at least 0.05 mW
and what the ECO stage's hold and slew repair adds, must come from the
repair itself, and the closure's 90 MHz configuration holds the total to the
aim with a goal. If it is not met, the row in ``signoff/pending`` stays with
the measured figure.

Review
------

The plan and the specification's budgets were given to one reviewer with no
part in them, who worked concrete cases through them. The findings, their
fixes and the tests or runs that cover them are in the design review,
section "Release 3.0: the 100 MHz grade".
