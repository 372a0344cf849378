==========================================
P5: Two lanes, and a whole sign-off run
==========================================

Run P5 took the two-lane RTL of commit 8cf7cfa with the power grid of
commit 3bb1e51 from synthesis to GDS, and ran the whole sign-off on it with
``make signoff RECORD=1`` (commit 6038058, sign-off 1.6d, 41 minutes on 8
jobs). It decided the ``LANES`` value and showed what was left of the grid's
two failures.

1. LANES decision
=================

The first synthesis counted 77,399 cells (run P1) and 66,786 after the clock
gates of run P2, both at ``LANES`` = 4, against about 52,000 planned. At
``LANES`` = 2 each lane serves streams i and i + 2 on alternate cycles, and
the output and update passes move one tone-antenna every two cycles. The
counts are listed in the following table.

=========  ==============  ================  ==========================
LANES      Cells (synth)   Area um2 (synth)  Placed WNS at SS
=========  ==============  ================  ==========================
4          67,450          n/r               n/r
2          53,795          30,876            -10.9 ps (ideal clocks)
=========  ==============  ================  ==========================

Both areas include the macros' 22,890 um2. Two lanes come within 3.5% of the
planned size, so ``LANES`` = 2 is the design's value. The throughput goal
counts an output pass at four lanes: 4,095 cycles x 2 / 4 = 2,047.5, against
at most 2,068. LANES = 4 still builds and passes the bench with the cycle
counts of run P3.

2. Layout
=========

The outline follows the smaller netlist: die 311.0 x 196.0 um, core 306.7 x
191.7 um, 53.0% utilization at the floorplan and 56.7% at the end. Slack
after each step is listed in the following table (WNS in ps, the flow's own
extraction).

========================  ===========  ===========
Step                      SS setup     FF hold
========================  ===========  ===========
Placement, ideal clocks   -10.9        n/a
Tree, after repair        +24.3        +5.1
Global route              +23.7        +6.4
Detailed route            +29.6        -0.9
ECO round                 +29.6        +7.7
========================  ===========  ===========

Global route overflowed on no edge. Detailed route and the ECO round (876
hold buffers at FF, 11 endpoints under the margin) left no router violation.

3. Sign-off
===========

26 checks passed; ir and drc failed. The main figures are listed in the
following table, with those of run P3 beside them.

============================  ==================  ==================
Figure                        P3 (four lanes)     P5 (two lanes)
============================  ==================  ==================
Cells at synthesis            66,786              53,787
Placed cells                  78,197              64,489
Setup slack, SS               +23.4 ps            +36.3 ps
Hold slack, FF                +2.4 ps             +7.7 ps
Clock skew                    31.5 ps             23.4 ps
Port registers from the mean  8.5 ps              7.3 ps
Insertion delay, SS           329 ps              341 ps
Power at the workload         72.3 mW             71.6 mW
Static drop, VDD / VSS        7.51 / 7.20%        2.13 / 1.56%
DRC markers judged            3,250 (M7.W.2)      8,168 (M5.W.3)
Lines / branches covered      passes              98.5 / 97.8%
Mutants killed                29 of 30, 17 of 20  93.3%, control 85%
============================  ==================  ==================

Report lines of the two failures::

    FAIL  ir           1 of 2 items passed, 1760 s
            fail drop/VDD: 2.1316 % (at most 2), 14.9 mV at _068501_ (273.159, 136.35)
    FAIL  drc          3 of 4 items passed, 2390 s
            fail rule/M5.W.3: 8168 of 'M5 horizontal width may not be an even
            integer multiple of its minimum width' at (182.32, 103.11) ...

4. Diagnosis and fix
====================

M5.W.3: a stack of five cuts lands on M5 with a width of 480 nm, ten times
the 48 nm minimum width, which the rule forbids. M7.W.2 is gone. Four cuts
land at 366 nm on M5 and 374 nm on M7, clear of both rules.

Drop: the worst point lies west of the grid memory, in the east strip of the
die that no VDD pad column reaches (the easternmost lies at x = 255.5 um).
Its current reaches the pads through the M8 mesh and the M9 straps near
x = 256 um. The same drop estimate as in run P4, on this layout, gave the
results in the following table.

==============================================  ======  ======
Grid                                            VDD %   VSS %
==============================================  ======  ======
P5 grid (pairs at most 25 um apart, five cuts)  2.13    n/r
Pairs at most 20 um apart, five cuts            1.79    1.56
Pairs at most 20 um apart, four cuts            1.67    1.59
==============================================  ======  ======

The grid of run P6 has pairs at most 20 um apart and stacks of four cuts.

5. Bench
========

The mutants check passed with a survivor that is new at two lanes:
``rtl/chan_bank_ram.sv:31``, the hold gating of a bank's write enable, for
``u_chan_bank1``. A write let through during a hold corrupts a word only
when the hold begins on an edge where the bank's previous access went to
another address, and the holds run does not reach that alignment at two
lanes. The other survivors are those of the earlier runs (listed in the
README).
