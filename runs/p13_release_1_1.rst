=========================================
P13: Sign-off of release 1.1
=========================================

Run P13 signed off the recovered layout of release 1.1. ``make signoff
RECORD=1`` ran in the working copy of commit 7d60212, whose build had just
made the layout and the views from synthesis (``make views``, 10 minutes,
then ``make views-commit``); only documents differed from that commit. The
whole sign-off with ``--record`` took 74 minutes, with CI on a clean clone
of the same commit beside it (passed in 20.6 minutes), and ended in SIGNOFF
PASS. The own checks then stopped at the scan shift check, because the cell
models of the project's simulations lacked the kit's RVT cells that the
threshold swap brings in. Commit 8b6968c added them, and the rest of the
chain (``make checks-final check-models check-models-fails
check-views-release check-views-release-fails timing-record``) ran again on
the same build and passed. The layout is that of try m10 of run P12,
rebuilt: its final DEF equals that try's byte for byte.

1. Sign-off report
==================

The sign-off printed, among its lines::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 359 s
    PASS  rtl          7 of 7 items passed, 1534 s
    PASS  slack        36 of 36 items passed, 2032 s
    PASS  power        4 of 4 items passed, 2387 s
    PASS  clocks       16 of 16 items passed, 3139 s
    PASS  ir           2 of 2 items passed, 3658 s
    PASS  routing      6 of 6 items passed, 3872 s
    PASS  gatesim      20 of 20 items passed, 4286 s
    PASS  drc          3 of 3 items passed, 4426 s
    PASS  mutants      2 of 2 items passed, 4433 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS giewont_cet: 29 passed; not applicable: frozen, antenna,
        levels, faults, record

The ``record`` check wrote runs/signoff.csv. The figures that changed from
release 1.0 are listed in the following table.

=================================  ==============  ==============
Figure                             Run P8          Run P13
=================================  ==============  ==============
Setup slack at SS                  +32.2 ps        +33.3 ps
Hold slack at FF                   +8.4 ps         +10.3 ps
Hold slack at SS                   +21.5 ps        +28.1 ps
Clock skew                         23.7 ps         23.7 ps
Port registers from the mean       7.6 ps          6.3 ps
Mean clk arrival at SS             299.2 ps        298.1 ps
Power at the workload              71.149 mW       68.713 mW
Standard cells' share              23.626 mW       21.191 mW
Standard-cell leakage, SS 100 C    1.076 mW        0.642 mW
Wire length                        530 mm          531 mm
Final cells, taps and fill out     63,461          66,112
=================================  ==============  ==============

2. Own checks and views
=======================

The own checks and their failing cases then passed on the routed netlist,
each failing case failing for its stated reason: scan shift through all 16
chains (885 cycles), scan capture (2,742 registers, all 87,744 captures
matching the traced logic), the four-state reset check, counter wrap, the
SLVT share of the placed layout (7.74%), the bump model, the mutant proof
of survivor 98, the ten bench runs at four lanes, the cycle-timing cases and
the proof of the RTL against release 1.0 (every file equal to its release
1.0 sum, ``hold_ctrl`` proved from reset, and the changed copy of
``hold_ctrl`` found different). Both timing models passed their read-back
at 342 ports, within 8.0 ps above and 30.0 ps below the routed block, and
the model without a hold arc failed as it must.

The comparison with the models of release 1.0 passed at both corners::

    Interface SS: 345 ports, 692 arcs, worst change +3.0 ps (m_eq_tdata[61]
        clk rising_edge cell_rise), clk insertion +0.1 ps, pclk insertion
        -0.0 ps, clk minimum period -0.6 ps, pclk minimum period +23.5 ps: PASS
    Interface FF: 345 ports, 692 arcs, worst change +1.3 ps (m_eq_tdata[34]
        clk rising_edge(early) cell_rise), clk insertion +0.1 ps, pclk
        insertion -0.0 ps, clk minimum period +2.1 ps, pclk minimum period
        +7.0 ps: PASS

Each of its four failing cases (a later setup, a later insertion, an
earlier FF output, a ``clk`` minimum period over 943 ps) failed as it must.
The floorplan check ran in CI on the same commit: die and core equal the
released figures, and the starting utilization is 52.92% of the released
core, under the 54% bound. The committed abstract equals the built one; it
keeps the outline and every pin of release 1.0 and adds the RVT implant
layers to its obstructions.

The timing record (``make timing-record``) read the layout at SS and FF
with sign-off's parasitics and passed, but its figures differed from
sign-off's by 1 to 1.6 ps, where in run P8 they were equal::

    Timing record of mode func at SS
    Worst setup slack 31.7 ps, worst hold slack 28.1 ps
    Timing record of mode func at FF
    Worst setup slack 277.2 ps, worst hold slack 9.3 ps
    Hold endpoints under 10 / 20 ps: 2 / 1289

It also counted 3,924 registers of ``clk``, where sign-off counts 11,346.
The record read no timing view for the RVT scan flops and the AO and OA
gates of the threshold swap, so those registers and every path through
those gates went untimed, and the nets to their pins were timed without
those pins' load. Sign-off's figures, which are those recorded, are right. The
corrected record gives sign-off's slack at every endpoint of this layout;
its figures, the cause and the fix are in p13_timing_paths.rst.

3. What this run does not show
==============================

* DRC judged 128 of the 640 windows of the die, as in every run.
* Figures that touch the SRAMs rest on their typical-only views and the
  specification's power estimates.
* The port paths keep the hold margin of release 1.0; the 10 ps of the
  recovery round hold for every other path by sign-off's figures and by
  the corrected timing record's (p13_timing_paths.rst).
* Mutant survivors 97 and 98 remain, as listed in the README.
