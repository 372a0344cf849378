=================================================
P22: Recording run of the speed grade
=================================================

Run P22 is the recording run of the speed grade giewont_cet_1200: ``make -k
signoff RECORD=giewont_cet_1200 SIGNOFF_JOBS=12`` on commit 3a19082, in a
checkout on a new machine (15 cores, 47 GB) whose build folder started
empty. It built the base and the
grade from RTL to GDS side by side (4 threads each, 8 for the router), ECO
1 on the base's routed database, and the hand-off views of all three, then
ran the three sign-off runs one after the other under the lock of ``make
signoff`` and the rest of the chains beside them. It took 1 hour 49
minutes (wall clock): the base's sign-off 27 minutes, the grade's 28 and ECO 1's 39
after them. The grade's sign-off alone was a recording run (``--record``);
the base's and ECO 1's ran without it, and their ``record`` checks compared
their figures with runs/signoff.csv. Commits 319418a, 3771ea9 and 7681a59
landed while the run went on; the first changes only the release bars of
``make signoff RELEASE=1``, the second only tools/README.rst, and the third
the failing case of the SLVT share, which is described in section 3.

1. Sign-off reports
===================

The base's sign-off printed, among its lines::

    PASS  rtl          7 of 7 items passed, 592 s
    PASS  power        4 of 4 items passed, 1380 s
    PASS  routing      6 of 6 items passed, 1542 s
    PASS  drc          3 of 3 items passed, 1574 s
    PASS  ir           2 of 2 items passed, 1640 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS giewont_cet: 30 passed; not applicable: frozen, antenna, levels, faults

ECO 1's::

    PASS  gatesim      24 of 24 items passed, 1971 s
    PASS  routing      6 of 6 items passed, 2310 s
    PASS  goals        8 of 8 items passed, 0 s
            note: cells_added = 172, with no bound
            note: nets_rerouted = 886, with no bound
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS giewont_cet_eco1: 31 passed; not applicable: antenna, levels, faults

and the grade's::

    OPEN  bench        15 of 16 items passed, 98 s
    PASS  slack        36 of 36 items passed, 1077 s
    PASS  routing      6 of 6 items passed, 1455 s
    PASS  ir           2 of 2 items passed, 1593 s
    PASS  drc          3 of 3 items passed, 1612 s
    OPEN  gatesim      22 of 24 items passed, 1616 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN giewont_cet_1200 (not signed off): 25 passed; open: bench,
        coverage, mutants, gatesim; not applicable: frozen, antenna, levels,
        faults, record

The grade's open items are its rows of signoff/pending: the testbench's
configuration run fails at 833 ps (``configuration writes missed a boundary
cycle``, then the 280,000-cycle watchdog) on the RTL and on the synthesized
and final netlists from every start state, and coverage and the mutant
analysis stop on it. Its other eleven bench runs pass on all three.

After the run, runs/signoff.csv differed from the commit only in 20 added
rows of giewont_cet_1200, and ``git diff --exit-code signoff/`` passed, so
the base's feed points (signoff/power_sources.toml) were not rewritten. The
final DEFs of the base and of ECO 1 were byte-equal to those that ``make
gds`` and ``make ECO=eco1 gds`` built on the same machine from a clean
clone of commit 787587d, the commit of run P17 (MD5 2a12ce5a... and
ba39bae0...).

2. Figures of the grade
=======================

The grade's figures are listed in the following table beside ECO 1's of the
same run. Leakage at SS is the final stage's figure (``flow/final.tcl``);
the hold buffers are counted by ``make hold-buffers`` on each final DEF.

=================================  ==================  ==================
Figure                             ECO 1 (P22)         Grade (P22)
=================================  ==================  ==================
Core clock                         943 ps              833 ps
Setup slack at SS, func            +33.3 ps            +15.1 ps
Setup slack at SS, shift           n/r                 +667.2 ps
Hold slack at FF                   +10.1 ps            +13.2 ps
Hold slack at SS                   +27.4 ps            +33.5 ps
Clock skew                         23.7 ps             27.8 ps
Port registers from the mean       6.4 ps              6.3 ps
``clk`` insertion at SS            298 ps              330 ps
Power at the workload              68.72 mW            78.63 mW
Standard cells' share              21.19 mW            24.93 mW
Leakage at SS, 100 C, std. cells   0.643 mW            1.083 mW
Static drop, VDD / VSS             1.66% / 1.06%       1.87% / 1.33%
Final cells, taps and fill out     66,284              65,427
Hold buffers                       8,431 (base)        6,102
Cell area                          10,200 um2          10,190 um2
Utilization, final                 56.58%              56.56%
SLVT share, final DEF              4.9% (base)         15.06%
Wire length                        538 mm              532 mm
Router violations, DRC             0, 0                0, 0
Cells at synthesis                 52,659              52,693
=================================  ==================  ==================

n/r: not read from this run's report. The grade's hold buffers by class are
2,505 on scan links, 389 on port paths and 3,208 functional, against the
base's 5,474, 386 and 2,571; 44 of the scan link buffers also feed logic or
lie on a port path. The grade's worst setup path runs from
``u_doppler.power_difference[1]`` to ``u_doppler.power_sum[37]`` (datapath),
its worst hold path at FF from ``u_reenc_in.entry0[13]`` to the scan input of
``u_reenc_in.entry1[18]`` (a scan link). The VDD drop peaks at the grid
memory (13.1 mV) and the VSS drop at a register of the tone store (9.3 mV).

3. Own checks, views and proofs
===============================

The base's chain ran its own checks with their failing cases, the model
read-back, the comparison with release 1.0 and the timing record, and all
passed. ECO 1's chain ran its own checks, the model read-back, the
comparison with release 1.0, the timing record and the proof of its RTL
against release 1.1 (Yosys and ABC), and all passed, each failing case
failing as it must. Among their lines::

    PASS  standard-cell leakage 0.643 mW at SS, 100 C, limit 0.655 mW
    scan capture: all 87744 captures match the traced logic
    PASS  342 ports at SS, each from 8.0 ps above to 30.0 ps below the routed block
    Interface SS: 345 ports, 692 arcs, worst change +4.4 ps (m_eq_tdata[59]
        clk rising_edge cell_rise), clk insertion +0.1 ps, pclk insertion
        +2.1 ps, clk minimum period -0.6 ps, pclk minimum period +23.6 ps: PASS
    PASS  ECO 1 registers block proved equal to release 1.1 from reset
    PASS  ECO 1 solver block proved equal to release 1.1 from reset

ABC proved the register block in 25 s and the solver block in 176 s.

The grade's chain ran ``equiv`` (the placed netlist proved equal to the
patched RTL), then its own checks on the final netlist and DEF::

    scan shift: all 16 chains shift over 885 cycles
    reset X check: control outputs known over 2878 clk and 300 pclk cycles, 52 reads (4 unmapped)
    scan capture: 2745 registers over 32 rounds, 2701 took a new value at least once
    PASS  SLVT share 15.06% (9854 of 65427 standard cells), limit 28%
    PASS  starting utilization 52.85% of the released core (52.9% at the freeze), at most 54%
    NOTE  utilization after placement 54.8%

the model read-back::

    PASS  342 ports at SS, each from 8.0 ps above to 30.0 ps below the routed block
    PASS  342 ports at FF, each from 8.0 ps above to 30.0 ps below the routed block

and the timing record at SS and FF, whose worst setup (+15.1 ps) and hold
equal sign-off's. Every failing case failed as it must (a broken chain, an
unreset register, an inverted D, a turned macro, a larger netlist, a wider
die, a dropped hold arc and a 943 ps crossing bound) but one: the SLVT
share's failing case passed::

    PASS  SLVT share 18.52% (12118 of 65427 standard cells), limit 28%
    SLVT check passed a broken input

Its generator, tests/cases/slvt_heavy.py, counted only LVT and SLVT cells
and took 29% of those; the grade's final DEF also holds the RVT cells of the
threshold swap, so the broken DEF reached only 18.5% of all cells. Commit
7681a59 counts every standard cell. Run again on the same DEFs after the
run, the failing case failed as it must on both::

    FAIL  SLVT share 29.00% (18974 of 65427 standard cells), limit 28%
    SLVT check fails on it, as it must
    FAIL  SLVT share 29.00% (16276 of 56122 standard cells), limit 28%
    SLVT check fails on it, as it must

the first on the grade's final DEF, the second on the base's placed DEF. So
``make signoff`` ended with an error in the grade's chain, on that one part.

The arc report of the grade's models against release 1.0's (``make
GRADE=1200 grade-views-report``, which judges nothing) gives the ``clk``
minimum period of the SS model as 821.7 ps and port arcs that differ by up
to 121.2 ps at SS (an APB output) and 67.9 ps at FF; Giewont-CET
Integration Notes, section 12, lists them by group. The grade's abstract is
equal, line for line, to release 1.1's.

4. What failed or was not checked
=================================

- The grade is not signed off: its configuration run, coverage and mutant
  analysis stay open, as above.
- The SLVT share's failing case passed a broken input in the run; it was
  mended and run again on the same DEFs, not in a new ``make signoff``.
- The equivalence checker's proof of ECO 1 against release 1.1 is not part
  of ``make signoff`` and was not run.
- No check reads the grade's model's ``clk`` minimum period; and
  ``check-views-release`` is not run on the grade, whose arcs move by more
  than its 5 ps.
- Each sign-off's ``drc`` ran the deck on 128 of the die's 640 windows, as
  sign-off does by default.
