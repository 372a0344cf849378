==================================
P21: CI budgeted by part
==================================

Run P21 ran ``.ci/run`` twice on clean clones of a branch at ae17cf9, whose
CI changes main carries as commits 2e36775 and 711720e, with
the reference copy of the locked files beside each, an empty HOME and a build folder that started
empty. Both runs passed (exit 0), in 577 s (run A) and 534 s (run B),
against the 20 minutes of the statement of work and the 18.7 and
19.3 minutes that the parts took one after another before the speed grade
was added. Layout runs of other work shared the machine, and its load average
stood between 7 and 19, so the times are those of a busy machine.

1. Parts
========

``make ci`` started the parts in the following table side by side. The
bench checks of the base ran with 4 jobs, those of ECO 1 and of the grade
with 1 each, and the base flow with 2 threads, 8 cores in all. The own
checks started when the base flow ended, and the grade's synthesis when the
two smaller benches ended, on their two cores. The grade's early sign-off
and its failing case followed the synthesis one after the other.

===============  ==========================================================  =======  =======
Part             Checks                                                      Run A s  Run B s
===============  ==========================================================  =======  =======
base-bench       ``lock``, ``design``, ``bench``, ``coverage``, ``mutants``  446      441
eco1-bench       ``lock``, ``design``, ``bench`` of ECO 1                    128      120
grade-bench      ``lock``, ``design``, ``bench`` of the 1.2 GHz grade        131      118
base-flow        synthesis to placement, equivalence, early sign-off         428      383
                 and floorplan check
own-checks       own checks, their failing cases, floorplan failing cases    148      151
grade-synth      synthesis of the grade                                      62       52
grade-early      early sign-off of the grade's synthesized netlist           141      126
grade-sdc-fails  the same with a 943 ps crossing bound, which must fail      122      141
total            wall clock of ``.ci/run``                                   577      534
===============  ==========================================================  =======  =======

The longest chain was the base flow with the own checks after it (576 s and
534 s). Within the base flow the early sign-off on 2 jobs took 285 s and
271 s, against 92 s with sign-off's own choice of jobs on a quiet machine,
so it is the step to shorten next.

2. Open item and failing cases
==============================

The grade's bench ended OPEN, as sign-off reports the row of
signoff/pending for its ``config`` run, with exit 0. Run A printed, at
the end of the summary::

    OPEN  bench        15 of 16 items passed, 129 s
            fail run/test=config: BENCH FAIL config: 2 errors, after: [215918000]
            ERROR cycle 259205: configuration writes missed a boundary cycle (1 1 2 0)

Every other part passed. The early run with one crossing bound of the
shift constraints at 943 ps failed as it must::

    fail limits/shift: set_max_delay: 0.943 (at most 0.833)
    grade early sign-off fails on it, as it must

The summary of ``make ci`` was seen to fail once, in a clone of the same
commit, with ``CI_PARTS="eco1-bench grade-absent"`` and a patch that does
not exist: the part ended with exit 2, the part without a rule was listed
with no status, and ``make ci`` exited non-zero.

3. Notes
========

Each part's make runs at ``-j 1`` under the make of ``make ci``, which
prints a warning that it resets the job server. The warning is expected.
No layout of the grade was built, and no check of ``make signoff`` ran.

4. Later run on the release commit of 1.3
=========================================

``.ci/run`` on a clean clone of commit a23dad4, with an empty HOME and the
reference copy of the locked files beside it, passed (exit 0) in 400 s, on
the machine of runs P22 and P23 while run P23's base layout and sign-off
ran beside it. Its parts took::

    Part                 Exit  Seconds
    base-bench              0      321
    eco1-bench              0       97
    grade-bench             0       97
    base-flow               0      285
    own-checks              0      114
    grade-synth             0       38
    grade-early             0       89
    grade-sdc-fails         0       95
