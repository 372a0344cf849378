=====================================
Giewont-CET Interface Specification
=====================================

This document specifies what is seen at the ports and registers of
``giewont_cet``, fully enough to verify the block from its boundary. The
function behind the ports is given in the Giewont-CET Channel Tracker
specification.

1. Ports
========

The ports are listed in the following table by interface. All streams are
AXI4-Stream on ``clk``. Control is APB on ``pclk``.

=====================  =====  ======  =========================================================
Port                   Dir    Width   Meaning
=====================  =====  ======  =========================================================
clk                    in     1       core clock, 943 ps
rst_n                  in     1       core reset, synchronous to clk, active low
pclk                   in     1       APB clock, 8 ns, asynchronous to clk
presetn                in     1       APB reset, synchronous to pclk, active low
s_tone_tdata           in     24      tone from the FFT, I in 11:0, Q in 23:12
s_tone_tvalid          in     1       tone beat valid
s_tone_tready          out    1       tone beat accepted
s_tone_tlast           in     1       last beat of a symbol
s_tone_tuser           in     1       first beat of a packet
s_reenc_tdata          in     40      four re-encoded points, stream s in 10s + 9 to 10s
s_reenc_tvalid         in     1       point beat valid
s_reenc_tready         out    1       point beat accepted
s_reenc_tlast          in     1       last point of a symbol
s_reenc_tuser          in     1       first point of a packet
m_eq_tdata             out    152     corrected tone and channel, section 3.3
m_eq_tvalid            out    1       output beat valid
m_eq_tready            in     1       output beat accepted
m_eq_tlast             out    1       last beat of a symbol
apb_paddr              in     12      byte address
apb_psel               in     1       select
apb_penable            in     1       access phase
apb_pwrite             in     1       write
apb_pwdata             in     32      write data
apb_prdata             out    32      read data
apb_pready             out    1       transfer complete
apb_pslverr            out    1       transfer error
scan_en                in     1       scan shift enable
scan_in                in     16      scan chain inputs
scan_out               out    16      scan chain outputs
=====================  =====  ======  =========================================================

A beat is transferred on a rising edge of ``clk`` at which both ``tvalid``
and ``tready`` are high. Every ``tready`` and every output of the block comes
straight from a register.

The parameter ``LANES``, 2 by default or 4, sets the number of stream lanes
and with it the rate of the output and update passes (sections 3.1 and 3.2).
The data at the ports is the same at either value.

2. Tone stream
==============

2.1 Beats
---------

A symbol is 2,048 beats in the order of the Channel Tracker specification,
section 2.1: both antennas of bin 0, then of bin 1, and so on to bin 1023.
``s_tone_tlast`` marks beat 2047, and ``s_tone_tuser`` marks the first beat of
a packet. A packet is a preamble of N_LTF HE-LTF symbols, data symbols, and a
midamble of N_LTF HE-LTF symbols after every MIDAMBLE_PERIOD data symbols.
The block counts beats and symbols itself, so framing follows the count.

2.2 Acceptance
--------------

The block takes one beat a cycle while it runs. It lowers
``s_tone_tready`` only for the global hold, a reset, and after the first beat
of a symbol until that symbol may start. The first two beats of the symbol
are taken into the input skid buffer, and the stream waits at the third:

* a data symbol d + 1 waits until the update of symbol d - 1 has started or
  been dropped, and until a tone buffer is free;
* the first HE-LTF symbol of a group waits until every earlier data symbol
  has been output and no update is in progress, and while the points of
  updates dropped ahead of four earlier groups are still owed (section 3.1).

A packet whose first beat cuts a waiting symbol after that symbol's first
beat can wait at its own second beat.

With programmed pilots in adjacent bins the block can also lower
``s_tone_tready`` inside a symbol, or after its last beat, while its pilot
channel reads queue, for up to 5 cycles at a time at two lanes and 6 at four.
Where the highest pilot lies in the last bins of a symbol and three pilots in
the first bins, the next data symbol's first pilot reads wait for the solve,
and the drop lasts up to 32 cycles. With either number of lanes, a symbol
loses at most 55 cycles in this way. These are the largest figures of the
turnaround sweep, run P26. The standard pilot positions never lower it. With
them, and apart from the wait at the third beat of a symbol, ``s_tone_tready``
is high after every edge that the global hold does not stop (section 7.1).

Within a symbol, gaps in ``s_tone_tvalid`` are allowed anywhere.

2.3 Framing errors
------------------

A ``s_tone_tlast`` that disagrees with the count sets the sticky status bit
TONE_FRAME. It changes nothing else. A beat with ``s_tone_tuser`` that is not
the first beat of a symbol cuts the packet short: the symbol in progress is
abandoned with no output and no update, the sticky bit TONE_CUT is set, and
the beat starts a new packet as its first beat. After a core reset, beats are
accepted and discarded until one carries ``s_tone_tuser``, and a discarded
beat sets no status bit.

3. Output and decoder streams
=============================

3.1 Re-encoded points
---------------------

The decoder returns one beat for each data bin of a data symbol, D beats in
bin order, with ``s_reenc_tlast`` on the last. ``s_reenc_tuser`` marks the
first point of a packet's first data symbol. The update pass takes at most
one point every two cycles with four lanes and every four cycles with two,
and ``s_reenc_tready`` falls while the input skid is full. When the points
wait at the input, the update pass takes them at fixed edges of the output
pass (section 7.3). The decoder's obligations are:

1. It sends the first point of a symbol only when all of that symbol's points
   can follow without more output from the block. It may need the output of
   the next symbol before it starts.
2. It returns symbols in order, one beat for each data bin of the tone map in
   force for the packet.
3. A core reset must also reset the decoder's output side, or the decoder
   must drop every point it owes for packets that started before the reset.
   The block cannot tell an old packet's first point from a new one's.

The block discards points in two cases. After a core reset it discards beats
up to the next one that carries ``s_reenc_tuser``. For each update that is
dropped ahead of an HE-LTF group (Channel Tracker specification, section 4.2,
rule 6) it discards the D points of that symbol, with the D of that symbol's
own packet, counted from the next symbol boundary. The discards of the
updates that one group drops are kept as one entry, in order, and four
entries are kept at most. A ``s_reenc_tlast`` that disagrees with the count,
or a ``s_reenc_tuser`` on any other beat, sets the sticky bit REENC_FRAME and
changes nothing else.

3.2 Equalizer stream
--------------------

Each data symbol leaves as 2,048 beats in tone order, with ``m_eq_tlast`` on
beat 2047. HE-LTF symbols produce no output. With four lanes a beat is offered
every cycle, and ``m_eq_tvalid`` stays high from the first beat of a symbol to
its last unless a pass waits. With two lanes a beat is offered every second
cycle, so a symbol takes 4,096 cycles, and ``m_eq_tvalid`` is low between
beats that are taken at once. The equalizer may hold ``m_eq_tready`` low at
any cycle.

3.3 Output beat
---------------

The fields of ``m_eq_tdata`` are listed in the following table.

=============  =========================================
Bits           Field
=============  =========================================
11:0           corrected tone X, I
23:12          corrected tone X, Q
32s+39:32s+24  channel H of stream s, I (s = 0 to 3)
32s+55:32s+40  channel H of stream s, Q
=============  =========================================

4. Registers
============

4.1 Access
----------

Registers are 32 bits wide at word addresses. An access takes the APB setup
phase and an access phase in which ``apb_pready`` stays low until the core
has answered through the synchronizers. The access phase of a mapped address
lasts 4 to 8 ``pclk`` cycles outside a core reset. An address that is not in
the map completes with ``apb_pslverr`` and no effect in the first cycle of
the access phase.
A write to a read-only register is ignored without an error. Reserved bits
read 0.

4.2 Map
-------

The registers are listed in the following table. RW fields are read back at
once. Fields marked "packet" are sampled at the handshake of a packet's first
tone beat and take effect when its preamble starts its despread.

=======  ============  ======  ====================================================  ==============
Address  Name          Access  Fields                                                Takes effect
=======  ============  ======  ====================================================  ==============
0x000    ID            RO      31:0 0x4743_5401                                      
0x004    CONFIG        RW      1:0 NSS - 1 (3), 3:2 NLTF (2), 15:8 FF_INIT (0xC0),   packet
                               22:16 PILOT_SEED (0x7F)
0x008    MODULATION    RW      3s+2:3s MOD_s (0), 3s+18:3s+16 SHIFT_s (0), s = 0-3   packet
0x00C    MIDAMBLE      RW      5:0 MIDAMBLE_PERIOD (0 = none)                        packet
0x010    TONE_MAP      RW      9:0 DC_LIMIT (2), 25:16 EDGE_LIMIT (500)              packet
0x014    PILOT_SIGN    RW      15:0 sign of pilot p, 1 = -1 (0)                      packet
0x018    ECC_INJECT    RW      1:0 MODE, 13:8 BIT0, 21:16 BIT1 (0)                   next write
0x01C    STATUS        W1C     sticky bits, section 4.3                              live
0x020    TRACK         RO      7:0 λ in force, 11:8 last Doppler index, 0 after a    live
                               preamble (0)
0x024    SYMBOLS       RO      output passes completed                               live
0x028    UPDATES       RO      update passes completed                               live
0x02C    DROPS         RO      update passes dropped                                 live
0x030    ECC_COUNT     RO      tone buffer words with a single-bit error             live
0x040    PILOT_BIN0    RW      9:0 PILOT_BIN[0], 25:16 PILOT_BIN[1]                  packet
\...     \...          RW      register r holds entries 2r and 2r + 1                packet
0x05C    PILOT_BIN7    RW      9:0 PILOT_BIN[14], 25:16 PILOT_BIN[15]                packet
0x060    FF_TABLE0     RW      byte n holds FF_TABLE[n]                              packet
\...     \...          RW      register r holds entries 4r to 4r + 3                 packet
0x06C    FF_TABLE3     RW      byte n holds FF_TABLE[12 + n]                         packet
=======  ============  ======  ====================================================  ==============

Reset values are in parentheses. NLTF codes 0, 1, 2 and 3 give N_LTF of 1, 2,
4 and 4. The pilot bins reset to the HE80 positions 24, 92, 158, 226, 266,
334, 400, 468, 556, 624, 690, 758, 798, 866, 932 and 1000, in entry order.
FF_TABLE[i] resets to 16i. The counters wrap at 2^32.

ECC_INJECT MODE 1 flips codeword bit BIT0 of one tone buffer write, and MODE 2
or 3 flips BIT0 and BIT1. Each beat of a data symbol is one buffer write,
stored on a ``clk`` edge a few cycles after its handshake, and a register
write takes effect on one ``clk`` edge inside its APB access. The flip goes
into the first buffer write stored on a later edge than the register write,
and the register reads 0 from the edge that stores it. Each write with a
nonzero MODE is applied exactly once. A later write replaces an injection that
is still pending, and a write of MODE 0 cancels it. Bits 0 to 23 of a codeword
are the tone, 24 to 31 the tag and 32 to 38 the check bits. A BIT0 or BIT1
above 38 flips nothing.

ECC_COUNT counts the tone buffer words read with a correctable single-bit
error. A word is counted once, at the read of the output pass, which reads
every bin of a data symbol (data, pilot and null) for both antennas. The
update pass reads the data bins again, and its read of such a word sets
ECC_SINGLE but is not counted. A word with a double error is not counted, nor
is a word of a symbol that is abandoned before its output.

Release 1.2 carries ECO 1, which adds the two read-only registers of the
following table at words 13 and 14. The released map leaves both words
unmapped. Word 15 (0x03C) and every other address outside the map still
complete with ``apb_pslverr``.

=======  ============  ======  ====================================================  ==============
Address  Name          Access  Fields                                                Takes effect
=======  ============  ======  ====================================================  ==============
0x034    GAIN0         RO      15:0 g_I, 31:16 g_Q of antenna 0 (0x0000_4000)        live
0x038    GAIN1         RO      15:0 g_I, 31:16 g_Q of antenna 1 (0x0000_4000)        live
=======  ============  ======  ====================================================  ==============

Each register holds the gain g_a of the pilot solve (Channel Tracker
specification, section 3.3) of the latest data symbol whose gain the pass
sequencer stored for its output and update passes. The fields are two's
complement in the gain's own format, in which 16,384 is 1.0. A symbol with a
zero pilot sum or energy gives unity, 0x0000_4000, and sets PILOT_ZERO. A
symbol cut by TONE_CUT before the edge that takes its last pilot beat starts a
flush solve if some of its pilots were taken, and a flush solve's result is
not used, so it leaves both registers unchanged. A symbol cut 16 or more
running edges after that edge has a complete solve, whose gain the pass
sequencer stores and both registers take within 34 running edges of its last
pilot beat, although the symbol's passes are abandoned. A cut in between may
do either. From a core reset until the first stored gain both registers read
0x0000_4000. A write to either is ignored without an error.

A read takes both halves of a register on one ``clk`` edge, the edge that
takes the read data inside the APB access (section 4.1). The registers take
data symbol d's gain on the edge that ends the rounding step of its solve,
the running edge (section 7.1) before the one on which the pass sequencer
stores the gain for d's passes. That edge comes after the edge that
takes d's last pilot tone beat, and no later than the edge on which d's
output pass offers its first beat on ``m_eq``. The registers then hold d's
gain until the same edge of the next data symbol whose gain is stored. A read
whose whole access lies between d's first output beat and the last pilot
beat of the next data symbol therefore returns d's gain, and a read across
such a change returns the old gain or the new one.

4.3 Status bits
---------------

The sticky bits of STATUS are listed in the following table. Writing 1
clears a bit. An event in the cycle of the clearing write wins.

====  ==============  ===============================================================
Bit   Name            Set when
====  ==============  ===============================================================
0     PILOT_ZERO      a symbol's pilot sum S or energy E is zero (unity gain used); a
                      flush solve sets no bit
1     GRID_ZERO       a midamble's grid energy W is zero (table entry 0 used)
2     ECC_SINGLE      a tone buffer read corrected one bit
3     ECC_DOUBLE      a tone buffer read found a double error
4     TAG_ERROR       a tone buffer read carried another symbol's tag
5     TONE_FRAME      ``s_tone_tlast`` disagreed with the beat count
6     TONE_CUT        ``s_tone_tuser`` arrived inside a symbol
7     REENC_FRAME     ``s_reenc_tlast`` or ``s_reenc_tuser`` disagreed with the count
8     UPDATE_DROPPED  an update was dropped ahead of an HE-LTF group
9     HOLD_LONG       the global hold lasted longer than 2,048 cycles, once a hold, on
                      its 2,049th cycle
====  ==============  ===============================================================

5. Resets
=========

5.1 Core reset
--------------

``rst_n`` is registered once at the port. Let edge R0 be the first rising
edge of ``clk`` that samples it low and R1 the first that samples it high
again. Then:

* ``s_tone_tready`` and ``s_reenc_tready`` fall at R0, and ``m_eq_tvalid``
  falls at the edge after R0;
* the core logic is in reset from the edge after R0 until the edge after R1;
* both ``tready`` rise at edge R1 + 2, so the first beat can be taken at
  R1 + 3. No beat is taken while the logic behind a port is in reset;
* the first output beat after the reset is offered on an even number of
  edges after R1 (section 7.2);
* all registers of the ``clk`` domain, the register map included, return to
  their reset values. The channel banks and the grid memory keep their
  contents, which no output uses before the next preamble;
* in-flight passes are abandoned. Tone beats are discarded up to the next
  ``s_tone_tuser``, and points up to the next ``s_reenc_tuser``.

A core reset is seen by the APB side through a reset-seen level that the core
raises in reset and holds until the APB side has echoed it, so even a
one-cycle pulse is seen. An access that the core has not served when the reset
reaches it, or that begins while the APB side sees that level, completes with
``apb_pslverr`` and no effect. An access that completes within three ``pclk``
cycles and two ``clk`` cycles after R0 may have been served before the reset
and completes without ``apb_pslverr``. The reset then returns a written
register to its reset value, and a read returns the value from before the
reset. The core serves no request while the level is set, and afterwards only
once it has seen the request low after the level cleared.

5.2 APB reset
-------------

``presetn`` resets only the APB slave: ``apb_pready`` and ``apb_pslverr``
return low and a pending request is withdrawn. The core drops a pending
acknowledge when the request falls. A write interrupted by ``presetn`` may or
may not take effect, and the order is free. The register map, the
datapath and the streams are not affected.

6. Conflicts
============

Where requests can meet on one address or resource, the outcome is listed in
the following table.

=============================================  ====================================================================
Case                                           Outcome
=============================================  ====================================================================
O, U, D and pilot reads of one channel word    fixed by the ordering rules of the Channel Tracker specification,
                                               section 4.2; output does not depend on stalls
Configuration write against a running packet   a write completed on APB before the handshake of the packet's first
                                               tone beat applies to that packet; one completed 64 or more ``clk``
                                               cycles after it applies to the next packet; in between the order
                                               is free
APB access against a core reset                section 5.1
STATUS clear against a new event               the event wins, the bit stays set
ECC_INJECT write against a buffer write        the buffer write stored on the edge of the register write takes any
                                               injection pending before that edge, and the register write is kept
                                               for the next buffer write
Two ECC_INJECT writes before a buffer write    the later write replaces the earlier one
Output and update reads of one word            each read sets the status bits that it finds, and ECC_COUNT rises
                                               once, at the output read
=============================================  ====================================================================

7. Cycle timing
===============

7.1 Global hold
---------------

The output and update passes take turns on the channel banks by a parity
bit (Channel Tracker specification, section 4.2, rule 2). The core reset
clears it, and it flips on every edge after R1 that the global hold does not
stop. Such an edge is called a running edge, and N(e) is the number of
running edges from R1 + 1 to edge e.

The global hold stops the following edges, and no others:

* the edge after every edge at which ``m_eq_tvalid`` is high and
  ``m_eq_tready`` is low (equalizer hold);
* while the update pass needs a point and the input skid is empty, every
  edge up to and including the edge after the handshake of the awaited point
  (decoder hold).

The block therefore moves again on the edge after the one that takes the
waiting output beat, and on the second edge after the handshake of the
awaited point. When the equalizer stops while the tone stream runs at full
rate, ``s_tone_tready`` falls on the first stopped edge and rises on the
first running edge. No hold can be in force before the first output beat
after a reset, and no decoder hold before the first update pass has started.

7.2 First beat and turnaround
-----------------------------

With no output pending, an output pass offers its first beat
(``m_eq_tvalid`` rises) on a running edge e with N(e) even. Up to the first
output beat after a reset no edge is stopped, so N(e) = e - R1 and the beat
is offered an even number of edges after R1.

The turnaround is counted from the edge that takes the last tone beat of a
data symbol (edge T) to the first edge at which ``m_eq_tvalid`` is high with
its first beat. It is exact in the case listed in the following table, in
which no output is pending, no edge from T on is stopped, and the second
beat of the highest pilot bin was taken at least 24 edges before T.

=================  ===================
N(T)               Turnaround (edges)
=================  ===================
even               11
odd                12
=================  ===================

With a pilot closer to the end of the symbol the pilot solve sets the
turnaround, and it stays within the specification's 34 cycles, or 37 with
programmed pilots in adjacent bins at the end of the symbol (Channel Tracker
specification, section 4.4).

7.3 Update behind the output pass
---------------------------------

U(d) starts once O(d + 1) has started and the first point of d is at the
input, and it processes bin k on the first running edge of its parity after
O(d + 1) has read bin k (Channel Tracker specification, section 4.2, rules
1, 2 and 5). Because the decoder hold stops both passes, U(d) keeps the
distance behind O(d + 1) at which it started. It runs right behind O(d + 1)
in the following case:

* the first two points of d are taken at least 7 and 6 edges before the edge
  that takes beat 0 of d + 1, and ``s_reenc_tvalid`` stays high from the
  first point of d to its last;
* ``m_eq_tready`` is high, and O(d + 1) has offered its beats at the full
  rate of section 3.2, from 12 edges before its first beat on;
* no HE-LTF group lies between d and d + 1, and d is the first data symbol
  after a group or U(d - 1) ran right behind O(d) to the end of that pass.

Then U(d) takes the point of data bin k on the edge five edges before the
edge that takes beat 2k (bin k, antenna 0) of d + 1. The input skid is full
at that edge, so ``s_reenc_tready`` rises on it, and the handshake of the
point two places later falls exactly 4 edges before that output beat. This
holds at either number of lanes.
