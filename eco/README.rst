Changes made on a routed database
=================================

Each folder holds the patches, scripts, make file and sign-off configuration
of one change made on a frozen routed database, at the paths they have in the
commit where they run. The present layout needs none of them, and neither
``make`` nor CI reads this folder. To run a change, check out its commit and
call its targets from the repository root there.

=============  ==============================================  ==========  ==================================
folder         change                                          commit      targets
=============  ==============================================  ==========  ==================================
``eco1``       ECO 1, per-beam clip flags in ``ERROR``, made   6009876     ``make eco1``, ``make
               on release 1.3's routed design (release 1.4)                eco1-signoff``
``rehearsal``  a metal-only change rehearsed on a copy of      0e6518b     ``make rehearsal``, ``make
               release 2.0 (``SCRATCH`` in ``CTRL``, not a                 rehearsal-signoff``
               release)
``eco2``       ECO 2, ``RESTARTS`` in ``STATUS``, made in the  58bc2e7     ``make eco2``, ``make
               metal layers of release 2.0 (release 2.1)                   eco2-signoff``
=============  ==============================================  ==========  ==================================

The rehearsal's ``flow/metal_change.tcl`` is the file kept in ``eco2``,
unchanged at both commits, so it is kept once. The copy of
``eco1/eco/eco1.mk`` names its equivalence report
``equivalence.txt`` (run ``equivalence_eco1``), where the file at its commit
uses the equivalence checker's name. It is otherwise the file of that commit.
