=====================================
P6: Whole sign-off run, SIGNOFF PASS
=====================================

Run P6 rebuilt the level of commit 2948168 from its power grid to GDS
(about 4 minutes) and ran ``make signoff RECORD=1``: the whole sign-off on 8
jobs, then the design's own checks and their failing cases on the routed
netlist, then the hand-off views. The chain took 42 minutes and ended with
exit status 0. The grid had M9 pairs at most 20 um apart and stacks of four
cuts (run P5, section 4).

1. Sign-off report
==================

The verdict and the checks, as printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    6 of 6 items passed, 48 s
    PASS  design       14 of 14 items passed, 87 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        14 of 14 items passed, 154 s
    PASS  crossings    5 of 5 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 170 s
    PASS  equiv        6 of 6 items passed, 233 s
    PASS  lvs          7 of 7 items passed, 377 s
    PASS  placement    4 of 4 items passed, 581 s
    PASS  grid         7 of 7 items passed, 645 s
    PASS  electrical   13 of 13 items passed, 694 s
    PASS  parasitics   3 of 3 items passed, 695 s
    PASS  slack        36 of 36 items passed, 697 s
    PASS  corners      11 of 11 items passed, 697 s
    PASS  power        4 of 4 items passed, 716 s
    PASS  rtl          7 of 7 items passed, 871 s
    PASS  exceptions   3 of 3 items passed, 1383 s
    PASS  constrained  19 of 19 items passed, 1383 s
    PASS  clocks       16 of 16 items passed, 1383 s
    PASS  sdc          23 of 23 items passed, 1384 s
    PASS  macros       15 of 15 items passed, 1622 s
    PASS  ir           2 of 2 items passed, 1918 s
    PASS  gatesim      20 of 20 items passed, 2013 s
    PASS  routing      6 of 6 items passed, 2290 s
    PASS  drc          3 of 3 items passed, 2485 s
    PASS  mutants      2 of 2 items passed, 2527 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS giewont_cet: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

Notes of the run that limit what it shows:

* The SRAMs are the kit's fake macros with typical timing views and no
  layout. Paths through them are estimates, DRC and LVS take them as their
  LEF pins, and their power is Liberty's plus the specification's estimates.
* LVS traced the GDS's metal and vias to the cells' pins; the kit has no LVS
  deck, so no device was extracted.
* DRC ran the deck on 128 of the die's 640 windows; 92,450 markers lie in 18
  rules that stock blocks break too and are not judged.
* The rtl check proved 34,863 of 35,975 compare points; 1,112 rest on 20,000
  random cycles. Both checks compare with ``scan_en`` at 0 and leave out the
  scan outputs.
* Activity comes from a simulation without cell delays, so glitch power is
  left out.

2. Figures
==========

The main figures are listed in the following table.

================================  =========================================
Figure                            Value
================================  =========================================
Setup slack, func, SS / TT / FF   +48.7 / +243 / +287 ps
Hold slack, FF / TT / SS          +6.2 / +12.1 / +20.5 ps
Setup slack, shift, SS            +774 ps
Clock skew / port registers       21.6 ps / 8.9 ps from the mean
Insertion delay, SS / TT / FF     342 / 253 / 203 ps
Clock slew                        25.2 ps
Static drop, VDD / VSS            1.67% (11.7 mV) / 1.60% (11.2 mV)
Power at the workload             71.7 mW (SRAMs 47.5 mW, leakage 1.2 mW)
Cells: synthesis / placed         53,787 / 64,486
Cell area / utilization           10,338 um2 / 56.8%
Wire length / vias                525 mm / 651,317
Lines / branches covered          98.5% / 97.8%
Mutants killed                    93.3%, 85% in control logic
================================  =========================================

3. Own checks
=============

On the routed netlist, all 16 chains shift (15 chains of 756 or 757 flops on
``clk``, one of 80 on ``pclk``); no control output is unknown after reset in
the four-state simulation; SLVT cells are 7.9% of 56,446 standard cells; the
bump model gives every one of 39 pads a feed point. Each check failed on its
bad input from ``tests/cases/``. The views read back against 345 signal ports
and 70,513 routed nets at each corner.

4. Left open by this run
========================

The mutants check listed survivor 19 (a bank's write enable during a hold),
new at two lanes; commit 749ec37 adds the bench phase that kills it, and run
P7 repeats the whole sign-off with that bench.
