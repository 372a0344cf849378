=====================================================
P18 to P20: Layouts of the speed grade at 833 ps
=====================================================

Runs P18 to P20 built the speed grade giewont_cet_1200 (specification,
section 12) from the patched RTL of ECO 1 to GDS in build/g1200
(``make GRADE=1200 gds``, 4 threads, 8 for the router) and signed each layout
off with the grade's configuration (``make GRADE=1200 grade-chain``). The
macros keep the released places, so the feed points equal the base's. The
testbench stays as released, and its configuration run fails at 833 ps in
every run (see section 3).

1. Attempts
===========

Run P18 (commit 15c68a5) stitched the scan chains by location, as the base
does. Its sign-off read setup +24.8 ps at SS and hold +8.5 ps at FF, the
worst hold on scan_in[0] into a port register of the re-encoded input, a
port path that the recovery round had left alone, and the drop on VSS at
2.19% (15.3 mV at a clock buffer at (114.8, 189.5) um).

Run P19 (commit 12b06d4) stitched the chains by clock-gate group and let
the recovery round repair port paths to 12 ps. The hold buffers fell from
8,633 to 6,071 and hold rose to +13.6 ps, but the drop on VSS stayed at
2.21%, at the same place::

    FAIL  ir           1 of 2 items passed, 1198 s
            fail drop/VSS: 2.2114 % (at most 2), 15.5 mV at clkbuf_sram6181 (115.209, 189.54)

The spot is the top of the 14 um channel between chan_bank0 and chan_bank1.
The tree step placed each SRAM clock buffer at the register of its leaf
nearest to the SRAM's clock pin, and the buffers of chan_bank0, chan_bank1
and tone_buf2 all found one register there, with the leaf buffer beside
them. tone_buf2's buffer stood 44.5 um from its own pin. In release 1.1 the
same buffers stood at (115, 148), (122, 146) and (26, 182) um.

Run P20 (commit 63afc75) places each SRAM clock buffer at its own clock pin
(``sram_buffer_site clock_pin`` in the grade's settings). The base keeps
``nearest_sink``, and its final DEF is byte-equal to the one built before
the change. The drop on VSS fell to 1.33%, and VDD's worst point is now at
the grid memory::

    PASS  ir           2 of 2 items passed, 1726 s
    drop/VDD 1.8736 % (at most 2), 13.1 mV at u_grid_mem.u_ram (292.241, 140.496)
    drop/VSS 1.3281 % (at most 2), 9.3 mV at u_tone_store.read_word[95]$_DFFE_PP_ (76.113, 52.92)

2. Figures
==========

The table gives sign-off's figures of each layout. Leakage is at sign-off's
power corner.

=========================  ===========  ===========  ===========
Figure                     P18          P19          P20
=========================  ===========  ===========  ===========
Setup at SS                +24.8 ps     +17.5 ps     +15.1 ps
Hold at FF                 +8.5 ps      +13.6 ps     +13.2 ps
Standard-cell power        n/r          24.89 mW     24.93 mW
Leakage                    n/r          1.201 mW     1.208 mW
Drop VDD / VSS             1.87/2.19%   n/r / 2.21%  1.87/1.33%
Placed cells               68,816       65,760       65,427
Utilization                n/r          56.6%        56.6%
Synthesized cells          52,701       52,693       52,693
=========================  ===========  ===========  ===========

n/r: not read from that run's report. P18's synthesized count is the
synthesis log's; P19's and P20's are sign-off's count of the same netlist. The base synthesizes to 53,227 cells
and ECO 1 to 52,659.

3. What failed or went unchecked
================================

- In all three runs the configuration run of the testbench fails at 833 ps
  on the RTL, the synthesized and the final netlists (its sweep and its
  watchdog are sized for 943 ps), so coverage and the mutant analysis stop
  before they start. These stand in signoff/pending with their reasons.
- The record check has no row of the grade until a recording run writes one.
- Sign-off of run P20 ended in SIGNOFF FAIL on those items, so the chain
  stopped before the grade's own checks on the routed netlist (scan shift and
  capture, reset, SLVT share on the final DEF, floorplan, model read-back and
  timing record). They have not run on this layout.
- Run P20's sign-off ran without the reference copy of the locked files
  beside the clone, so its lock check was not applicable there. Run P19's passed.
