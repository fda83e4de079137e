Releases
========

Each release is the commit named below, whose checkout rebuilds it with ``make
route``, ``make views`` and ``make signoff``. Tags are local to a working
repository and are not part of it, so releases are named here by their
commits.

=======  ========  ====================================================  ====================
release  commit    design                                                sign-off
=======  ========  ====================================================  ====================
1.0      72fcea4   outline 2142 x 1434 um, the tree builder's            so4, release run
                   ``clk_core`` tree (d6)
1.1      3ce18d2   outline 2142 x 1434 um, balanced own ``clk_core``     so7, so8, release
                   tree (d9)                                             run
1.2      eecde53   outline 2120 x 1381 um, core clock tree balanced by   so12, release run
                   its structure (d22)
1.3      3931461   release 1.2's design (d22, rebuilt), the bench        so13, release run
                   catching every storage bit
1.4      6009876   ECO 1 on d22's final database (e2): per-beam clip     se2, release run
                   flags in ``ERROR``; release 1.3 still signed off      (so14 for d22)
2.0      d3fd384   base-layer respin (d25): ECO 1 in the RTL, revision   so17, release run
                   ties in ``ID``, 61 spare groups, scan chains by
                   clock leaf; release 1.4's outline and pins
2.1      58bc2e7   metal revision 1 of 2.0 (ECO 2, m3 on d25):           so19, release run
                   ``RESTARTS`` in ``STATUS`` from 31 spare cells,       (so20 for d25)
                   ``ID`` 0x4353_5721; release 2.0's base layers
=======  ========  ====================================================  ====================

Release 1.0
-----------

RTL freeze is declared at commit cd5b788, the last commit that changed
``rtl/``. The changes after the earlier freeze (d3fa0df) have their reason in
the congestion of the earlier floorplan and the outline miss: the coefficient
and table storage lies beside its readers, the datapath is clock-gated, and
no array has two unpacked dimensions (run record "Clock gating of the
datapath", findings C1 to C9 and G1 of the design review). The floorplan
fixed the die at 2142 x 1434 um (3,071,628 um²), with a core of 2122 x 1414
um (run record "The outline at 2142 x 1434 um").

The block was routed as d5, and the ECO stage sized the clock drivers that
broke the slew limit (d6). ``make route`` and ``make signoff`` rebuilt d5 and
d6 byte for byte from the committed files, and the whole sign-off run so4
gave SIGNOFF PASS with 30 checks passed (frozen, levels, faults and record
not applicable; the record was written by that run). The scan shift, the
four-state run, the placed-design check and the equivalence of the final
netlist with the RTL passed; the clock-tree check missed both ``clk_core``
targets (4.890 ns insertion, 1.578 ns skew), so ``make signoff`` exited 1. On
a new machine, ``make route``, ``make views`` and ``make signoff`` on commit
d9ac85b rebuilt d5, d6 and the committed views byte for byte, and the whole
sign-off run so5 gave SIGNOFF PASS with 31 checks passed (the lock compared)
and every figure of so4 again.

After ``make signoff`` on the routed design d6 (run so4, SIGNOFF PASS, with
the project's clock-tree check missing the core clock's skew and insertion
targets), sign-off was run once with its release bars::

    signoff run signoff/murnau_csw.toml -j 8 --release --out build/signoff-release

on commit 8bca092, with the same build. Its verdict:

::

    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  bench        19 of 19 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 291 s
    PASS  gatesim      24 of 24 items passed, 844 s
    PASS  mutants      2 of 2 items passed, 936 s
    PASS  drc          3 of 3 items passed, 1637 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS murnau_csw: 31 passed; not applicable: frozen, levels, faults

At a release the extra bench does not count, so coverage and mutants were
judged on the design's own bench alone, and both passed. The record matched
runs/signoff.csv within its 2%. ``signoff/pending`` has no rows. The release
was tagged ``v1.0`` in the working repository.

Not judged by sign-off, and open at the release: the core clock's tree
targets of the project's own check (insertion 4.890 ns against 3.5, skew
1.578 ns against 0.6), global routing over the adjusted capacity before
detailed routing, metal fill and density.

Release 1.1
-----------

Since commit e498ae4, ``clk_core`` below its root gate has a tree of the
project's own, balanced by delay cells before timing repair and once more in
the ECO stage on sign-off's parasitics of the routed design; the ECO stage
also strengthens the clock drivers whose register clock pins come near the
clock-pin slew limit at tt, and repairs hold (d8 routed, d9 after the ECO
stage; run record "Clock trees"). ``make signoff`` on d9 gave SIGNOFF PASS
with 30 checks passed in so7 (the record written by that run), and every own
check passed: the clock-tree check met both ``clk_core`` targets (skew 0.491
ns, insertion 3.182 ns). so8 repeated so7 with the record compared (SIGNOFF
PASS, 31 checks passed, every own check passed again). Its figures: setup
+0.571 ns, hold +0.101 ns, IR drop 0.211%, 119.7 mW on the workload, 785,925
um² of cells.

After ``make signoff`` on the routed design d9 (run so8, SIGNOFF PASS, every
own check passed, the clock-tree check among them), sign-off was run with its
release bars again::

    signoff run signoff/murnau_csw.toml -j 6 --release --out build/signoff-release

on commit 3ce18d2, with the same build. Its verdict:

::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  bench        19 of 19 items passed, 101 s
    PASS  coverage     3 of 3 items passed, 382 s
    PASS  gatesim      24 of 24 items passed, 1083 s
    PASS  mutants      2 of 2 items passed, 1182 s
    PASS  drc          3 of 3 items passed, 1464 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS murnau_csw: 31 passed; not applicable: frozen, levels, faults

On the design's own bench alone, mutants 5 (a shadow-table bit stuck at 0)
and 16 (the root gate's enable register without its reset) survive, 28 of 30
caught against the bar of 26; the README gives both reasons. The record matched
runs/signoff.csv (written by so7). ``signoff/pending`` holds one row, of the
project's own (``project:global-route:overflow``), which sign-off does not
judge. The release was tagged ``v1.1`` in the working repository.

Not judged by sign-off, and open at this release: global routing over the
adjusted capacity before detailed routing (1,316 tracks, d8), metal fill and
density.

Release 1.2
-----------

The outline is derived from the frozen netlist s4 at 45% starting utilization,
a die of 2120 x 1381 um (run record "The outline at 2120 x 1381 um"), the core
clock tree is balanced by its structure (run record "Clock trees", section
"A tree balanced by its structure"), and the ECO stage repairs hold with a
margin of 0.03 ns (run record "Hold repair"). ``make route`` built d22, and
``make signoff SIGNOFF_FLAGS=--record`` on it gave SIGNOFF PASS with 30 checks passed (so12, the
record written by that run), with every own check passed. Its figures: setup
+0.493 ns, hold +0.101 ns, IR drop 0.284% (5.1 mV), 108.9 mW on the workload,
762,444 um² of cells.

After ``make signoff`` on the routed design d22 (run so12), sign-off was run
with its release bars::

    signoff run signoff/murnau_csw.toml -j 6 --release --out build/signoff-release

on commit eecde53, with the same build. Its verdict:

::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  bench        19 of 19 items passed, 92 s
    PASS  coverage     3 of 3 items passed, 266 s
    PASS  gatesim      24 of 24 items passed, 1042 s
    PASS  mutants      2 of 2 items passed, 1228 s
            note: survivor 5 (all): rtl/table_store.sv:22: table_store.shadow[278] stuck at 0 (Yosys's $dff, pin Q, bit 6 of 8)
            note: survivor 16 (all): rtl/core_clock_ctrl.sv:64: core_clock_ctrl.gate_enable is never reset
    PASS  drc          3 of 3 items passed, 1389 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS murnau_csw: 31 passed; not applicable: frozen, levels, faults

On the design's own bench alone, mutants 5 and 16 survived, 28 of 30 caught
against the bar of 26, as at release 1.1. The record matched runs/signoff.csv
(written by so12). ``signoff/pending`` held two rows of the project's own
(global-route overflow and the workload's power), which sign-off does not
judge.

Release 1.3
-----------

Release 1.3 changes the bench alone, not the RTL, the constraints or the
layout scripts. The ``ahb`` run reads back every coefficient and table entry
at both values of each bit, and the ``stop`` run checks output frames from
inverted coefficients and a table of complemented sources, so the design's
own bench now catches the shadow-table bit stuck at 0 (mutant 5). The root
gate enable's lost reset (mutant 16) still survives, and the runs tried for
it are recorded (run record "Mutants that survived the bench"). ``make
route`` rebuilt d22 byte for byte (the DEF, the netlist and, apart from its
dates, the GDS), ``make views`` rebuilt the committed views, and ``make
signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS with 30 checks passed
(so13), with the figures of so12 again and every own check passed.

Sign-off was then run with its release bars::

    signoff run signoff/murnau_csw.toml -j 6 --release --out build/signoff-release

on commit 3931461, with the same build. Its verdict:

::

    PASS  lock         2 of 2 items passed, 2 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  bench        19 of 19 items passed, 220 s
    PASS  coverage     3 of 3 items passed, 395 s
    PASS  gatesim      24 of 24 items passed, 996 s
    PASS  mutants      2 of 2 items passed, 1089 s
            note: survivor 16 (all): rtl/core_clock_ctrl.sv:64: core_clock_ctrl.gate_enable is never reset
    PASS  drc          3 of 3 items passed, 1324 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS murnau_csw: 31 passed; not applicable: frozen, levels, faults

On the design's own bench alone, 29 of 30 drawn mutants and 20 of 20 in
control logic were caught (bars 26 and 14), and coverage reached 99.7% of
lines and 99.3% of branches. The record matched runs/signoff.csv (written by
so13). ``signoff/pending`` holds the same two rows of the project's own as at
release 1.2.

Release 1.4
-----------

Release 1.4 is ECO 1, the per-beam clip flags ``CLIP0`` to ``CLIP3`` in bits
9:6 of ``ERROR``, made on the final database of d22 without moving, removing
or resizing a cell of it (run record "ECO 1: per-beam clip flags"). Release
1.3's RTL, constraints and layout scripts are unchanged: ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt d22 and gave SIGNOFF PASS with 30 checks
passed and the figures of so13 (so14), with every own check passed. ``make
eco1-signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS with 31 checks passed
on the ECO's routed design e2 (se2), with every own check passed on its
database.

The commit 6009876 then changed only ECO 1's test inputs and bench patches, so
that the clip case also catches a clamp threshold moved by one. Sign-off was
run on it with its release bars::

    signoff run signoff/murnau_csw_eco1.toml -j 6 --release --out build/signoff-eco1-release

with the same build, e2 unchanged. Its verdict:

::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  bench        19 of 19 items passed, 390 s
    PASS  coverage     3 of 3 items passed, 624 s
    PASS  gatesim      24 of 24 items passed, 1230 s
    PASS  mutants      2 of 2 items passed, 1382 s
            note: survivor 15 (all): build/eco1/src/rtl/core_clock_ctrl.sv:64: core_clock_ctrl.gate_enable is never reset
    PASS  drc          3 of 3 items passed, 1555 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS murnau_csw_eco1: 32 passed; not applicable: levels, faults

On the design's own bench alone, 29 of 30 drawn mutants and 20 of 20 in
control logic were caught (bars 26 and 14); the survivor is the root gate
enable's lost reset of release 1.3 (design review, M16), and no drawn mutant
fell in the new logic. Coverage reached 99.8% of lines and branches (1,174 of
1,176 lines, 430 of 431 branches). The planted faults of the clip logic were
run with ``make eco1-clip-mutants`` on the same commit: a flag on the wrong
beam, a clear mask that swaps two bits, a handshake fed from the wrong beam
and the clamp threshold at 2048 fail the clip case, and so does the negative
threshold at -2049, added and run alone after that run. The record matched
runs/signoff.csv (written by se2). ``signoff/pending`` holds the two rows of
the project's own of release 1.3, the power row with ECO 1's figure added.

Release 2.0
-----------

Release 2.0 is a new base-layer layout at release 1.4's outline, pins and
macro places (run record "Release 2.0: base-layer respin"). ``make signoff
SIGNOFF_FLAGS=--record`` on the routed design d25 gave SIGNOFF PASS with 31
checks passed, the frozen table against release 1.4's rebuilt final layout
included, and every own check passed (so17). Sign-off was then run on commit
d3fd384, which holds d25's views and so17's figures, with its release bars::

    signoff run signoff/murnau_csw.toml -j 8 --release --out build/signoff-release

with the same build. Its verdict:

::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  frozen       4 of 4 items passed, 302 s
    PASS  bench        19 of 19 items passed, 318 s
    PASS  coverage     3 of 3 items passed, 335 s
    PASS  gatesim      24 of 24 items passed, 750 s
    PASS  mutants      2 of 2 items passed, 818 s
            note: survivor 15 (all): rtl/core_clock_ctrl.sv:64: core_clock_ctrl.gate_enable is never reset
    PASS  drc          3 of 3 items passed, 1315 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS murnau_csw: 32 passed; not applicable: levels, faults

On the design's own bench alone, 29 of 30 drawn mutants and 20 of 20 in
control logic were caught; the survivor is the root gate enable's lost reset
(design review, M16). The commits after d3fd384 add the rehearsal of a
metal-only change on a copy of release 2.0 (``make rehearsal-signoff``, not a
release), ``make reset-paths``, ``make spare-leaves`` and ``make
rehearsal-read-slack``, turn two own checks' recipes into make functions, let
three own checks count apart the spare cells that a metal change used (none
unless a change names them), and change documents, records and the tools'
log excerpts. None of them changes an input of release 2.0's layout, views or
sign-off run. Release 1.4 stays the commit 6009876, which ``make
release-1.4`` rebuilds.

``make signoff`` in a fresh clone of commit 5b014d2 (run so18, 50 minutes on
15 cores, from synthesis on) rebuilt release 1.4's final layout and release
2.0's d25: the placed, tree and final DEF files came out byte for byte as
before. It gave SIGNOFF PASS with 31 checks passed, ``rebuilt`` (7 of 7) and
``record`` (24 of 24, so17's figures) among them; ``lock`` had no lock folder
to compare with in that clone. Every own check passed, and the clone's
working tree was unchanged after the run, so the views it wrote equal the
committed ones.

Release 2.1
-----------

Release 2.1 is ECO 2, metal revision 1 of base-layer release 2.0: ``STATUS``
bits 7:4 count the core's restarts (``RESTARTS``) and ``ID`` reads
0x4353_5721 (run record "ECO 2: restart count in the metal layers (release
2.1)"). Its commit, 58bc2e7, rebuilds release 2.0's d25 with ``make route``,
makes the change on its final database with ``make eco2`` (m3), and signs
off both with ``make signoff``, which runs ``make eco2-signoff`` for release
2.1. Release 2.0's RTL is unchanged; the change's sources are the patches in
``eco/eco2``. Release 2.0's views moved to ``views/release-2.0``, and
``views/`` holds release 2.1's.

The release run ``signoff run signoff/murnau_csw_2_1.toml -j 6 --release``
on 58bc2e7 (24 minutes) gave:

::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  bench        19 of 19 items passed, 146 s
    PASS  coverage     3 of 3 items passed, 305 s
    PASS  frozen       5 of 5 items passed, 344 s
    PASS  gatesim      24 of 24 items passed, 1041 s
    PASS  mutants      2 of 2 items passed, 1163 s
            note: survivor 15 (all): rtl/core_clock_ctrl.sv:64: core_clock_ctrl.gate_enable is never reset
    PASS  drc          3 of 3 items passed, 1410 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS murnau_csw_2_1: 32 passed; not applicable: levels, faults

On the design's own bench alone, 29 of 30 drawn mutants and 20 of 20 in
control logic were caught, as in release 2.0; the survivor is the root gate
enable's lost reset (design review, M16). Coverage of the patched copy was
100% of lines and branches, 99.8% by the design's own bench alone.

``make signoff`` in a fresh clone of 593cad2 (run so20, 78 minutes on 15
cores, from synthesis on, with an empty environment) rebuilt release 1.4's
final layout, release 2.0's d25 and release 2.1's m3, whose final DEF files
came out byte for byte as those of so17 and so19. Both sign-off runs gave
SIGNOFF PASS with 31 checks passed, ``rebuilt`` (7 of 7) and ``record`` (24 of
24) among them, and every own check passed on both final layouts. The commits
from 593cad2 to 58bc2e7 change the unit test's patch, two planted faults and
records only. The clone's tree then held one untracked folder, the compiled
copy of the change's module that the net finder left; b6716c8, after the
release, stops that and changes no result. CI (``.ci/run`` on a fresh clone
of 58bc2e7 with an empty HOME) passed in 15 minutes 37 seconds.

