==================================
Giewont-CET Integration Notes
==================================

Giewont-CET is delivered as one hard macro, ``giewont_cet``, for the AP
baseband, which places eight instances, one per antenna pair and 80 MHz
segment. These notes give what chip integration needs beyond the Interface
Specification.

1. Views
========

The hand-off views are built by ``make views`` from a clean checkout. They are
listed in the following table.

=====================  ==================================================================
View                   Content
=====================  ==================================================================
GDS                    full layout with the kit's cells; the SRAMs, which have none, as empty cells
LEF                    abstract, signal pins on the die edge, VDD and VSS on the M9 straps
Liberty, SS and FF     timing model of each corner, written one corner a session
Netlist                final Verilog netlist with scan
SPEF                   extracted parasitics at each corner
SDC                    the ``func`` constraints as the timer read them
=====================  ==================================================================

Figures that rest on the SRAM views are estimates, because the kit's fake
SRAMs have typical timing only.

2. Placement at the top
=======================

The block abuts the FFT on its west end and the MIMO equalizer on its east end
along its south edge. The stream pins are in the neighbours' order, tones west,
re-encoded points in the middle and equalizer east, with I and Q bits
interleaved, so the top routes them without crossings. APB enters from the
north. Clocks, resets and scan enter from the west.

Signals use M1 to M7 inside the block. Its M8 mesh and M9 straps cover the
whole die, so the top routes no signal over the block.

3. Clocks and resets
====================

``clk`` and ``pclk`` are asynchronous. The top must deliver ``clk`` at the
block's pin with the latency that the Liberty view assumes and keep the
budgets of the port constraints. Both resets are synchronous and active low.
A core reset must reach the decoder's output side in the same window, as the
Interface Specification, section 3.1, requires.

4. Power
========

The block has one supply pair, VDD and VSS, with pins on the M9 straps. The
sign-off drop analysis feeds each rail from bump pads on a 50 um pitch,
modelled as feed points on the M9 straps under each 16 um pad (Giewont-CET
Power Feed Model). A pad reaches every strap of its net within 8.8 um of its
centre, and the straps of one net stand at most 20 um apart over the logic. The top's own drop adds to the
block's and the sum must stay within the chip's budget, so the top must
allocate its part of the 2% limit.

5. Test
=======

There are sixteen scan chains, ``scan_in[i]`` to ``scan_out[i]``, stitched by
location. The ``pclk`` domain has its own chain, so no chain crosses a clock
domain. Shift runs at 200 MHz on both clocks with ``scan_en`` high. Clock gates
pass the clock while ``scan_en`` is high.
