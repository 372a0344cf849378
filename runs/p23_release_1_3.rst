=========================================
P23: Release run of release 1.3
=========================================

Run P23 is the release run of release 1.3: ``make signoff RELEASE=1
SIGNOFF_JOBS=12`` from a clean clone of commit a23dad4, the commit that
declares the release, with the reference copy of the locked files beside
it, an empty HOME and a build folder that started empty, on the machine of
run P22 (15 cores, 47 GB). It rebuilt the base and the speed grade from RTL
to GDS side by side, ECO 1's stages on the base's routed database and the
hand-off views of all three, then ran the three chains side by side, their
sign-off runs one after the other under the lock of ``make signoff``. No
configuration recorded: every ``record`` check compared its figures with
runs/signoff.csv, the base's with run P13's, ECO 1's with run P16's and the
grade's with run P22's. The release bars applied to the base and ECO 1;
the grade, which RELEASE_OPEN names, ran without them. It took 1 hour 47
minutes (wall clock), and ``make`` ended with exit 0.

1. Sign-off reports
===================

The base's sign-off, with the release bars, printed among its lines::

    PASS  routing      6 of 6 items passed, 1494 s
    PASS  mutants      2 of 2 items passed, 1517 s
    PASS  gatesim      20 of 20 items passed, 1564 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS giewont_cet: 30 passed; not applicable: frozen, antenna, levels, faults

ECO 1's, with the release bars::

    PASS  gatesim      24 of 24 items passed, 1924 s
    PASS  routing      6 of 6 items passed, 2330 s
    PASS  goals        8 of 8 items passed, 0 s
            note: cells_added = 172, with no bound
            note: nets_rerouted = 886, with no bound
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS giewont_cet_eco1: 31 passed; not applicable: antenna, levels, faults

and the grade's, without them::

    OPEN  bench        15 of 16 items passed, 102 s
    PASS  routing      6 of 6 items passed, 1598 s
    OPEN  gatesim      22 of 24 items passed, 1694 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN giewont_cet_1200 (not signed off): 26 passed; open: bench,
        coverage, mutants, gatesim; not applicable: frozen, antenna, levels,
        faults

The grade's open items are its rows of signoff/pending, on the testbench's
configuration run at 833 ps, as in run P22; its ``record`` check found its
figures equal to those that run P22 wrote. The reports state that the base and ECO 1
ran with the release bars and the grade without them (``release`` true,
true and false in each report.json).

The final DEFs of the base, of ECO 1 and of the grade were byte-equal to
those of run P22 (MD5 2a12ce5a..., ba39bae0... and dac9df8f...), and the
clone's runs/signoff.csv was unchanged after the run.

2. Own checks, views and proofs
===============================

Every own check of the three chains passed, and each failing case failed
for its reason, the SLVT share's on the grade's final DEF among them::

    FAIL  SLVT share 29.00% (18974 of 65427 standard cells), limit 28%
    SLVT check fails on it, as it must

The base and ECO 1 ran their model read-back, comparison with release 1.0
and timing record, and ECO 1 its leakage check and the proof of its RTL
against release 1.1 (Yosys and ABC)::

    PASS  standard-cell leakage 0.643 mW at SS, 100 C, limit 0.655 mW
    Interface SS: 345 ports, 692 arcs, worst change +4.4 ps (m_eq_tdata[59]
        clk rising_edge cell_rise), clk insertion +0.1 ps, pclk insertion
        +2.1 ps, clk minimum period -0.6 ps, pclk minimum period +23.6 ps: PASS
    PASS  ECO 1 registers block proved equal to release 1.1 from reset
    PASS  ECO 1 solver block proved equal to release 1.1 from reset

ABC proved the register block in 26 s and the solver block in 174 s. The grade ran its equivalence check, scan shift
and capture, reset, SLVT share and floorplan checks on its final netlist
and DEF, the model read-back at 342 ports at SS and FF, and the timing
record of both corners.

3. What failed or was not checked
=================================

- The grade is not signed off: its configuration run, coverage and mutant
  analysis stay open, and it ran without the release bars.
- The equivalence checker's proof of ECO 1 against release 1.1 is not part
  of ``make signoff`` and was not run.
- Each sign-off's ``drc`` ran the deck on 128 of the die's 640 windows, as
  sign-off does by default.
