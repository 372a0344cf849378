============================================================
P10: Stronger tests on the signed-off layout, whole sign-off
============================================================

Run P10 is ``make signoff RECORD=1`` on commit 88a7bae, from a clean clone
with an empty HOME and a new build folder. Since run P8 (commit eea2501) the
RTL, the constraints, the flow and the sign-off configuration are unchanged;
the testbench, the Interface Specification and the own checks changed, so
that the mutants that survived runs P8 and P9 are caught or their claims are
backed. The changes before the run were these.

* Testbench, commit 7cc0979 (recorded with run P9): directed cases for the
  ECC_INJECT conflict and the ECC_COUNT outcomes, and a holds phase that
  reaches all four channel banks and counts, per bank, the holds that begin
  with an update write due; the run fails if a bank has none.
* Interface Specification, section 7 "Cycle timing", commit f7d30b7: reset
  exit, first beat after reset, turnaround of exactly 11 or 12 cycles by the
  parity of running edges, and update timing behind the output pass. The
  bench checks each rule from the ports; one failing RTL case for each rule
  in tests/cases shows the check fail (``make check-bench-fails``).
* Survivor 97 (the despread index hold): the bench fails if an update runs or
  an output is offered while an HE-LTF group despreads. ``make check-lanes4``
  runs all ten bench runs at four lanes, and its failing case (a group that
  may start beside an update) shows the assertion fire.
* Survivor 98 (pilot queue entry_valid): ``make check-mutant-proof`` proves
  the channel store with that mutant equal to the RTL at its ports from
  reset; its failing case, a mutant that lets an empty entry emit, is found
  not equal (tools/README.rst gives the assumptions).

The chain took 92 minutes, CI running beside it for the first 18, and ended
with exit status 0.

1. Sign-off report
==================

The sign-off printed, among its lines::

    PASS  rebuilt      3 of 3 items passed, 2 s
    PASS  bench        14 of 14 items passed, 174 s
    PASS  coverage     3 of 3 items passed, 300 s
    PASS  slack        36 of 36 items passed, 1217 s
    PASS  rtl          7 of 7 items passed, 1631 s
    PASS  gatesim      20 of 20 items passed, 3474 s
    PASS  mutants      2 of 2 items passed, 4086 s
    PASS  drc          3 of 3 items passed, 4157 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS giewont_cet: 29 passed; not applicable: frozen, antenna,
        levels, faults, record

and, in the mutant check::

    all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent,
        1 set aside)
    control: 90 % (at least 70), 18 of 20 caught
    survivor 97 (control): rtl/chan_store.sv:143: u_chan_bank0.hold stuck
        at 0 as the condition of 'if (!hold) begin'
    survivor 98 (control): rtl/chan_store.sv:394: u_chan_store.entry_valid[1]
        stuck at 1 in 'entry_valid[i] && beat_valid'

``rebuilt`` found the views built in the clean clone equal to the committed
ones, so the layout is the one that runs P8 and P9 signed off. ``record``
wrote the figures to runs/signoff.csv, as ``--record`` asks, and so had
nothing to judge.

2. Figures against run P8
=========================

=========================  ============  ============
Figure                     P8            P10
=========================  ============  ============
Mutants, all / control     96.7 / 85%    100 / 90%
Mutant survivors           21, 97, 98,   97, 98
                           108
Lines / branches covered   98.7 / 98.0%  98.7 / 98.0%
Power at the workload      71.1487 mW    71.1489 mW
=========================  ============  ============

Every other recorded figure equals run P8's: 53,227 cells at synthesis,
10,182 um2 of cells, setup +32.2 ps at SS, hold +8.4 ps at FF and +21.5 ps
at SS, skew 23.7 ps, insertion 299.2 ps at SS, drop 1.66%, 530 mm of wire,
no router violation, no judged DRC marker, and the bench figures (4,095
cycles a symbol pass, turnaround 12, 45,942 workload cycles, 48,122 stall
cycles). The power moved in its fourth decimal; the testbench, whose workload
run gives the activity, changed between the two runs, and the cause was not
traced further. The timing
record of this run equals runs/p8_timing_paths.rst, and is not repeated.

3. Own checks
=============

The own checks and their failing cases then passed on the routed netlist:
scan shift through all 16 chains, scan capture, the four-state reset check,
counter wrap, SLVT share (7.74%), the bump model, all ten bench runs at four
lanes, and the mutant proof (equivalent, exit 0). Each failing case failed
for its stated reason: among them the reset exit, first beat, update timing
and tone acceptance checks on their RTL cases, the group watcher at four
lanes, and the mutant proof on its failing mutant. Both timing models passed
their read-back at 342 ports, and the model without a hold arc failed as it
must.

4. What this run does not show
==============================

* Survivors 97 and 98 still survive sign-off's own mutant analysis. 97 needs
  a hold during a despread, which the ordering rules exclude; the bench
  asserts that it never occurs, at two lanes here and at four in ``make
  check-lanes4``. 98 is proved equal at the channel store's ports only under
  the proof's assumptions: registers that no reset sets are chosen alike
  after reset, and the register relation is given as hints that name
  synthesized registers.
* The cycle rules are checked where the bench can tell from the ports that
  no hold stopped an edge: the exact turnaround for the first data symbol
  after each reset, the update timing only where the points wait at the
  input, and the release of the decoder hold is stated from the RTL and not
  checked to the edge.
* DRC judged 128 of the 640 windows of the die, as in every run.
* Figures that touch the SRAMs rest on their typical-only views and the
  specification's power estimates.
