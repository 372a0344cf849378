==========================================
P3: Clock tree, routing and GDS
==========================================

The placed design of commit 54b006e was taken through the clock tree, repair
after the tree at SS and FF, global and detailed routing, fill, the ECO stage
and the GDS merge with the stages of commit 4f13bc9. The whole chain from RTL
to GDS took about 4.5 minutes of wall time.

1. Clock tree
=============

The SRAM clock pins were detached before the tree and each was hung on the
nearest ungated leaf net after it. Sign-off measured the figures in the
following table.

===================================  ==============
Figure                               Value
===================================  ==============
Insertion delay, SS / TT / FF        329 / 245 / 197 ps
Skew at the registers                31.5 ps (target 40)
Port registers from the mean         8.5 ps (limit 47)
Clock slew at the registers (TT)     23 ps (limit 60)
SRAM clock pins from the mean (SS)   -43 to +31 ps
===================================  ==============

Skew first read 40.2 ps. Bounding the tree builder's skew at 15 ps brought it
to 31.5 ps. Four slews on the ``scan_en`` tree were 350 ps against 320 ps,
because the timer ignores a net held constant in both modes; repair now runs
with the constant lifted.

2. Timing
=========

Setup and hold slack after each step are listed in the following table
(WNS / TNS in ps; the flow's own extraction, and sign-off's for the last row).

========================  =================  =================  =================
Step                      SS setup           FF hold            SS hold
========================  =================  =================  =================
Tree, before repair       -86.6 / -2,324     -32.1 / -4,286     -21.3 / -879
After repair              +8.1               +5.0               +16.3
Global route              +15.1              +5.8               +18.2
Detailed route            +16.3              +6.5               +17.9
Sign-off                  +23.4              +2.4               n/r
========================  =================  =================  =================

Repair added about 3,400 hold buffers, mostly on scan-in paths. Hold at FF is
the tightest figure, with 2.4 ps at sign-off.

3. Routing
==========

Global route left no edge without a free track: 455 edges used part of the
25% reserve. Detailed route on M1 to M7 finished with no violation and the
antenna check found nothing (the kit has no antenna rules). Back-to-back
macros first left gaps of 14 to 22 nm whose M4 obstructions broke the 72 nm
wide-metal spacing; the floorplan now keeps a 0.072 um gap.

4. Size
=======

The final netlist holds 78,197 standard cells without fill and taps, 11.5%
of them SLVT. Design area is 35,593 um2 at 57% utilization.

5. Sign-off
===========

A whole sign-off run on this layout passed 24 checks, among them slack in
both modes at SS, TT and FF, clocks, electrical, placement, routing, grid,
LVS, equivalence, coverage and mutants. It failed five, listed below with
what followed.

.. code-block:: text

   FAIL  crossings  74 crossings with no [[crossing]] entry
   FAIL  gatesim    BENCH FAIL workload: m_eq beat with no data symbol due (cycle 1)
   FAIL  ir         drop/VDD: 3.7323 % (at most 2), 26.1 mV at clkbuf_leaf_88_clk
   FAIL  drc        rule/M7.W.2: 3250 of 'Max. horizontal width of M7 : 640nm'
   ERROR record     runs/signoff.csv has no row for giewont_cet

* crossings: the handshake's synchronisers and the held fields were listed
  in the configuration; a run of the check alone then passed.
* gatesim: from random start states the output registers show a beat before
  the registered reset reaches them, and the testbench counted it. The bench
  now judges beats from two edges after reset release, and a run of the
  check alone on the same netlists then passed all 20 items.
* ir: that run fed the grid at its M9 pin shapes. Fed at the bump model's
  points (section 8.4 of the specification), the drop is 7.51% on VDD at the
  pins of u_chan_bank1 and 7.20% on VSS at u_tone_buf0. The SRAMs count with
  47.6 mW, Liberty's own power plus the specification's estimates. Open.
* drc: the markers are M7 shapes 1.51 um wide that the power grid's via
  stacks from M2 to the 1.6 um M9 straps leave behind. Open.
* record: a partial run with --record wrote the power figure only. Open.
