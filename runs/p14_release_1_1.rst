=========================================
P14: Release 1.1 run from a clean clone
=========================================

Run P14 is the release run of release 1.1, commit 1370015, whose message declares it. A
clean clone of that commit, with an empty HOME and a new build folder, ran
``make signoff RELEASE=1``: the build from synthesis to GDS, the recovery
and threshold swap rounds included, the hand-off views, the whole sign-off
with the release bars (``--release``), the own checks on the routed netlist,
the read-back of the timing models, their comparison with release 1.0, the
proof of the RTL against release 1.0 and the timing record. The chain took
103 minutes and ended with exit status 0. Its final DEF equals
that of run P13 byte for byte, so the layout rebuilt from the repository
alone is the one that run P13 signed off. CI (``.ci/run``) ran on another
clean clone of the same commit beside it and passed in 21.1 minutes.

1. Sign-off report
==================

The sign-off printed, among its lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  equiv        6 of 6 items passed, 376 s
    PASS  slack        36 of 36 items passed, 1417 s
    PASS  rtl          7 of 7 items passed, 1835 s
    PASS  power        4 of 4 items passed, 1945 s
    PASS  clocks       16 of 16 items passed, 3287 s
    PASS  ir           2 of 2 items passed, 3554 s
    PASS  gatesim      20 of 20 items passed, 3850 s
    PASS  mutants      2 of 2 items passed, 4436 s
    PASS  drc          3 of 3 items passed, 4491 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS giewont_cet: 30 passed; not applicable: frozen, antenna,
        levels, faults

The report marks the run as a release. ``rebuilt`` found the views built in
the clean clone equal to the committed ones, and the ``record`` check found
each of the 19 recorded figures equal to run P13's in runs/signoff.csv:
setup +33.3 ps at SS, hold +10.3 ps at FF, 53,227 cells at synthesis,
10,182 um2 of cells, 68.713 mW, 4,095 cycles a pass.

2. Own checks
=============

The own checks and their failing cases then passed on the routed netlist,
each failing case failing for its stated reason, with the figures of run
P13: scan shift through all 16 chains, scan capture (2,742 registers), the
four-state reset check, counter wrap, the SLVT share of the placed layout
(7.74%), the bump model, the mutant proof of survivor 98, the ten bench runs
at four lanes, the cycle-timing cases, and the RTL check (every file equal
to its release 1.0 sum, ``hold_ctrl`` proved from reset, the changed copy
found different). Both timing models passed their read-back at 342 ports,
and the model without a hold arc failed as it must. The comparison with the
models of release 1.0 passed at SS and FF (worst change +3.0 ps, insertion
within 0.1 ps) and failed on each of its four cases, and the timing record
passed at both corners with run P13's figures.

3. What this run does not show
==============================

* DRC judged 128 of the 640 windows of the die, as in every run.
* Figures that touch the SRAMs rest on their typical-only views and the
  specification's power estimates.
* The timing record's figures lay 1 to 1.6 ps under sign-off's, as in run
  P13, because the record read no timing view for the RVT cells of the
  threshold swap. The corrected record equals sign-off on this layout
  (p13_timing_paths.rst).
* Mutant survivors 97 and 98 remain, as listed in the README.
