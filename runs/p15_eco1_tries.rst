=========================================
P15: ECO 1 patch tries
=========================================

Run P15 made the ECO 1 patch on the routed database of release 1.1 and
judged each try by the comparison of its timing models with release 1.0
(``scripts/compare_views.py`` with the ECO's limits: 5 ps on every arc and
25 ps on the APB inputs' setup arcs into ``pclk`` registers). Every try
rebuilt the ECO stages from the same start (``make ECO=eco1 gds views``,
about 7 minutes), and every try routed with no router violation and kept
setup at SS and hold at FF where the stages' own timer puts release 1.1
(+26.5 ps and +10.3 ps; sign-off's figures are +33.3 ps and +10.3 ps). The
patch of every try adds 140, 141 or 172 cells and no register. Try f was also
taken through sign-off's logic, timing, layout and deck checks (``signoff run
... --only logic,timing,layout,decks,rebuilt,goals``, 70 minutes), which
found the slew of its long wires.

1. Tries
========

The tries are listed in the following table, each with the worst arcs that
failed.

====  ====================================================  ==========================================================
Try   Patch and route                                       Failing arcs against release 1.0
====  ====================================================  ==========================================================
a     AND2 after the released OR of the unmapped decode;    SS: ``apb_paddr[3]`` setup +37.8 ps, ``[2]`` +35.0,
      AO22 per bit on the gain registers' Q inverters;      ``[6]`` +34.7 (limit 25); ``m_eq_tdata[138]`` delay
      every touched net routed anew                         +6.8 ps, ``s_tone_tvalid`` setup +5.3 ps (limit 5)
b     AO21 in place of the OR, at the same depth; double    SS: ``m_eq_tdata[136]`` +5.9 ps, ``apb_prdata[6]``
      spacing on the 34 long nets                           +5.3 ps, ``m_eq_tdata[44]`` +5.3 ps
c     OAI22 per bit on the gain registers' QN, beside       SS and FF: ``apb_paddr[2]`` hold +6.8 and +8.4 ps;
      them                                                  SS: ``m_eq_tdata[137]`` +5.2 ps
d     triple spacing; the AO21 in RVT                       as try c, APB setup +16.0 ps
e     nets that only gained pins keep their wires           none; APB setup up to +15.3 ps at SS
f     the AO21 in LVT again                                 none; worst arc +4.5 ps (``apb_prdata[6]`` at SS); but
                                                            sign-off's electrical check: 24 pins over the 320 ps
                                                            slew limit, up to 358 ps at ``eco1_read_7/B``
g     a BUFx4 after each OAI22; wires of the nets that      SS: ``m_eq_tdata[137]`` +7.9 ps, ``m_eq_tdata[138]``
      lost a pin taken off in the patch stage                +6.4 ps
h     the long wires four tracks wide on M1 to M5, to       SS: ``m_eq_tdata[136]`` +6.2 ps
      push them to M6 and M7
i     six times the spacing on the long wires               none; worst arc +4.4 ps (``m_eq_tdata[59]`` at SS),
                                                            ``pclk`` insertion +2.1 ps
====  ====================================================  ==========================================================

2. Causes
=========

Try a added a level between ``apb_paddr`` and the transfer registers. The
decode of the unmapped words within the first 32 is ``p5 & p4 & (p6 | p3 |
p2)``, one AO32 whose third input is a three-input OR; words 13 and 14
leave it when that input becomes ``p6 | (p3 & p2)``. An AO21 computes that at
the OR's depth, so try b drives the AO32 from it. The OR stays in place
with no load, as the patch removes no cell.

In try a the synthesis' inverters behind the gain registers' QN stood about
40 um from the registers, next to their loads in the pass sequencer, so each
of the 64 AO22 inputs added a 40 um wire to a net of release 1.1 (from 0.5 to
9 fF). The gain pair of a bit is now chosen by an OAI22 beside the two
registers, on their QN with active-low selects, and one wire a bit, 32 in
all, runs about 150 um to the read register.

The output registers of ``m_eq`` stand among the read registers, so the long
wires arrive next to their nets: the QN net of ``u_out_stage.entry0[137]``
rose from 2.30 to 2.86 fF, 0.62 fF of it to the wire of bit 25. Double and
then triple spacing of the long wires did not clear it (tries b to d).

The route stage first took the wires off every touched net. The buffered
``apb_paddr[2]`` gained the AO21's input, was routed anew on a shorter track,
and its path to ``request_index[0]`` lost 7.4 ps of wire delay at FF (slew at
the register 71 to 49 ps), which lengthens the hold arc by as much. From try
e on, only the nets that lost a pin lose their wires (98 of 313), and the
router adds the new branches to the wires of the others. That also kept the
victims of tries b to d on their own tracks, and every non-APB arc moved by
less than 5 ps. With the wires kept, the AO21 no longer needs RVT, and in
LVT it leaves the APB setup arcs within 5 ps as well (try f).

An OAI22x1 cannot drive 150 um within the slew limit, so try g puts a BUFx4
after each. The buffers changed the routes, and the QN nets of
``u_out_stage.entry0[137]`` and ``[138]``, which run on M5 from the read
registers' rows to their inverters 20 um south, gained 0.6 to 1.0 fF from
the wires of bits 14, 25 and 26. The output registers of ``m_eq`` stand all
over the 100 um between the solver and the read registers, so no route avoids
them. Making the long wires expensive on the lower layers (try h) moved the
coupling to another output; six times the spacing (try i) kept every arc
within 5 ps. The ``pclk`` insertion then moved by 2.1 ps, which the 5 ps
limit on insertion allows.

3. Figures of try i
===================

The figures of the kept patch, from the stages' own timer and the
comparison, are listed in the following table. The sign-off figures are
those of run P16.

====================================  ===========================  ===========================
Figure                                Release 1.1 (run P13)        Try i
====================================  ===========================  ===========================
Cells added                                                        172 (38 BUFx4, 34 OR2, 32
                                                                   OAI22, 62 AND2, 2 NAND3, 2
                                                                   NOR3, 2 AO21)
Nets routed, of them anew                                          345, 98
Setup at SS / hold at FF (stages)     +26.5 / +10.3 ps             +26.5 / +10.3 ps
Worst arc change against release 1.0  +3.0 ps                      +4.4 ps (``m_eq_tdata[59]``, SS)
clk / pclk insertion                  within 0.1 ps                +0.1 / +2.1 ps
Models before routing, against the    n/a                          +3.5 ps (``apb_paddr[3]`` setup,
start on placement estimates                                       SS)
Leakage at SS, 100 C                  0.642 mW                     0.643 mW
Slew over the limit (stages' report)  1 pin, 1.1 ps                the same pin
Abstract                              release 1.0 outline, pins    equal to release 1.1's
====================================  ===========================  ===========================

Not checked in these tries: the sign-off checks of try i, which run P16
makes.
