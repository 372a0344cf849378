==============================================
P8: Timing paths and clock insertion
==============================================

This record reads the layout that run P8 signed off (commit eea2501) endpoint
by endpoint. ``make signoff`` ends with ``make timing-record``, which runs
``scripts/timing_record.tcl`` in one OpenROAD session for each corner on the
final DEF, with that run's extracted parasitics and the ``func`` constraints.
Both sessions passed (``PASS  timing record of SS`` and ``of FF``). The method,
the classes and the comparison with sign-off are those of the run record "P7:
Timing paths and clock insertion"; this record gives P8's figures and what
changed. The worst slacks equal sign-off's: setup +32.2 ps at SS, hold +8.4
ps at FF and +21.5 ps at SS, and the mean arrival of ``clk`` 299.2 ps at SS.

1. Worst endpoints
==================

The ten worst setup endpoints at SS are listed in the following table. All
are datapath endpoints, as in run P7. Register names lose the synthesis
suffix (``$_DFF_P_`` and the like) in both tables.

====  ========  ========  =====================================  =========================================
Rank  Slack ps  Class     Start                                  End
====  ========  ========  =====================================  =========================================
1     +32.2     datapath  ``u_doppler.power_sum[0]``             ``u_doppler.power_sum[31]/D``
2     +33.5     datapath  ``lanes[0].u_lane.level_delay_i[37]``  ``lanes[0].u_lane.error_level_i[21]/D``
3     +33.5     datapath  ``u_reenc_in.level_i[4]``              ``lanes[0].u_lane.channel_level_q[21]/D``
4     +34.4     datapath  ``u_reenc_in.level_i[4]``              ``lanes[0].u_lane.channel_level_q[20]/D``
5     +34.8     datapath  ``lanes[0].u_lane.level_delay_i[37]``  ``lanes[0].u_lane.error_level_q[20]/D``
6     +37.5     datapath  ``u_reenc_in.level_q[7]``              ``lanes[1].u_lane.channel_level_i[22]/D``
7     +37.7     datapath  ``u_reenc_in.level_i[4]``              ``lanes[0].u_lane.channel_level_q[22]/D``
8     +38.0     datapath  ``u_reenc_in.level_q[7]``              ``lanes[1].u_lane.channel_level_i[20]/D``
9     +38.2     datapath  ``lanes[0].u_lane.level_delay_i[37]``  ``lanes[0].u_lane.error_level_q[22]/D``
10    +38.2     datapath  ``u_correct_update.product_qi[0]``     ``u_correct_update.sum_q[27]/D``
====  ========  ========  =====================================  =========================================

The ten worst hold endpoints at FF are listed in the following table.

====  ========  =========  =======================================  ==========================================
Rank  Slack ps  Class      Start                                    End
====  ========  =========  =======================================  ==========================================
1     +8.4      scan link  ``u_tone_store.o_tone[14]``              ``u_tone_store.o_tone[20]/SI``
2     +8.9      scan link  ``lanes[1].u_lane.error_level_q[15]``    ``lanes[1].u_lane.error_level_q[11]/SI``
3     +8.9      scan link  ``lanes[0].u_lane.level_delay_q[40]``    ``lanes[0].u_lane.level_delay_q[37]/SI``
4     +9.1      scan link  ``lanes[1].u_lane.weight[11]``           ``lanes[1].u_lane.weight[9]/SI``
5     +9.1      scan link  ``lanes[1].u_lane.weight[1]``            ``lanes[1].u_lane.error_level_i[1]/SI``
6     +9.4      scan link  ``u_apb_regs.acknowledge``               ``u_apb_regs.serve_state[0]/SI``
7     +9.4      scan link  ``lanes[0].u_lane.channel_level_i[12]``  ``lanes[0].u_lane.channel_level_i[14]/SI``
8     +9.5      scan link  ``u_pass_seq.o_buffer[1]``               ``u_pass_seq.o_buffer[3]/SI``
9     +9.5      scan link  ``u_reenc_in.level_i[7]``                ``u_reenc_in.level_i[6]/SI``
10    +9.6      scan link  ``lanes[1].u_lane.weight[2]``            ``lanes[1].u_lane.step_low_i[0]/SI``
====  ========  =========  =======================================  ==========================================

The worst path of each group is listed in the following table.

=========================  ==========  ===========  ====================================================
Group                      Setup, SS   Hold, FF     Worst setup end; worst hold end
=========================  ==========  ===========  ====================================================
From an SRAM               +559.9 ps   +140.6 ps    ``u_chan_store.bank_word[488]``;
                                                    ``u_chan_store.bank_word[5]``
To an SRAM                 +198.2 ps   +11.1 ps     ``u_tone_buf1.u_ram/addr_in[5]`` (from the hold
                                                    register); ``u_chan_bank1.u_ram/wd_in[228]``
From the hold registers    +146.3 ps   +17.2 ps     ``u_reenc_in.discard_symbols[7]``;
                                                    ``u_hold_ctrl.hold_tone_q/SI``
From an input              +137.2 ps   +10.3 ps     from ``s_reenc_tvalid``; from ``apb_pwdata[26]``
To an output               +278.1 ps   +43.5 ps     ``s_reenc_tready``; ``m_eq_tdata[2]``
pclk to clk, clk to pclk   +800.0 ps   no check     ``u_apb_regs.access_data[26]`` against 943 ps
To a scan input            +323.6 ps   +8.4 ps      ``lanes[0].u_lane.lane_product_q[22]/SI``;
                                                    ``u_tone_store.o_tone[20]/SI``
=========================  ==========  ===========  ====================================================

2. What limits each class
=========================

**Datapath.** 500 endpoints lie under 100 ps at SS (135 in run P7) and 78
under 50 ps. The worst is now the Doppler estimator's power sum, a 32-bit
accumulation with 853.7 ps of data, followed by the lanes' error and channel
products as before. The netlist of commit f317e6f was mapped anew by
synthesis, whose own estimate of the miss before layout rose from 77 to
100 ps, and the arithmetic cones came out slower; the RTL change itself
touches none of these cones. The next step is an ECO on them, SLVT and larger
cells on the adder chains (SLVT is 7.7% of cells against the 28% allowed).
It was not tried.

**SRAM output, hold fan-out, port and crossing.** These keep the margins of
run P7 within 25 ps, and nothing in them limits the block. Input hold is
+10.3 ps at the APB write data, for the reason given in run P7's record
(minimum input delay 0 at the mean clock arrival).

3. The hold margin at FF
========================

The +8.4 ps of run P8 sits on scan links, where a flop's QN drives the next
flop's SI directly with about 23 ps of data. Mission mode times these links
too, although ``scan_en`` is 0 there, and sign-off's shift mode finds the
same worst paths. 16 endpoints lie under 10 ps and 8,121 under 20 ps at FF,
most of them scan links, because the flow's hold repair raises a path only
until it clears its 5 ps margin. The write data of channel bank 1, the
thinnest path of run P7, now has +11.1 ps: the SRAM's typical-only view asks
for 50 ps of hold at every corner, and its clock arrives after the
register's through the buffer that ``flow/cts.tcl`` hangs on a leaf of the
register tree. A hold margin of 15 to 20 ps at FF in the repair would widen
both classes; it was not tried.

4. Clock insertion by stage
===========================

The insertion delay of ``clk`` is broken down by stage in the following
table, in ps, for the register whose arrival lies nearest the mean and for
the latest register, at SS (``u_chan_store.entry_word[330]``,
``u_chan_bank1.last_addr[0]``) and FF (``u_out_stage.entry1[69]``,
``u_chan_store.bank_wdata[214]``).

==========================  ==========  =========  ==========  =========
Stage                       SS typical  SS latest  FF typical  FF latest
==========================  ==========  =========  ==========  =========
Trunk, pin to root          67.0        67.0       38.9        38.9
Tree above the clock gate   182.5       143.4      109.5       114.4
Clock gate                  23.0        31.1       14.3        18.6
Tree below the gate         0           33.4       0           0
Leaf buffer and wire        26.8        38.2       15.3        15.6
Total, mean of early/late   299.2       313.1      178.0       187.5
==========================  ==========  =========  ==========  =========

The trunk has two buffers in run P8, against three in run P7, and runs
104 um from the pin at (0, 23.8) to the root at (81.8, 46.3), against 197 um
and 113 ps. The tree builder chose the root nearer the pin for this
netlist; the registers' centre lies at (175.8, 72.2), so the tree above the
gate carries the rest of the distance. The trunk cannot be made much shorter
without moving the ``clk`` pin, which ``flow/pins.tcl`` already places as
high on the west edge as the tone buffers allow. The trunk's derate is given
back on every register-to-register path (reconvergence), so it costs only
the ports and the top.
