Release 3.0's sources at 90 MHz
===============================

Release 3.0 is a base-layer release for a 100 MHz grade of the core clock.
Its sources fold ECO 2 into the RTL and tests (``RESTARTS`` as an ordinary
counter with a reset, ``ID`` 0x4353_5730), and nothing else of the function
changes. Before the grade is closed, the present floorplan and flow lay these
sources out at 90 MHz, and sign-off judges the result with every check of the
project. This layout is no release. Its figures are the grade's starting point,
and show what folding ECO 2 into the base layers cost.

Runs
----

=====  ============================================================  ===========  ===============================
run    command                                                       time         result
=====  ============================================================  ===========  ===============================
n1     ``make route`` (4 threads to placement, 8 after)              10 min 14 s  routed, ECO stage, 0 router
                                                                                  violations
rb3    ``make release-2.1 release-2.1-views``                        17 min 15 s  d25 and m3 rebuilt from
                                                                                  58bc2e7, views identical
fn1    ``signoff run signoff/murnau_csw.toml --only                  6 min 25 s   5 checks passed
       lock,design,bench,coverage,mutants``
fn2    ``make grade-100-function``                                   1 min 4 s    3 checks passed, bench at 10.0 ns
so21   ``make signoff SIGNOFF_FLAGS=--record``                       37 min 36 s  SIGNOFF PASS, every own check
                                                                                  passed
n2     ``make route`` after the 8.0 ns bound (design review R3-4)    10 min 17 s  routed, ECO stage, 0 router
                                                                                  violations
ce2    ``make crossing-endpoints`` on n2                             21 s         the 8.0 ns bound covers 52
                                                                                  endpoints, all in the table
so22   ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of   72 min 58 s  SIGNOFF PASS, every own check
       d892b4a with an empty environment                                          passed
rf3    ``make restart-faults RESTART_FAULTS_JOBS=3``                 72 min 47 s  10 of 10 faults caught
c2     ``make clip-faults``                                          34 min 3 s   5 of 5 faults caught
bg1    ``tests/run_bench.sh all`` at 11.111 and 10.0 ns, bench of    a few min    31 of 31 runs passed at each
       a71e926 with ``restart_sweep``                                             period
fn3,   sign-off's bench at 11.111 and 10.0 ns on bab383a, the        about 1 min  3 checks passed at each period
fn4    bench that runs at both periods
fn5    as fn1, on the bench of a71e926                               6 min 34 s   5 checks passed: coverage 100%
                                                                                  (99.8% own), mutants 29 of 30
                                                                                  and 20 of 20
rf4    ``make restart-faults RESTART_FAULTS_JOBS=5`` on f7bfc48      36 min 18 s  10 of 10 faults caught, all by the
                                                                                  unit test, 4 also by the restart run
=====  ============================================================  ===========  ===============================

so21 ran on n1 after rb3 had built release 2.1's final layout, where the
frozen table starts. It passed 30 checks (rebuilt, levels, faults and record
not applicable, since no view of this layout is committed and the run wrote
the record). Every own check passed: the clock-tree check (0 of 17 misses),
the scan shift through the 8 chains, the four-state run on the final netlist,
the placed-design check at placement and on the final layout, the release
comparison against release 2.1's macros and supply pins, and the equivalence
of the final netlist with the RTL. The 100 MHz grade's configuration then ran
the bench and gate-level simulation of n1's synthesized and final netlists
with the core clock at 10.0 ns (24 runs, passed), and the rebuilt views of
releases 2.0, 2.1, 1.3 and 1.4 were found identical to the committed ones.
``runs/signoff-so21.txt`` keeps the lines.

rb3's final databases of d25 and m3 are also byte for byte those of so20's
fresh clone. fn1 gave 100% of lines and branches (99.8% by the design's own
bench) and 29 of 30 and 20 of 20 mutants, with the same survivor as before,
``core_clock_ctrl.gate_enable`` (run record "Mutants that survived the
bench").

The 8.0 ns bound
----------------

The design review found that the words that ``clk_core`` launches into a
synchronizer could spread their bits beyond the 100 MHz grade's period under
the 10 ns bound, which leaves out the clock skew (R3-4). Commit 5200dc0 bounds
them at 8.0 ns. The change reaches the layout through repair, so the flow was
run again (n2) and signed off again in a fresh clone (so22), which rebuilt n2
byte for byte. so22 passed 29 checks, with lock not applicable because a
fresh clone outside the working folder has no locked copy to compare (the
lock check passed in fn3 on the same limits), and every own check passed, the
100 MHz grade's bench and gate-level runs on n2's netlists and the rebuilt
views of releases 2.0, 2.1, 1.3 and 1.4 included. ``runs/signoff-so22.txt``
keeps the lines. Every bound kept at least +3.616 ns (so22, the path group
of the bounds, whose worst path is a reset synchronizer's clear), and the
figures moved with the new placement:

Before and after
----------------

=========================================  ==================  ==================  ==================  ==================
figure                                     release 2.0 (so17)  release 2.1 (so19)  n1 (so21)           n2 (so22)
=========================================  ==================  ==================  ==================  ==================
setup, func, ss                            +0.837 ns           +0.836 ns           +0.526 ns           +0.737 ns
worst setup path                           ``clk_core``,       ``clk_core``, as    ``hclk``,           ``hclk``,
                                           ``analysis_mac``    2.0                 ``ahb_addr[4]`` to  ``ahb_addr[4]`` to
                                           to ``coef_store``                       ``ahb_rdata[1]``    ``ahb_rdata[15]``
``clk_core`` worst setup                   +0.837 ns           +0.836 ns           +0.817 ns           +1.003 ns
setup, shift, ss                           +1.591 ns           +1.145 ns           +1.469 ns           +2.470 ns
hold, ff                                   +0.104 ns           +0.104 ns           +0.089 ns           +0.091 ns
``clk_core`` skew and insertion, ss        0.546, 3.470 ns     0.546, 3.473 ns     0.532, 3.302 ns     0.518, 3.312 ns
clock slew at the registers, tt            140.77 ps           145.99 ps           141.70 ps           139.82 ps
workload power, tt                         107.95 mW           107.98 mW           111.20 mW           109.56 mW
IR drop                                    0.259%              0.259%              0.305%              0.302%
cells placed, cell area                    59,746, 759,900     59,746, 759,900     60,696, 772,964     59,580, 768,221
global route over the adjusted capacity    3,039 tracks        (d25's)             1,422 tracks        2,154 tracks
synthesized cells                          43,269              (2.0's)             43,251              43,251
timing exceptions, endpoints they cover    n/a                 n/a                 16, 7,440           18, 7,648
=========================================  ==================  ==================  ==================  ==================

Cell areas are in um² and exclude the macros.

The ``clk_core`` setup margin stays at +0.817 ns (so21's setup report at
ss; the flow's own extraction read +0.690 ns), and the AHB read path from
``ahb_addr`` to ``ahb_rdata`` is now the block's worst, at +0.526 ns of its
8.4 ns, where release 2.0 kept +1.916 ns on that path. ``RESTARTS`` adds five
registers and a few gates to ``ahb_regs``, and its read term enters bits 7:4,
while the worst path ends at bit 1, so the loss is put down to the new
placement of ``ahb_regs``. The paths were not compared one by one, and the
AHB port does not change with the core clock's grade. The workload power rose by
3.2 mW (3%), with 950 more placed cells and 1.7% more cell area than release
2.0, which were not broken down by kind. Power stays a row of ``signoff/pending`` (105.9 mW in the specification's
figure), and the 100 MHz grade's plan aims at no more than release 2.1's
107.98 mW at 90 MHz.

What was not run
----------------

* The long runs of the bench ran on the RTL alone, at both periods; the
  gate-level simulations cover sign-off's twelve runs.
* so21 and so22 ran the bench of their commits, before ``restart_sweep`` and
  the restart runs' shared steps (a71e926); CI and bg1 ran the later bench.
* rf3 ran while the bench was being changed; rf4 repeats it on a71e926.
* No view of n1 is committed, since it is no release; ``make views`` wrote and
  checked them in the build.
* Metal fill and a density check were not run, as in every earlier release.
