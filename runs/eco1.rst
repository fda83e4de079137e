ECO 1: per-beam clip flags
==========================

ECO 1 adds four sticky flags to ``ERROR``. Bit ``6 + b`` (``CLIP0`` to
``CLIP3``) is set when the output saturation of the synthesis filter
(``sat12``, specification section "Synthesis filter") clamps I or Q of any
output sample of beam ``b``. The flags are write-1-to-clear, reset by
``hresetn``, and reach ``hclk`` through the error-event handshake that the
other flags use. Nothing else changes. The frozen design is release 1.3 (routed
database d22), and ECO 1 is made on its final database.

Plan
----

Logic
~~~~~

The RTL change is ``eco/01-clip-flags-rtl.patch``:

- ``synthesis_mac`` computes, for each of the four words of the output pair
  (I and Q of two samples), whether ``sat12`` clamps the rounded value, from
  ``total_q`` in the cycle in which ``tx_write_data`` loads the pair
  (``stage_output[3]``). A new 4-bit register ``clip`` (core reset) holds a
  one-cycle pulse on bit ``beam`` when any of the four words clamps.
- Four instances of ``event_handshake`` (``clip0_event`` to ``clip3_event``)
  carry ``clip[b]`` from ``clk_core_gated`` (core reset) to ``hclk``
  (``hrst_n``), as ``error_event[6 + b]``.
- ``ahb_regs`` widens ``error_flags`` and ``error_next`` to 10 bits. A write
  to ``ERROR`` clears the bits of ``ahb_wdata[9:0]`` that are 1, an event in
  the same cycle wins over the clear, and a read of ``ERROR`` returns bits 9:0.

New registers: 36, all with an asynchronous reset or set.

=============================  ==========  ====  ==================================
registers                      clock       bits  reset
=============================  ==========  ====  ==================================
``synthesis_mac.clip``         gated core     4  core reset
``clipN_event.level``,         gated core    16  core reset
``waiting``,
``acknowledge_sync`` (2)
``clipN_event.level_sync``     ``hclk``      12  ``hrst_n``, set to 1
(2), ``level_before``
``ahb_regs.error_flags[9:6]``  ``hclk``       4  ``hrst_n``
=============================  ==========  ====  ==================================

Changed registers: ``ahb_regs.ahb_rdata[9:6]``, whose data input takes the
``ERROR`` read of bits 9:6. No other register, port or address changes.

Crossings
~~~~~~~~~

Each handshake adds two crossings, both into synchronizers: ``level`` into
``level_sync.stage`` on ``hclk``, and ``level_sync.q`` into
``acknowledge_sync.stage`` on ``clk_core``. The sign-off entry that names
``*_event.level`` and ``*_event.level_sync.q`` takes them, and the
constraints' bound on every synchronizer's first stage (``*.stage$*/D``)
covers them: no constraint changes.

A clamp sets its flag within one ``clk_core`` cycle (``clip``), one
``clk_core`` cycle (``level``), two ``hclk`` cycles (synchronizer) and one
``hclk`` cycle (``level_before``, edge), 2 x 11.1 + 3 x 20 = 82.2 ns at most, and
a read shows it 62.2 ns after the clamp at the earliest. While a handshake
runs, further clamps of that beam set ``waiting`` and raise the level again
once the acknowledge falls, so a flag cleared meanwhile is set again. After
``hrst_n`` rises, the ``hclk`` side reads the level only from its third cycle,
so a clamp kept in ``waiting`` across ``hresetn`` sets its flag up to 120 ns
(six ``hclk`` cycles) after ``hrst_n`` rises (design review, E1 and E2).

Layout
~~~~~~

The ECO stage (``make eco1``) works on the final database of d22 as ``make``
rebuilds it:

1. The patched RTL is synthesized with the frozen design's script and
   settings. Flat synthesis of the whole design builds most cones anew, so
   the new and changed logic is found by function: both netlists are
   simulated on the same random values of their registers and ports, each net
   gets the signature of its values, and a net of the patched synthesis whose
   signature equals one of the final netlist's is taken from the layout. The
   new registers and the changed registers' inputs are built from the patched
   synthesis's cells down to such nets, registers and ports. Nets whose
   signature is nearly constant (a decoder's output) are not matched and
   their cones are taken whole.
2. New cells are placed at the mean of the pins of frozen cells that they
   connect to, then of their placed neighbours.
3. New flops become their scan twins, as every flop of the frozen design is.
   Clock, reset, set and scan-enable pins join the nearest driver of the tree
   that drives the same pin of a register with the same values in the patched
   synthesis: for clocks, a leaf driver, among whose sinks the flop then
   moves, and the other new cells are placed again around the flops. Cells
   are legalised with every cell of the frozen design locked. Fill cells are
   taken out before and put back after.
4. Each new flop joins the scan chain of its clock after the nearest flop
   of that chain that is not its last.
5. Repair of slew, capacitance, setup and hold adds buffers and sizes only
   new cells; cells of the frozen design stay as they are.
6. The nets whose pins changed lose their wires; global routing runs
   incrementally and detailed routing finishes them.
7. The result is written as the final database of the flow variant ``eco1``,
   from which the flow writes its reports and GDS; ``make eco1-views`` writes
   the hand-off views.

Expected figures
~~~~~~~~~~~~~~~~

These bounds were set from the plan before the first sign-off run:

- cells added: 36 flops, about 60 gates of clamp detection and beam decode,
  40 of handshake and flag logic, 60 for the read data, and up to 150 buffers
  of repair, 350 in all; the goal is at most 400.
- cells removed: gates of the old read-data inputs of bits 9:6 that no other
  logic reads, at most 40.
- cells moved: 0.
- nets rerouted: the new nets (about 350), the nets that gain a load or a
  driver (about 150) and those that the chains and repair break, at most 700.

The ECO stage as built
----------------------

Flat synthesis of the patched RTL built 43,336 cells where the frozen
synthesis has 43,483, and pairing nets by their structure left 25,000 of them
unmatched, so the pairing is by function alone (``flow/eco_logic.py``). Both
netlists are simulated over 16,384 random patterns. A net of the patched
synthesis is taken from the layout where a layout net has the same values and
at least 0.1% of them are ones and zeros, and each pairing that the ECO uses
is proved by a solver with the registers and ports free (25 proved, none
refused). Registers whose next state differs are the changed ones: exactly
``ahb_regs.ahb_rdata[9:6]``. Since a change seen only when a 10-bit address
decodes is rare in random patterns, the solver adds 64 patterns for each
changed register in which its two inputs differ.

Taking the changed inputs' cones whole built 456 gates, most of them a copy
of the coefficient read-back multiplexers. Each changed register instead keeps
its input and takes ``old | (select & data)``, proved equal to the patched
input, where the select is a net of the patched cones (the ``ERROR`` read
decode) and the data its new value (``error_next``): 39 gates and four
``a21o`` in all.

The whole stage, routing included, takes about 3 minutes, and the equivalence
check of the final netlist with the patched RTL 2 minutes.

Attempts
~~~~~~~~

Each attempt was judged by sign-off's frozen, slack, clocks and electrical
checks on its routed database (``signoff run signoff/murnau_csw_eco1.toml
--only ...``), e1 and e2 by the whole sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 10 10 14 18

   * - run
     - change
     - cells added
     - setup, ss
     - hold, ff
     - clock slew, tt
     - other misses
   * - e1a
     - multiplexer at each changed input, flops on the nearest leaf
     - 212
     - -0.813 ns
     - -0.059 ns
     - 557 ps
     - 21 pins over the slew limit
   * - e1b
     - ``a21o`` beside the register, flops among their leaf's sinks
     - 121
     - +0.185 ns
     - +0.101 ns
     - 157 ps (44 pins)
     - 2 ports meet logic unbuffered
   * - e1c
     - flops on copies of their leaf drivers, port nets past their input
       buffers
     - 134
     - +0.171 ns
     - +0.089 ns
     - 177 ps (10 pins)
     - 2 pins over the slew limit
   * - e1
     - up to four flops to a copy, copies clkbuf_4 at least, repair's slew
       margin 40%
     - 152
     - +0.056 ns
     - +0.091 ns
     - 139.6 ps
     - se1: parasitics, power, IR and DRC (ct.1_b, 8 markers)
   * - e2
     - new registers named as the frozen ones, contact blockage over
       sdfstp's SET_B while routing
     - 152
     - +0.056 ns
     - +0.091 ns
     - 139.6 ps
     - none (se2, SIGNOFF PASS)

In e1a the multiplexer's data input took the patched cone of the read data, a
path of 22 cells from ``ahb_addr[3]`` (-0.813 ns at ``ahb_rdata[9]``), and the
new hclk flops, placed between the core and the AHB registers, loaded one leaf
with 20 sinks and long wires: 557 ps at its new sinks, and an old scan path
into ``ahb_regs.storage_data[15]`` lost its hold margin (-0.059 ns at ff). In
e1b three leaves of the frozen core tree that stood within 10 ps of the 150 ps
clock-pin slew limit went over it with one or two new sinks. Repair of the
frozen design's cells is barred, so from e1c each new flop takes a copy of the
nearest leaf driver, fed from the same net and standing among that leaf's
sinks; e1c put every new flop near one leaf on a single copy of the leaf's own
driver, whose new sinks reached 177 ps, and a repair buffer on a long new net
came out 0.1 ns over the slew limit once routed.

e1 passed every check of the ECO configuration in its first whole run (se1,
within ``make signoff``) but four, and the project's clock-tree check missed
one of 16 (the SPEF annotated no clock net of the new flops)::

    FAIL  parasitics   0 of 3 items passed
            fail ss_100C_1v60: 37 of 61734 loaded nets have no or partial parasitics (unrouted or open?): ahb_regs.error_flags\[5\], ...
    ERROR power        run: the parasitics do not fit the layout (net synthesis_mac.clip\[2\]$_DFF_PP0_ not found)
    FAIL  drc          rule/ct.1_b: 8 of 'ct.1_b : maximum length of mcon : 0.17um' at (681.15, 820.00) ...

The new registers had been created with their names' brackets as written,
where the frozen design's registers escape them, so the extraction and the
power check could not pair their pins. The DRC markers are four contacts of
0.295 um: each a via that the router placed on the li1 part of an
``sdfstp_1`` cell's ``SET_B``, merged with a contact of the cell's layout that
its abstract does not show (three new flops and one frozen flop whose reset
net the ECO routed again). The frozen design reaches every such pin on met1.
e2 names the registers as the frozen design does and blocks the contact layer
over that part of the pin while routing; its database has no via there.

Results
-------

``make eco1-signoff SIGNOFF_FLAGS=--record`` on e2 gave SIGNOFF PASS with 31
checks passed (se2), frozen included, and every own check passed: clock trees
(0 of 16 misses), scan shift through the eight chains, the four-state run, the
placed-design check against the frozen final layout, and the equivalence of
the final netlist with the patched RTL (EQUIVALENT). The frozen design's
``make signoff`` gave SIGNOFF PASS with 30 checks passed and the figures of
so13 again (so14), with every own check passed.

ECO figures of se2: 152 cells added (36 flops, 39 gates, 4 ``a21o``, 17 clock
leaf copies and 56 repair buffers and gates), 0 removed, 0 moved, 0 resized,
and 619 nets rerouted, within the goals set from the plan.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 1.3 (so14)
     - ECO 1 (se2)
   * - setup func ss, tt, ff
     - +0.493, +4.272, +4.486 ns
     - +0.056, +4.074, +4.488 ns
   * - hold func ss, tt, ff
     - +0.432, +0.188, +0.101 ns
     - +0.429, +0.188, +0.091 ns
   * - setup shift ss, tt, ff
     - +0.996, +5.268, +7.026 ns
     - +0.383, +4.963, +6.874 ns
   * - hold shift ss, tt, ff
     - +0.432, +0.188, +0.101 ns
     - +0.429, +0.188, +0.091 ns
   * - power on the workload, tt
     - 108.90 mW
     - 109.21 mW
   * - cell area (without macros)
     - 762,444 um²
     - 764,341 um²
   * - wire length
     - 3,695,511 um
     - 3,718,557 um
   * - DRC, LVS, antennas
     - clean
     - clean
   * - IR drop
     - 0.284%
     - 0.284%
   * - clock slew at the registers, tt
     - 139.6 ps
     - 139.6 ps
   * - ``clk_core`` skew, insertion (ss)
     - 0.515, 3.399 ns
     - 0.516, 3.400 ns
   * - ``hclk`` skew (ss)
     - 0.446 ns
     - 0.437 ns
   * - scan chains 0, 1, 4
     - 2,840, 2,840, 3,231 flops
     - 2,852, 2,848, 3,247 flops

The worst setup path of ECO 1 runs from ``ahb_sel`` to ``ahb_regs.ahb_rdata[6]``
through the ``a21o`` that joins the old read data: the gate costs that path
about 0.43 ns (+0.49 ns in release 1.3).

Failed or unchecked
-------------------

- Sign-off's draw of 50 mutants put none in the new logic. Four planted faults
  of it were run (``make eco1-clip-mutants``): a flag on the wrong beam, a
  clear mask that swaps two bits and a handshake fed from the wrong beam
  failed the clip case at once, and a clamp threshold moved from 2047 to 2048
  survived it, since no sample of the test inputs rounded to exactly 2048.
  The burst case now reaches exactly +2048 on beam 2 and -2049 on beam 0, each
  that beam's only clamp in a checked window, with +2047 and -2048 still
  reached where no flag is expected; on commit 6009876 all four faults fail
  the clip case (the threshold one at "second burst of beam 1: ERROR reads
  00000200 ..., expected 00000300"). The inputs reach -2049 and 2048 only in a
  narrow range of the two raised blocks' gains, which the generator holds by
  stopping with an error. A fifth fault, the negative threshold moved from
  -2048 to -2049, was added after that run and run alone with the target's
  command (``BENCH_RTL_PATCH`` on the copy's ``tests/run_bench.sh``): it fails
  the clip case ("second burst of beam 1: ERROR reads 00000300 ..., expected
  00000340").
- The unit test of ``ahb_regs`` drives the frozen design's six error events
  and was not extended to the patched copy.
- The bench cannot aim an event at the cycle of its clearing write; it
  alternates clearing writes and reads through the bursts, and with seed 1
  ten of 696 reads caught such a coincidence.
- Reads taken while a beam clamps densely leave that beam's bit unchecked (the
  model cannot tell whether the event has crossed yet); the eleven other runs
  leave two reads so.
- The placed-design check's utilization and driver-distance items are missed
  by the frozen design's final layout already (56.4%, 63.3%, one driver at
  217.5 um); the ECO's final layout misses them by no more (56.5%, 63.5%,
  the same driver).
