==============================
Giewont-CET Power
==============================

Giewont-CET draws most of its power in its eight SRAMs, whose views are
typical-only and whose access power is given by the Channel Tracker
specification, section 8.4, as estimates. The block takes its supply from the
bumps of the die above it. It has no pads, so its static drop is analysed with
a model of the bumps placed over its own M9 straps.

1. Workload power
=================

Power is measured by the sign-off power check on the routed layout at the
typical corner, mode func, with the activity of the bench's workload run
(``+test=workload``, 43.3 us at 1.06 GHz and 125 MHz). The activity comes from
a simulation without cell delays, so glitch power is left out. The split is
listed in the following table for release 1.1, from run P13 (commit
7d60212), beside release 1.0, from run P8 (commit eea2501). The standard
cells are split by ``scripts/power_breakdown.py`` from sign-off's
per-instance table (the run record "P11: Standard-cell power of run P8 by
part").

==========================================  ==========  ==========  ====================================
Part                                        P8 (mW)     P13 (mW)    Source
==========================================  ==========  ==========  ====================================
Clock tree (buffers, clock gates, wires)    9.70        7.50        sign-off power, per instance
Registers                                   7.68        7.49        sign-off power, per instance
Logic, hold buffers included                6.24        6.20        sign-off power, per instance
SRAMs, Liberty views                        24.02       24.02       per-instance power, 3.0 mW each
SRAMs, specification's estimates            23.50       23.50       4 x 4.0 + 3 x 2.0 + 1.5 mW
Total at sign-off                           71.15       68.71       sign-off power
Leakage, included above                     1.18        1.12        1.03 of it in the SRAMs' views
==========================================  ==========  ==========  ====================================

Sign-off adds the estimates to whatever the SRAMs' Liberty views state. The
views of these generated memories give a fixed 2.86 mW of internal power for
each instance, whatever its access rate, so the sum counts the memories
twice in part. With the SRAMs at the specification's estimates alone, the
workload power of release 1.1 is 68.71 - 24.02 = 44.69 mW, of which 23.50 mW
are the SRAMs and 21.19 mW the standard cells (23.63 mW in release 1.0).
Both figures rest on the typical-only SRAM views and are estimates. The drop
analysis below uses the sign-off figure, which is the larger.

Release 1.1 took the power out of the clock tree on the routed layout of
release 1.0 (the run record "P12: Recovery steps"). The buffers behind the
clock gates went from 4.92 to 2.92 mW, and the threshold swap took the
registers from 7.68 to 7.49 mW and most of the leakage. The standard cells'
leakage at SS, 100 C, where the product's leakage budget is set, fell from
1.076 to 0.642 mW (``flow/final.tcl``, run P13).

2. Bump array
=============

The bump model follows the Channel Tracker specification, section 8.4, and is
written by ``scripts/power_sources.tcl`` (``make power-sources``) into
``signoff/power_sources.toml``.

Each rail has its own square grid of bumps at a 50 um pitch. The VSS grid is
offset from the VDD grid by half a pitch in x and in y, so the two rails
interleave as a checkerboard on a 25 um grid. Every column of the array then
holds bumps of one rail only, and neighbouring bumps of opposite rails stand
35.4 um apart, centre to centre.

Alternating rows at the same pitch were considered and not used. They would
place a VSS bump 25 um from each VDD bump, which leaves only 9 um between
16 um pads, against 19.4 um in the checkerboard.

The block's position under the die's bump grid is not known before chip
integration. The array is therefore centred on the block's die with a VDD
bump at the centre, and only pads that lie wholly on the die are kept. A
block placed elsewhere under the grid sees a shifted array, so the drop
figure is an estimate for a typical position.

The bump parameters are listed in the following table.

======================================  ==============
Parameter                               Value
======================================  ==============
Pitch of each rail                      50 um
Site grid of both rails                 25 um
Pad                                     16 x 16 um
Nearest bump of the other rail          35.4 um
Origin                                  VDD bump at the die centre
======================================  ==============

3. Feed points
==============

A pad joins every M9 strap of its net that it covers, over the whole length
that it covers. M9 is thin, so a single source at the bump centre would
overstate the drop. Each pad is therefore modelled as feed points on the
centre line of each such strap, 2 um apart, from one edge of the pad to the
other. A strap that crosses a pad fully gets nine points.

The M9 straps are 1.6 um wide and stand in VDD and VSS pairs. A pad covers a
strap of its net when the strap's centre lies within 8.8 um of the pad's
centre, so a gap of more than 17.6 um between two straps of one net can leave
a pad with no feed point. The script fails on such a pad and writes no
sources, because the sign-off drop would then rest on a pad that is not
connected.

4. Result on the placed layout
==============================

The script was run on the placed layouts of runs P5, P8 and P13 (``3_3_place.def``), with a
die of 311.0 x 196.0 um. Its result is listed in the following table.

======  ====  ===========  ===========================
Rail    Pads  Feed points  M9 straps under each pad
======  ====  ===========  ===========================
VDD     15    243          1 or 2
VSS     24    324          1 or 2
======  ====  ===========  ===========================

Every pad has at least one feed point. The static drop at these sources is
judged by the sign-off ir check against the 2% limit of the Channel Tracker
specification, section 8.4, with the SRAM powers given there. Its figure
rests on the typical-only SRAM views and the assumed bump position, so it is
an estimate. A bump array shifted under the block leaves some macros under
pads of one net only, and their current for the other net then reaches a pad
through the M8 mesh (Channel Tracker specification, section 8.4).

5. Use in sign-off
==================

``signoff/power_sources.toml`` holds the ``[power]`` sources table and is
generated, so it is never edited by hand. It is included in the sign-off
configuration next to the limits file, for example
``include = ["signoff/giewont_cet.limits.toml", "signoff/power_sources.toml"]``.
It is written again with ``make power-sources`` whenever the outline or the
M9 straps change. ``make check-bumps-fails`` runs the script on a layout with
the VDD straps near the die centre removed, which must fail.

6. Speed grade giewont_cet_1200
===============================

The speed grade runs the function of ECO 1's configuration at 1.2 GHz
(Giewont-CET Channel Tracker specification, section 12). Its power was
measured by the sign-off power check of its recording run, run P25 (commit
1d50262), on the
routed layout at the typical corner, mode func, with the bench's workload
run at an 833 ps clock. The drop analysis uses the specification's SRAM
estimates scaled from 1.06 to 1.2 GHz (4.53, 2.27 and 1.70 mW). The split
is listed in the following table beside release 1.1 (run P13, 1.06 GHz).
The standard cells are split by sign-off's clock, register and
combinational figures, which ``scripts/power_breakdown.py`` gives alike
from the per-instance table.

==========================================  ==========  ==========  ====================================
Part                                        P13 (mW)    P25 (mW)    Source
==========================================  ==========  ==========  ====================================
Clock tree (buffers, clock gates, wires)    7.50        8.60        sign-off power, per instance
Registers                                   7.49        8.84        sign-off power, per instance
Logic, hold buffers included                6.20        7.33        sign-off power, per instance
SRAMs, Liberty views                        24.02       27.08       per-instance power
SRAMs, specification's estimates            23.50       26.63       4 x 4.53 + 3 x 2.27 + 1.70 mW
Total at sign-off                           68.71       78.47       sign-off power
==========================================  ==========  ==========  ====================================

The standard cells draw 24.76 mW, against the grade's bound of 26.7 mW
(release 1.0's 22.3 pJ a cycle at 1.2 GHz) and 21.19 mW at 1.06 GHz in
release 1.1, or 20.6 pJ a cycle against 20.0. The clock tree of the grade
is new, with 97.9% of the registers behind a clock gate. The standard
cells' leakage at SS, 100 C, is 1.062 mW (``flow/final.tcl``, run P25),
against 0.642 mW in release 1.1; the grade keeps 13.6% of its cells in SLVT
on its final DEF, against 4.9% in release 1.1.

The grade keeps the released macro places, so its straps and feed points equal
the base's: ``make GRADE=1200 power-sources`` writes
``signoff/power_sources_1200.toml`` from the grade's own placed DEF (39 pads,
243 feed points on VDD and 324 on VSS), and in run P25 the file was byte-equal
to ``signoff/power_sources.toml``. The sign-off ir check of run P25 read a
drop of 1.87% on VDD (13.1 mV, at the grid memory) and 1.46% on VSS (10.2 mV,
at a hold buffer), both within the 2% limit. The base's and ECO 1's
configurations include ``signoff/power_sources.toml`` as committed, and ECO
1's chain holds the feed points written from its own placement equal to that
file.
