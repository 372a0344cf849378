==============================================
P13: Timing paths and clock insertion
==============================================

This record reads the layout of release 1.1 endpoint by endpoint with the
timing record as corrected after run P14 (``scripts/timing_record.tcl``).
The layout is that of runs P13 and P14, rebuilt byte for byte, with the
parasitics that sign-off extracted from it. Both sessions passed in 12
minutes on 4 threads::

    make timing-record FLOW_BUILD=<release 1.1 flow folder> SIGNOFF_SPEF_DIR=<its sign-off parasitics>

The record printed by runs P13 and P14 read no timing view for most RVT
cells of the threshold swap, and its figures lay 1 to 1.6 ps under
sign-off's. The corrected record gives sign-off's worst slacks: setup
+33.3 ps at SS, hold +10.3 ps at FF and +28.1 ps at SS, and a mean arrival
of ``clk`` of 298.1 ps at SS.

1. Cause and fix
================

The threshold swap of release 1.1 (run P12) put 12,970 cells on RVT masters
outside the inverter and buffer family: 7,422 scan flops (``SDFHx1`` to
``SDFHx4``) and 5,548 AO and OA gates. The record read only the RVT
inverter and buffer view, which it had taken in at run P7 for the
constraints' port driver. The timer gives a cell without a view no arcs and
no pin capacitance, so the RVT flops were no registers to it, paths through
the RVT gates were cut, and every net that drives an RVT pin was timed
without that pin's load. Sign-off reads the AO, INVBUF, OA, SEQ and SIMPLE
views of RVT, then of LVT, then of SLVT, then the SRAMs.

The thinnest hold path of the old record shows the effect. Its launching
flop hangs on a leaf net with five RVT flops, whose clock pins counted for
nothing, so the leaf buffer switched 2.5 ps early with a steeper edge and
the flop answered 1.0 ps faster. The same path read with the old views and
with sign-off's views at FF gives::

    old views      6    1.70    7.54   11.06  156.84 ^ clkbuf_0__013098_/Y (BUFx2_ASAP7_75t_L)
                   2    1.74   16.71   29.61  186.55 v u_tone_store.buffer_wdata[30]$_DFFE_PP_/QN
                                                9.27   slack (MET)
    sign-off's     6    3.73   12.91   13.54  159.33 ^ clkbuf_0__013098_/Y (BUFx2_ASAP7_75t_L)
                   2    1.74   16.71   30.65  190.16 v u_tone_store.buffer_wdata[30]$_DFFE_PP_/QN
                                               12.88   slack (MET)

The record now reads the same 18 Liberty files as sign-off, in its order.
Its sequential views are run-time copies without the condition on the
clock gates' CLK to GCLK fall arc, as sign-off's copies are (the copies are
byte for byte equal). Under that condition the timer drops the gate's rising
arc once ``scan_en`` is held at 1, so shift mode needs the copies, while
mission mode times the same with either view, as run P7 found. The order of
the files does not matter here: a session that read the missing RVT views
after the LVT and SLVT ones gave the same slack at every endpoint at FF.

The record now counts the cells with signal pins and no view and fails
when there is one, and ``make timing-record-fails`` has a third case
(``tests/cases/timing_no_view.sed``), which fails with::

    FAIL  7422 cells of the layout have no timing view (SDFHx1_ASAP7_75t_R, SDFHx2_ASAP7_75t_R, SDFHx4_ASAP7_75t_R, SDFHx3_ASAP7_75t_R)

The two earlier cases still fail for their own reasons.

2. Agreement with sign-off
==========================

The record before and after the fix is compared with sign-off in the
following table. The endpoint counts come from separate sessions with the
record's setup that wrote the slack of every endpoint. With the fix these
slacks equal sign-off's own list at every one of its 25,907 setup and
25,835 hold endpoints, to the 1 fs that it lists, at SS and FF in mission
mode and at SS in shift mode. The ten worst endpoints of section 3 are the
first ten of sign-off's list, in the same order.

=====================================  ==============  ==============  ==============
Figure                                 Record before   Record after    Sign-off
=====================================  ==============  ==============  ==============
Setup slack, SS                        +31.7 ps        +33.3 ps        +33.3 ps
Hold slack, FF                         +9.3 ps         +10.3 ps        +10.3 ps
Hold slack, SS                         +28.1 ps        +28.1 ps        +28.1 ps
Setup slack, FF                        +277.2 ps       +276.4 ps       +276.4 ps
Endpoints with a setup path            7,811           25,907          25,907
Setup endpoints under 50 / 100 ps, SS  156 / 891       155 / 893       not reported
Hold endpoints under 10 / 20 ps, FF    2 / 1,289       0 / 1,526       not reported
Registers of ``clk``                   3,924           11,346          11,346
Mean arrival of ``clk``, SS / FF       297.5 / 176.2   298.1 / 176.4   298.1 / 176.4
Latest register, late, SS / FF         333.2 / 196.7   335.0 / 199.5   not reported
Worst crossing, setup, SS              no path         +782.3 ps       +782.3 ps
Last scan enable after the port, SS    1,000.6 ps      1,270.3 ps      not timed
Last scan enable after the port, FF    551.0 ps        672.1 ps        not timed
=====================================  ==============  ==============  ==============

The old record's two hold endpoints under 10 ps have +12.9 ps
(``u_pass_seq.u_sym[4]/SI``) and +15.1 ps (``u_tone_in.beat[2]/SI``) with
all views read, and its worst setup endpoint (``u_correct_update.sum_q[27]``)
has +37.4 ps. The crossings had no path, since the worst ones start or end
at RVT flops (``u_apb_regs.read_data[24]``, ``u_apb_regs.access_data[26]``).

3. Worst endpoints
==================

The ten worst setup endpoints at SS are listed in the following table. All
are datapath endpoints, on the cones that limited release 1.0. Register
names lose the synthesis suffix (``$_DFF_P_`` and the like) in all tables.

====  ========  ========  ============================================  ==============================================
Rank  Slack ps  Class     Start                                         End
====  ========  ========  ============================================  ==============================================
1     +33.3     datapath  ``lanes[0].u_lane.level_delay_i[37]``         ``lanes[0].u_lane.error_level_i[21]/D``
2     +33.4     datapath  ``u_reenc_in.level_q[8]``                     ``lanes[1].u_lane.channel_level_i[22]/D``
3     +33.9     datapath  ``u_reenc_in.level_q[8]``                     ``lanes[1].u_lane.channel_level_i[20]/D``
4     +34.8     datapath  ``lanes[0].u_lane.level_delay_i[37]``         ``lanes[0].u_lane.error_level_q[20]/D``
5     +37.2     datapath  ``u_pass_seq.u_gain[10]``                     ``u_correct_update.product_ii[27]/D``
6     +37.3     datapath  ``u_tone_store.o_tone[3]``                    ``u_correct_out.product_ii[26]/D``
7     +37.4     datapath  ``u_reenc_in.level_q[1]``                     ``lanes[0].u_lane.channel_level_i[21]/D``
8     +37.4     datapath  ``u_correct_update.product_qi[0]``            ``u_correct_update.sum_q[27]/D``
9     +38.0     datapath  ``u_reenc_in.level_q[1]``                     ``lanes[0].u_lane.channel_level_i[22]/D``
10    +38.0     datapath  ``u_tone_store.o_tone[3]``                    ``u_correct_out.product_ii[21]/D``
====  ========  ========  ============================================  ==============================================

The ten worst hold endpoints at FF are listed in the following table.

====  ========  =========  ============================================  ==============================================
Rank  Slack ps  Class      Start                                         End
====  ========  =========  ============================================  ==============================================
1     +10.3     scan link  ``u_out_stage.entry0[2]``                     ``u_correct_out.corrected[4]/SI``
2     +10.3     scan link  ``u_out_stage.entry0[1]``                     ``u_correct_out.corrected[2]/SI``
3     +10.3     port       ``apb_pwdata[26]``                            ``u_apb_regs.u_apb_slave.request_data[26]/D``
4     +10.4     port       ``apb_pwdata[22]``                            ``u_apb_regs.u_apb_slave.request_data[22]/D``
5     +10.4     scan link  ``u_out_stage.entry0[57]``                    ``u_out_stage.entry1[56]/SI``
6     +11.1     scan link  ``u_out_stage.entry0[55]``                    ``u_chan_store.entry_negate[1]/SI``
7     +11.2     scan link  ``u_out_stage.entry0[6]``                     ``u_out_stage.entry0[9]/SI``
8     +11.2     scan link  ``u_out_stage.last0``                         ``u_tone_store.buffer_wdata[0]/SI``
9     +11.3     scan link  ``u_out_stage.entry0[84]``                    ``u_out_stage.entry0[95]/SI``
10    +11.4     scan link  ``u_reenc_in.level_q[4]``                     ``u_pass_seq.u_tag_stage[9]/SI``
====  ========  =========  ============================================  ==============================================

The worst path of each group is listed in the following table.

=========================  ==========  ===========  ====================================================
Group                      Setup, SS   Hold, FF     Worst setup end; worst hold end
=========================  ==========  ===========  ====================================================
From an SRAM               +548.4 ps   +141.7 ps    ``u_chan_store.bank_word[488]``;
                                                    ``u_chan_store.bank_word[5]``
To an SRAM                 +111.9 ps   +30.9 ps     ``u_tone_buf1.u_ram/addr_in[5]`` (from the hold
                                                    register); ``u_chan_bank1.u_ram/wd_in[213]``
From the hold registers    +110.2 ps   +17.0 ps     ``u_reenc_in.discard_symbols[7]``;
                                                    ``u_hold_ctrl.hold_tone_q/SI``
From an input              +140.6 ps   +10.3 ps     from ``s_reenc_tvalid``; from ``apb_pwdata[26]``
To an output               +274.7 ps   +44.5 ps     ``s_reenc_tready``; ``m_eq_tdata[2]``
pclk to clk, clk to pclk   +782.3 ps   no check     ``u_apb_regs.u_apb_slave.apb_prdata[24]`` against
                                                    943 ps
To a scan input            +326.5 ps   +10.3 ps     ``lanes[0].u_lane.lane_product_q[22]/SI``;
                                                    ``u_correct_out.corrected[4]/SI``
=========================  ==========  ===========  ====================================================

The hold margin at FF sits on scan links and on the APB write data, as in
release 1.0. No endpoint lies under 10 ps and 1,526 lie under 20 ps, since
the recovery round repaired hold to 10 ps and no further. The setup to an
SRAM fell from +198.2 ps in run P8 to +111.9 ps, still from the hold
register to a tone buffer's address.

4. Clock insertion by stage
===========================

The insertion delay of ``clk`` is broken down by stage in the following
table, in ps, for the register whose arrival lies nearest the mean and for
the latest register, at SS (``lanes[1].u_lane.channel_delay[36]``,
``u_chan_store.bank_wdata[181]``) and FF
(``lanes[1].u_lane.channel_delay[114]``, ``u_chan_bank1.last_addr[0]``).

==========================  ==========  =========  ==========  =========
Stage                       SS typical  SS latest  FF typical  FF latest
==========================  ==========  =========  ==========  =========
Trunk, pin to root          67.1        67.1       38.9        38.9
Tree above the clock gate   96.5        168.8      57.2        86.4
Clock gate                  27.9        18.8       17.4        18.8
Tree below the gate         70.6        28.5       41.8        17.9
Leaf buffer and wire        36.1        29.7       21.1        25.0
Total, mean of early/late   298.1       313.0      176.4       187.1
==========================  ==========  =========  ==========  =========

The trunk is that of release 1.0, two buffers over 104.2 um from the pin at
(0, 23.8) to the root at (81.8, 46.3), and the registers' centre lies at
(175.8, 72.2) as in run P8. The old record put the centre at (151.0, 58.6)
because it left out the RVT flops.

5. What this record does not show
=================================

* The endpoint-by-endpoint comparison with sign-off and the shift-mode
  session were run once by hand on this layout; ``make timing-record``
  times mission mode only and compares no figure with sign-off.
* The failing case for a missing view damages the kept figures. No failing
  case runs a whole session with a view left out. The corrected script,
  run once by hand with the old list of views, failed as it must::

      FAIL  12970 cells of the layout have no timing view (AO33x2_ASAP7_75t_R, ...)
* The SRAMs' views are typical-only and ask for a flat 50 ps of hold.
