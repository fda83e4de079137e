Murnau-CSW design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each looking for one kind of fault: ordinary
operation, limits and mode changes, and budgets. A second reading of the plan
against the requirements added the cases S1 to S6. Each finding below was
worked through a concrete case, and the plan was changed as stated. The last
column names the test or run that covers it. A test named here that does not
pass yet is listed in ``tb/pending`` or ``signoff/pending`` with its cause.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One side of a crossing FIFO reset alone: the far side keeps its
       pointer, so the transmit side sees more words than the FIFO holds, or
       the core reads stale receive words and never realigns.
     - serious
     - Each FIFO side is cleared by its own reset or the far side's. A
       receive reset restarts the core's processing, and a transmit reset
       restarts transmission at the next output frame.
     - bench run ``resets``; long suite ``reset_sweep``
   * - R2
     - ``clk_tx`` against ``clk_rx`` frequency offset drains or overflows the
       transmit FIFOs within milliseconds, and staggered beams ran at uneven
       levels.
     - serious
     - ``clk_tx`` must be frequency-locked to ``clk_rx`` (integration
       requirement). Output streams carry the input stagger, so all beam
       FIFOs run between the same levels. A slip flags ``TX_SLIP`` and
       restarts transmission at a frame start.
     - long suite ``tx_offset``; workload run's ``TX_HIGH`` and ``TX_LOW``
   * - R3
     - A swap pending across a stop blocked shadow writes with ERROR while the
       core was stopped, stalling AHB, and applied a stale table after
       restart.
     - serious
     - While the core is stopped or in reset every access is OKAY with no wait
       state. A core reset cancels a pending swap and the core copies the
       shadow table at its first marker.
     - bench run ``stop``; long suite ``swap_across_stop``
   * - R4
     - In scan shift, ones shifted through the software-reset bit and the FIFO
       flush logic reset most flops mid-shift.
     - serious
     - In ``test_mode`` each domain's reset comes from its pin alone, and the
       software reset, stop hold and far-side clears are gated off.
     - scan shift simulation (``make scan-shift``), ones shifted through
       ``CTRL`` and the FIFO pointers with every reset pin high
   * - R5
     - A stop without a reset lost receive samples unevenly and left the
       commutator unaligned, and a coefficient write just after the release
       landed under a running MAC.
     - serious
     - Every stop ends in a core reset and realignment. Coefficient write
       permission ends with the write that releases the stop.
     - bench run ``stop``; long suite ``stop_slow_load``
   * - R6
     - The delay-line interlock blocked the shared receive FIFO behind the
       beam under analysis, so the FIFO overflowed in the first frame.
     - serious
     - Samples of the beam under analysis wait in a four-entry hold queue.
     - workload run, ``RX_HIGH`` and ``HOLD_HIGH`` figures and their
       assertions
   * - R7
     - Logic packed into the central band at 76% with the platform's default
       halo, 92%.
     - serious
     - Receive in the west margin, transmit FIFOs in the east margin,
       explicit halos. ``ahb_regs`` was first placed in a 125 um north
       channel, but its 3,072 coefficient and table wires then had to cross
       the north macro row to their readers, and 66% of the die was over
       routing capacity (run p1). It is now placed freely and settles in the
       band beside its readers, and the north channel is 60 um.
     - placed-design check, utilization by region (run p4: band 56%)
   * - R8
     - SRAM address and mask pins against the Liberty's 0.04 ns slew limit,
       with port-1 address pins far from the band.
     - serious
     - Each port's address, mask and select registers are placed at that
       port's pins, and the pins are listed as macro pins held to the SDC's
       transition limit.
     - placed-design check, driver distance; sign-off electrical check
   * - R9
     - Stagger gaps of 58.5 cycles let two slots share the delay-line read
       ports.
     - minor
     - One pending slot is queued and starts 64 cycles after the previous
       slot at the earliest.
     - assertions on every macro port (no two requests in a cycle, no
       same-address write and read)
   * - R10
     - Both accumulator lanes complete two samples a cycle into a FIFO that
       took one.
     - minor
     - Each transmit FIFO entry holds an even and odd sample pair.
     - workload run, bit-exact output
   * - R11
     - ``hresetn`` alone would change coefficients or table flops under a
       running core.
     - minor
     - Coefficient and shadow storage have no reset.
     - bench run ``resets`` (``hresetn`` alone, output still bit-exact)
   * - R12
     - FFT latency across slots left the last words of a frame in the wrong
       switch half, and the last block inside the FFT after an input gap.
     - minor
     - Direction, beam, block and half travel with each word, and the FFT
       advances every cycle.
     - bench run ``gap,full``, its first part
   * - R13
     - Short core error pulses sampled on ``hclk`` were missed.
     - minor
     - Error events cross by a level handshake into sticky flags.
     - long suite ``error_flags``
   * - R14
     - A block share of 1.5% for IR drop was proposed.
     - none
     - No change. The block is one level and the limit is 3% from the chip's
       feed points.
     - sign-off ``ir`` check with those feed points
   * - R15
     - Transmit FIFO read path came to 10.15 ns against the 10 ns crossing
       bound when clock latency was counted.
     - minor
     - The bound is data path only, and each beam's head word is registered
       on ``clk_tx`` before the beam select.
     - sign-off ``constrained`` and ``slack`` checks
   * - R16
     - A north-south select ahead of read-data capture loaded one ``dout1``
       with 49 fF.
     - minor
     - Each macro's read data is captured at its own pins and selected after.
     - sign-off electrical check on the ``dout`` pins
   * - S1
     - The table copy after a core reset could take shadow entries that hclk
       was changing in the same cycle, or a half-written plan.
     - serious
     - The copy counts as a pending swap, so shadow writes get ERROR from the
       moment the core runs until the copy is acknowledged.
     - bench runs ``stop``, ``resets`` and ``ahb``
   * - S2
     - After a receive reset the transmit side could not regain frame
       alignment, since a slip of one frame did not fit the FIFOs.
     - serious
     - Each FIFO entry carries a frame-start bit. After any restart or slip
       the transmit side discards entries until beam 0's frame start, then
       each other beam's, and starts all beams again.
     - bench run ``resets``; long suite ``rx_resets``
   * - S3
     - No starting fill level centred the transmit FIFO margin, because
       blocks arrive as bursts of eight pairs.
     - minor
     - Transmission starts exactly 32 ``clk_tx`` cycles after beam 0's
       frame-start entry is found, so the levels stay between 4 and 12.
     - workload run (``TX_HIGH``, ``TX_LOW``); long suite ``tx_phases``
   * - S4
     - An AHB write in the first cycles after ``hresetn`` rose was lost with
       an OKAY response.
     - minor
     - The transfer is captured from the pin's release and held with
       ``ahb_readyout`` low until the internal reset ends.
     - bench run ``hreset``
   * - S5
     - An asynchronous FIFO flush from another domain could land in the
       setup window of a running domain's output registers.
     - serious
     - Far resets are synchronized and applied as synchronous clears, and
       the Gray pointers take one stage more than the far reset.
     - bench run ``reset_sweep``; long suite ``reset_sweep`` over each clock
   * - S6
     - Resetting one side of a toggle synchronizer made a false error flag or
       lost a real one.
     - minor
     - Error events cross by a level handshake whose hclk side resets as if
       the level had been seen, so a reset of either side sets no flag.
     - long suite ``flag_resets``; bench run ``hreset``

Storage beside its readers
--------------------------

The change that puts the coefficient and table storage beside its readers and
gates the datapath clocks (specification, "Storage beside its readers" and
"Core clock gate") was reviewed from its description, the specification, the
interface and the RTL before its RTL was written, and each case below was
worked through by reading the RTL. The change was made with every fix. G1 was
found by the unit tests while the change was made.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - ``hresetn`` alone while the core waits for its marker after a core
       reset clears the pending swap, so shadow writes complete OKAY and
       ``SWAP_PENDING`` reads 0, while the copy at the marker still takes
       the shadow table unconditionally. A plan rewritten then gives a
       ``T_0`` that is part old and part new, and a write stored within the
       crossing bound of the copy edge is sampled while it changes. The
       fault was already in the register block before the change.
     - serious
     - While the core runs and ``ALIGNED`` reads 0, shadow writes are
       refused and ``SWAP`` and ``STATUS.SWAP_PENDING`` read 1. ``ALIGNED``
       stays out of the pending state itself, since it crosses apart from
       the acknowledge and could raise a second request. "Requests that
       meet" in the interface lists both ``hresetn`` cases.
     - unit test ``ahb_regs_tb`` (``hresetn`` alone while the core waits
       for its marker); assertions in ``table_store`` that the shadow table
       is stable over the copy edge and equals the active table after it.
       The bench scenario that the review proposes for the ``hreset`` run
       is not added.
   * - C2
     - The synthesis MAC cannot know from its own state one cycle before
       ``pass_start`` that a pass starts, so a registered read of the first
       coefficient pair gives tap 0 the pair of the last pass (from idle)
       or ``{h[3], h[2]}``; a read enable made from ``pass_start`` is a late
       logic output across the die, and one tied to 1 loads in reset while
       coefficients are written.
     - serious
     - The synthesis buffer's last write (``ready_early``), one cycle
       before ``pass_start``, starts a second pass counter in the MAC that
       runs one cycle ahead and issues the reads. Both its flops take the
       core reset; the read enable and index are their copies without
       reset for the clock gates.
     - assertions in ``synthesis_mac`` (the counter runs exactly one cycle
       ahead, each coefficient register load takes the store's read
       register, no read from the second edge of a reset on) and in
       ``coef_store`` (the read register holds the words of its index);
       bench ``workload``, where most passes start from idle; unit core
       cases
   * - C3
     - Registering ``copy`` for the clock gates of the active table moves
       the copy one cycle later, so the first read of beam 0, block 4F, for
       subchannel 0 takes the old table and the rest of the frame the new
       one.
     - minor
     - ``copy`` stays combinational, in the same cycle. The active table's
       load enable is the same expression made from copies without reset of
       ``table_load``, ``read_start`` and the acknowledge, with the request
       synchronizer now without reset, so that synthesis gates it.
     - assertions in ``frame_switch`` (the copy for the store equals
       ``copy``) and in ``table_store`` (no copy while reading, the entry
       read equals the active word); bench ``swap`` (entry 0 differs
       between the tables). The clock-gating checks of the placed run are
       not read yet.
   * - C4
     - The tightest port path, ``ahb_addr`` through the read multiplexer
       into ``ahb_rdata`` (+0.875 ns of 8.4 ns in run p4), now runs through
       two stores that are placed beside their core readers, and a few
       hundred um of route can use up the margin.
     - minor
     - None in the RTL yet. The path is checked at the first placement with
       both stores placed; if it fails, the transfer's word is registered
       at the end of the address phase and the stores are read in the data
       phase.
     - synthesis estimate of run s4: +0.348 ns from ``ahb_sel`` into
       ``ahb_rdata`` (s3: +0.447 ns); the placed timing report is open
   * - C5
     - The statement that the first read after a release samples words
       stable for the synchronizer delay is wrong: a coefficient write can be
       stored up to five ``hclk`` cycles after the core reset is released.
     - none
     - The specification's crossing section now gives the real bound: the
       last write lands within about 100 ns of the release, and no read or
       copy comes before the 2.84 us memory clear and the alignment.
     - assertions in ``coef_store`` and ``table_store`` that no word read or
       copied changes over the core edges around the read or copy. The
       directed bench case with writes until ``CORE_RESET`` reads 0 is not
       added.
   * - C6
     - A core reset asserted at any phase may fall in the enable latch
       window of a read or copy gate, which can load part of a read register
       or the active table.
     - none
     - No change. The memory clear and the copy at alignment rewrite the
       whole active table, and each read register is reloaded, before
       anything uses them.
     - assertion in ``murnau_csw`` that the switch is read only once aligned,
       so after the copy at the marker; bench ``resets`` and
       ``reset_sweep``
   * - C7
     - A reset on the stores' storage or active table, or ``hrst_n`` on
       either, would change the routing or coefficients under a running core
       (against R11).
     - none
     - Storage, active table and read registers take no reset, and nothing
       in the stores takes ``hrst_n``. The 72 read-register flops stay
       unknown until their first read; they are inner outputs, so the block
       outputs stay known.
     - four-state run on the RTL; bench ``hreset`` and ``resets``
   * - C8
     - Moving an enable one stage earlier is a sequential change that a
       combinational proof does not cover, and for ``write_accept`` and the
       head loads it would change which pointer sample decides full or empty.
     - minor
     - No enable is moved. The copies without reset take the same next state
       as their originals, and the FIFO storage is written under copies of the
       pointers that decide full, taking the same samples. The head registers
       and ``rx_word`` keep their enable multiplexers.
     - assertions in every unit that each copy equals its original outside
       reset, and that every accepted FIFO word is stored; bench ``full``,
       ``reset_sweep`` and ``tx_offset``; unit tests ``rx_fifo_tb`` and
       ``tx_fifo_tb``
   * - C9
     - The crossing bounds name ``ahb_regs.coef`` and
       ``ahb_regs.shadow_table``, which no longer exist, and the
       specification still describes the old storage and gate counts.
     - minor
     - The crossing bounds and the sign-off crossings name the stores'
       storage, with the transmit storage under its beam's block; the
       specification's storage, crossing and clock gate sections are
       rewritten.
     - sign-off ``constrained`` and ``crossings`` checks of the next layout
   * - G1
     - With the receive storage written under a copy of ``write_valid``
       that simply followed ``rx_valid``, words were stored into slot 0
       during a receive reset, while the core could still read that slot
       before it had seen the reset: the core read words that were never
       accepted.
     - serious
     - The copy takes the receive reset as data, so nothing is stored while
       the receive side is in reset. After it the write pointer is at slot 0
       and the core side has cleared its read side.
     - unit test ``rx_fifo_tb`` (seed 2, ``+config=1``, failed before the
       fix); assertion in ``rx_fifo`` that the copy equals ``write_valid``

Mutants that survived the bench
-------------------------------

Two of the mutants that sign-off draws from the RTL survived the twelve runs of
the top-level bench at release 1.2. Each case below was worked through from
the RTL, and the bench was extended where a test at the ports could show it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M5
     - Bit 6 of shadow-table entry 34 (the high bit of its source beam)
       stuck at 0 passed every run, because that bit is 0 in every table
       the bench loads and no run read back an entry with it set. A stuck
       storage bit would reach the output only with a beam plan that sets
       it.
     - minor
     - The ``ahb`` run writes every coefficient and table entry with a
       pattern of its own and then with its complement, and reads each
       back. The ``stop`` run ends with a second stop that loads the
       coefficients inverted bit by bit (high bits set wherever the
       prototype's tap is positive) and a table whose source fields are the
       complement of the permuted table's (source beam 3 and subchannel 31
       where it has 0), with four entries of each output beam disabled, and
       checks three output frames against the model.
     - bench runs ``ahb`` and ``stop``; sign-off's mutants check (so13,
       mutant 5 caught by the design's own bench)
   * - M16
     - The root clock gate's enable register without its reset passed every
       run.
     - none
     - No test at the ports can show it. The register takes its next state
       at every ``clk_core`` edge, and while the free-running core reset is
       asserted that state is 1 (open), since the stop request's
       synchronizer is held clear by the same reset. The two designs differ
       only from power-up, or from an assertion of ``rst_core_n`` while the
       core is stopped, to the next ``clk_core`` edge, where the fault
       suppresses one gated edge. The core reset is then asserted from the
       same pin, so every core register with a reset is held; registers
       without one and the macros miss that edge, but the memory clear, the
       empty switch halves and the reloaded read registers after every core
       reset keep their contents from any port.
     - long run ``stopped_reset`` (``rst_core_n`` at its minimum length
       while stopped, then a stop release, a soft reset or the stop kept in
       force in the first ``hclk`` cycles, and a stop in the first cycle
       after ``rst_core_n`` or ``hresetn`` with the core running);
       ``tests/survivor/run.sh``, which gives the same digest of every
       output port with and without the fault over 35 runs (sv2)

ECO 1: per-beam clip flags
--------------------------

The plan of ECO 1 (run record "ECO 1: per-beam clip flags", section Plan) and
its RTL change were reviewed before the bench and the layout work, from the
requirements and the plan alone. The cases a clamp at a clearing write, each
side's reset with an event in flight, clamps on all four beams in one frame, a
clamp on every output pair for a long time, the core clock stopped during a
handshake, the new flops' scan and clock gating, the crossing wires and the
clamp detection against ``sat12`` over all 65,536 values of ``total_q`` were
worked through, most of them in small simulations of the patched modules. They
came out as the RTL intends except for the findings below.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The plan gave 102.2 ns from a clamp to its flag, counting one
       ``hclk`` cycle twice; the bound is 82.2 ns. A clamp just after
       ``hrst_n`` rises is flagged only 111 ns later, since the ``hclk``
       side reads the level from its third cycle after the reset on.
     - moderate
     - The plan and the specification (section Crossings) give 82.2 ns from
       the event, and up to 120 ns after the internal AHB reset ends.
     - bench run ``gap,full,clip``, whose reads after each burst and after
       ``hresetn`` find the flags set in time
   * - E2
     - Clamps kept in ``waiting`` on the core side when ``hresetn`` comes
       set their flag again up to 120 ns after the reset, so a clear written
       in the first cycles after ``hresetn`` can be followed by a flag that
       no clamp after the reset made.
     - minor
     - The handshake is that of the other flags and is kept. The
       specification (section Crossings) and the interface description
       (requests that meet) state the window. The start-up sequence clears
       ``ERROR`` after the coefficient and table writes, long after it.
     - bench run ``gap,full,clip`` (beam 1's burst after ``hresetn`` sets
       ``CLIP1`` again, read in the first cycle after the reset)
   * - E3
     - The plan named the RTL patch alone: the frozen bench either ignores
       bits 9:6, so every fault of the new logic survives, or expects them at
       0 and fails on traffic that clamps.
     - serious
     - Patches for the model, the bench and the test inputs, the documents,
       and the ECO's sign-off configuration with its frozen table and goals.
       The model reports every clamp, and every read of ``ERROR`` in the
       bench compares bits 9:6 with it.
     - model tests of the clamp edges (8189, 8190, -8194, -8195); bench run
       ``gap,full,clip``, whose burst case reaches +2048 and -2049 as the only
       clamp of a beam; the five planted faults, all caught (``make
       eco1-clip-mutants`` in release 1.4, ``make clip-faults`` from release
       2.0 on, run c1)
   * - E4
     - The plan's table put ``synthesis_mac.clip`` and the core side of the
       handshakes on ``clk_core``; the patch clocks them from the gated
       core clock.
     - minor
     - The table gives the gated core clock.
     - sign-off's clock checks on the ECO's database; the ECO stage joins
       them to leaves of the tree behind the root gate (run e1)
   * - E5
     - The plan joined clock, reset and scan-enable pins to the nearest tree
       driver before the new cells had a place.
     - moderate
     - New cells are placed by their data pins first; the flops then take
       their clock leaves and the other pins their nearest drivers.
     - run e1: sign-off's clock slew, skew and the project's clock-tree
       check on the ECO's database

Release 2.0: base-layer respin
------------------------------

The plan of release 2.0 (run record "Release 2.0: base-layer respin", section
Plan) and the specification's sections "Shift mode" and "Metal-only changes"
were reviewed before any layout run, from the requirements, the specification
and the plan alone. The cases worked through were a change of one flop and two
gates beside ``ahb_regs``, a revision bit flipped in metal, a spare flop's tied
clock under the timing, clock-tree, scan, power, LVS and equivalence checks,
hold on reordered chains at ff, the overflow region, the pins and outline held
against release 1.4, and the spare count. These came out as the plan intends: a
change beside ``ahb_regs`` is served by the group placed there for late
changes, a revision bit moves one met1 wire from ``LO`` to ``HI`` of one cell, a
shift hop within one leaf holds at ff without a buffer (0.16 ns left after the
50 ps of uncertainty), and a chain still ends on a flop of its own domain. Some
findings rest on small test netlists of kit cells or on figures scaled from the
slow corner, and they say so.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S2-1
     - On a test netlist the floorplan's tie repair replaced every
       ``conb_1`` that was not ``dont_touch`` by new cells named after their
       loads, even with one load, and ``eliminate_dead_logic`` and
       ``remove_buffers`` removed spare cells that drive nothing. Synthesis
       could fold a revision cell into the read logic, since ``conb_1``'s
       functions are constants. An equivalence check cannot see a folded or
       shared tie or a lost spare.
     - serious
     - Synthesis keeps the eight revision cells with ``dont_touch``, and the
       floorplan sets ``dont_touch`` on them and their nets before its tie
       repair. The spares are made before detailed placement, after every
       tie repair, dead-logic removal and buffer removal of the flow, and
       every spare cell but the flops and every tie net is ``dont_touch``.
       The placed-design check counts the eight revision cells, each driving
       one pin, and every group's 19 cells with all inputs on the group's
       tie, at placement and on the final layout.
     - placed-design check (``make check-floorplan`` in CI and
       ``check-floorplan-final``), with its selftest refusing a spare input
       and a revision bit taken off their ties; the revision cells read from
       the synthesized netlist (run record, section Sources)
   * - S2-2
     - The register map gave ``ID`` as ``0x4353_5701`` with no fields. A
       metal change that flips bit 0 makes the RTL's ``0x20`` differ from
       the layout, so sign-off's rtl check and the bench fail. Releases 1.3
       and 1.4 read ``0x01``, which the new fields decode as base-layer
       release 0, metal revision 1.
     - moderate
     - The register map gives the fields and that releases 1.0 to 1.4 read
       ``0x4353_5701``, which predates the fields. A metal change patches
       the wrapper's ``VALUE``, the bench's expected ``ID`` and the documents
       with its layout change, and its sign-off compares with the patched
       RTL (specification, section "Metal-only changes").
     - every bench run, whose start-up reads ``ID``, and the first access
       after each reset; the unit test of ``ahb_regs``; sign-off's rtl
       check
   * - S2-3
     - A metal-only change must keep the cells and the fill. The ECO stage's
       round removes fillers, legalizes and repairs antennas with diodes,
       all of which change the base layers, and a new wire of more than about
       40 um of met3 or met4 onto a scan flop's pin breaks the antenna rule
       before its driver joins it.
     - moderate
     - The specification gives the procedure: no filler removal, placement
       or diode, antennas mended by routing alone, and a sign-off
       configuration that keeps ``base_layers`` besides the pins and the
       outline. ``flow/metal_change.tcl`` makes a change that way on a copy
       of the release (``make rehearsal-signoff``): the revision bits, and a
       change's own edits that join spare cells pin by pin.
     - the rehearsal of metal revision 1 with a register bit made of five
       spare cells: SIGNOFF PASS with ``base_layers`` kept, no cell changed
       and 18 nets rerouted (run record "Metal-only change rehearsed on
       release 2.0", mr3 and sr4); no new wire broke the antenna rule, so
       antenna repair by routing was not exercised
   * - S2-4
     - Most registers sit behind clock gates. A spare flop joined to a gated
       leaf is clocked only when that bank loads, and one more pin with 200
       um of wire breaks the clock-pin slew of an ``sdlclkp_1`` leaf. The
       core tree's levels are inverters, so the group's ``clkbuf_4`` taken
       from an inner node can carry the inverted clock.
     - moderate
     - The specification states that a spare flop joins an ungated leaf
       buffer of its clock (``clkbuf_leaf_*``, ``core_leaf_*``) and that the
       group's ``clkbuf_4`` is fed from a net that drives leaf buffers, with
       the leaf's slew checked by sign-off's clocks check. The map lists
       places and cells only, and ``make spare-leaves`` lists each group's
       nearest ungated leaf of every clock and the net that feeds it.
     - ``make spare-leaves`` on d25 (run record "Metal-only change rehearsed
       on release 2.0", sl1); sign-off's clocks and electrical checks on the
       change's layout
   * - S2-5
     - A hop between leaves of different first-level branches shares only
       the trunk: at ff about 0.10 ns of derate and up to 0.18 ns of spread
       leave a hop from the earliest leaf into the latest at about -0.12 ns
       of hold, and the delay cells of the ECO stage move the arrivals after
       the order is made.
     - moderate
     - The order prices a hop whose capture clock arrives more than 30 ps
       after its launch clock, with the fast corner's arrivals, so the chains
       run from later leaves to earlier ones where the wire allows. Hold is
       repaired after the order, in the tree stage and in the ECO stage on
       sign-off's parasitics.
     - sign-off's slack check, hold in shift at ff; the ECO stage's hold
       buffers against d22's 119 (run record, section "Scan order")
   * - S2-6
     - A lattice that keeps every logic cell within 200 um needs about 55 to
       64 groups of 19 over the free rows (1,050 to 1,200 cells), besides the
       denser groups, against 870 cells for 2% of 43,500.
     - moderate
     - The lattice has a pitch of 180 um; fill-in groups cover what it leaves
       beyond 180 um, and the percentage is stated against the logic cells
       of the placed design.
     - placed-design check: count, share and the largest distance
   * - S2-7
     - The band stood at 59.7% of its rows against its bound of 60% (f12).
       Fifteen or more groups in the band take about 0.5 points and the
       placed-design check fails.
     - moderate
     - The bound holds the logic's density, which sets the wiring that the
       band must carry. The spares carry no wire but their ties, so the
       check counts them apart and reports their share beside each region's
       logic utilization. The reviewer's alternative, spares fixed before
       global placement and counted in, was not taken.
     - placed-design check, utilization by region with the spares' share
   * - S2-8
     - By the specification's own rule the west margin's 316 nets south of
       the band need 137 um against its 114.2 um, and the first gap's south
       half has 6% to spare. Groups added where logic lies far from the
       lattice land exactly there.
     - moderate
     - Global routing was judged with the spares and the new order before
       detailed routing (runs g1 to g8). The hot spot left the west margin;
       what remains is the first gap's south half and the band above the
       gap, and the overflow stays listed with its best figure.
     - global-route overflow by tile (``flow/congestion_map.py``), runs g1
       to g8, d23 to d25
   * - S2-9
     - Sign-off's frozen check compares signal pins, order and outline,
       but neither supply pins nor macro places. A pin placer that spreads
       pins by placement gives another order with a new netlist, seen only
       at ``make signoff``.
     - moderate
     - The pins are given their release 1.4 shapes before global placement
       (``flow/pins_release.tcl``, from ``make release-1.4-pins``). The
       project's ``release-compare`` holds the macros' places and the supply
       pins of the final layout to release 1.4's.
     - sign-off's frozen check; ``make release-compare`` in ``make signoff``,
       which refuses a moved macro
   * - S2-10
     - CI runs the flow through placement, and on a test netlist the timer's
       ``check_setup`` lists each spare flop's tied ``CLK`` as an unclocked
       register pin.
     - minor
     - The spares are made in the placement stage, so CI's placed-design
       check measures them, and ``global_connect`` runs after they are made.
       The flow's unconstrained-endpoint check and sign-off's constrained
       and clocks checks pass with the spares.
     - CI's placed-design check; sign-off's constrained and clocks checks

ECO 2: restart count (release 2.1)
----------------------------------

The specification of the change (Murnau-CSW interface, section "Register map",
and the specification's section "Restart count") and its plan,
with cells, groups, nets, clock leaf, reset, scan places and the timing of each
path, were reviewed after the three layout attempts m1 to m3 and their
sign-off subsets q1 to q3, and before the full sign-off so19. The gates of
``eco/eco2/restarts.tcl`` were worked through by hand against the patched RTL,
saturation and the set flops' reset values included, and the timing of q3 was
run again on its own. No defect of the change itself was found.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - q3 ran six of sign-off's checks, and a wrong scan hop, scan enable or
       clock leaf passes all six.
     - moderate
     - The whole sign-off run and the project's own checks run on release
       2.1 (``make eco2-signoff``), and ``make eco2-paths`` compares every
       endpoint with release 2.0.
     - so19 and its own checks, pt1
   * - R2-2
     - Equivalence holds ``scan_en`` at 0, and the chain length that the
       metal change reports is the old one plus five, not a trace. The scan
       enable and clock leaf nets are named in the edits, not proved.
     - moderate
     - The scan shift simulation traces chain 4 through the new flops on the
       final netlist and compares its length. ``net18893`` was traced to
       ``scan_en`` through ten inverters. Test patterns for chain 4 must be
       written again for 3,252 flops.
     - ``make eco2-scan-shift`` (so19's own checks)
   * - R2-3
     - ``clkbuf_leaf_43_hclk`` grew from 8 to 13 sinks. The worst clock slew
       of the block is now 145.99 ps at a new flop at tt (limit 150 ps), and
       the leaf's old sinks see their clock about 0.10 ns later at ss.
     - minor
     - None for release 2.1. The leaf has no room for a further flop, which
       the specification states.
     - sign-off's clocks check, ``make eco2-clock-tree-check``, pt1
   * - R2-4
     - Group 44's ``clkbuf_4``, the group's cell for a new clock leaf, drives
       a data wire of 268 um.
     - minor
     - Kept: group 44 had no second ``buf_2``. The spare-cell map marks it
       used, so no later change counts on it.
     - the map's ``used`` column
   * - R2-5
     - The new wires' worst slew at ss is 0.696 ns against 0.75 ns
       (``metal_count0``), and sign-off's electrical line names the first
       rows of its report when nothing is over, not the worst.
     - minor
     - The run record gives the worst slews of the new nets. The margin is
       kept as it is.
     - sign-off's electrical check (so19), run record "ECO 2"
   * - R2-6
     - The joining points fall from 2.49 to 2.99 ns of setup slack to 1.31 to
       2.06 ns at ss, and the worst shift-mode setup becomes 1.145 ns,
       ``hresetn`` to ``ahb_rdata[4]`` (2.04 ns in release 2.0).
     - minor
     - None needed. The registers' own worst slack is that of their old
       address paths, within 6 ps of release 2.0's.
     - pt1, so19's slack check
   * - R2-7
     - The finder proves that a forced pin sets the bit. That the old
       function is kept with the term at 0 follows from how the joins are
       built.
     - minor
     - Each joining gate reaches only its own register, and equivalence with
       the patched RTL covers the rest.
     - sign-off's equiv and rtl checks, ``make eco2-equivalence``
   * - R2-8
     - The internal reset was proved with ``test_mode`` held at 0, so the
       synchronizer's own flop output, ahead of the test-mode select, would
       have qualified as a copy.
     - moderate
     - The signal is now the select itself, proved with ``test_mode`` free,
       and the copies taken (``net16608``, ``net21114``) lie after it.
     - ``make eco2-nets``
   * - R2-9
     - ``core_reset_seen`` has no reset, so with ``hclk`` stopped during
       ``hresetn`` and the core running at power-up, a random value could be
       counted as a fall.
     - minor
     - The interface states that ``hclk`` runs during ``hresetn``, as the
       internal reset already needs.
     - interface, section "Register map"
   * - R2-10
     - Whether the first start counts depends on the chip's reset order, and
       ``hresetn`` alone clears the count while the core runs.
     - minor
     - The interface says so and tells software to read ``RESTARTS`` once
       and take differences.
     - unit test of ``ahb_regs`` (``hresetn`` alone, first start)
   * - R2-11
     - The row "in the same cycle" is undefined for an asynchronous
       ``hresetn``: a fall one cycle after ``hresetn`` rises is lost too.
     - minor
     - The row of "Requests that meet" now names the internal reset's two
       cycles.
     - unit test of ``ahb_regs`` (falls in the last and the first cycle)
   * - R2-12
     - The bench failed ``stop_slow_load`` with 50 errors: its count model
       stayed at 1 while the design counted each stop.
     - moderate
     - The bench's model accepts a range where a stop follows its release so
       closely that a restart may or may not fall. All 18 long runs and the
       12 sign-off runs pass on the copy.
     - so19's bench check, the long runs of the bench
   * - R2-13
     - The planted faults are of the counter alone. A term that leaks into
       another register's read (``ID`` at count 15 reading 0x4353_57F1) has
       no test.
     - moderate
     - The unit test reads every register at counts 15 and 5, and two faults
       are planted: the term on the reserved word next to ``STATUS``, and the
       count's high bits out of reset at 12. The first is caught by an
       earlier read too, and a leak into ``ID`` was not planted.
     - ``make restart-faults`` (rf2, 10 of 10 caught)
   * - R2-14
     - The router mended one antenna violation by a jump to a higher layer
       without naming the net, and sign-off's antenna check had not run.
     - minor
     - None needed: sign-off's antenna, drc and lvs checks pass on the
       result, and the run record says the mending happened.
     - so19
   * - R2-15
     - A glitch of the new logic could reach a clock or reset.
     - minor
     - None needed: the new logic drives only data pins, ``core_reset`` is a
       synchronizer output of ``hclk``, and the resets come through the
       static test-mode select.
     - sign-off's crossings check (so19)

Release 3.0: the 100 MHz grade
------------------------------

The specification's budgets of the 100 MHz grade (section "The 100 MHz
grade"), its figures that follow the core clock and the plan "The 100 MHz
grade" were reviewed after the trials h1 and h2 and the 90 MHz layout n1 with
its sign-off so21. The review worked cases through paths at both corners at
10.0 ns, the 90 MHz grade on the same layout, restart and crossing timing with
the faster core, and power at both grades.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - The plan's power table gives the 100 MHz layout h2 108.03 mW at 90 MHz
       before its ECO stage, over the aim of 107.98 mW, and the ECO stage
       gives a stronger driver to every clock leaf above 140 ps at tt, while
       the plan's tree measure aimed at the 150 ps limit. n1 after its ECO
       stage is 3.22 mW over the aim.
     - serious
     - The plan builds the tree to the ECO stage's 140 ps, so that the stage
       upsizes no leaf, states that the aim is missed by 0.05 mW before any
       repair, and names the hold and slew repair as the rest to find. The
       closure's 90 MHz configuration gets a goal of at most 107.98 mW; until
       it is met the power row in ``signoff/pending`` stays.
     - pw2, so21's power check; the goal in the closure's sign-off run (not
       run yet)
   * - R3-2
     - The core period of the constraints came from ``CORE_PERIOD_NS`` in
       the caller's environment, which ``GRADE=100`` exports. With the
       100 MHz grade as make's default, ``signoff/murnau_csw.toml`` would
       time the 90 MHz grade at 10.0 ns, fail its sdc check and never time
       11.111 ns, and setup at 10.0 ns had no sign-off item of its own.
     - serious
     - Each configuration sets ``CORE_PERIOD_NS`` in its modes (11.111 and
       10.0 ns). The 100 MHz configuration's timing, layout and power checks
       wait for the grade's own specification limits, since the locked
       limits hold the core clock's setup uncertainty to at least 0.334 ns
       against the grade's 0.300 ns; the plan says so.
     - sign-off's sdc check of ``murnau_csw.toml`` with ``CORE_PERIOD_NS=10.0``
       in the environment, which timed 11.111 ns and passed; so22's recorded
       ``period_ns``
   * - R3-3
     - With ``GRADE=100`` sign-off read the netlists and macro views of
       ``build/flow``, the 90 MHz build, and the 100 MHz grade's gate-level
       runs simulated the 90 MHz layout's netlists. The long bench runs,
       which the specification cites at each grade, were in no make target
       at 10.0 ns.
     - moderate
     - make passes ``-D flow=$(BUILD)`` to every sign-off run of a layout,
       the macro views come from ``$flow/views``, and ``make bench-grades``
       runs every bench run, sign-off's and the long ones, at 11.111 and
       10.0 ns.
     - ``make -n signoff GRADE=100``; ``make bench-grades``
   * - R3-4
     - The 10 ns crossing bound ignores clock latency, so a Gray pointer that
       ``clk_core`` launches can spread its bits over 10 - 0.3 + 0.6 + 0.8 =
       11.1 ns. At 10.0 ns a transmit write pointer that steps in consecutive
       cycles (g(2) to g(3) to g(4)) can be read as g(5) while only four slots
       are written. The specification's reason for the bound (below the
       shortest reading period) no longer held.
     - moderate
     - The words that ``clk_core`` launches into a synchronizer are bounded
       at 8.0 ns (spread at most 9.1 ns), and the specification states the
       bound against the launching clock's period.
     - sign-off's slack and exceptions checks of the bound (so22); ``make
       crossing-endpoints`` lists its 52 endpoints (ce2). No fault with a
       slow pointer bit was planted, since that needs an edit of the layout.
   * - R3-5
     - The core-stage budget had no line for the derates on the clock paths
       below their common point: h2's worst path paid 0.155 ns and n1's
       0.160 ns beyond the skew, and two registers at the full insertion pay
       about 0.23 ns, a third of h2's margin.
     - moderate
     - Both grades' core-stage tables carry about -0.2 ns for it: 7.70 ns
       left at 100 MHz (7.33 ns at the Liberty's delays), 8.78 ns at 90 MHz.
     - the worst paths of h2 and n1 (run record "The 100 MHz grade on the
       present floorplan")
   * - R3-6
     - The SRAM half-cycle budget used the 1 kbyte macro's clock to ``dout``
       (0.484 ns) for all six macros, where the 2 kbyte macros take 0.529 ns:
       3.62 ns are left at 100 MHz, not 3.67.
     - minor
     - The budgets of both grades take the 2 kbyte figure (4.14 and 3.62 ns
       left).
     - the SRAM class of ``make path-classes`` (h2: +3.058 ns over all six
       macros)
   * - R3-7
     - The worst restart of 18.4 and 19.9 us is a sample of where the bench's
       releases fell in the input frame, not a figure that follows the core
       clock: the wait for the next marker adds up to one frame (12.8 us).
     - minor
     - The specification gives the bound (one frame, the release, the memory
       clear, beam 0's first block, a block for its slot and the transmit
       start: 24.4 us at 90 MHz, 24.1 us at 100 MHz) and marks the bench
       figures as samples. A bench run sweeps the release across one input
       frame at each grade and holds every restart to the bound.
     - bench run ``restart_sweep`` at 11.111 and 10.0 ns (worst 22.2 and
       22.0 us); it failed on a copy that aligns one frame late (35.0 us),
       which the ``restart`` run passed
