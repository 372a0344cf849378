=========================================
P16: Sign-off of release 1.2 (ECO 1)
=========================================

Run P16 signed off the base design (release 1.1) and ECO 1 side by side.
``make signoff RECORD=1`` ran in the working copy of commit b3073c3, whose
build held the kept patch of run P15 (try i), rebuilt by make with equal
views; only documents differed from that commit. The base chain rebuilt
nothing, ran the whole sign-off of signoff/giewont_cet.toml and every own
check after it, and passed. The ECO chain compared its models with the
start's before routing, rebuilt its synthesis, and ran the whole sign-off
of signoff/giewont_cet_eco1.toml, which ended in SIGNOFF FAIL on one check:
the machine's memory killer stopped the tool of the ``routing`` check (23
GB, beside the base's sign-off and two proofs in other sessions). The
``routing`` check then ran alone with ``--record``
(``build/signoff_eco1_routing``), and the rest of the ECO chain ran after
it: the own checks, the model read-back, the comparison with release 1.0,
the timing record, and the proof against release 1.1 with its failing case.
The two sign-offs took about 160 minutes together on an overloaded machine.

1. Sign-off reports
===================

The base's sign-off printed, among its lines::

    SIGNOFF PASS giewont_cet: 29 passed; not applicable: frozen, antenna,
        levels, faults, record

Its figures in runs/signoff.csv are unchanged from run P13.

ECO 1's sign-off printed, among its lines::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 2542 s
    PASS  frozen       6 of 6 items passed, 861 s
    PASS  bench        16 of 16 items passed, 1147 s
    PASS  coverage     3 of 3 items passed, 1148 s
    ERROR routing      5 of 6 items passed, 6867 s
            error rules: openroad exited with -9
    SIGNOFF FAIL giewont_cet_eco1 (not signed off): 29 passed; failed:
        routing; not applicable: antenna, levels, faults, record

and the ``routing`` check alone::

    PASS  routing      6 of 6 items passed, 2703 s
            note: nets with a non-default rule were held to the LEF's
            spacing, not to that rule's
    N/A   record       1 figures were written to runs/signoff.csv, not compared

The figures of ECO 1 against release 1.1 are listed in the following table.

=================================  ==============  ==============
Figure                             Run P13         Run P16 (ECO 1)
=================================  ==============  ==============
Setup slack at SS                  +33.3 ps        +33.3 ps
Hold slack at FF                   +10.3 ps        +10.1 ps
Hold slack at SS                   +28.1 ps        +27.4 ps
Clock skew                         23.7 ps         23.7 ps
Port registers from the mean       6.3 ps          6.4 ps
Power at the workload              68.713 mW       68.716 mW
Standard cells' share              21.191 mW       21.194 mW
Standard-cell leakage, SS 100 C    0.642 mW        0.643 mW
Static drop, VDD                   1.66%           1.66%
Final cells, taps and fill out     66,112          66,284
Cell area                          10,182 um2      10,200 um2
Wire length                        531 mm          538 mm
Cells added / removed / resized    n/a             172 / 0 / 0
Cells moved                        n/a             0
Nets rerouted (sign-off's count)   n/a             886
Coverage, lines and branches       98.7%, 98.0%    98.7%, 98.0%
Mutants, all and control           100%, 90%       100%, 90%
=================================  ==============  ==============

Sign-off counts 886 nets rerouted, where the route stage routed 345: the
detailed router also moved the wires of neighbouring nets, as it may, with
no violation. The synthesis of the patched RTL counts 52,659 cells; the
layout keeps the netlist of release 1.1 with the 172 cells of the patch.

2. Own checks and views
=======================

The own checks of both chains passed, each with its failing case failing
for its reason. Those of ECO 1 ran on its routed netlist and patched RTL:
scan shift through all 16 chains (885 cycles), scan capture of 2,742 traced
registers (87,744 captures match), the four-state reset check, the counter
wrap and the leakage at SS (0.643 mW against 0.655 mW). Before routing, the
models of the patched placement were within 3.5 ps of the start's on
placement estimates (``apb_paddr[3]`` setup at SS). The routed models read
back within the bounds at all 342 ports at SS and FF, and their comparison
with release 1.0 printed::

    Interface SS: 345 ports, 692 arcs, worst change +4.4 ps (m_eq_tdata[59]
        clk rising_edge cell_rise), clk insertion +0.1 ps, pclk insertion
        +2.1 ps, clk minimum period -0.6 ps, pclk minimum period +23.6 ps: PASS
    Interface FF: 345 ports, 692 arcs, worst change +2.0 ps (apb_penable
        pclk hold_rising fall_constraint), clk insertion +0.1 ps, pclk
        insertion +1.9 ps, clk minimum period +2.1 ps, pclk minimum period
        +7.0 ps: PASS

Its failing case, an APB setup arc 26 ps late, failed as it must. The timing
record of ECO 1 gives +33.3 ps setup at SS and +10.1 ps hold at FF, as
sign-off does, and that of the base equals sign-off's figures of run P13.

The proof of ECO 1's RTL against release 1.1 ended with no answer in both
blocks (``FAIL  ECO 1 registers block not proved equal to release 1.1
(exit 2)`` and ``FAIL  ECO 1 solver block not proved equal to release 1.1
(exit 2)``), and its failing case ended in a difference on
``o_gain[0]``, as it must. The runs of that proof are listed in
tools/README.rst.

3. What failed or was not checked
=================================

- The ``routing`` check of the ECO's whole sign-off was killed for memory;
  it passed when run alone, so the ECO's verdict rests on two runs.
- The proof of ECO 1's RTL against release 1.1 is undecided
  (signoff/pending, tools/README.rst); the patched layout is proved equal
  to the patched RTL by sign-off's ``equiv`` and ``rtl`` checks.
- The release run of release 1.2 from a clean clone was not made in this
  run.
