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
