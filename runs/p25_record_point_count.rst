=================================================
P25: Recording run of the point-count mend
=================================================

Run P25 records ECO 1's configuration and the speed grade with the
point-count mend of the Channel Tracker specification, section 13. It ran
in a clean clone with ``../shared`` beside it, an empty HOME and an empty
build folder, on this machine (15 cores, 47 GB), in two makes:

1. ``make -k signoff RECORD="giewont_cet_eco1 giewont_cet_1200"
   SIGNOFF_JOBS=12`` on commit 1d50262 built the three layouts side by side
   and signed off the base and the grade. Its ECO 1 chain was stopped while
   it waited for the sign-off lock, because a partial sign-off run of that
   layout, made beside it, had read 21.35 mW in the standard cells against
   the 21.3 mW target (run record "P24: Layouts and tests of the
   point-count mend").
2. After commit 16d1587, which changes ECO 1's settings, views and
   documents only, ``make eco1-layout`` and ``make eco1-signoff
   RECORD=giewont_cet_eco1 SIGNOFF_JOBS=12`` in the same clone laid ECO 1's
   configuration out again and ran its whole chain.

The first make ended after 2 h 16 min (wall clock) with exit 2, from the
stopped ECO 1 chain alone: the base's and the grade's chains passed every
part. The second took 2 h 17 min, most of it waiting for the lock behind the grade, and ended with exit 0. Each sign-off run held the lock of ``make
signoff`` in turn. The three final DEFs equal those built in this checkout
before the run (md5 2a12ce5a for the base, release 1.1's, e65449a0 for the
grade and be8285b0 for ECO 1's configuration).

1. Sign-off reports
===================

The base's sign-off compared its figures with run P13 and passed::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS giewont_cet: 30 passed; not applicable: frozen, antenna, levels, faults

The grade's recorded its figures, and its open items are the rows of
signoff/pending, the testbench's configuration run at 833 ps::

    OPEN  bench        15 of 16 items passed, 230 s
            fail run/test=config: BENCH FAIL config: 2 errors, after: [215918000]
            ERROR cycle 259205: configuration writes missed a boundary cycle (1 1 2 0)
    PASS  ir           2 of 2 items passed, 2837 s
            drop/VDD 1.8687 % (at most 2), 13.1 mV at u_grid_mem.u_ram
            drop/VSS 1.4563 % (at most 2), 10.2 mV at hold14466
    OPEN  gatesim      22 of 24 items passed, 3273 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=78.47 period_ns=0.833 setup_slack_ns=0.021686
        hold_slack_ns=0.013292 standard_cell_power_mw=24.761
    SIGNOFF OPEN giewont_cet_1200 (not signed off): 25 passed; open: bench,
        coverage, mutants, gatesim; not applicable: frozen, antenna, levels,
        faults, record

ECO 1's configuration's::

    PASS  frozen       4 of 4 items passed, 570 s
            ports, pins, pin_order, outline: 0 changes
    PASS  coverage     3 of 3 items passed, 368 s
            lines 98.684 % (1500 of 1520), branches 97.967 % (723 of 738)
    PASS  gatesim      24 of 24 items passed, 2876 s
    PASS  mutants      2 of 2 items passed, 3036 s
            all 30 of 30 caught, control 18 of 20 caught; survivors 98 and 99
            in chan_store, those of release 1.1
    PASS  ir           2 of 2 items passed, 2983 s
            drop/VDD 1.6606 % (at most 2), 11.6 mV at u_grid_mem.u_ram
            drop/VSS 1.4056 % (at most 2), 9.84 mV at clockgate$_1106
    PASS  goals        8 of 8 items passed, 0 s
            setup_slack_ns 0.037636 (at least 0.0333), hold_slack_ns 0.013586
            (at least 0.01), standard_cell_power_mw 21.034 (at most 21.3)
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS giewont_cet_eco1: 30 passed; not applicable: antenna, levels, faults, record

runs/signoff.csv changed in the rows of ECO 1's configuration and the grade
alone.

2. Own checks, views and proofs
===============================

The base ran its own checks and their failing cases on its routed netlist,
the model read-back, the comparison with release 1.0 and the timing record,
as in run P23, and all passed; its models stay within 3.0 ps of release
1.0's::

    Interface SS: 345 ports, 692 arcs, worst change +3.0 ps (m_eq_tdata[61]
        clk rising_edge cell_rise), clk insertion +0.1 ps, pclk insertion -0.0 ps

The grade ran its equivalence check, scan shift and capture, reset, SLVT
share (13.59%), floorplan (52.72% starting utilization) and symbols checks
on its final netlist, DEF and patched RTL, each with its failing case, the
model read-back at 342 ports at SS and FF, the arc report against release
1.0 and the timing record; all passed::

    scan shift: all 16 chains shift over 888 cycles
    PASS  starting utilization 52.72% of the released core (52.9% at the freeze), at most 54%
    BENCH PASS
    [884883000] ERROR cycle 1062285: 258 data symbols: STATUS 00000080 has unexpected bits 080
    symbols run fails on it, as it must

ECO 1's configuration ran the feed-point comparison with the base's
committed file, its equivalence check and its own checks on its final
netlist, DEF and patched RTL, each with its failing case, then the model
read-back, the arc report, the timing record and the proof of ECO 1's RTL
patch against release 1.1 (Yosys and ABC)::

    scan shift: all 16 chains shift over 888 cycles
    scan capture: all 87648 captures match the traced logic
    reset X check: control outputs known over 2543 clk and 300 pclk cycles, 52 reads (4 unmapped)
    counter wrap: all 4 counters wrap at 2^32
    PASS  standard-cell leakage 0.503 mW at SS, 100 C, limit 0.655 mW
    PASS  SLVT share 1.37% (897 of 65263 standard cells), limit 28%
    PASS  starting utilization 53.31% of the released core (52.9% at the freeze), at most 54%
    PASS  ECO 1 registers block proved equal to release 1.1 from reset
    PASS  ECO 1 solver block proved equal to release 1.1 from reset

ABC proved the register block in 43 s and the solver block in 390 s, on
the copy with ECO 1's RTL patch alone, and each of its failing cases ended
in a trace. The model read-back passed at 342 ports at SS and FF.

3. What failed or was not checked
=================================

- The grade is not signed off: its configuration run, coverage and mutant
  analysis stay open, as in release 1.3.
- ECO 1's configuration was not laid out and signed off in the first make,
  but in a second one on a later commit in the same clone; the commits
  between change only its settings, views and documents, and the base's
  and the grade's final DEFs are those of the first make.
- No release run was made: the run records the configurations, and no
  commit declares a release.
- The symbols run ran on the RTL only; the equivalence checker's proof of
  ECO 1 against release 1.1 is not part of ``make signoff`` and was not
  run; each ``drc`` ran the deck on 128 of the die's 640 windows.
