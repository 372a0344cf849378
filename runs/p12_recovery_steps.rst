==============================================
P12: Recovery steps
==============================================

Run P12 tried the recovery steps that the breakdown of run P11 pointed to,
each on a layout of its own, and kept those that paid. Every layout started
from commit e19db46, whose flow rebuilds the layout of run P8. Each was
judged after the clock tree with the workload's activity: by sign-off's
power check on the routed layout (``signoff run ... --only power`` with an
``--out`` of its own), which counts the tree, the hold buffers and the final
wires, and not at global route, because the routed layout took five minutes
to build. Setup and hold below are the flow's figures on extracted wires,
which read 6.3 ps under sign-off's for setup on the layout of run P8 (25.9
against 32.2 ps). The interface columns give the comparison of the new
timing models with those of release 1.0 (``make check-views-release``):
faults over the 5 ps limit at SS and FF, and the worst change.

1. Steps that build a new layout
================================

The first three tries changed the tree or its repair and built the layout
again from the tree on. They are listed in the following table.

=====  ===========================================  ========  =========  =======  ============  =========================
Try    Change                                       Power mW  Setup ps   Hold ps  Interface     Worst change
=====  ===========================================  ========  =========  =======  ============  =========================
P8     release 1.0                                  71.149    +25.9      +8.4     0 / 0         0
a      hold margin 10 ps at the tree repair and     71.27     +21.4      +11.6    225 / 148     +47.8 ps, an input's setup
       global route
b      as a, and the buffer behind each small       68.683    +35.2      +11.8    315 / 421     +79.8 ps, ``pclk``
       clock gate taken out at the tree                                                         insertion -17.6 ps
c      as a, and that buffer made BUFx2 at the      68.76     +23.6      +1.9     405 / 274     +114.7 ps, a scan output
       tree
=====  ===========================================  ========  =========  =======  ============  =========================

The gated group buffers are worth about 2.4 mW, as run P11 estimated, but
any change at the tree or after it re-times the repair, moves cells and
hold buffers on the port paths, and changes the port arcs of the timing
models by up to 115 ps, against the 5 ps that the chip allows. Even the hold
margin alone did that. None of these layouts was kept, and the recovery was
made a round on the routed database of release 1.0 instead, which leaves
every port path where it was.

2. Rounds on the routed database
================================

The recovery round (``flow/recover.tcl``, stage 5_5) starts from the routed
database of release 1.0 after its ECO round. The threshold swap
(``flow/swap.tcl``, stage 5_6, section 3) follows it. The tries are listed
in the following table. Power is the whole sign-off figure and, in the next
column, the standard cells' share of it, summed from sign-off's
per-instance table. Try m10 is the layout of release 1.1.

=====  =============================================  ========  ========  =========  =======  ============  ============================
Try    Change                                         Power mW  Cells mW  Setup ps   Hold ps  Interface     Worst change
=====  =============================================  ========  ========  =========  =======  ============  ============================
P8     release 1.0                                    71.149    23.626    +25.9      +8.4     0 / 0         0
x2     every gated group buffer made BUFx2, from the  .         .         +15.6      +11.9    .             .
       filled database
x4     every one made BUFx4                           .         .         +20.9      +11.9    .             .
m      the smallest size that keeps the group's       69.086    21.563    +24.2      +11.8    86 / 21       +28.5 ps, an APB input's
       arrival within 2 ps at SS and FF                                                                     setup, from a hold buffer
m3     as m, from the ECO database, port paths        .         .         +24.8      +10.5    62 / 0        +8.2 ps, an equalizer
       untouched by the repair                                                                              output, from a slower edge
m4     hold margin 10 ps, SLVT to LVT                 71.245    23.722    +26.2      +10.8    0 / 0         +3.2 ps
m5     as m3, groups with a port register keep        69.169    21.647    +25.0      +10.5    0 / 0         +3.2 ps
       their buffer, shared tree leaves sized
m7     as m5, setup repaired back to +25.9 ps,        69.021    21.498    +26.5      +10.5    0 / 0         +3.0 ps
       SLVT to LVT and LVT to RVT
m8     as m7 with 3 ps for the groups, and every      .         .         +26.2      +10.9    33 / 5        ``clk`` insertion +5.0 ps,
       shared tree buffer sized                                                                             a scan input's hold +5.8 ps
m9     as m7 with 3 ps for the groups, leaves only    68.925    21.402    +26.5      +10.5    0 / 0         +3.0 ps
m10    as m9, registers in the swap too               68.713    21.191    +26.5      +10.3    0 / 0         +3.0 ps
=====  =============================================  ========  ========  =========  =======  ============  ============================

A buffer made BUFx2 in every group delays some groups' clocks and costs
10 ps of setup. Sizing each buffer by the arrival that it must keep left
917 groups at BUFx2, 321 at BUFx4 and 92 between, and cost under 2 ps. Two
effects then still moved port arcs. The hold repair at 10 ps put buffers on
input paths whose hold slack lay between 5 and 10 ps, which lengthened
their setup arcs. And a smaller buffer gives a slower clock edge (38 ps
against 15 ps at SS at an output register), which delays the register's
output by 6 ps though its clock arrives in time. So the round leaves the
cells and nets between each port and its registers untouched, and a group
with a register on a port path keeps its buffer (65 of 1,330 groups). With
3 ps allowed for the groups (try m9), 1,121 groups take BUFx2, 70 BUFx3 and
73 larger sizes, one keeps its BUFx12, and the round repairs setup back to the released worst
slack, which took 14 resized cells.

The leaves of the shared tree that drive clock gates alone were sized the
same way, with the arrival held within 2 ps behind every buffer on the
leaf's parent net: 74 of 115 leaves became one size smaller. Sizing the
branches above them too (try m8) moved the SRAMs' clocks, which no probe
watched, and with them the ``clk`` insertion of the models by 5.0 ps, so the
branches keep their size. The hold margin of 10 ps added 2,651 hold buffers
to the 5,780 of release 1.0 and costs about 0.1 mW (try m4, which also
swapped SLVT cells back to LVT).

Sign-off's timing checks (``--only slack,clocks,electrical``) on try m7 gave
setup +33.3 ps at SS and hold +10.1 ps at FF, against +32.2 and +8.4 ps of
release 1.0, clock skew 23.9 ps, port registers 6.8 ps from the mean, and no
electrical fault.

3. Threshold swap
=================

The threshold swap moves a cell one threshold up where every path through
the cell and through the cells that drive it keeps a floor of setup slack at
SS: 40 ps for SLVT to LVT, 100 ps for LVT to RVT. Registers move too, with
their data inputs held to the 10 ps hold margin at FF, because a register's
clock pin draws less at a higher threshold: at TT and a 40 ps edge, an
SLVT register's clock pin takes 18% more energy a transition than an LVT
one and an RVT one 7% less (Liberty of SDFHx1). Cells that drive a
clock and the cells and registers on port paths keep their threshold. The
thresholds share pins and outlines, so no route changes. The kit's FF view
of its simple RVT gates (AND, OR, NAND, NOR, XOR and the adders) is of a
later release whose arcs differ from those of its SS view, which the timer
reports as an error, so those gates are not used and stay LVT. A first
version that held only the cell's own paths cost 1.4 ps of setup, through
the changed input capacitance of swapped cells on the fan-out of critical
nets. Holding the drivers' slack too removed that.

On try m10 the swap moved 2,547 of 4,684 candidates from SLVT to LVT and
29,369 of 30,830 from LVT to RVT, which leaves 3,233 SLVT cells (4.9%).
Taking the registers in saved 0.21 mW (try m9 against m10). The pclk
domain's minimum period at SS grew by 23.5 ps, to 522 ps against its 8 ns
period.

The standard cells' leakage at SS, 100 C (``flow/final.tcl``) is listed in
the following table.

=====================================  ==============
Layout                                 Leakage, mW
=====================================  ==============
Release 1.0 (run P8)                   1.076
m4, SLVT to LVT                        1.000
m5, with the gated groups              0.946
m7, and LVT to RVT for cells           0.838
m10, and for registers                 0.642
=====================================  ==============

4. Steps not taken
==================

Register polarity: synthesis keeps each register's polarity because the
register policy that pairs registers with the RTL for the equivalence
checks keeps it. Without the polarity rule (try p1) the netlist was the same
cell for cell. With the free register policy as well (try p2), 6,239 of the
6,372 inverters that stand directly behind a flop's QN remained, and the
netlist grew by 115 cells to 53,350, so it pays nothing. It would also need
a new layout, which the interface does not allow. Polarity is therefore
kept, and 6,372 of the netlist's 10,957 inverters stand directly behind the
QN-only flops (synthesis of commit e19db46).

Finer clock enables in the RTL: the 92 gates that pass more than half the
cycles while their registers change in under a tenth (run P11) could save
part of their 1.99 mW. Any RTL change means a new synthesis and layout,
whose port arcs no longer match release 1.0 (section 1), so no RTL module
changed in release 1.1. ``make check-rtl-release`` holds every RTL file equal
to release 1.0.

Synthesis at ``LANES`` = 4, with the register and polarity settings of this
release, gave 68,622 cells, 13,324 of them registers (the synthesis log's
summary), against 53,235 and 11,426 at ``LANES`` = 2. Four lanes lie
farther from the specification's size of about 52,000 cells than two.
