==============================================
P11: Standard-cell power of run P8 by part
==============================================

Run P11 breaks down the workload power of the layout that run P8 signed off
(commit eea2501, rebuilt unchanged by ``make gds`` from commit e19db46). It
chose the recovery steps of release 1.1. The sign-off power check ran alone
on that layout, and ``scripts/power_breakdown.py`` split its per-instance
table by unit and by clock gate. The commands were::

    signoff run signoff/giewont_cet.toml --only power -j 8 --out build/so_p8_power
    python3 scripts/power_breakdown.py --netlist build/flow/6_final.v \
        --instances build/so_p8_power/power/instances.tsv \
        --activity build/so_p8_power/activity/activity.tcl

The check gave 71.149 mW at TT with the bench's workload (``+test=workload``,
43.3 us), as in run P10. Of that, 24.023 mW are the SRAMs' Liberty views and
23.50 mW the specification's SRAM estimates, which leaves 23.626 mW in the
standard cells. The script attributes a cell that the flow added (buffers,
hold buffers) to the unit of the first named cell that it drives, a clock
gate and the buffers behind it to the unit of its registers, and the tree
from the clock ports to the gates, ungated registers and SRAM buffers to
none.

1. By unit
==========

The units' shares are listed in the following table, in mW at TT.

=====================  ======  =====  =====  =========  ========  =====
Unit                   Cells   Regs   Logic  Registers  Gates and  Total
                                                        buffers
=====================  ======  =====  =====  =========  ========  =====
``u_chan_store``       12,180  3,801  0.886  1.884      1.894     4.664
``lanes[1]``           7,232   975    1.040  0.869      0.225     2.134
``lanes[0]``           7,273   972    0.952  0.862      0.216     2.030
``u_ltf_despread``     2,276   275    0.467  0.488      0.456     1.411
``u_correct_out``      2,049   194    0.582  0.399      0.306     1.287
``u_correct_update``   2,014   194    0.578  0.389      0.311     1.278
``u_pass_seq``         2,484   580    0.284  0.508      0.467     1.259
``u_pilot_solve``      9,145   923    0.027  0.502      0.716     1.244
``u_tone_store``       1,440   313    0.203  0.409      0.385     0.997
Top level              4,273   1      0.722  0          0         0.722
Other 15 units         12,853  3,198  0.506  1.367      1.298     3.170
Shared clock tree      234     .      .      .          3.292     3.292
SRAM clock buffers     8       .      .      .          0.137     0.137
Sum                    .       .      6.25   7.68       9.70      23.63
=====================  ======  =====  =====  =========  ========  =====

Registers and the clock tree draw 17.4 of the 23.6 mW, and logic only 6.2.
The registers' own figure is mostly the internal power of their clock pins,
which toggle whenever their gate passes the clock.

2. Clock tree by what it drives
===============================

The tree's 9.70 mW is split in the following table.

===========================================  ======  ========
Part                                         Cells   mW
===========================================  ======  ========
Shared tree from ``clk`` and ``pclk``        234     3.292
Clock gates (ICGx1)                          1,371   1.355
Buffers behind the gates                     1,594   4.919
SRAM clock buffers (one per SRAM clock pin)  8       0.137
===========================================  ======  ========

Of the 11,426 registers, 11,191 (97.9%) are behind a clock gate and 235 are
not; the ungated ones draw 0.30 mW. Synthesis puts six or seven registers
behind 1,335 of the 1,371 gates, and the tree builder drives 1,330 of these
groups through one BUFx12 of their own, the root buffer size, named
``clkbuf_0_`` after the gate's net. These buffers toggle whenever their gate
passes the clock and carry most of the 4.92 mW behind the gates. The two
explicit gates of the stream lanes drive 964 registers each through 46 and
55 buffers.

3. Share of cycles that the gates pass
======================================

The fraction of the workload's clock edges that each gate passes is its
output's transitions over its clock input's. The gates by that fraction are
listed in the following table.

================  =====  ==========  =================  ============
Cycles passed     Gates  Registers   Gates and buffers  Registers
                                     mW                 mW
================  =====  ==========  =================  ============
0 to 5%           612    4,066       0.333              0.120
5 to 25%          303    2,063       0.538              0.580
25 to 50%         45     2,223       0.599              1.901
50 to 75%         34     230         0.223              0.267
75 to 95%         0      0           0                  0
95 to 100%        377    2,609       4.581              4.509
================  =====  ==========  =================  ============

The gates of the register block pass 0.1% of the cycles, those of the
despreader and of both tone correctors 100%: their enables are the global
hold and the stage's valid flags, which stay high through the workload.
92 gates pass more than half the cycles while no register behind them
changes in as many as a tenth of the cycles (``u_pilot_solve`` 50 gates,
``u_doppler`` 15, ``u_reenc_in`` 13, ``u_chan_store`` 9). With their 635
registers they draw 1.99 mW, the part that finer enables in the RTL could
reach.

4. What was chosen
==================

The buffers behind the gates are the largest single part and belong to the
layout alone, so they came first: each lone buffer is made the smallest
that keeps its group's clock arrival (run record "P12: Recovery steps").
Finer enables need new RTL and a new synthesis, which lays the block out
anew. Run P12 shows that any new layout moves the port arcs of the timing
models by far more than the 5 ps that the chip allows, so they were not
made in this release. The threshold swap follows the breakdown's leakage,
which it does not show at TT (0.15 mW of the standard cells).
