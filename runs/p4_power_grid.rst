=====================================
P4: Power grid for static drop and M7
=====================================

Run P3 failed two sign-off checks on the power grid: static drop was 7.51%
on VDD and 7.20% on VSS at the bump feed points, against 2%, and DRC found
3,250 markers of M7.W.2 (640 nm maximum horizontal width of M7). This record
covers the diagnosis and the grid of commit 3bb1e51. The sign-off figures of
the new grid come from run P5.

1. Cause of the drop
====================

The worst points of P3 were single SRAMs: ``u_chan_bank1`` on VDD (7.5%),
``u_tone_buf1`` on VDD (6.7%), ``u_tone_buf0`` and ``u_tone_buf2`` on VSS
(7.2%), while ``u_chan_bank0``, with the same current and the same straps,
dropped 1.0%. The logic between the macros stayed under 2%.

A 256x256 bank draws about 7 mW, 10 mA. In P3 two M9 pairs crossed each
macro and M8 ran over the macros only, each macro's straps ending at its own
edges. A macro whose two straps of one net lay under no pad of that net
could send its current only along those straps, up to 84 um of 1.6 um M9
(0.25 ohm/um), to the logic below. That is about 50 mV for 5 mA a strap.
The bump columns of each net are 50 um apart, so a 33 um bank or a 20 um
tone buffer can lie under pads of one net only. ``u_chan_bank1`` has no VDD
pad column over its straps, ``u_tone_buf0`` and ``u_tone_buf2`` none of VSS.

M8 did not run over the rows because, as a 1.6 um strap, it would have cut
the other net's stacks from the rails to M9.

2. Cause of M7.W.2
==================

Every marker lay on a via stack under a 1.6 um M9 strap: the stack's M7
landing was 1.514 x 0.054 um, and M7 is a vertical layer, so its horizontal
width may not exceed 640 nm. The stacks took 14 cuts across the strap.

3. Grid changes
===============

Each change was judged by a drop estimate on the routed database of P3 with
its grid removed and rebuilt, the per-instance powers and the rail
resistances of P3's sign-off, and feed points placed by the rule of the
power feed model (bump array centred on the die, points every 2 um on each
strap of the pad's net within 8.8 um of its centre). The estimate ran in a
scratch session and is not part of the repository; with P3's grid it gave
P3's figures exactly (7.51%). Its results are listed in the following table.

=====  ==============================================================  ======  ======
Step   Grid                                                            VDD %   VSS %
=====  ==============================================================  ======  ======
P4a    P3 grid                                                         7.51    7.20
P4b    M8 mesh over the rows (0.36 um straps on the rails' tracks)     4.40    n/r
P4c    P4b, four M9 pairs over each macro, own M8 over each macro      1.24    3.80
P4d    P4b, macro grids on the mesh's tracks, four pairs               1.31    2.76
P4e    P4d with the mesh joined across the macro edges                 1.14    1.01
P4f    P4e with stacks of at most four cuts                            1.45    1.16
P4g    grid of commit 3bb1e51 (five cuts, centred offsets)             1.23    1.23
=====  ==============================================================  ======  ======

P4b: each M8 strap is 0.36 um wide and centred on a rail of its own net. The
other net's rails lie 0.27 um to either side, so their stacks keep 0.05 um
from the strap and every rail keeps its stacks. Straps of one net stand
1.62 um (six rows) apart. The mesh halved the logic's drop but not the
macros', because the grid tool ended it at every macro edge.

P4d and P4e: the macro grids now carry M8 straps on the same tracks, but
both grids stop 40 nm short of a shared edge. The flow fills each such gap
(1,401 joints), so current reaches a pad of its net through the mesh over
neighbouring macros and channels. This was the step that mattered for the
tone buffers.

P4f and P4g: a stack of five cuts leaves an M7 landing of 0.49 um, under the
640 nm limit and no multiple of the 64 nm minimum width (M7.W.3), at a cost
of about 0.2 points of drop.

4. First routed run and its fix
===============================

The first layout with the new grid routed its signals clean but left 59,956
violations on the supply nets: 46,120 V8 cut spacings, 9,224 M8 minimum
steps and 4,612 M8 shorts. Two causes were found in the grid's shapes.

* Where a rail's stack rose through a mesh strap of its net, its one row of
  V8 cuts fell between the three rows of the mesh's own V8 array. The flow
  now removes the stack's V8 cuts there (4,612 stacks), and the stack joins
  M9 through the mesh strap that it lands on.
* The grid tool takes a strap offset as the position of the strap's centre
  line, not its edge. The mesh therefore stood 0.18 um low, over the other
  net's rails, and the M9 pairs 0.8 um west of their channels' centre lines,
  the first one partly outside the core. Offsets are now centre lines.

The second routed run of the previous netlist then closed with no router
violation, setup +15.2 ps at SS and hold +3.5 ps at FF after detailed
routing, in about 6 minutes from the power grid to GDS.

5. Not checked here
===================

Neither the full DRC deck nor sign-off's drop analysis was run on this grid
with the previous netlist; both run on the layout of run P5.
