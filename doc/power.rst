==============================
Giewont-CET Power Feed Model
==============================

Giewont-CET takes its supply from the bumps of the die above it. The block
itself has no pads, so its static drop is analysed with a model of the bumps
placed over its own M9 straps. The model follows the Channel Tracker
specification, section 8.4, and is written for sign-off by
``scripts/power_sources.tcl`` (``make power-sources``) into
``signoff/power_sources.toml``.

1. Bump array
=============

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

2. Feed points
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

3. Result on the placed layout
==============================

The script was run on the placed layout of run P5 (``3_3_place.def``) with a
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

4. Use in sign-off
==================

``signoff/power_sources.toml`` holds the ``[power]`` sources table and is
generated, so it is never edited by hand. It is included in the sign-off
configuration next to the limits file, for example
``include = ["signoff/giewont_cet.limits.toml", "signoff/power_sources.toml"]``.
It is written again with ``make power-sources`` whenever the outline or the
M9 straps change. ``make check-bumps-fails`` runs the script on a layout with
the VDD straps near the die centre removed, which must fail.
