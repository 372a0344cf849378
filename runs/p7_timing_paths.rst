==============================================
P7: Timing paths and clock insertion
==============================================

This record reads the signed-off layout of run P7 (commit aa68c60) once more,
endpoint by endpoint. ``make timing-record`` ran ``scripts/timing_record.tcl``
in one OpenROAD session for each corner, on P7's final DEF with the sign-off
run's extracted parasitics of that corner and the ``func`` constraints, as
sign-off reads them::

    make timing-record FLOW_BUILD=<P7 flow folder> SIGNOFF_SPEF_DIR=<P7 parasitics>

The two sessions took 6 minutes 19 seconds on 4 threads. The script keeps the
timer's path reports and reads them back line by line; it stops on a line of
no known form and on a report or figure that is missing
(``make timing-record-fails`` shows both on the kept SS reports).

1. Agreement with sign-off
==========================

Every figure that both give agrees to the last digit shown, as listed in the
following table. Both sessions take the derates (5% early and late on cells
and nets, 10% on the SRAMs' typical views) and the uncertainties (30 ps
setup, 8 ps hold) from the constraints, time one corner a session, and read
the parasitics again after the constraints, whose loads would otherwise not
reach the nets' reduced models. The ten worst endpoints of each table below
are the first ten of sign-off's own list, in the same order.

====================================  ===================  ===================
Figure, run P7                        Sign-off report      Timing record
====================================  ===================  ===================
Setup slack, SS / FF                  +48.7 / +287.4 ps    +48.7 / +287.4 ps
Hold slack, FF / SS                   +6.2 / +20.5 ps      +6.2 / +20.5 ps
Mean clock arrival of clk, SS / FF    342.3 / 202.8 ps     342.3 / 202.8 ps
Setup endpoints under 100 ps, SS      135                  135
Hold endpoints under 10 / 20 ps, FF   25 / 8,561           25 / 8,561
====================================  ===================  ===================

Sign-off strips the conditions from the clock gates' arcs in its copies of
the sequential Liberty files; the record reads the kit's files as the flow
does. The figures agree all the same.

2. Worst endpoints
==================

The ten worst setup endpoints at SS in run P7 are listed in the following
table. Every one of them is a datapath endpoint.

====  ========  ========  =========================================  ==================================================
Rank  Slack ps  Class     Start                                      End
====  ========  ========  =========================================  ==================================================
1     +48.7     datapath  ``lanes[1].u_lane.norm[9]``                ``lanes[1].u_lane.product_high_i[24]/D``
2     +52.6     datapath  ``lanes[1].u_lane.level_delay_q[36]``      ``lanes[1].u_lane.error_level_i[21]/D``
3     +53.0     datapath  ``lanes[1].u_lane.norm[9]``                ``lanes[1].u_lane.product_high_i[23]/D``
4     +55.0     datapath  ``u_reenc_in.level_q[7]``                  ``lanes[1].u_lane.channel_level_i[21]/D``
5     +58.0     datapath  ``u_doppler.pair_sum[3]``                  ``u_doppler.square_sum[31]/D``
6     +60.3     datapath  ``lanes[1].u_lane.level_delay_q[36]``      ``lanes[1].u_lane.error_level_i[20]/D``
7     +62.0     datapath  ``u_doppler.pair_sum[3]``                  ``u_doppler.square_sum[30]/D``
8     +64.7     datapath  ``lanes[1].u_lane.level_delay_q[36]``      ``lanes[1].u_lane.error_level_i[22]/D``
9     +66.3     datapath  ``u_reenc_in.level_i[3]``                  ``lanes[0].u_lane.channel_level_i[22]/D``
10    +66.4     datapath  ``u_doppler.pair_sum[3]``                  ``u_doppler.square_sum[32]/D``
====  ========  ========  =========================================  ==================================================

The ten worst hold endpoints at FF in run P7 are listed in the following
table. Register names lose the synthesis suffix (``$_DFF_P_`` and the like)
in both tables.

====  ========  ==========  ============================================  ==================================================
Rank  Slack ps  Class       Start                                         End
====  ========  ==========  ============================================  ==================================================
1     +6.2      SRAM input  ``u_chan_store.bank_wdata[148]``              ``u_chan_bank1.u_ram/wd_in[148]``
2     +7.7      port        ``apb_pwdata[15]``                            ``u_apb_regs.u_apb_slave.request_data[15]/D``
3     +7.7      scan link   ``u_apb_regs.read_data[19]``                  ``u_apb_regs.read_data[18]/SI``
4     +8.1      scan link   ``u_apb_regs.read_data[2]``                   ``u_apb_regs.read_data[6]/SI``
5     +8.3      port        ``apb_pwdata[16]``                            ``u_apb_regs.u_apb_slave.request_data[16]/D``
6     +9.1      scan link   ``packet_config[349]``                        ``packet_config[342]/SI``
7     +9.3      scan link   ``lanes[1].u_lane.weight[2]``                 ``lanes[1].u_lane.weight[5]/SI``
8     +9.3      scan link   ``lanes[0].u_lane.weight[16]``                ``lanes[0].u_lane.weight[7]/SI``
9     +9.3      scan link   ``lanes[0].u_lane.norm[8]``                   ``lanes[0].u_lane.norm[6]/SI``
10    +9.4      scan link   ``lanes[0].u_lane.error_level_q[2]``          ``lanes[0].u_lane.error_level_q[1]/SI``
====  ========  ==========  ============================================  ==================================================

A path is classed by the first rule that holds: a crossing if its two clocks
differ, a port if it starts or ends at a port, an SRAM output if it starts
at an SRAM, a hold fan-out if it starts at one of the four hold registers
(``u_hold_ctrl.hold_*_q``), an SRAM input if it ends at an SRAM, a scan link
if it ends at a scan input (``SI``), and otherwise a datapath path. The worst
path of each group in run P7 is listed in the following table.

=========================  ==========  ===========  ====================================================
Group                      Setup, SS   Hold, FF     Worst setup end; worst hold end
=========================  ==========  ===========  ====================================================
From an SRAM               +560.8 ps   +159.6 ps    ``u_chan_store.bank_word[380]``;
                                                    ``u_chan_store.bank_word[10]``
To an SRAM                 +161.3 ps   +6.2 ps      ``u_tone_buf1.u_ram/ce_in`` (from the hold
                                                    register); ``u_chan_bank1.u_ram/wd_in[148]``
From the hold registers    +141.9 ps   +17.8 ps     ``u_pass_seq.o_gain[16]``;
                                                    ``u_pass_seq.data_start_ok/SI``
From an input              +161.0 ps   +7.7 ps      from ``s_reenc_tvalid``; from ``apb_pwdata[15]``
To an output               +257.4 ps   +43.3 ps     ``s_reenc_tready``; ``m_eq_tdata[14]``
pclk to clk, clk to pclk   +773.9 ps   no check     ``u_apb_regs.access_data[7]`` against 943 ps
To a scan input            +308.2 ps   +7.7 ps      ``u_tone_buf2.last_addr[10]/SI``;
                                                    ``u_apb_regs.read_data[18]/SI``
=========================  ==========  ===========  ====================================================

3. What limits each class
=========================

**Datapath.** The worst setup path, in lane 1's product, has 831.8 ps of
data: the launch register's output is buffered to ten loads, and 19 cells
follow, 14 of them full adders in a chain. Its launch clock comes through the
lane's clock gate 365.4 ps late at SS, its capture clock 316.4 ps early, and
reconvergence gives back 42.5 ps of that, since both share the tree down to
the lane's gate. 135 endpoints lie under 100 ps: 52 in the two lanes, 43 in
the pilot solve, 15 in the Doppler estimator, 21 in the two tone correctors
and 4 elsewhere. The RTL is frozen, so the next step is an ECO on those
cones: SLVT and larger cells on the adder chains (SLVT is 7.9% of cells
against the 28% allowed).

**SRAM output.** A read takes 218 ps in the typical view, 240 ps with the
10% derate, and is registered next to the macro, so the worst such path has
+560.8 ps. The SRAM clocks hang on the register tree through a buffer each
and arrive late (394.2 ps at that path's SRAM at SS), which costs setup here
and helps hold into the macro. Nothing limits this class.

**Hold fan-out.** The four regional copies of the hold register keep their
worst setup at +141.9 ps (into the pass sequencer) and +161.3 ps (into a tone
buffer's chip enable), with about 700 ps of data, and their worst hold at
+17.8 ps.
The copies, not the fan-out, set the margin. A fifth copy would be the next
step if the lanes' setup ever closed in on it.

**Port.** Input setup has +161.0 ps against the 470 ps budget of the
re-encoded points, output setup +257.4 ps. Input hold is thin, +7.7 ps at the
APB write data, because the constraints allow the input to change at the
mean clock arrival (minimum delay 0) and the path from the pin to its
register is short. Output hold has +43.3 ps.

**Crossing.** The crossings between ``clk`` and ``pclk`` are held to one core
period with ``set_max_delay`` and need 80 to 140 ps, so +773.9 ps remain. A
hold check between the asynchronous clocks is cut on purpose.

**Scan link.** Each scan flop's QN drives the next flop's SI directly, with
about 22 ps of data at FF, so the links sit at +7.7 to +9.4 ps. Mission mode
times them too, although ``scan_en`` is 0 there; sign-off's shift mode has
the same worst hold paths and slacks (+6.2 ps at FF, +20.5 ps at SS on a scan
link).

4. The hold margin at FF
========================

The +6.2 ps of run P7 sits on the write data of channel bank 1, from
``u_chan_store.bank_wdata[148]`` to ``u_chan_bank1.u_ram/wd_in[148]``. The
report's lines (FF, ps)::

     1   25.54   63.93 ^ clkbuf_2_0_0_clk/Y (BUFx12_ASAP7_75t_L)
     3   21.43   85.35 ^ clkbuf_3_1_0_clk/Y (BUFx12_ASAP7_75t_L)
    ...
          0.25  184.49 ^ u_chan_store.bank_wdata[148]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         42.53  285.66 v u_chan_bank1.u_ram/wd_in[148] (fakeram7_256x256)
    ...
     3   22.71   94.73 ^ clkbuf_3_0_0_clk/Y (BUFx12_ASAP7_75t_L)
     4   13.89  188.92 ^ clkbuf_leaf_159_clk/Y (BUFx6f_ASAP7_75t_L)
     1   34.11  223.03 ^ clkbuf_sram4826/Y (BUFx4_ASAP7_75t_L)
          6.52  229.55 ^ u_chan_bank1.u_ram/clk (fakeram7_256x256)
         -8.09  229.47   clock reconvergence pessimism
         50.00  279.47   library hold time
                  6.20   slack (MET)

Three things make it thin. The SRAM view asks for 50 ps of hold at every
corner, because it is typical only. The macro's clock arrives 45 ps after the
register's, through the buffer that ``flow/cts.tcl`` hangs on the leaf with
the sink nearest to the clock pin, and that leaf lies in the other half of
the tree: launch and capture part at the root, so reconvergence returns only
8.1 ps. The 101 ps of data, of which 42.5 ps is the wire from the east half
to the bank's west pin, cover this only just. The flow's hold repair aims at
5 ps (``hold_margin`` in ``flow/cts_repair.tcl``, ``flow/global_route.tcl``
and ``flow/eco.tcl``) and stopped there: the flow's own extraction gave
+5.6 ps (run P7's clean clone), sign-off's +6.2 ps.

Hold is thin across the block, not at one path alone: 25 endpoints lie under
10 ps and 8,561 under 20 ps at FF. 7,007 of these are scan links, whose QN
drives the next SI directly, and the repair adds delay only where a path
falls under its 5 ps. The next steps would be a hold margin of 15 to 20 ps
at FF in the repair, and a leaf for each SRAM buffer in the same half of the
tree as the bank's write registers. Neither was tried.

5. Clock insertion by stage
===========================

The insertion delay of ``clk`` in run P7 is broken down by stage in the
following table, for the register whose arrival lies nearest the mean
(midway between early and late) and for the latest register (late arrival).
At SS these are ``u_chan_store.entry_word[215]`` and
``u_chan_store.o_channel[127]``, at FF ``u_chan_store.entry_word[291]`` and
``u_doppler.word_new[253]``. Each stage counts the delay of its cells and of
the wire into them, and the levels are those of the typical register at SS.
Its leaf buffer follows the clock gate directly; the latest registers have
one buffer between gate and leaf.

===========================  ======  ===========  ===========  ===========  ===========
Stage                        Levels  SS typical   SS latest    FF typical   FF latest
===========================  ======  ===========  ===========  ===========  ===========
Trunk, pin to root           3       113.2 ps     120.1 ps     68.0 ps      72.0 ps
Tree above the clock gate    5       179.6 ps     173.3 ps     106.1 ps     109.2 ps
Clock gate                   1       22.4 ps      19.9 ps      13.1 ps      10.7 ps
Tree below the clock gate    0       0            34.2 ps      0            17.8 ps
Leaf buffer and wire         1       27.1 ps      34.9 ps      15.6 ps      18.5 ps
Total                        10      342.3 ps     382.5 ps     202.8 ps     228.1 ps
===========================  ======  ===========  ===========  ===========  ===========

The trunk takes a third of the mean arrival at both corners. Its cells, in
the final DEF, are listed in the following table.

========================  ======================  ============  ===========
Point                     Cell                    Centre, um    Step, um
========================  ======================  ============  ===========
``clk`` pin               (west edge)             0.0, 23.8
``clkbuf_0_clk``          BUFx12_ASAP7_75t_L      2.7, 25.0     3.9
``clkbuf_1_0_0_clk``      BUFx6f_ASAP7_75t_L      82.6, 53.9    108.8
``clkbuf_2_0_0_clk``      BUFx12_ASAP7_75t_L      142.1, 79.0   84.6
Centre of the registers                           180.4, 76.5   40.8
========================  ======================  ============  ===========

6. Can the trunk be shortened
=============================

Not without a floorplan change. The trunk already follows a shortest path:
its three steps add up to the 197.2 um between the pin and the root, and a
count of the route segments of its three nets in the final DEF (by hand, not
kept as a script) gave 3.3, 108.3 and 83.8 um, on M6 and M7 under the trunk
rule. Both ends are fixed:

* ``flow/pins.tcl`` puts the west pins below the tone buffers, which fill the
  west edge from 27.2 um up, and ``clk`` is the last and highest of them
  (23.8 um). A pin nearer the logic needs a gap in that column of macros.
* The tree builder places the root; ``flow/cts.tcl`` only bounds the skew.
  The Channel Tracker specification, section 8.5, puts the root at the
  centre of the logic; in run P7 it stands 38 um west of the registers'
  centre. Moving it west would shorten the trunk and lengthen every branch
  to the east half, where most registers are, so the latest arrival would
  not fall.

What could still be taken out is speed, not length: the stage from the
middle BUFx6f over 84 um into the root takes 46.3 ps late at SS, against
29.1 and 41.5 ps for the other two. A BUFx12 there, or a fourth stage, might save some 10 ps; this is an
estimate, not a run. The trunk is shared by every register, so
reconvergence already removes its derate from every register-to-register
path. A shorter trunk would help the ports and the top, which balances the
block's 342 ps at SS and 203 ps at FF, not the block's own slack.

``flow/cts.tcl`` logs the root of ``clk`` as branching at (113.7, 77.4) um.
That is the input pin of the root's first load, ``clkbuf_3_0_0_clk``; the
root buffer itself stands at (142.1, 79.0) um.

7. Not checked
==============

The record covers mode ``func`` only, setup at SS and hold at FF; shift mode
and TT were not timed again. Every path into or out of an SRAM rests on the
typical-only view and is an estimate. The trunk's saving in section 6 was not
tried in a layout run.
