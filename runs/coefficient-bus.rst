The coefficient bus and the north channel
=========================================

The plan put the AHB register file (``ahb_regs``) in a north channel about
125 um high, beside its pins. Run p1 placed it there and met the core clock
(+0.800 ns), but the router's estimate found 66% of the die over capacity,
3885% at the worst gcell, and placement had 9.5 m of estimated wire for 52,000
cells. hclk missed by 1.542 ns on the read path from ``ahb_addr`` to
``ahb_regs.ahb_rdata``.

Cause
-----

The register file holds the 2,048 coefficient bits and the 1,024 shadow table
bits, and their readers sit in the central band: the coefficient multiplexers
of ``analysis_mac`` and ``synthesis_mac`` and the active table of
``frame_switch``. All 3,072 wires have to cross the north row of macros. The
two column gaps between the macros are 60 um wide, about 130 met2 and 65 met4
tracks each, so most of these wires went round the row and through the
margins. Nets driven by repair buffers alone added up to 5.7 m of half-perimeter
wire. The coefficient words also spread along the whole 2 mm channel, which
stretched their gated clocks and the read multiplexer behind ``ahb_rdata``.

Fix
---

The register file has no region now and is placed freely. It settles in the
band beside its readers, and only the AHB interface, about 90 wires, crosses
the north row through the column gaps. The north channel is reduced to 60 um,
which holds the write registers of the north macros, and the band grows from
396 um to 461 um.

===============================  ==============  =====================
figure                           p1              p2
===============================  ==============  =====================
north channel                    125 um          60 um
band                             396 um          461 um
core clock WNS                   +0.800 ns       +0.725 ns
hclk WNS                         -1.542 ns       +0.642 ns
hclk TNS                         -9.861 ns       0
die over capacity (estimate)     66%             19%
worst gcell                      3885%           2766%
===============================  ==============  =====================

Run p2 still packed the band to 68%, against the 60% that the floorplan
allows; ``placement-density.rst`` continues from there.
