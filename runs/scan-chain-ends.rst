Scan chain ends and the scan enable tree
========================================

``scan_out[n]`` is wired to the Q of its chain's last flop, so in functional
mode the port shows that flop. The four-state check on the placed netlist of
p6 failed because chains 0 to 6 ended on flops without a reset
(``synthesis_buffer.entry``, ``frame_switch.active_table``,
``fft.stage2.delay_tag``, ``tx_fifo.storage``, ``ahb_regs.shadow_table``,
``rx_fifo.storage``, ``tx_fifo.head_word``), which stay unknown after reset.

Chain ends (p7)
---------------

The stitch now ends each chain on a flop whose asynchronous reset or set is
released by a synchronizer of the chain's own clock. The flops that qualify are
found by tracing each RESET_B and SET_B pin back through logic to the flops
that drive it, all of which must be clocked from the chain's clock. A
synchronizer's first stage never qualifies, and neither does a reset
synchronizer, whose reset comes from its pin alone. Of the qualifying flops in
the chain's share, the one nearest to the chain's tail is moved to the end, so
no logic is added.

=====  =========  ===============================================  ================
chain  clock      last flop                                        released by
=====  =========  ===============================================  ================
0      clk_core   ``synthesis_mac.acc0_read_enable``               clk_core
1      clk_core   ``frame_switch.entry_valid``                     clk_core
2      clk_core   ``fft.stage2.delay_valid[0]``                    clk_core
3      clk_core   ``synthesis_mac.acc1_read_enable``               clk_core
4      hclk       ``rx_overflow_event.level_sync.q``               hclk
5      clk_rx     ``rx_fifo.rx_overflow``                          clk_rx
6      clk_tx     ``tx_port.tx_data[14]``                          clk_tx
7      clk_pt     ``passthrough.west_data[5]``                     clk_pt
=====  =========  ===============================================  ================

The placed-design check has a new line for each chain, "ends on a flop reset in
its own domain". On the DEF of p6 it fails chains 0 to 6::

    MISS  scan chain 0 ends on a flop reset in its own domain (synthesis_buffer.entry\[1\]\[20\]\[2\]$_DFFE_PP_, released by no clock)
    MISS  scan chain 3 ends on a flop reset in its own domain (tx_fifo.storage\[1\]\[154\]$_DFFE_PP_, released by no clock)
    ok    scan chain 7 ends on a flop reset in its own domain (passthrough.west_data\[5\]$_DFF_PP0_, released by clk_pt)

The four-state check on the placed netlist of p7 passed::

    ok    scan_out      00000000
    FOUR-STATE PASS: 10 outputs and 6 register reads known after reset

Address drivers and the scan enable (p8, p9)
--------------------------------------------

The new stitch changed the netlist that placement sees, and two faults that p6
had missed by luck came up in the placed-design check.

* p7: ``acc0.ram/addr1[4]`` lay 143 um from its register. The north pin strip
  of ``acc0`` ran over both ports' pins, 358 um wide, and the register sat at
  its port 0 end. The strips are now split by port (p8), and later by data
  apart from select and by runs of pins (p18).
* p8: 2,167 scan enables did not reach ``scan_en`` within the check's 32
  levels. Timing-driven placement had buffered ``scan_en`` as one chain of
  repeaters along its wire, 43 deep. A script after global placement now takes
  those 1,587 repeaters out and builds a tree of clusters instead: 584
  ``buf_8`` in three levels, at most 40 loads at the leaves and 12 above, each
  buffer at the middle of its loads (p9). The largest fanout is 32.

=============================  ============  ============  ============
figure                         p7            p8            p9
=============================  ============  ============  ============
clk_core WNS (placed)          +0.753 ns     +0.491 ns     +0.490 ns
hclk WNS (placed)              +0.907 ns     +0.794 ns     +0.768 ns
die over capacity, worst       9%, 230%      9%, 228%      9%, 236%
placed-design check misses     1             1             0
four-state, netlist            pass          pass          pass
scan shift                     pass          pass          pass
=============================  ============  ============  ============

After p9 ``make equivalence`` proved the placed netlist equal to the RTL in
57 s, and ``make early`` passed its five checks. The floorplan of p9 is still
that of p4, so the congestion figures are unchanged; the next record takes that
up.
