Restart run
===========

The restart run (``+test=restart``) takes the core through five stops over
AHB while the block carries its full load. Each restart sets ``STOP``, waits
for ``STOP_ACK``, checks that ``STATUS`` reads 0x7, sets ``SOFT_RESET`` with
``STOP`` held, and releases the core by clearing ``CTRL``. The second and
fourth restarts clear ``STOP`` first and ``SOFT_RESET`` after it, with
``STATUS`` checked at 0x7 in between, and the others clear both in one write.
The second and fourth restarts also load a new beam plan while the core is
stopped (coefficient set B with the crossed table, then set A with the
permuted table), so the output after them is compared with another vector
set. After each release the refused coefficient writes of the stop release
are checked until ``STOP_ACK`` falls, as in the ``stop`` run.

Input samples arrive on every ``clk_rx`` cycle throughout, and the run counts
any cycle without one. A pass-through word is presented on every ``clk_pt``
cycle, and a checker of the run's own compares each output word with the
input two ``clk_pt`` cycles earlier, counting lost, added, changed and
one-cycle-off words. A second process reads ``ID``, ``STATUS``, ``LEVELS``,
``ERROR``, coefficients and table entries between the command transfers on
the same master, each checked against its expected value. The expected value
of ``STATUS`` follows the phase. It is 0x8 while running and 0x7 while
stopped, with ``RESTARTS`` added in release 2.1, and only the unused bits and
``RESTARTS`` are compared while the core changes state.

A restart's time runs from the write that clears ``CTRL`` to the first output
sample after which every sample is bit-exact with the model started at the
alignment marker. The output checker compares every valid sample of every
beam, and each restart's window, which ends where the output stops after the
next stop or at the end of the run, must have as many samples found equal as
samples sent, and at least two output frames. A mismatch moves the restart's
time to the sample after the last one.

Restart count
-------------

In release 2.1 ``STATUS`` bits 7:4 hold ``RESTARTS``, and the run reads it
at each of its five restarts, with ``STOP_ACK`` set and again after the
release. The bench releases ``rst_core_n`` only after ``hresetn`` has
risen, so the core's first start counts as a restart and ``RESTARTS`` reads 1
before the first stop. Restart n therefore reads n while stopped and n + 1
when the core runs again, up to 6 after the fifth restart. Every background
read of ``STATUS`` is also compared with the bench's own count.
Sign-off run so19 of release 2.1 ran it with these checks and passed (run
record "ECO 2: restart count in the metal layers (release 2.1)"). Runs b1 and
b2 below were made on release 2.0's bench, which did not read ``RESTARTS``.

========  ===================  ====================
restart   ``STATUS`` stopped   ``STATUS`` after it
========  ===================  ====================
start-up                       0x18
1         0x17                 0x28
2         0x27                 0x38
3         0x37                 0x48
4         0x47                 0x58
5         0x57                 0x68
========  ===================  ====================

Results
-------

Sign-off run b1 (``signoff run signoff/murnau_csw.toml -j 4 --only
lock,design,bench``, Verilator) passed the bench check with all twelve runs,
2.9 s of simulation in all.

=======  ==========  ==========  ====================  ===================
restart  plan        release     restart time (us)     samples bit-exact
=======  ==========  ==========  ====================  ===================
1        A           one write   18.415                560 of 560
2        B, loaded   two writes  18.395                664 of 664
3        B           one write   13.295                608 of 608
4        A, loaded   two writes  16.695                746 of 746
5        A           one write   13.935                745 of 745
=======  ==========  ==========  ====================  ===================

===========================  ======  ==========
figure                       b1      limit
===========================  ======  ==========
``bench_max_core_restarts``  5       at least 5
``bench_max_restart_us``     18.415  at most 90
``bench_max_pt_errors``      0       at most 0
``bench_max_ahb_missed``     0       at most 0
===========================  ======  ==========

The run made 3244 background reads among 4583 transfers, all answered, and
saw 14,389 pass-through words and no input cycle without a sample. Each
restart is dominated by the wait for the next input frame marker (up to
12.8 us), because the release falls at a random point of the input frame.
The simulator's own run of the same plusargs gave the same figures.

Run b2 (``--only lock,design,bench,coverage,mutants``) passed the bench check
with the same figures, coverage at 99.7% of lines and 99.3% of branches, and
the mutants at 29 of 30 and 20 of 20 in control logic. The one survivor is
the root clock gate's enable register without its reset, as before.

Checks seen to fail
-------------------

Two plusargs that are not in the design description break the run on
purpose, and both runs ended with BENCH FAIL, in Verilator and in the
simulator alike:

* ``+pt_lag=3`` expects pass-through words three cycles late. Every word was
  counted as one cycle off, and ``pt_errors`` read 14,388.
* ``+wrong_plan`` expects each restart's output from the other vector set.
  The first 406 samples after each restart agree in both sets, and the rest
  did not: ``core_restarts`` read 0 and the restart times 44.9 to 55.2 us.

Changes to the bench
--------------------

Sign-off allows twelve runs, so ``gap`` and ``full`` now run one after the
other in one simulation (``+test=gap,full``). The bench puts every reset pin
low and its own state back to that at time zero between them, and each part
keeps its checks and its own minimum of output samples.

The reset pins now fall 0.5 ns into the run instead of starting low. A
four-state simulator sees no edge in an initial value, so the reset
synchronizers stayed unknown until the first clock, and an assertion in the
transmit FIFO failed at 63.7 ns in every run. Verilator, which starts from
zero, is not affected.

Gate-level runs
---------------

Sign-off's gatesim ran every bench run, this one included, on the synthesized
and on the final netlist from three random starts and from all ones in the
whole sign-off run so4 of the routed design d6: 24 of 24 items passed. The
bench figures of so4 equal those of b1 (5 restarts, worst 18.415 us, no
pass-through error, no missed transfer).
