==============================
Giewont-CET Design Review
==============================

The plan was reviewed twice by reviewers who had no part in it and were given
only the requirements and the plan. They worked concrete cases through it and
reported faults with a failing case each. The plan was fixed as the tables
below say, and the fixes are part of the Channel Tracker and Interface
specifications.

1. First review
===============

The findings of the first review are listed in the following table, serious
ones first. The last column names the testbench run (``+test=NAME``) or flow
run that covers each case. Every named testbench run passed in the whole
sign-off run P10 (commit 88a7bae), on the RTL and on the synthesized and
routed netlists, and the flow figures named are those of run P10, whose
layout is that of run P8 (commit eea2501) rebuilt unchanged. No row is
open.

====  ======================================================  ========  ===========================================================  ==============================================
No.   Failing case                                            Severity  Fix                                                          Covered by
====  ======================================================  ========  ===========================================================  ==============================================
R1    The hold stops a macro and its read register on one     serious   During a hold each macro repeats the previous access as a    ``stalls``, ``holds`` (models with X after an
      edge, so the read issued just before is lost.                     read; the new access waits in the input registers.           idle cycle); gate-level runs in sign-off
R2    O in lockstep with U deadlocks when the decoder needs   serious   O and U are separate passes ordered per bin; O on even       ``decoder`` (late, one symbol late,
      more output before it returns points.                             cycles, U on odd; decoder contract; HOLD_LONG status.        look-ahead), ``holds``
R3    A pending U(m-1) delays O(m+1) by a whole pass.         serious   Data symbol m+1 waits before its first tone until U(m-1)     turnaround assertion in every run;
                                                                        has started or been dropped.                                 ``workload`` figure
R4    A short core reset can be missed by the APB side.       serious   Reset-seen level held until echoed; accesses during it       ``resets`` (phase sweep)
                                                                        end with pslverr and no effect.
R5    Configuration changed the previous packet's updates.    serious   Configuration latched when the preamble's despread starts.   ``config``
R6    Points owed at a reset misaligned later updates.        serious   ``s_reenc_tuser`` marks a packet; discard after reset up     ``decoder``, ``resets``
                                                                        to it; REENC_FRAME on a wrong TLAST.
R7    Points below 1024-QAM do not lie on the 1024-QAM grid.  serious   Per-stream modulation, levels of that constellation, six-    ``workload`` (mixed modulations)
                                                                        entry normalisation table.
R8    The register budget left out flop overhead and skew.    serious   Budget re-derived (725 ps); synthesis aims at 640 ps.        run P10 sign-off slack, +32.2 ps at SS
R9    Rows in a macro channel with no M9 strap are cut off.   serious   An M9 VDD and VSS pair over every channel with rows.         floorplan check; run P10 drop 1.66% of 2%
R10   FFT and decoder tone orders differed.                   minor     One order, FFT bin order, on all three streams.              every run (the bench decoder uses bin order)
R11   The pilot solve needs four quotients and started late.  minor     Four dividers in parallel, starting at the last pilot.       ``errors`` (pilot in bin 1023), ``pilots``
R12   A registered tready is high in the first reset cycle.   minor     tready falls on the edge that samples ``rst_n`` low.         ``resets``
R13   A hold from ``m_eq_tready`` alone froze updates.        minor     The equalizer hold comes from a beat not taken.              ``decoder`` (tready low while idle)
R14   Zero pilot energy, zero grid energy and the missing     minor     Unity gain and PILOT_ZERO; entry 0 and GRID_ZERO; the        ``errors``
      previous grid had no defined result.                              preamble uses FF_INIT.
R15   166.6 um is off the M4 track grid.                      minor     Macro origins snapped to the 0.048 um grid.                  floorplan check in CI; run P10 routing
R16   The third tone buffer's pins faced a pinless side.      minor     A channel of at least 6 um before the first bank.            floorplan check; run P10 routing
====  ======================================================  ========  ===========================================================  ==============================================

2. Second review
================

The cases of the second review are listed in the following table. Each was
worked against the plan as it stood.

====  ======================================================  ========  ==========================================================  ==============================================
No.   Failing case                                            Severity  Fix                                                         Covered by
====  ======================================================  ========  ==========================================================  ==============================================
S1    After a core reset the decoder's first point of the     serious   Interface rule: a core reset also resets the decoder's      ``resets`` (reset between a packet's first
      old packet carries tuser, so the old packet's points              output side, or the decoder drops every point it owes.      output and its first returned point)
      are taken as the new packet's.
S2    An update returned early before a midamble waits for    serious   U(d) starts only after O(d+1) has started and its first     ``decoder`` (early return before a midamble)
      O(d+1), which waits for the midamble, which waits for             point is present; until then it is dropped by rule 6.
      the update: deadlock.
S3    Discarding up to the next tuser after a dropped         serious   After a dropped update only its D points are discarded;     ``decoder`` (dropped update, next update runs)
      update hangs the packet.                                          the tuser search is for resets alone.
S4    The hold lets the macro read the next address, so the   serious   The wrapper re-reads the previous edge's address during a   ``stalls``, ``holds``
      word waiting for the held read register is lost.                  hold; the pending access waits in the input registers.
S5    A write ended with pslverr after a one-cycle core       serious   The core serves no request while reset-seen is set, and     ``resets`` (phase sweep)
      reset can still land.                                             afterwards only after seeing the request low.
====  ======================================================  ========  ==========================================================  ==============================================
