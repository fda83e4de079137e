Release 2.0: base-layer respin
==============================

Release 2.0 is a new base-layer layout of the block. It holds ECO 1's clip
flags as plain RTL, the revision bits of ``ID`` on tie cells of their own, and
groups of spare cells, so that a later change can be made in metal alone
(Murnau-CSW specification, section "Metal-only changes"). Outline, pins, pin
order and macro places are release 1.4's.

Plan
----

1. Sources. ECO 1's patches to the RTL, model, bench and test inputs are
   applied to the sources themselves. The revision wrapper replaces the
   constant of ``ID`` bits 7:0. The unit test of ``ahb_regs`` drives every
   ``ERROR`` bit's event in the very cycle of its clearing write, which the
   bench cannot aim.
2. Review. The specification's new sections and this plan are reviewed
   before any layout run, and the findings go into the design review.
3. Release 1.4 stays buildable. ``make release-1.4`` rebuilds d22 and ECO 1's
   e2 from release 1.4's commit in ``build/release-1.4`` with that commit's own
   make, and ``make release-1.4-views`` rebuilds both designs' views and
   compares them byte for byte with the committed ones. Release 1.4's views
   move to ``views/release-1.4``.
4. Layout. The flow of release 1.4 runs on the new netlist with three
   additions: the spare groups (after global placement, fixed after detailed
   placement), the scan order by clock leaf (after the trees, before their
   timing repair), and the revision ties kept from the floorplan on. Ideas are
   judged at global routing; detailed routing starts once global routing is
   clean or its remaining overflow is understood.
5. Open items of release 1.4, each with up to three attempts at its cause:
   global-route overflow (3,494 tracks, d19, in the west margin at the band's
   south corner and in the first gap's south half), the shift hops' hold
   buffers (119 in d22) and the chains' wire length, and the workload power
   (109.2 mW in se2 against the project's aim of 105.9 mW).
6. Sign-off. ``make signoff`` builds release 1.4's final layout as the start
   of the frozen table (ports, pins, pin order, outline), runs sign-off on
   release 2.0 and the project's own checks: the clock-tree check, the scan
   shift through every chain, the four-state run, the placed-design check
   with the spare pattern and the equivalence of the final netlist with the
   RTL. The release run follows on the release commit.
