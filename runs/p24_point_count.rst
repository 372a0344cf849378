=================================================
P24: Layouts and tests of the point-count mend
=================================================

Run P24 lays out the re-encoded point count of the Channel Tracker
specification, section 13, in ECO 1's configuration and the speed grade,
from commit fcecc83 on, with the changes named below, which commits
1d50262 and its successor hold, on this machine (15 cores, 47 GB), and judges each
layout with the flow's reports and partial sign-off runs. The figures of
the recording run are in the run record "P25: Recording run of the
point-count mend".

1. Tests before and after the mend
==================================

Each case of the testbench patch was run on the patched RTL with the mend
and on copies that lack one of its three parts. The decoder run::

    without the discard queue:
    ERROR cycle 404020: packet 15 data symbol 2 beat 1000 (bin 500 antenna 0):
    ERROR cycle 446115: watchdog: no transfer on any port for 40000 cycles
        (tone queue 0, symbols due 0, points owed 4)
    BENCH FAIL decoder: 5 errors

    without the restart of the data-bin count:
    ERROR cycle 538060: packet 21 data symbol 2 beat 6 (bin 3 antenna 0):
    BENCH FAIL decoder: 41 errors

    with the mend:
    BENCH PASS

Without the queue, the case with D of 980 alone (the run above stops at the
watchdog before it) gave ``tone maps of 980 data bins: STATUS 00000180 has
unexpected bits 080``. The queue's wait was added as a case of its own after
these runs: without the wait (the full flag not used) the decoder run ends
with ``discard queue full: HE-LTF group of packet 24 symbol 2 started with
the points of 4 earlier groups owed`` and 41 errors, and with it the group
waits 7,700 cycles at its third beat and starts 4 cycles after the last
point of the oldest owed group. The symbols run passes with the mend and
fails without the first-symbol flag (``make ECO=eco1 check-symbols-fails``)::

    ERROR cycle 1062154: 258 data symbols: STATUS 00000080 has unexpected bits 080
    symbols run fails on it, as it must

The decoder run grew from 331,796 to 640,699 cycles, and the symbols run
takes 2,123,779 cycles; the other eleven runs kept their cycle counts.

2. ECO 1's configuration
========================

The patched RTL synthesizes to 55,335 cells with 11,470 registers, 44 more
than release 1.1, all of them the queue's and the first-symbol flag's less
the single discard count they replace.

The first layout took the base's settings. By the flow's figures it held
+29.1 ps of setup at SS and +4.4 ps of hold at FF: the recovery round
found 144 hold endpoints and left the port paths alone, as the base does for
the released models, and the worst stayed on ``u_tone_in.entry1[4]``, a
tone input register. The layout is new and its models are its own, so the
second layout repairs the port paths too, to 12 ps as the grade does
(``flow/settings_eco1.tcl``). The flow then gave +29.6 ps and +13.6 ps.

Sign-off on the second layout, in two partial runs (the function group,
then the rest), passed every check but ``electrical``::

    PASS  gatesim      24 of 24 items passed, 2956 s
    PASS  mutants      2 of 2 items passed, 3089 s
    PASS  frozen
    FAIL  electrical   11 of 13 items passed, 680 s
        fail slew/func/SS: 4 pins over; worst rebuffer3581/Y 0.3473 ns
            (at most 0.32), rebuffer4751/Y 0.3302 ns (at most 0.32)

Both are BUFx3 that drive one bit of the SRAMs' write data to all five
banks across the die, made RVT by the threshold swap. The flow's own
report (``reports/final_drv.rpt``) listed eight such buffers from 325 to
352 ps. The swap now keeps a cell's output slew under ``swap_slew_limit``
where the settings give it, 288 ps for ECO 1's configuration, 10% under the
kit's limit. The third layout swapped 30,760 cells from LVT to RVT instead
of 30,785, its final report lists no slew violator, and its flow figures
are +29.6 ps of setup at SS and +13.6 ps of hold at FF, with standard-cell
leakage of 0.518 mW at SS, 100 C. The base and the grade do not set the
limit; their final DEFs rebuilt after the change are byte-equal to those
before it.

Sign-off read setup +37.9 ps at SS and hold +13.3 ps at FF on the second
layout, and the mutant analysis kept the two survivors of release 1.1 in
``chan_store`` (numbers 98 and 99 in this draw). It also read 21.35 mW in
the standard cells, over the 21.3 mW target::

    FAIL  goals        4 of 8 items passed, 0 s
        fail standard_cell_power_mw: 21.35 (at most 21.3)

The second and third layouts hold 8,826 hold buffers, 5,727 of them on scan
links, against 8,431 in release 1.1, and 67,973 standard cells. The grade
had cut its scan-link buffers from 5,474 to 2,505 by stitching each chain by
clock-gate group, so that most links join two registers on one gated clock,
and it places each SRAM clock buffer at its own clock pin, which kept its
VSS drop under 2%. The fourth layout takes both settings. It holds 6,244
hold buffers (2,361 scan link, 393 port, 3,490 functional) among 65,263
standard cells, and a partial sign-off run (power, drop, electrical, slack)
read::

    PASS  electrical   13 of 13 items passed, 905 s
    PASS  slack        36 of 36 items passed, 907 s
    PASS  power        4 of 4 items passed, 981 s
    figures: power_mw=68.56 setup_slack_ns=0.037636 hold_slack_ns=0.013586

that is 21.03 mW in the standard cells (clock 7.30, registers 7.60, logic
6.14 mW), setup +37.6 ps at SS, hold +13.6 ps at FF and a drop of 1.66%.

=====================  ===========  ===========  ===========  ===========
Figure                 Layout 1     Layout 2     Layout 3     Layout 4
=====================  ===========  ===========  ===========  ===========
Setup at SS            +29.1 (flow) +37.9        n/r          +37.6
Hold at FF             +4.4 (flow)  +13.3        +13.6 (flow) +13.6
Standard-cell power    n/r          21.35 mW     n/r          21.03 mW
Slew over the limit    n/r          2 pins       0 (flow)     0
Hold buffers           n/r          8,826        8,826        6,244
=====================  ===========  ===========  ===========  ===========

n/r: not read. Figures marked flow are the final stage's own; the others
are sign-off's.

3. Speed grade
==============

The grade, rebuilt with the mend, synthesizes to 52,153 cells and its flow
gave +10.0 ps of setup at SS and +13.4 ps of hold at FF. A partial sign-off
run without the function and project groups passed its 21 checks, with
setup +21.7 ps at SS, hold +13.3 ps at FF, 78.47 mW in all of which 24.76
mW in the standard cells, and a drop of 1.87%.

4. Not checked here
===================

The partial runs above judge layouts; the whole sign-off of both
configurations, the own checks and the records are those of run P25.
