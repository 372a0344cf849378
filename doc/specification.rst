=====================================
Giewont-CET Channel Tracker
=====================================

Giewont-CET tracks the frequency-domain channel of one antenna pair over one
80 MHz segment of an HE (IEEE 802.11ax) uplink. It estimates the channel of up
to four spatial streams from the HE-LTF symbols of the preamble and of every
midamble, corrects each data symbol's common phase and gain from its 16
pilots, and refines the channel of every data tone from the re-encoded points
that the LDPC decoder returns. Every tone of a data symbol leaves with its
corrected value and the channel that goes with it.

The block is one flat level, ``giewont_cet``, on ASAP7 at 1.06 GHz (943 ps at
SS, 0.63 V, 100 C). It holds about 52,000 standard cells and eight SRAM
macros. Ports, stream framing, registers and resets are specified in the
Giewont-CET Interface Specification, which this document does not repeat.
A speed grade at 1.2 GHz is specified in section 12, and the re-encoded
point count of ECO 1's configuration and the grade in section 13.

1. Number formats
=================

1.1 Fields
----------

The arithmetic fields are listed in the following table. Every complex value
is a pair of signed two's-complement parts, I and Q, of the width given.

======================  ======  ===============  ===============================
Quantity                Width   Fraction bits    Unit
======================  ======  ===============  ===============================
Tone Y, corrected X     12      0                FFT output LSB
Channel H               16      4                FFT output LSB
Pilot gain g            16      14               none (1.0 = 16,384)
Scaled point x          16      13               constellation RMS
Error e                 16      4                FFT output LSB
Forgetting factor λ     8       8 (unsigned)     none
======================  ======  ===============  ===============================

1.2 Rounding and saturation
---------------------------

Every narrowing step uses the two operators below, and no other rounding
takes place.

* ``rnd(v, n)`` divides the integer v by 2^n and rounds to nearest, ties away
  from zero: ``sign(v) * floor((|v| + 2^(n-1)) / 2^n)`` for n of 1 or more,
  and v itself for n = 0.
* ``satW(v)`` clamps v to the signed range of W bits, [-2^(W-1), 2^(W-1) - 1].

A complex operand is rounded and saturated part by part. Intermediate sums are
exact: the hardware carries every bit up to the stated rounding point.

2. Symbols and tones
====================

2.1 Tone order
--------------

A symbol is 2,048 beats, one tone-antenna each. Beat b carries bin
k = floor(b / 2) and antenna a = b mod 2, so both antennas of a bin are
adjacent. Bins are in FFT order: bin 0 is DC, bins 1 to 511 are the positive
frequencies and bins 512 to 1023 the negative ones. The signed frequency of bin
k is f = k for k < 512 and f = k - 1024 otherwise.

2.2 Tone map
------------

Each bin is a pilot, a null or a data bin, by the first rule that matches:

1. Pilot, if k equals one of the sixteen programmed pilot bins. A bin named by
   several entries is one pilot and takes the sign of the lowest entry.
2. Null, if \|f| <= DC_LIMIT or \|f| > EDGE_LIMIT (DC and guard tones).
3. Data otherwise.

With the reset values (DC_LIMIT 2, EDGE_LIMIT 500 and the sixteen HE80 pilot
positions) a symbol has 980 data bins. The number of data bins, D, is also the
number of re-encoded points per data symbol. With D = 0 the decoder returns
no point, and each update starts without one.

2.3 Packet structure
--------------------

A packet starts with the beat that carries ``s_tone_tuser``. Its first N_LTF
symbols are the preamble's HE-LTF group. Data symbols follow. When
MIDAMBLE_PERIOD = M is not zero, a midamble group of N_LTF HE-LTF symbols
follows every M data symbols. The packet ends where the next one starts.
Data symbols are numbered d = 0, 1, 2 and so on across the whole packet, and
within their group i = 0, 1, 2 and so on from the HE-LTF group before them.

The configuration of a packet is the register contents at the handshake of
its first tone beat, and it takes effect when its preamble's despread starts
(section 4.2, rule 7). N_LTF is 1, 2 or 4 by the NLTF field. The number of
active streams is S = min(NSS, N_LTF). Streams at or above S are inactive:
their channel is zero and they take no update.

3. Processing
=============

3.1 HE-LTF despread
-------------------

For every bin k, antenna a and active stream s, the channel is despread from
the group's symbols Y_0 to Y_(N-1) by the row s of the P matrix:

``H_s(k, a) = sat16((16 / N) * sum over n of P_N[s][n] * Y_n(k, a))``

The factor 16 / N is 16, 8 or 4, so the result is exact before saturation.
Inactive streams get H = 0. The matrices are those of IEEE 802.11ax for the
HE-LTF, listed in the following table by rows.

====  ================================================
N     P_N rows (stream 0 first)
====  ================================================
1     (1)
2     (1, -1), (1, 1)
4     (1, -1, 1, 1), (1, 1, -1, 1), (1, 1, 1, -1), (-1, 1, 1, 1)
====  ================================================

Every bin is written, nulls and pilots included, so the first HE-LTF symbol of
a group removes every earlier update.

3.2 Doppler estimate
--------------------

The grid bins are k = 16j for j = 0 to 63. When a group's despread ends, each
grid bin's new channel H_new is compared with the word of the previous group
H_old, held in the grid memory, over both antennas and all four streams:

``C = sum of (Hnew_I * Hold_I + Hnew_Q * Hold_Q)``

``W = sum of (Hnew_I^2 + Hnew_Q^2 + Hold_I^2 + Hold_Q^2)``

Since 2C <= W, the ratio 2C / W lies in [-1, 1]. The table index is

``idx = 0`` if W = 0 or C <= 0, else ``idx = min(15, floor(32 * C / W))``

and the forgetting factor λ becomes FF_TABLE[idx]. W = 0 also sets the sticky
status bit GRID_ZERO. The preamble group has no previous group, so it takes
λ = FF_INIT and computes no ratio. Every group then writes its new grid words
into the grid memory. The factor applies to every update from the next data
symbol on.

3.3 Pilot solve
---------------

Each data symbol d has one complex gain g_a per antenna, solved from its
pilots. The pilot value of entry p is q_p = +1 or -1, by PILOT_SIGN[p]
exclusive-or the polarity bit π_d of the symbol. The polarity bits come from a
seven-bit register s that is set to PILOT_SEED at the start of the packet and
stepped once for each data symbol. A step computes o = s[6] xor s[3] and then
s = {s[5:0], o}. π_0 is the first o after the seed, π_1 the second, and so
on. With the seed 7'h7F this is the pilot polarity sequence of IEEE 802.11,
with 0 for +1.

The pilot reference is the sum of the streams' channel at the pilot bin,
``G(k, a) = sum over s of H_s(k, a)`` (18 bits). Pilot bins hold the value of
the latest HE-LTF group, since updates write data bins only. Over the pilots:

``S_a = sum of q_p * Y(k_p, a) * conj(G(k_p, a))``   (35 bits, complex)

``E_a = sum of |G(k_p, a)|^2``                       (40 bits, unsigned)

If S_a = 0 or E_a = 0, g_a = 1.0 (16,384 + j0) and the sticky status bit
PILOT_ZERO is set. Otherwise both are normalised to 16 bits:

* k_s = max(0, bits(max(\|S_I|, \|S_Q|)) - 15), where bits(v) is the length of v
  in binary (bits(0) = 0), and ``Sn = sat16(rnd(S_a, k_s))``.
* k_e = max(0, bits(E_a) - 16) and ``En = min(65535, rnd(E_a, k_e))``.

With ``den = Sn_I^2 + Sn_Q^2`` and e = k_e - k_s + 10, the gain is

``g_I = sat16(round(En * Sn_I * 2^e / den))``

``g_Q = sat16(round(-En * Sn_Q * 2^e / den))``

where round() takes the exact quotient to nearest, ties away from zero. This
is E conj(S) / (16 \|S|^2) in the format of the gain, so that Y g lies on the
scale of the channel. The hardware computes the four quotients (I and Q of
both antennas) in parallel with radix-2 dividers. From release 1.2 on, the
gain of the latest data symbol can be read back over APB (section 11).

3.4 Tone correction
-------------------

Every tone of a data symbol, on output and on update, is corrected by its
antenna's gain:

``X_I = sat12(rnd(Y_I * g_I - Y_Q * g_Q, 14))``

``X_Q = sat12(rnd(Y_I * g_Q + Y_Q * g_I, 14))``

3.5 Output
----------

The output pass of data symbol d sends 2,048 beats in tone order, every bin
included. Beat b carries the corrected tone X of bin k and antenna a, and the
channel H_s(k, a) of all four streams. The channel is the group's despread
result updated by the group's data symbols 0 to i - 2 in order, where i is
the symbol's number in its group. The beat's layout is given in the Interface
Specification, section 3.3.

3.6 Channel update
------------------

When the decoder returns the points of data symbol d, the channel of every
data bin k is updated, for each antenna a separately. The point of stream s
holds an I index in bits 4 to 0 and a Q index in bits 9 to 5. The stream's
modulation (MOD_s) gives the index bits used on each axis, b_I and b_Q, and a
normalisation constant K, listed in the following table. Codes 6 and 7 act as
code 5.

====  ==========  ====  ====  =======
MOD   Modulation  b_I   b_Q   K
====  ==========  ====  ====  =======
0     BPSK        1     0     8192
1     QPSK        1     1     5793
2     16-QAM      2     2     2591
3     64-QAM      3     3     1264
4     256-QAM     4     4     628
5     1024-QAM    5     5     314
====  ==========  ====  ====  =======

K is round(8192 / sqrt(E_avg)) for the constellation's mean energy E_avg of
1, 2, 10, 42, 170 and 682. The level of an axis index t with b bits is
``l = 2 (t mod 2^b) - (2^b - 1)``, and l = 0 when b = 0. The scaled point of
an active stream is ``x_s = l * K`` on each axis (exact), and x_s = 0 for an
inactive stream.

With X the corrected tone (section 3.4) and H_s the channel before this
update:

``P = sum over s of H_s * x_s``                    (complex product, 35 bits)

``e = sat16(rnd(X * 2^17 - P, 13))``

and for each active stream, with ω = 256 - λ and the stream's SHIFT_s:

``T_s = e * conj(x_s)``

``H_s = sat16(H_s + rnd(T_s * ω, 21 + SHIFT_s))``

Pilot, null and guard bins are not written. Inactive streams keep their
value.

4. Passes
=========

4.1 Pass types
--------------

Work is organised as passes over the 1,024 bins of a symbol. The arrival and
despread passes take the tone stream's beats as they come, one tone-antenna a
cycle at most. The output and update passes are issued by the block at the
rate of the stream lanes, one tone-antenna a cycle with four lanes and one
every two cycles with two (section 4.5). The four passes are listed in the
following table.

================  ============================================  ====================================  =========================================
Pass              Reads                                         Writes                                Runs when
================  ============================================  ====================================  =========================================
Arrival A(d)      tone stream, channel bank at pilot bins       one tone buffer                       data symbol d arrives
Despread D        tone stream, channel bank                     channel bank, grid memory             an HE-LTF symbol arrives
Output O(d)       tone buffer, channel bank                     equalizer stream                      symbol d is complete and solved
Update U(d)       tone buffer, channel bank, re-encoded points  channel bank                          the decoder returns symbol d's points
================  ============================================  ====================================  =========================================

The three tone buffers rotate between the roles arriving, awaiting decode and
being updated. A buffer is freed when its update pass ends or is dropped.

4.2 Ordering rules
------------------

The output is bit-identical whatever the stalls on the three streams, so the
order of passes that share a channel word is fixed.

1. O(d) sends the channel as left by U(d - 2), before any write of U(d - 1).
   O and U have their own bin counters. U(d - 1) processes bin k only after
   O(d) has read bin k, and O(d + 1) reads bin k only after U(d - 1) has
   written or skipped it.
2. O reads the banks on even cycles and U reads and writes them on odd
   cycles, by a parity bit that the global hold stops. U's write lands a
   fixed number of cycles after its read, on an odd cycle. In a pass without
   waits, a read of U in that cycle is of a bin a number of bins away that
   is not a multiple of four (section 4.5). After U has waited, a read of
   the bank that the due write uses waits one bin, so the write never meets
   U's own read in one bank. Pilot reads take a free bank on any cycle. No
   other pass waits for a port.
3. U writes data bins only. Pilot, null and guard bins keep the value of the
   latest HE-LTF group, so the pilot solve reads stable words.
4. Data symbol d + 1 goes beyond its first tone only once U(d - 1) has
   started or been dropped. The first two tones are taken into the input
   skid buffer, and the stream waits at the third. A late decoder therefore
   holds the FFT at the start of a symbol, never inside a turnaround.
5. U(d) starts only after O(d + 1) has started and the first point of d is at
   the input, or at once when D = 0. Until then it has not started and takes
   no point.
6. An HE-LTF group starts its despread only after O of every earlier data
   symbol has finished and no U is in progress, and while fewer than four
   earlier groups' dropped updates still owe points. A U that has not started
   by then is dropped, and its D points, with the D of its own packet, are
   discarded as they arrive. The last one or two updates before a group are
   dropped in this way, which changes no output, because the group
   overwrites every bin.
7. A packet's configuration is the register contents at the handshake of
   its first tone beat. It takes effect when the packet's preamble starts its
   despread, which rule 6 places after every pass of the previous packet.
   Status and counters are live.

Rule 5 removes a deadlock: an update that started before O(d + 1) would wait
at its first data bin for a read that rule 6 forbids ahead of a midamble.
The wait of rule 6 for owed points cannot deadlock, because every output
that the decoder needs for those points left before the waiting group
(Interface Specification, section 3.1, obligation 1).

4.3 Global hold
---------------

The equalizer hold is raised when the output skid holds a beat that is not
taken. The decoder hold is raised when U needs a point and the input skid is
empty. Both are registered once at their ports. On the next edge the
registered hold stops every pipeline register, the input registers of all
eight macros and the lane clock gates. Two-entry skid buffers at the output
and at both inputs absorb the cycle between the port and the hold, and every
``tready`` comes from a register. The hold register is duplicated, one copy
for each region of the floorplan, and the copies are kept through synthesis.

During a hold each macro repeats the previous edge's access as a read, so its
output keeps the word that the held read register still has to take. The kit's
models drive X after a cycle without an access, and a read issued on the edge
before the hold would otherwise be lost. The pending access stays in the
macro's input registers until release.

A long hold is reported by the sticky status bit HOLD_LONG (Interface
Specification, section 4.3).

4.4 Turnaround
--------------

From a symbol's last tone in to its first output beat takes at most 34
cycles, with the equalizer ready and no earlier output pending. The budget
below assumes a pilot in the last bin. Programmed pilots in adjacent bins at
the end of the symbol queue their channel reads and can lengthen the
turnaround to 37 cycles (run P26); the standard pilot positions never do.

===========================================  ======
Step                                         Cycles
===========================================  ======
Input skid, register and pilot bank read     4
Pilot multiply-accumulate drain              3
Pilot solve (normalise, divide, round)       20
Output pipeline not hidden behind the solve  4
Margin                                       3
===========================================  ======

O(d) issues its first buffer and bank reads before the solve ends, so only
the correction multiply and the output register follow the solve. The first
beat of a pass leaves as early with two lanes as with four, so the budget
holds at either number of lanes.

When the solve has ended before the last tone and no hold falls in the
turnaround, O(d) waits only for a cycle of its parity (section 4.2, rule 2),
and the turnaround is exactly 11 or 12 cycles by that parity. The Interface
Specification, section 7.2, gives the rule at the ports.

4.5 Stream lanes
----------------

The update pass forms each tone-antenna's error and new channel in the stream
lanes and the lane sum. Their number is the parameter ``LANES`` of
``giewont_cet``, 2 by default or 4, and other values stop elaboration. The
results are the same at either value. Only the timing below changes.

With four lanes, lane i serves stream i, and a tone-antenna passes the lanes
in one cycle. With two lanes, a tone-antenna passes in two cycles, called
phases. Lane i serves stream i in the first phase and stream i + 2 in the
second. The lane sum adds the corrected tone and the products of both phases
into one error and holds it for two cycles, so that both lanes apply it in
both phases. The new channels of an antenna return in the same two phases and
are collected into one bank word, antenna 0 first.

The output pass moves at the same rate as the update pass, which follows it
bin by bin (section 4.2, rule 1). The arrival and despread passes use no
lane. The figures that depend on ``LANES`` are listed in the following table.

==========================================  ===========  ==================
Figure                                      LANES = 4    LANES = 2
==========================================  ===========  ==================
Cycles per tone-antenna, O and U            1            2
Cycles per bin, O and U                     2            4
Output or update pass without waits         2,048        4,096
Output beats offered                        every cycle  every second cycle
Lane latency, channel in to new channel     10           11
Update write, cycles after the bin's read   18           20
Bins between that write and U's read        9            5
==========================================  ===========  ==================

A pass issues a bin on a cycle of its parity. Antenna 0 enters that cycle and
antenna 1 follows one tone-antenna time later, and the next bin comes a bin
time later at the earliest. In a pass without waits U therefore reads on the
first cycle of every bin, and a bin's write falls in the cycle that reads the
bin 9 bins (four lanes) or 5 bins (two lanes) further on, which lies in
another bank.

5. Tone buffer
==============

A tone buffer word is a (39,32) Hsiao SECDED code over the 24-bit tone and an
8-bit symbol tag (d mod 256). Data bits 0 to 23 hold the tone, 24 to 31 the
tag, and bits 32 to 38 the check bits. A single-bit error is corrected on
every read, and the word is counted once, at the output pass's read. A double
error leaves the data bits as read and sets the sticky status bit ECC_DOUBLE.
A read whose tag differs from the pass's symbol sets TAG_ERROR. The
ECC_INJECT register flips one or two chosen codeword bits of the next buffer
write, so the decoder is tested from the ports.

6. Memories
===========

The eight macros are the kit's fake SRAMs, each behind a wrapper that
implements the hold replay of section 4.3. They are listed in the following
table. Their timing views are typical only, so every figure that rests on
them is an estimate.

=========================  ================  ==============  =============================================
Instance                   Macro             Size (um)       Content
=========================  ================  ==============  =============================================
u_chan_bank0 to 3          fakeram7_256x256  33.25 x 84.0    channel of bins 4i + b, both antennas
u_tone_buf0 to 2           fakeram7_2048x39  20.33 x 166.6   one symbol of tones, SECDED
u_grid_mem                 fakeram7_64x256   33.25 x 46.8    previous group's channel on bins 16j
=========================  ================  ==============  =============================================

A channel word holds antenna 0 in bits 127 to 0 and antenna 1 in bits 255 to
128. Within an antenna, stream s occupies bits 32s + 31 to 32s, with I in the
lower 16 bits.

7. Clocks and modes
===================

There are two clocks. ``clk`` runs the whole datapath at 943 ps. ``pclk`` runs
only the APB slave at 8 ns and is asynchronous to ``clk``. Registers live in
the ``clk`` domain and are reached by a four-phase request and acknowledge
handshake through two-flop synchronizers, with address and data held stable
while the request is high.

There are two timing modes. ``func`` is the mission mode. ``shift`` is scan
shift at 200 MHz (5 ns) on both clock ports, with ``scan_en`` held at 1.
Sixteen chains are stitched by location after placement. A chain stays inside
one clock domain or crosses it behind a lockup latch, and no chain ends on a
synchronizer's first stage. Clock gates are integrated clock gates whose test
enable is ``scan_en``.

8. Floorplan
============

8.1 Outline
-----------

The outline was derived from the synthesis. With the cell area A and the macro
area of 22,890 um2, the core area is (A + 22,890) / 0.53, and the die is 1.6
times as wide as it is high. The plan's A of about 8,300 um2 gave a core of
about 307 x 192 um. The first synthesis (run P1) gave A = 11,339 um2 and a
core of 321.4 x 200.9 um. With two lanes (run P5) the netlist gave
A = 8,290 um2 and a core of 306.7 x 191.7 um. The long edge is south.

The outline was frozen with the RTL at that figure. The floorplan sets a core
of 306.72 x 191.70 um inside a margin of 2.16 um, which is a whole number of
rows, sites and M4 tracks, so the die is 311.04 x 196.02 um (60,970 um2). A
later netlist keeps the die, the macros and every pin, because the chip
places the block by its released outline. The floorplan check holds the die
and the core to these figures, reports the starting utilization of the
current netlist in them, and fails only a netlist that no longer fits, above
54%. The starting utilization was 52.9% at the freeze and release 1.0, and
is 52.9% in release 1.1, whose recovery changed the layout after routing and
not the netlist of synthesis.

8.2 Macros
----------

The macros sit on the north and west edges, and the logic fills the southern
half next to the streams. Every macro keeps orientation R0 or MY, so its M4
pins face a channel or the logic, and every macro origin lies on the 0.048 um
M4 track grid.

1. The three tone buffers stand on the west edge, as near flush north as the
   track grid allows. The first is MY and the second R0, so their pins share
   one channel. The third is MY, back to back with the second, and faces east.
2. The four channel banks stand along the north edge in two pairs, MY then
   R0, so each pair's pins share a channel of about 14 um that opens south
   towards the lanes. A channel of at least 6 um separates the third tone
   buffer from the first bank, because the buffer's pins face it.
3. The grid memory stands on the east edge below the APB corner, pins west.
4. The lanes sit in the middle, under the bank channels. The output stage sits
   south-east by the equalizer pins, the tone input south-west under the
   buffers, and the re-encoded input between them. The APB registers sit in
   the north-east corner by the APB pins.

8.3 Pins
--------

All three streams are on the south edge in the neighbours' order: tones west,
re-encoded points in the middle, the equalizer east. Within each stream the I
and Q bits are interleaved (I0, Q0, I1, Q1 and so on) in stream order. APB is
on the north edge. Clocks, resets and scan are on the west edge.

8.4 Power
---------

Signals route on M1 to M7. The power grid has followpin rails on M1 and M2,
vertical straps on M9 and horizontal straps on M8, both over the whole core,
and via stacks from M9 to M2 and to the macros' M4 pins. Rows join the grid
only through the stacks under M9, because M8 runs parallel to the rails.

The grid's sizes are listed in the following table.

=================================  ==========================================
Item                               Value
=================================  ==========================================
M9 straps                          1.6 um, VDD and VSS pairs 1.6 um apart
M9 pair pitch                      20 um at most over the logic
M9 pairs over a macro              up to four
M8 straps                          0.36 um, centred on a rail of their net
M8 pitch                           1.62 um for each net (six rows)
Stack width                        four cuts at most
=================================  ==========================================

An M8 strap centred on a rail of its own net clears the rails of the other
net, 0.27 um to either side, by more than the spacing rule, so every rail
keeps its stacks. The M8 straps continue over the macros on the same tracks
and are joined at the macro edges, so current crosses between the logic and
the macros, and from one macro to the next, on M8. Every channel that holds
rows gets its own VDD and VSS M9 pair on its centre line. A stack of four cuts
leaves M5 and M7 landings of 0.37 um, under the maximum widths of 0.48 and
0.64 um and clear of the widths that the rules forbid (multiples of 48 and
64 nm).

Power enters from bumps on a 50 um pitch for each rail, modelled as feed
points on the M9 straps under each 16 um pad. A macro narrower than the bump
pitch can lie under pads of one net only, so its current for the other net
reaches a pad through the M8 mesh. Static drop must stay within 2% for each
rail with the macros at 4, 2 and 1.5 mW each.

8.5 Clock
---------

The clock enters on the west edge, and a trunk with a non-default rule takes
it to a root at the centre of the logic. The SRAM clock pins hang on the
register tree. The skew target is 40 ps, and registers on port paths lie
within 5% of the period of the mean arrival.

9. Timing budget
================

The register-to-register budget at SS is derived in the following table.
Every register is a scan flop (SDFHx1, LVT).

=============================================  =====
Item                                           ps
=============================================  =====
Period                                         943
Setup uncertainty                              -30
Clock to Q and setup of SDFHx1 (LVT)           -97
Skew                                           -40
5% derate on the unshared clock path           -15
5% late derate on the data path                -36
Logic and wires                                725
=============================================  =====

Synthesis aims at 640 ps of logic, so that placement wires have about 80 ps,
and the wide multipliers get one more stage where needed. Flops and clock
buffers are LVT, and repair may use SLVT up to 28% of cells. An SRAM read
(218 ps, 240 with the 10% derate of a typical-only view) is registered next to
the macro. Tone inputs have 943 - 380 - 30 = 533 ps, less derates, to a
register at the pin, and re-encoded inputs 443 ps. Outputs leave straight from
registers at the pins. The hold register's fan-out reaches the lane clock
gates, whose clock arrives earlier than the flops', and is the path to watch
first.

10. Measured figures
====================

The workload run of the testbench prints the figures below, which the
sign-off limits bound.

=========================  =====================================================================
Figure                     Definition
=========================  =====================================================================
lanes                      LANES, the number of stream lanes
symbol_cycles              mean length in cycles of an output pass, first beat to last plus one,
                           in a run without stalls
turnaround_cycles          largest turnaround seen (section 4.4)
stall_cycles               length of the stall run in cycles
=========================  =====================================================================

11. ECO 1: pilot gain read-back
===============================

Release 1.2 lets the receiver's firmware read the gain g_a of the latest data
symbol for each antenna, to track residual frequency offset and phase noise.
GAIN0 and GAIN1 are specified in the Giewont-CET Interface Specification,
section 4.2. ECO 1's configuration carries these changes and those of
section 13, laid out anew at 943 ps in the outline and pins of release 1.1.

11.1 Logic
----------

The solver's output register already holds both antennas' gains between
solves, and the read path takes them from there. The changes are listed in
the following table.

===================  ==========================================================================
Unit                 Change
===================  ==========================================================================
APB slave            words 13 and 14 are mapped, so the decode of the unmapped words keeps
                     word 15 and words 28 to 31
Register block       read words 13 and 14 return the gain pair of antenna 0 and 1
Pilot solve          the gain register loads unity (16,384 + j0) in the core reset and keeps
                     its value through a flush solve
Pass sequencer       gives the solver the state of a pending flush solve
===================  ==========================================================================

A flush solve's result was discarded in release 1.1 and is still discarded,
and the gain register was read only on the edge that stores a data symbol's
gain. Both new behaviours of that register are therefore unseen at every port
but the two new read words, which the equivalence proof against release 1.1
shows (section 11.3). The reset value comes from logic ahead of the gain
register, and the flush case from the enable of its clock gates.

11.2 Layout
-----------

ECO 1's configuration is built by ``make ECO=eco1`` in ``build/eco1`` from the
patched sources, with the base's clock file and stages. Its settings file,
``flow/settings_eco1.tcl``, takes the base's values but for the scan order,
the site of the SRAM clock buffers, and the recovery round and the threshold
swap, which repair hold to 12 ps with port paths included, all as for the
speed grade (section 12.5), and for the swap's slew limit: a cell moves to a
higher threshold only while its outputs' slew stays under 288 ps, 10% under
the kit's 320 ps, because buffers that drive the SRAMs' write data across the
die otherwise pass that limit in RVT. The die, core, pins and their order are
the base's, and the sign-off configuration holds them to the base's final
layout. The clock tree, port paths and timing models are new, so a chip on ECO
1's configuration is timed with its own models (Giewont-CET Integration Notes,
section 11).

11.3 Verification
-----------------

The testbench of release 1.1 runs with a patch that adds the read-back
cases. The equivalence proof of ECO 1's RTL patch against release 1.1 maps
words 13 and 14 to the unmapped word 15 in both designs. A miter of the two
designs, proved with Yosys and ABC, decides it for both blocks of the
wrapper, with unknown initial values taken as 0 in both; the equivalence
checker leaves it undecided. Sign-off's equivalence checks prove the layout
equal to the patched RTL. ECO 1's configuration has its own sign-off
configuration with the block's limits, a frozen table that holds the ports,
pins, pin order and outline to the base's final layout, and its own goals.


12. Speed grade giewont_cet_1200
================================

The speed grade ``giewont_cet_1200`` is the function of ECO 1's
configuration laid out anew for a core clock of 1.2 GHz (833 ps at SS,
0.63 V, 100 C). Its RTL and testbench are those of ECO 1's configuration,
which patches the changes of sections 11 and 13 into a copy of the block's
sources. The grade replaces the released block in place: the die of 311.04
x 196.02 um, the pins, their order and the LEF footprint are those of
release 1.0, and the macros may be placed anew within the rules of section
8.2. The base signs off as release 1.1.

12.1 Clocks and modes
---------------------

The clocks and modes of the grade are listed in the following table against
those of release 1.2.

===================================  ==================================  ===========
Item                                 Grade                               Release 1.2
===================================  ==================================  ===========
``clk``, mode ``func``               833 ps at SS, 0.63 V, 100 C         943 ps
Uncertainty, setup and hold          30 and 8 ps                         same
On-chip variation                    5%, 10% on the SRAM views           same
``pclk``                             8 ns, asynchronous to ``clk``       same
Mode ``shift``                       200 MHz on both clocks, 16 chains   same
Crossings of ``pclk`` and ``clk``    bounded at 833 ps in both modes     943 ps
===================================  ==================================  ===========

With the other items of section 9 unchanged, the register-to-register
budget is 833 - 30 - 97 - 40 - 15 = 651 ps, which holds 620 ps of logic and
wires under the 5% late derate, against 725 ps at 943 ps. The skew target
stays 40 ps, and registers on port paths must lie within 41.7 ps (5% of the
period) of the mean arrival.

12.2 Port budgets
-----------------

The budgets that the top takes outside the block stay in ns (Giewont-CET
Integration Notes, section 4). The block's share of a port path is the
period less that budget and the 30 ps setup uncertainty, before derates, so
each stream path keeps 110 ps less. The shares are listed in the following
table, for inputs and outputs alike.

============================  =================  ==========  ==========
Interface                     Budget outside     Block at    Block at
                                                 943 ps      833 ps
============================  =================  ==========  ==========
Tones from the FFT            380 ps             533 ps      423 ps
Re-encoded points, decoder    470 ps             443 ps      333 ps
Equalizer                     380 ps             533 ps      423 ps
Core reset, chains 0 to 14    40% of the period  535.8 ps    469.8 ps
APB                           3.6 ns             4,370 ps    4,370 ps
APB reset, chain 15           3.2 ns             4,770 ps    4,770 ps
============================  =================  ==========  ==========

The core reset and scan budgets follow the period (377.2 ps at 943 ps,
333.2 ps at 833 ps), so their share falls by 66 ps.

12.3 Configuration
------------------

The grade is a configuration of its own, built by ``make GRADE=1200`` in
``build/g1200``, and its files are listed in the following table.

======================  ====================================================
Item                    File
======================  ====================================================
Clock file              ``constraints/clock_1200.sdc``, read ahead of the
                        ``func`` and ``shift`` constraints
Settings file           ``flow/settings_1200.tcl``
Design file             ``grade/design.json``, ECO 1's sources at 0.833 ns
Sign-off configuration  ``signoff/giewont_cet_1200.toml``, with the locked
                        limits ``signoff/giewont_cet_1200.limits.toml``
Feed points             ``signoff/power_sources_1200.toml``, written from
                        the grade's placed DEF
Committed views         ``views/giewont_cet_1200/``
======================  ====================================================

12.4 Stages
-----------

The grade runs the block's stages from synthesis to the final database,
the recovery round and threshold swap included. Synthesis targets the
period of the clock file, and the settings file holds release 1.1's values
except the scan order, the site of the SRAM clock buffers, the recovery
round's hold margin and port paths, and the swap's register hold floor
(section 12.5).
Each layout is judged by path class at placement and global route (``make
GRADE=1200 stage-paths``) before it is routed.

The first layout, run P18 (commit 15c68a5), synthesized to 52,701 cells
with 11,426 registers. On the stages' own estimates its datapath missed by
98.7 ps at placement before timing repair, and every path class met at
global route after the tree's repair, the datapath by +16.0 ps. By the
flow's figures the final layout held +21.0 ps of setup at SS and +9.8 ps of
hold at FF, 0.2 ps short of the target, with 12.86% SLVT and 8,633 hold
buffers, more than release 1.1's 8,431. Its sign-off gave setup +24.8 ps at
SS and hold +8.5 ps at FF, the worst hold on ``scan_in[0]`` into a port
register that the recovery round had left alone, and a drop of 2.19% on
VSS at a clock buffer at the top of the channel between the first two
channel banks.

The second layout, run P19 (commit 12b06d4), stitched the chains by
clock-gate group and let the recovery round repair port paths to 12 ps.
The hold buffers fell to 6,071 and hold rose to +13.6 ps, but the drop on
VSS stayed at 2.21%, at the same place: the tree step had put the SRAM
clock buffers of ``chan_bank0``, ``chan_bank1`` and ``tone_buf2`` at one
register there, the one of each leaf nearest to its SRAM's clock pin.

The third layout, run P20 (commit 63afc75), places each SRAM clock buffer
at its own clock pin. The drop on VSS fell to 1.33%, with VDD's worst point
at 1.87% at the grid memory, and every layout check of sign-off passed. Run
P22, the recording run, rebuilt this layout from the same settings with
the same figures. The runs are described in the run records "P18 to P20:
Layouts of the speed grade at 833 ps" and "P22: Recording run of the speed
grade".

12.5 Settings of the grade
--------------------------

The settings file holds the values in the following table, by stage.

==============  ====================  ======================================
Stage           Setting               Value
==============  ====================  ======================================
Synthesis       cells left out        tiny cells, DFFHQx4, scan flops, ICGx2
                                      to ICGx8, every SLVT cell
Layout          cells left out        tiny cells, every RVT cell, DFFHQx4,
                                      SDFL, ICG
Scan stitch     chain order           by clock-gate group within each band
                                      (``clock_gate``; the base: by location)
Placement       density               0.60
Clock tree      buffers               BUFx4 to BUFx12 (LVT), BUFx12 root
Clock tree      skew bound            15 ps
Clock tree      SRAM clock buffers    at the SRAM's clock pin (``clock_pin``;
                                      the base: at the nearest register)
Tree repair     slew, setup, hold     20%, 0 ps, 5 ps
Global route    slew, setup, hold     10%, 0 ps, 5 ps
ECO round       hold margin           5 ps
Recovery round  hold margin           12 ps, port paths included (the
                                      base: 10 ps, port paths kept)
Threshold swap  setup floors          40 ps SLVT to LVT, 100 ps LVT to RVT
Threshold swap  register hold floor   12 ps (the base: 10 ps)
==============  ====================  ======================================

12.6 Targets
------------

The targets of the grade are listed in the following table. Every other
target of this specification applies at the grade's period.

================================  ===============================  =========================================
Figure                            Target                           Measured in run P25
================================  ===============================  =========================================
Setup at SS, ``clk`` 833 ps       no negative slack in any mode,   +21.7 ps (func), +659.0 ps (shift)
                                  slack recorded
Hold at FF                        at least +10 ps on every path,   +13.3 ps in both modes over every path;
                                  port paths included              +31.4 ps at SS
Standard-cell workload power      at most 26.7 mW, hold buffers    24.76 mW (78.47 mW in all)
                                  included
Standard-cell leakage at SS       recorded                         1.062 mW at SS, 100 C (release 1.1:
                                                                   0.642 mW)
Hold buffers                      fewer than 8,431, recorded by    5,859: 2,501 scan link, 428 port, 2,930
                                  class                            functional (release 1.1: 5,474, 386,
                                                                   2,571)
SLVT share                        at most 28%, on the final DEF    13.59% (8,992 of 66,182 standard cells)
Static IR drop                    within 2% per rail               1.87% VDD, 1.46% VSS
Starting utilization              at most 54%, final recorded      52.72% at the floorplan, 54.8% after
                                                                   placement, 56.7% final
Function                          every bench run of ECO 1 passes  11 of 12 runs pass on the RTL, the
                                  on the RTL, the synthesized and  synthesized and the final netlists;
                                  the final netlists; coverage     ``config`` fails; coverage and mutants
                                  and mutants at their targets     not run (open); the symbols run passes
                                                                   on the RTL
================================  ===============================  =========================================

Every figure of the table meets its target but the function's. The grade
is not signed off: the testbench, which stays as released, sizes its
configuration run for the 943 ps clock, and that run fails at 833 ps on the
RTL, the synthesized and the final netlists, so the coverage and mutant
analyses cannot start. These
items stand open in the list of open items of sign-off, and the grade is
signed off without the release bars.

Release 1.0's standard cells drew 23.63 mW at 1.06 GHz, or 22.3 pJ a
cycle. At the same energy a cycle the grade draws 23.63 x 1.2 / 1.06 =
26.75 mW at 1.2 GHz, and the bound is set at 26.7 mW. The SRAMs make the
same accesses a cycle, so the estimates of section 8.4 scale with the
clock: 4, 2 and 1.5 mW times 1.2 / 1.06, rounded up, give 4.53, 2.27 and
1.70 mW, which the drop analysis uses.


13. Re-encoded point count
==========================

ECO 1's configuration and the speed grade count the decoder's points as
sections 2.2 and 4.2 and the Interface Specification, section 3.1, state.
The base, release 1.1, counts them as released, with the three faults that
the following table lists against the changes.

=========================  ===========================================  ==========================================
Unit                       Fault of release 1.1                         Change
=========================  ===========================================  ==========================================
Re-encoded point input     the updates dropped ahead of a group share   a queue of four entries, one for each
                           one discard length and one first-point       group that drops updates, holds the
                           flag, which a later drop overwrites          symbol count, D and first-point flag of
                                                                        that group's packet; a group waits while
                                                                        the queue is full
Pass sequencer, data-bin   a preamble that starts while an abandoned    the restart drops the sample in flight
count                      packet's count runs adds the bin that the
                           old count sampled, so D is one too many
Pass sequencer, first      every data symbol whose number is a          a flag set by the preamble and cleared
data symbol                multiple of 256 is taken as the packet's     when the first update ends marks the
                           first                                        first data symbol
=========================  ===========================================  ==========================================

The queue adds 44 registers. A group drops the updates of one packet, so an
entry serves up to two symbols of one D. A full queue holds back the next
HE-LTF group (section 4.2, rule 6), which only a decoder that owes the
points of four earlier groups meets.

The testbench's ``decoder`` run holds a case for each of the first two
faults: three packets whose tone maps give D of 1,007, 394 and 2, with a
decoder that returns the first packet's points 12,000 cycles after each
output pass and the others' after 6,000, the same with D of 980, and a
packet cut on beat 50 of its preamble followed by two packets of the same
tone map. Its ``symbols`` run sends a packet of 258 data symbols with
correct framing, then one with ``s_reenc_tuser`` also on the first point of
data symbol 256. The ``symbols`` run takes about 2.1 million cycles and runs
as an own check of each configuration (``make ECO=eco1 check-symbols``),
outside sign-off's twelve bench runs.
