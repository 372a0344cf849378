==============================
Giewont-CET Design Review
==============================

The plan was reviewed twice by reviewers who had no part in it and were given
only the requirements and the plan, and the plans of the recovery of
release 1.1, of ECO 1 and of the speed grade once each (sections 3 to 5).
They worked concrete cases through it and reported faults with a failing
case each. The plan was fixed as the tables
below say, and the fixes are part of the Channel Tracker and Interface
specifications.

1. First review
===============

The findings of the first review are listed in the following table, serious
ones first. The last column names the testbench run (``+test=NAME``) or flow
run that covers each case. Every named testbench run passed in the whole
sign-off run P13 (commit 7d60212), on the RTL and on the synthesized and
routed netlists, and the flow figures named are those of run P13, the
layout of release 1.1. No row is open.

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
R8    The register budget left out flop overhead and skew.    serious   Budget re-derived (725 ps); synthesis aims at 640 ps.        run P13 sign-off slack, +33.3 ps at SS
R9    Rows in a macro channel with no M9 strap are cut off.   serious   An M9 VDD and VSS pair over every channel with rows.         floorplan check; run P13 drop 1.66% of 2%
R10   FFT and decoder tone orders differed.                   minor     One order, FFT bin order, on all three streams.              every run (the bench decoder uses bin order)
R11   The pilot solve needs four quotients and started late.  minor     Four dividers in parallel, starting at the last pilot.       ``errors`` (pilot in bin 1023), ``pilots``
R12   A registered tready is high in the first reset cycle.   minor     tready falls on the edge that samples ``rst_n`` low.         ``resets``
R13   A hold from ``m_eq_tready`` alone froze updates.        minor     The equalizer hold comes from a beat not taken.              ``decoder`` (tready low while idle)
R14   Zero pilot energy, zero grid energy and the missing     minor     Unity gain and PILOT_ZERO; entry 0 and GRID_ZERO; the        ``errors``
      previous grid had no defined result.                              preamble uses FF_INIT.
R15   166.6 um is off the M4 track grid.                      minor     Macro origins snapped to the 0.048 um grid.                  floorplan check in CI; run P13 routing
R16   The third tone buffer's pins faced a pinless side.      minor     A channel of at least 6 um before the first bank.            floorplan check; run P13 routing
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

3. Review of the recovery plan of release 1.1
=============================================

The plan for the power and area recovery of release 1.1 was reviewed by one
reviewer who had no part in it, given the requirements and the released
project. The five faults found are listed in the following table. The plan
was fixed as the fourth column says, and the last column names the check or
run that covers each. The figures are those of run P13 (commit 7d60212).

====  ======================================================  ===========================================================  ==============================================
No.   Failing case                                            Fix                                                          Covered by
====  ======================================================  ===========================================================  ==============================================
P1    The floorplan check held starting utilization within    The released outline stays. The check holds die and core     floorplan check and its failing cases (a
      one point of 53%, so removing inverters would fail      to the released figures, reports the current starting        netlist above 54%, a wider die), in CI
      CI on the first gain.                                   utilization, and fails only above 54%.
P2    The chip balances its clock to the insertion of the     clk and pclk insertion within 5 ps of release 1.0, and no    ``make check-views-release`` in run P13 (worst
      block's timing models, so a reworked tree could fail    port arc more than 5 ps worse, compared port by port.        change +3.0 ps, insertion 0.1 ps) and its
      hold in all eight instances.                                                                                         four failing cases
P3    Hold repair stopped at 5 ps, so the released +8.4 ps    Hold repaired to 10 ps, with the added buffers counted in    run P13 sign-off hold at FF, +10.3 ps; 2,651
      at FF was luck.                                         every power figure.                                          hold buffers added (runs/p12_recovery_steps.rst)
P4    New enables in the RTL touch the hold and enable logic  Each changed module proved equal to release 1.0 at its       ``make check-rtl-release`` and its failing
      that the bench checks least, and the equivalence job    ports from reset; a change that cannot be proved is not      case; no RTL module changed in release 1.1
      proves the netlist against the new RTL only.            made.
P5    Gains judged at placement leave out the tree, 41% of    Steps judged after the tree with the workload's activity;    runs/p12_recovery_steps.rst (every step on the
      the standard-cell power, while counting new gates.      the threshold swap on the routed layout with sign-off's      routed layout with sign-off's power check)
                                                              power check.
====  ======================================================  ===========================================================  ==============================================

Two fixes were carried out differently from the plan. The hold margin was
raised in a new recovery round on the routed database of release 1.0, not at
the tree repair, because any change at the tree builds a new layout whose
port arcs moved by up to 115 ps (run P12, section 1). And the round leaves
the port paths untouched, since a hold buffer on an input path lengthens
its setup arc: the hold margin there stays that of release 1.0.

4. Review of the ECO 1 plan (release 1.2)
=========================================

The plan of ECO 1, the pilot gain read-back on the routed layout of release
1.1, was reviewed by one reviewer who had no part in it, given the
requirements and the released project. The five faults found are listed in the
following table, with the fix and the check or run that covers each. The
figures are those of run P16, the sign-off of release 1.2, and of the patch
tries of run P15.

====  ======================================================  ===========================================================  ==============================================
No.   Failing case                                            Fix                                                          Covered by
====  ======================================================  ===========================================================  ==============================================
E1    The database after the threshold swap holds fill in     The ECO's first stage removes the fill and saves the         sign-off ``frozen`` of the ECO configuration
      every free site, so the patch must remove cells to      result as the frozen start; the fill returns after           in run P16 (placement, clock tree, ports,
      place its own, and the frozen placement fails on any    routing.                                                     pins, pin order and outline kept)
      start cell removed.
E2    Mapping words 13 and 14 widens the decode between       The decode is treated as a port path: the new decode         ``make check-views-release`` on the ECO's
      ``apb_paddr`` and the transfer registers, and with no   replaces the released OR at the same depth, APB setup arcs   models in run P16, with its failing case at
      cell removable a new level moves the APB setup arcs     into ``pclk`` registers may grow by 25 ps, all other arcs    26 ps; models also compared on the patched
      past 5 ps.                                              by 5 ps.                                                     database before routing
E3    Editing rtl/, tb/ and model/ in place and adding a      RTL, testbench and model changes are patches in eco/,        sign-off ``lock`` on both configurations in
      frozen table to the block's configuration lays the      applied to a copy under build/eco1; the base still signs     CI; ``make signoff`` runs both
      new RTL out from scratch, and the locked testbench      off; the ECO has its own configuration with the locked
      fails the lock.                                         limits, the frozen table and its goals.
E4    A proof against release 1.1 cannot express "no access   One committed proof wrapper for both designs maps words      ``make ECO=eco1 check-rtl-release-eco1`` (Yosys
      to 0x034 or 0x038" through held inputs, and modules     13 and 14 (and their aliases) to word 15, in two blocks      and ABC) proves both blocks, and its two failing
      whose ports differ cannot be compared.                  with free gain inputs; its runs were timed before its        cases outside the new function end in a trace;
                                                              budget was set.                                              the equivalence checker's proof was undecided
                                                                                                                           in run P16 and is a listed miss
E5    A symbol cut by TONE_CUT after some pilots starts a     A flush solve leaves GAIN0 and GAIN1 unchanged, and the      testbench case that reads both registers after
      flush solve, and a register loaded on every solve       proof states the case.                                       a cut symbol (``gains`` run)
      would return a gain that no data symbol used.
====  ======================================================  ===========================================================  ==============================================

5. Review of the speed grade plan (release 1.3)
===============================================

The plan of the speed grade giewont_cet_1200, release 1.2's function laid
out anew at 1.2 GHz in the released outline, was reviewed by one reviewer
who had no part in it, given the requirements, the grade's locked limits
and the released project. The five faults found are listed in the following
table, each checked against the project's files, with the fix made in the
plan and the check or run that covers it.

====  ======================================================  ========  ===========================================================  ==============================================
No.   Failing case                                            Severity  Fix                                                          Covered by
====  ======================================================  ========  ===========================================================  ==============================================
G1    CI took 18.7 to 21.1 minutes with its parts run one     minor     CI is budgeted by part: the configurations' lock, design     two runs of ``.ci/run`` on a clean clone with
      after another. The grade's lock, design and bench                 and bench run side by side, and the grade's synthesis and    an empty HOME, each part's time printed; CI
      (about three minutes) and its synthesis and early                 early sign-off beside the base's flow through placement. No  record "P21: CI budgeted by part"
      sign-off push it past the 20 minutes of the statement             check is dropped.
      of work.
G2    943 ps stands in ``clk_period`` and four crossing       serious   One period per configuration, in a clock file that every     the grade's early sign-off in CI in both
      bounds of both SDC files, both design files, the                  user reads, with the crossing bounds written as that period  modes;
      bench's period, the reset bench and the models' period            in both modes. The grade has a design file of its own. The   ``make GRADE=1200 check-grade-sdc-fails`` (one
      bound. A 943 ps crossing bound fails the grade's                  base's constraints, as sign-off reads them, stay as          943 ps bound left in the shift constraints);
      locked 0.833 ns in both modes, and a bench at 943 ps              released.                                                    the grade's bench log at an 833 ps clock
      gives a workload 13% off the constraints' clock, so
      the power and drop checks fail.
G3    ``make check-slvt`` reads the placed DEF. A grade       serious   The grade's share is judged on its final DEF. The placed     ``make GRADE=1200 check-slvt`` on the final
      placed at 27.4% SLVT that gains 1,500 SLVT cells in               share stays as an early figure.                              DEF, with ``check-slvt-fails`` on a final DEF
      the tree and route repairs ends at 29.3%, above the
      28% limit, and the check still passes.
G4    signoff/power_sources.toml is written from the base's   serious   Each configuration has a feed-point file of its own,         ``git diff --exit-code`` on
      placed DEF and included by both released                          written from its own layout. The released file stays as      signoff/power_sources.toml after
      configurations, and the grid follows the macros. A                committed.                                                   ``make signoff``; the base's drop equal to run
      grade that moves its macros rewrites the feed points                                                                           P13's
      under the drop of the base and ECO 1 (1.66%), by
      whichever chain runs last.
G5    ``make signoff RECORD=1`` passed ``--record`` to every  serious   RECORD names the configurations that record. The job's       the job's record run, run
      configuration, and a recording run writes its figures             record run records the grade alone, while the base and ECO   P22: ``record`` passes for
      without comparing them. A change of the shared scripts            1 compare with runs P13 and P16, and their final DEFs equal  the base and ECO 1, and runs/signoff.csv
      that moved the base's hold from +10.3 to +9.0 ps would            run P17's.                                                   changes only in the grade's rows
      be written into runs/signoff.csv and then found equal
      by the release run.
====  ======================================================  ========  ===========================================================  ==============================================

Three lesser points were folded into the plan. While the grade is open in
the list of open items, ``--release`` cannot pass for it, so if the grade
misses its period the release bars apply to the base and ECO 1 alone. The
chains are stitched before the clock tree, so a stitch by tree leaf needs a
second stitch after the tree. And sign-off reads the locked ``cells``
figure as the planned size, of which its size check allows 1.5 times.

The reviewer's estimates of the timing classes at 833 ps, made by reading,
agreed with the plan: the worst input path at +30.6 ps, the paths to the
SRAMs at +1.9 ps and from the hold registers at +0.2 ps, and the datapath
at -76.7 ps, to be recovered by threshold assignment, as SLVT cells run at
0.81 to 0.85 of LVT delay at SS. The drop came to 1.88 to 1.95% against
2%, 647 um2 remained under the 54% utilization bound, and the crossings'
synchronizers and the SRAMs' minimum period held at 833 ps.
