=========================================
P9: Release 1.0 run from a clean clone
=========================================

Run P9 is the release run of release 1.0, commit bd16354, whose message declares it. A
clean clone of that commit, with an empty HOME and a new build folder, ran
``make signoff RELEASE=1``: the build from synthesis to GDS, the hand-off
views, the whole sign-off with the release bars (``--release``), the own
checks on the routed netlist, the read-back of the timing models and the
timing record. The chain took 65 minutes (with CI beside it) and ended with
exit status 0. The ``record`` check compared the run's figures with
runs/signoff.csv, which run P8 wrote, and wrote nothing. CI (``.ci/run``)
ran on another clean clone of the same commit beside it and passed in 12.8
minutes.

1. Sign-off report
==================

The sign-off printed, among its lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  bench        14 of 14 items passed, 197 s
    PASS  gatesim      20 of 20 items passed, 3029 s
    PASS  drc          3 of 3 items passed, 3114 s
    PASS  mutants      2 of 2 items passed, 3193 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS giewont_cet: 30 passed; not applicable: frozen, antenna,
        levels, faults

The report marks the run as a release. ``rebuilt`` found the views built in
the clean clone equal to the committed ones, so the layout rebuilt from the
repository alone is the one that run P8 signed off. Every one of the 19
recorded figures equals run P8's: setup +32.2 ps at SS, hold +8.4 ps at FF,
53,227 cells, 10,182 um2 of cells, 71.15 mW, 4,095 cycles a pass. Mutants
were caught at 96.7% (85% in control logic), with the four survivors of run
P8, and coverage reached 98.7% of lines and 98.0% of branches with the
testbench of commit 7cc0979.

2. Own checks
=============

The own checks and their failing cases then passed on the routed netlist:
scan shift through all 16 chains, scan capture, the four-state reset check,
counter wrap, SLVT share (7.74%) and the bump model, each failing case
failing for its stated reason. Both timing models passed their read-back at
342 ports, and the model without a hold arc failed as it must.

3. What this run does not show
==============================

* DRC judged 128 of the 640 windows of the die, as in every run.
* Figures that touch the SRAMs rest on their typical-only views and the
  specification's power estimates.
* Mutant survivors 21 and 108 (cycle timing after reset and at hold
  release) and 98 (pilot queue) remain, as listed in the README.
