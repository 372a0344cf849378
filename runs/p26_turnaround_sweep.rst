==============================================
P26: Turnaround with pilots in adjacent bins
==============================================

Run P26 ran ``make sweep-turnaround SWEEP_JOBS=7`` and ``make ECO=eco1
sweep-turnaround SWEEP_JOBS=7`` side by side from a clean clone of commit
3f0d4bf, on the base's RTL and on the sources of ECO 1's configuration,
which the speed grade shares. Each sweep sends 195,109 packets at two and
at four lanes, about 45 minutes for both lane counts, and both exited 0.
For every data symbol with no output pending at its last tone and no edge
stopped from then on it reports the turnaround, counted as Interface
Specification, section 7.2, counts it, and for every data symbol the
``s_tone_tready`` drops charged to the pilot scan. The base and ECO 1's
configuration gave the same figures, line for line.

1. Result
=========

The summary of ECO 1's configuration at two lanes follows. "solve" is the
largest number of edges from edge T to the first edge at which the pilot
solve's start is seen.

::

    set       symbols  longest  solve  turnaround count (longest five)
    end        131070       36      9  32:8458 33:8864 34:4127 35:2103 36:1187
    run            99       36      9  30:8 32:26 33:22 35:17 36:20
    spread       6206       36      9  32:125 33:144 34:16 35:44 36:26
    tail        30000       36      9  32:6323 33:6870 34:2087 35:1249 36:468
    overlap     47975       37     11  33:9504 34:7872 35:12731 36:7302 37:345
    group        9536       12     -1  11:4840 12:4696
    longest with update accesses near the last tone: 37 (7867 symbols)
    pilot-read drops: longest 32 (spread_adjacent1011_21), most in a symbol 55
    with the highest pilot below bin 992: longest 5, most in a symbol 25

The sets and the largest turnaround at each number of lanes are given in
the following table.

========  ==============================================================  ========  ========
Set       Packets                                                         2 lanes   4 lanes
========  ==============================================================  ========  ========
end       every pilot set in bins 1008 to 1023, tone stream at full       36        36
          rate, both parities of edge T
run       runs of 1 to 16 pilots ending in bin 1023, standard positions   36        36
spread    maps over the whole symbol, three decoder timings and gaps      36        37
tail      random dense maps in the last 20 to 32 bins, gaps before the    36        36
          last 80 beats
overlap   last 40 beats held until the earlier output pass has 0 to 60    37        37
          beats left, late decoder points
group     groups of adjacent pilots inside the symbol, late decoder       12        12
          points
========  ==============================================================  ========  ========

The standard positions gave 11, a lone pilot in bin 1023 gave 29, and the
map of sixteen pilots in bins 0, 1, 2 and 1011 to 1023 gave 36 (run_split).
Every 37 came with update accesses near the last tone. The drops charged
to the pilot scan were the following.

=============================================  ========  ========
Drop                                           2 lanes   4 lanes
=============================================  ========  ========
longest, highest pilot below bin 992           5         6
longest, any map                               32        32
most cycles in one symbol                      55        51
=============================================  ========  ========

Two earlier sweeps did not reach a result. The first, of commit fadcff6,
counted one edge more than section 7.2 (12 for the standard positions) and
found the 6-cycle drop at four lanes on one map of the spread set with late
decoder points, so the group set was added. The second was stopped when
the count was corrected in 3f0d4bf.

2. Cause
========

The pilot queue holds two entries. The scan fetches a pilot's channel word
only when an entry is free, the read is granted an edge later when its bank
is free, and the word is accumulated with the pilot's two tones four and
five edges after the grant. An entry is thus free again seven edges after
its fetch, and adjacent pilots pass at seven edges for two pilots against
four for their tones, so the scan falls behind and the tone stream waits.
A trace of map end_fffe_1 (bins 1009 to 1023) at two lanes, taken with a
copy of the sweep testbench that printed the scan and the queue every
cycle, gives the following edges, counted from edge T.

==========================================  =====
Event                                       Edge
==========================================  =====
fetch of bin 1021                           T - 5
fetch of bin 1022                           T - 3
beat 2047 taken at the port                 T
fetch of bin 1023, after 1021 is consumed   T + 2
read of bin 1023 granted                    T + 3
tones of bin 1023 accumulated               T + 7, T + 8
pilot solve's start seen                    T + 9
first output beat seen                      T + 35
==========================================  =====

A lone pilot in bin 1023 has its word long before T, and the solve's start
is seen at T + 3.

3. Bound
========

For a run of pilots ending in bin 1023 the lag can be bounded from the RTL.
Let F(k) be the edge that fetches bin k, and w(k) the edges that the read of
bin k waits for its bank.

* Edge T takes beat 2047 only when at most one beat waits in the input
  skid, so beat 2045 has left it. That needs the scan past bin 1022 and two
  edges, and the scan past bin 1021 and four, so T >= F(1022) + 3 and
  T >= F(1021) + 5.
* Bin 1023 is fetched once the entry of bin 1021 is consumed, six edges
  after that read's grant, so F(1023) <= max(F(1022) + 1, F(1021) + 7 +
  w(1021)).
* The solve's start is seen seven edges after F(1023), plus w(1023).

Hence the solve's start is seen at most 9 + w(1021) + w(1023) edges after
T. A read that waits behind the earlier pilot's read delays that pilot's
entry too, and with it edge T, so it adds nothing. Gaps in the tone stream
and holds before T only move T later against the fetches. The first beat
is seen 26 or 27 edges after the solve's start, as the output pass waits
for an edge of its parity (specification, section 4.2, rule 2).

In a data symbol the output pass reads the banks on even edges, the update
pass reads and writes them on odd edges, and the despread does not run. In
a copy of the sweep testbench that printed it, an output pass's last bank
read lay 8 edges (two lanes) or 7 edges (four lanes) before its last beat.
With no output pending at T the earlier pass's reads thus end by T - 8,
while the read of bin 1021 is asked for at T - 4 at the latest, and a read
asked for earlier has that much more slack. Only the update pass can then
make a read wait, for one odd edge, so each w is at most 1 and the solve's
start is seen at most 11 edges after T. With both waits the two reads fall
on odd edges, which fixes the parity of the solve's start. The sweep saw
the start 11 edges after T in 328 symbols at two lanes, each with a
turnaround of 37, and 10 edges after T in 113 symbols at two lanes (36 or
37) and 182 at four (37 in 178).

4. Not checked
==============

The bound above covers runs ending in bin 1023; other maps rest on the
sweep, which covers every pilot set of the last 16 bins at full rate and
random maps and traffic beyond that. The output pass's read-to-beat
distance was read from a short run, not from the RTL. The drop figures have
no bound beyond the sweep. No formal proof was made. The sweep ran at the
base period with the equalizer always ready, and on the RTL only.
