========================================
P7: Whole sign-off run at the RTL freeze
========================================

Run P7 repeated ``make signoff RECORD=1`` on the freeze commit aa68c60,
whose testbench has the holds phase of commit 749ec37. The layout was not
rebuilt: no input of a layout step had changed since run P6, so the content
signatures left every step in place. The chain took 46 minutes and ended with
exit status 0, and the sign-off printed::

    PASS  gatesim      20 of 20 items passed, 2445 s
    PASS  drc          3 of 3 items passed, 2662 s
    PASS  mutants      2 of 2 items passed, 2715 s
            note: survivor 21 (all): rtl/hold_ctrl.sv:58: bit 0 of a constant inverted ...
            note: survivor 97 (control): rtl/chan_store.sv:143: ...
            note: survivor 98 (control): rtl/chan_store.sv:394: ...
            note: survivor 108 (control): rtl/pass_seq.sv:452: ...
    SIGNOFF PASS giewont_cet: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

Every figure equals run P6's (runs/p6_signoff.rst) except those in the
following table.

==========================  ============  ============
Figure                      P6            P7
==========================  ============  ============
Mutants killed              93.3%         96.7%
Longest bench run (holds)   256,063       433,293 cycles
Gate-level simulation       2,013 s       2,445 s
==========================  ============  ============

Survivor 19 of run P6 (the hold gating of a channel bank's write enable) is
killed. The own checks and their failing cases passed on the routed netlist,
and the views were written again.

Rebuild from a clean clone
==========================

A clean clone of aa68c60 with an empty HOME ran ``.ci/run`` (11.4 minutes,
beside run P7) and then ``make gds``. Its synthesized netlist and its final
DEF, date line aside, are identical to those of run P7's build, with the same
final slack (setup +44.2 ps at SS and hold +5.6 ps at FF in the flow's own
extraction).

More DRC windows
================

The DRC check runs the deck on 128 of the die's 640 windows, drawn by seed.
Three more draws on P7's layout (``--only drc --seed 2``, ``3`` and ``4``)
passed with no judged marker; the draws may overlap, and no draw covered
every window.
