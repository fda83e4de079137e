Mutants that survived the bench
===============================

At release 1.2 two of sign-off's drawn mutants survived the twelve runs of
the top-level bench: mutant 5, bit 6 of shadow-table entry 34 stuck at 0, and
mutant 16, the root clock gate's enable register without its reset. The extra
storage bench caught mutant 5, but at a release only the design's own bench
counts. Both are worked through in the design review, rows M5 and M16.

Mutant 5
--------

The bit is the high bit of entry 34's source beam. Every table that the bench
loads has it at 0 (entry 34 takes beam 0 or 1 in each), and no run read an
entry back with it set, so nothing at the ports depended on it. Two additions
to the existing runs, whose own data and checks stay as they were, make every
storage bit reach the ports at both values:

* The ``ahb`` run writes every coefficient and table entry with a pattern of
  its own (``h[n] = 0x0203 n xor 0x5A3C``, entry ``e = 3e xor 0xA5``, both
  distinct by address) and then with its complement, and reads each back.
* The ``stop`` run ends with a second stop that loads the coefficients
  inverted bit by bit (``-h - 1`` of the prototype, so the high bits are set
  wherever the prototype tap is positive) and a table whose source fields are
  the complement of the permuted table's (source beam 3 and subchannel 31
  where the permuted table has 0), with four entries of each output beam
  disabled that the permuted table enables. Three output frames are checked
  against the model. The permuted table and ``COEF_A`` reach the ports in the
  workload, swap and stop runs, so every coefficient bit and every source bit
  of the entries enabled in both tables is seen at both values.

The vectors come from ``model/vectors.py`` (``coef_inverted``,
``table_high``, ``expect_high``); the earlier vectors are unchanged, as
``make vectors-check`` shows. The twelve runs take 0.1 to 0.9 s each in the
simulator (run b3 below).

Mutant 16
---------

The register is set to 1 (gate open) by the free-running core reset, which
only ``rst_core_n`` drives. Without that set it takes its next state at each
``clk_core`` edge, and while the free-running reset is asserted that state is
1, since the stop request's synchronizer is held clear by the same reset. The
two designs differ only from power-up, or from an assertion of ``rst_core_n``
while the core is stopped, until the next ``clk_core`` edge, where the fault
suppresses one gated edge. At that edge the core reset is asserted from the
same pin, so every core register with a reset is held. Registers without a
reset and the macros miss one edge, but after every core reset the memories
are cleared, both switch halves are marked empty and every read register is
reloaded before it is used, so their contents reach no port. The release of
the core reset needs the 32-cycle hold and two more gated edges, by which time
the two designs are in the same state.

These cases were tried for a consequence at the ports. The new long run ``stopped_reset`` asserts ``rst_core_n`` for its minimum of
250 ns while the core is stopped, at phases spread over a core cycle, and
then releases the stop, writes a soft reset, or keeps the stop (``STOP_ACK``
must return and ``CORE_RESET`` must never fall), each in the first ``hclk``
cycles after the reset. It also writes a stop in the first cycle after
``rst_core_n`` and after ``hresetn`` with the core running. Every case ends
in a restart whose output is checked against the model, with the time from
the last reset source to ``CORE_RESET`` falling. The restart run covers the
first output frame after each restart, and the reset sweep holds each reset,
alone and all together, for exactly its minimum length.

Every bench run prints a digest of all output ports, folded between the edges
of the clock that drives each of them. ``make survivor-check``
(``tests/survivor/run.sh``) builds the bench on the RTL and on a copy with the
reset removed (``tests/survivor/gate_enable_without_reset.patch``) and
compares the verdict and the digest of each run.

Runs
----

=====  ====================================================  ==========================================
run    what                                                  result
=====  ====================================================  ==========================================
b3     ``tests/run_bench.sh all``: the twelve sign-off runs  29 passed, 0 failed; 0.11 to 2.22 s a run
       and the long suite with ``stopped_reset`` seeds 1
       and 2
m1     ``signoff run --only bench,mutants`` (own ``--out``)  mutant 5 caught (``test=stop``); all: 96.7%
                                                             by the design's own bench (29 of 30),
                                                             control 100% (20 of 20); 16 survives
sv1    survivor check, first list, with ``stop`` and         35 runs alike at every port, 0 differ, 4
       ``stopped_reset`` from random starts (seeds 1 to 3)   not compared: the random starts of seeds 1
                                                             and 2 fail on the RTL itself
sv2    survivor check, final list: twelve sign-off runs,     35 runs alike at every port, 0 differ, 0
                                                             not compared
       17 long runs, ``stopped_reset`` seeds 3 to 6, and
       ``stop`` and ``stopped_reset`` from a start of ones
sv3    survivor selftest (``make survivor-selftest``):       both runs (``ahb``, ``stopped_reset``)
       ``scan_out[0]`` driven by the core reset status,      differ and pass the bench, as they must
       which no check of the bench reads
=====  ====================================================  ==========================================

In m1 the repeat of mutant 5's run (``mutants/runs/5.log.cmd``) was run for
``ahb`` and ``stop`` as well: ``ahb`` fails at the pattern read-back
(``TABLE[34] reads 00000083, expected c3``), and ``stop`` at the read-back of
the high table and at beam 1's output, where entry 34 takes the wrong source
beam. With the same mutated bench and a start of ones, mutant 16 gives the
unmutated design's digest in ``stopped_reset`` (seed 1), ``stop`` and
``restart``.

The random starts of sv1 (``+verilator+rand+reset+2``) fail on the RTL before
the reset pins act, at the assertions that compare each enable copy with its
original (``analysis_mac``, 13 ns), so the final list uses starts of zeros, in
which the faulty register starts closed, and of ones.

Not tried: the four-state simulator, in which the faulty register is unknown
until the first edge; the gate-level simulations of sign-off start from random
and all-ones states but do not run mutants.
