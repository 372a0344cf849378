=========================================
P17: Release run of release 1.2 (ECO 1)
=========================================

Run P17 is the release run of release 1.2: ``make signoff RELEASE=1`` from a
clean clone of commit 787587d, with the reference copy of the locked files
beside it, an empty HOME and a build folder that started empty. It rebuilt the base design from RTL
to GDS, its hand-off views and ECO 1's stages on the base's routed database,
then ran both chains side by side, with the two sign-off runs one after the
other under the lock of ``make signoff`` (each with ``-j 8``). It took
2 hours 47 minutes in all (wall clock; peak memory of one process 23 GB): the base's sign-off 61 minutes, the ECO's 77 minutes after
it.

1. Sign-off reports
===================

The base's sign-off printed, among its lines::

    PASS  routing      6 of 6 items passed, 3054 s
    PASS  drc          3 of 3 items passed, 3631 s
    PASS  mutants      2 of 2 items passed, 3652 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS giewont_cet: 30 passed; not applicable: frozen, antenna,
        levels, faults

and ECO 1's::

    PASS  frozen       6 of 6 items passed, 408 s
    PASS  gatesim      24 of 24 items passed, 3925 s
    PASS  drc          3 of 3 items passed, 4517 s
    PASS  routing      6 of 6 items passed, 4624 s
    PASS  mutants      2 of 2 items passed, 4647 s
    PASS  goals        8 of 8 items passed, 0 s
            note: cells_added = 172, with no bound
            note: nets_rerouted = 886, with no bound
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS giewont_cet_eco1: 31 passed; not applicable: antenna,
        levels, faults

Both ran with the release bars, and each ``record`` check found every
figure within 2% of runs/signoff.csv: the base's those of run P13, the
ECO's those of run P16. The figures of both are listed in the following
table; each equals that of run P16.

=================================  ==============  ==============
Figure                             Base (P17)      ECO 1 (P17)
=================================  ==============  ==============
Setup slack at SS                  +33.3 ps        +33.3 ps
Hold slack at FF                   +10.3 ps        +10.1 ps
Hold slack at SS                   +28.1 ps        +27.4 ps
Clock skew                         23.7 ps         23.7 ps
Port registers from the mean       6.3 ps          6.4 ps
Power at the workload              68.713 mW       68.716 mW
Standard cells' share              n/a             21.194 mW
Static drop, VDD                   1.66%           1.66%
Final cells, taps and fill out     66,112          66,284
Cell area                          10,182 um2      10,200 um2
Wire length                        531 mm          538 mm
Cells added / removed / resized    n/a             172 / 0 / 0
Cells moved                        n/a             0
Nets rerouted (sign-off's count)   n/a             886
Router violations, DRC             0, 0            0, 0
Coverage, lines and branches       98.7%, 98.0%    98.7%, 98.0%
Mutants, all and control           100%, 90%       100%, 90%
Cells at synthesis                 53,227          52,659
=================================  ==============  ==============

2. Own checks, views and proofs
===============================

Every own check of both chains passed, and each failing case failed for
its reason. The base ran the scan, capture, reset, counter, SLVT share and
bump checks on its routed netlist, the proof of the RTL against release 1.0
(every file equal to release 1.0, ``hold_ctrl`` proved), the model
read-back at 342 ports, the comparison with release 1.0 and the timing
record. ECO 1 ran the scan shift, scan capture, reset, counter and leakage
checks (0.643 mW at SS, 100 C, against 0.655 mW), the model read-back at
342 ports at SS and FF, and the comparison with release 1.0::

    Interface SS: 345 ports, 692 arcs, worst change +4.4 ps (m_eq_tdata[59]
        clk rising_edge cell_rise), clk insertion +0.1 ps, pclk insertion
        +2.1 ps, clk minimum period -0.6 ps, pclk minimum period +23.6 ps: PASS
    Interface FF: 345 ports, 692 arcs, worst change +2.0 ps (apb_penable
        pclk hold_rising fall_constraint), clk insertion +0.1 ps, pclk
        insertion +1.9 ps, clk minimum period +2.1 ps, pclk minimum period
        +7.0 ps: PASS

with its failing cases (an APB setup arc 26 ps late among them), and the
timing record of both corners.

The proof of ECO 1's RTL against release 1.1 (Yosys and ABC, standing in
for the equivalence checker) printed::

    PASS  ECO proof of the solver block fails on eco1_arrival_in_hold, as it must
    PASS  ECO proof of the registers block fails on eco1_word15_mapped, as it must
    ECO proof of release_proof_registers: ABC ended with 0 after 54 s
    Networks are equivalent.  Time =    51.81 sec
    PASS  ECO 1 registers block proved equal to release 1.1 from reset
    ECO proof of release_proof_solver: ABC ended with 0 after 360 s
    Networks are equivalent.  Time =   356.26 sec
    PASS  ECO 1 solver block proved equal to release 1.1 from reset

Each failing case ended in a trace in frame 1 (exit 1). ``make signoff``
ended with exit 0.

3. What failed or was not checked
=================================

- The equivalence checker's proof of ECO 1 against release 1.1
  (``check-rtl-release-eco1-eqcheck``) is not part of ``make signoff`` and
  was not run; it stays the listed miss of signoff/pending, undecided in
  run P16 and the runs of Implementation tools, section 3.
- The stand-in proof takes unknown initial values as 0 in both designs.
- Both sign-offs' ``drc`` ran the deck on 128 of the die's 640 windows, as
  sign-off does by default.
