========================================
P1: First synthesis and placement
========================================

The first full synthesis of the RTL at ``LANES`` = 4 was placed on the derived
floorplan with the ``func`` constraints, scan flops swapped in and sixteen
chains stitched. The run used the RTL and flow of commit b0a6d70 with
uncommitted control units that were being brought up at the time.

1. Size
=======

The synthesis gave the figures in the following table.

=================================  ==========
Figure                             Value
=================================  ==========
Cells                              77,399
Registers                          13,710
Standard-cell area A               11,339 um2
Macro area                         22,890 um2
Core (derived, 53%, 1.6:1)         321.4 x 200.9 um
Utilization after placement        55.1%
SLVT share                         6.1%
=================================  ==========

The count is 49% above the planned 52,000. About 16,000 cells are inverters
behind the QN-only flops, since synthesis keeps every register's polarity for
equivalence, and about 10,500 are enable multiplexers for the global hold. The
lanes came out at about 6,900 cells each against 5,000 planned, and the pilot
solve at about 11,600 against 5,000, because its multiply-accumulate takes a
pilot every cycle.

2. Timing
=========

Placed timing at SS with ideal clocks gave WNS -97.4 ps and TNS -6.05 ns over
219 endpoints: 141 in the lanes, 24 in the pilot solve, 14 in the Doppler
estimator and 10 in the tone input. The worst endpoints were:

.. code-block:: text

   lanes[1].u_lane.channel_level_i[22]/D   -97.38 (VIOLATED)
   lanes[0].u_lane.channel_level_i[22]/D   -90.71 (VIOLATED)
   u_tone_in.scan_pos[1]/D                 -79.19 (VIOLATED)
   lanes[1].u_lane.channel_level_q[22]/D   -77.67 (VIOLATED)

The paths are chains of full adders with little wire delay. The lane's first
product takes the channel word straight from the bank read register and the
level from the re-encoded input, so the multiply has no register at its
input.

3. Decisions
============

* The lane, the correction, the Doppler squarer and the pilot solve products
  get one more pipeline stage, and the tone input's position logic is
  restructured (next round).
* Clock-gate inference for the hold enables and the QN inverters are being
  tried in synthesis alone, since together they account for a third of the
  cells.
* ``LANES`` stays at 4 for now. At 2 the count would be about 63,000, nearer
  52,000, but the two-lane pass (two cycles a tone-antenna) is not built. The
  decision stays open in signoff/pending.
