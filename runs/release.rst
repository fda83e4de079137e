Release run
===========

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
is tagged ``v1.0``.

Not judged by sign-off, and open at the release: the core clock's tree
targets of the project's own check (insertion 4.890 ns against 3.5, skew
1.578 ns against 0.6), global routing over the adjusted capacity before
detailed routing, metal fill and density.

Release of the balanced clk_core tree
-------------------------------------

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
judge. The release is tagged ``v1.1``.

Not judged by sign-off, and open at this release: global routing over the
adjusted capacity before detailed routing (1,316 tracks, d8), metal fill and
density.
