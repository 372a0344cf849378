================
Giewont-CET Runs
================

Every run that reached a decision is listed in the following table, newest
last. Setup timing is at SS, with ideal clocks before the clock tree; hold is
at FF. Overflow counts global-route edges without a free track, DRC the
router's violations. A record of each run, with its report lines, diagnosis
and fix, is in the file named in the last column.

=====  ==========  ============  ==============  ========  ========  =======  ========  =====  ==============  ======  ========================
Run    Commit      Stage         Cells (synth)   WNS ps    TNS ns    Hold ps  Overflow  DRC    Cell area um2   Util    Record
=====  ==========  ============  ==============  ========  ========  =======  ========  =====  ==============  ======  ========================
P1     b0a6d70     placement     77,399          -97.4     -6.05     n/a      n/a       n/a    11,339          55.1%   p1_first_placement.rst
P2     642e713     placement     66,786          -13.1     -0.06     n/a      n/a       n/a    9,949           55.6%   p2_clock_gating.rst
P3     4f13bc9     GDS           66,786          +23.4     0         +2.4     0         0      12,703          57%     p3_first_route.rst
P4     3bb1e51     grid (P3)     66,786          +15.2     0         +3.5     0         0      n/r             n/r     p4_power_grid.rst
P5     6038058     GDS           53,787          +36.3     0         +7.7     0         0      10,284          56.7%   p5_two_lanes.rst
P6     2948168     GDS           53,787          +48.7     0         +6.2     0         0      10,338          56.8%   p6_signoff.rst
P7     aa68c60     GDS           53,787          +48.7     0         +6.2     0         0      10,338          56.8%   p7_freeze.rst
P8     eea2501     GDS           53,227          +32.2     0         +8.4     0         0      10,182          56.5%   p8_review_fixes.rst
P9     bd16354     GDS           53,227          +32.2     0         +8.4     0         0      10,182          56.5%   p9_release.rst
P10    88a7bae     GDS           53,227          +32.2     0         +8.4     0         0      10,182          56.5%   p10_test_strength.rst
P11    e19db46     power (P8)    53,227          +32.2     0         +8.4     0         0      10,182          56.5%   p11_power_breakdown.rst
P12    e19db46     GDS, tries    53,227          n/r       0         n/r      0         0      n/r             n/r     p12_recovery_steps.rst
P13    7d60212     GDS           53,227          +33.3     0         +10.3    0         0      10,182          56.5%   p13_release_1_1.rst
P14    1370015     GDS           53,227          +33.3     0         +10.3    0         0      10,182          56.5%   p14_release_1_1.rst
P15    2eb6515     ECO, tries    52,659          +26.5     0         +10.3    0         0      n/r             n/r     p15_eco1_tries.rst
P16    b3073c3     ECO GDS       52,659          +33.3     0         +10.1    0         0      10,200          56.6%   p16_release_1_2.rst
P17    787587d     ECO GDS       52,659          +33.3     0         +10.1    0         0      10,200          56.6%   p17_release_1_2.rst
P18    15c68a5     grade GDS     52,701          +24.8     0         +8.5     0         0      n/r             n/r     p18_speed_grade.rst
P19    12b06d4     grade GDS     52,693          +17.5     0         +13.6    0         0      10,208          56.6%   p18_speed_grade.rst
P20    63afc75     grade GDS     52,693          +15.1     0         +13.2    0         0      10,190          56.6%   p18_speed_grade.rst
P21    711720e     CI            n/a             n/a       n/a       n/a      n/a       n/a    n/a             n/a     p21_ci_by_part.rst
P22    3a19082     grade GDS     52,693          +15.1     0         +13.2    0         0      10,190          56.6%   p22_record_grade.rst
P23    a23dad4     grade GDS     52,693          +15.1     0         +13.2    0         0      10,190          56.6%   p23_release_1_3.rst
P24    fcecc83     ECO 1 GDS     55,335          +37.9     0         +13.3    0         0      n/r             n/r     p24_point_count.rst
P25    16d1587     ECO 1 GDS     55,327          +37.6     0         +13.6    0         0      10,211          56.6%   p25_record_point_count.rst
P26    3f0d4bf     sweep         n/a             n/a       n/a       n/a      n/a       n/a    n/a             n/a     p26_turnaround_sweep.rst
=====  ==========  ============  ==============  ========  ========  =======  ========  =====  ==============  ======  ========================

From run P5 on, setup and hold are sign-off's figures on the routed layout.
P4 rebuilt the power grid under the netlist of P3 and judged it by the
router's figures and a drop estimate; it has no sign-off run of its own.
The worst endpoints of the layouts of runs P7 and P8, by class, and their
clock insertion by stage are recorded in p7_timing_paths.rst and
p8_timing_paths.rst (``make timing-record``, part of ``make signoff`` from
run P8 on). Run P10 rebuilt the layout of run P8 unchanged, and its timing
record equals p8_timing_paths.rst. Runs P11 and P12 chose the recovery of
release 1.1: P11 split the power of run P8's layout, and P12 built a layout
for each step, with the flow's slack figures and sign-off's power; its record
lists them. Run P13 signed off the recovered layout of release 1.1, and
run P14, the release run from a clean clone, rebuilt it unchanged. The
timing record of those runs left the RVT cells of the threshold swap
untimed; p13_timing_paths.rst gives the corrected record of that layout.
Run P15 made the patch of ECO 1 on that layout in nine tries, whose setup
and hold are the stages' own figures, run P16 signed off release 1.2, and
run P17, its release run from a clean clone, rebuilt both layouts unchanged;
their synthesis figure is that of the patched RTL, which only sign-off's
equivalence checks use, as the ECO keeps the netlist of release 1.1 and adds
172 cells to it.
Runs P18 to P20 laid out the 1.2 GHz speed grade at 833 ps in three
attempts; their setup and hold are sign-off's, and none of them is signed
off, as the testbench's configuration run fails at that period. Run P21 ran
CI from two clean clones with its parts side by side (577 s and 534 s) and
built no layout; it ran the branch commit ae17cf9, which main carries as
711720e.
Run P22, ``make signoff RECORD=giewont_cet_1200`` on commit 3a19082,
rebuilt all three layouts on a new machine, wrote the grade's figures into
signoff.csv and compared the base's and ECO 1's with those of runs P13 and
P16; its row gives the grade, whose layout and figures equal run P20's.
Run P23, the release run of release 1.3 from a clean clone of commit
a23dad4, rebuilt all three layouts unchanged and compared every
configuration's figures with signoff.csv; the base and ECO 1 passed with
the release bars, and the grade, run without them, stays open.
Run P24 laid out ECO 1's configuration anew with the point-count mend in
three attempts and the grade once with it; its row gives ECO 1's second
layout, whose setup and hold are sign-off's from partial runs. Run P25,
``make signoff`` with both configurations recorded, from a clean clone of
commit 1d50262, rebuilt all three layouts, wrote the figures of ECO 1's
configuration and the grade into signoff.csv and compared the base's with
those of run P13; its row gives ECO 1's configuration. Run P26 swept the
turnaround and the pilot-read drops of the base and of ECO 1's
configuration in simulation over generated pilot maps and built no layout.
