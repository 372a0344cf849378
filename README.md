# Giewont-CET

Giewont-CET is the midamble and pilot channel tracker of a Wi-Fi 6 access-point
receiver. One instance serves one antenna pair over one 80 MHz segment: it
despreads the HE-LTF symbols of the preamble and of every midamble into four
channel banks, corrects each data symbol's common phase and gain from its 16
pilots, refines the channel of every data tone from the points that the LDPC
decoder re-encodes, and sends every tone with its channel to the MIMO
equalizer. It is hardened flat on ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V,
100 C) with eight SRAM macros, and a speed grade, giewont_cet_1200, lays the
same function out at 1.2 GHz (833 ps at SS) in the same outline and pins.

![Layout of giewont_cet: tone buffers on the west edge, channel banks along the north edge, grid memory on the east edge, logic in the southern half](doc/layout.png)

The picture is made by `make picture PICTURE_DEF=build/eco1/6_final.def` from the final DEF of ECO 1's configuration in run P25 (rows, macros and the M8/M9 straps; signal wires hidden).

**Status: the re-encoded point count is mended in ECO 1's configuration and
the speed grade (specification, section 13), and both are laid out anew. In
run P25, `make signoff RECORD="giewont_cet_eco1 giewont_cet_1200"` from a
clean clone of commit 1d50262 with an empty HOME, ECO 1's configuration ended
in SIGNOFF PASS (30 checks), the grade in SIGNOFF OPEN (25 passed; `bench`,
`gatesim`, `coverage` and `mutants` open on the testbench's configuration run
at 833 ps, as in release 1.3) and the base in SIGNOFF PASS (30 checks, its
`record` check comparing with run P13), and every own check passed; ECO 1's
chain ran in a second make in the same clone after commit 16d1587, which
changed ECO 1's settings (run record "P25: Recording run of the point-count
mend"). The base, release 1.1, is unchanged and keeps the three faults of
section 13 (Known weaknesses). Run P26, the turnaround sweep of commit
3f0d4bf, found turnarounds of up to 37 cycles, over the requirements' 34,
with programmed pilots in adjacent bins at the end of a symbol; the standard
positions give 11 and 12.** Each table below names the run that its
figures come from.

ECO 1's configuration, signoff/giewont_cet_eco1.toml, carries the pilot
gain read-back registers GAIN0 and GAIN1 (Interface Specification, section
4.2) and the point-count mend, laid out anew at 943 ps in the outline and
pins of release 1.1, which its frozen table holds to the base's final
layout. Release 1.2 made the read-back as a netlist patch on the routed
layout of release 1.1; those scripts stay in the tree outside the build
and CI, and `make ECO=eco1` at commit 50f2740 runs them. The speed grade,
signoff/giewont_cet_1200.toml, lays the same function out at 833 ps. `make
signoff` runs the three configurations side by side, their sign-off runs
one after the other. Timing, power and drop that touch the SRAMs rest on
their typical-only views and the specification's power estimates, so they
are estimates. signoff/pending holds the open items: one own check of ECO
1 and the grade's configuration run with what follows from it. The
releases and their sign-off runs are named under "Release" below; what is
known to be weak is listed at the end.

## RTL freeze

The RTL was frozen at commit aa68c60, whose message declares the freeze, and
the outline with it. One RTL change followed, in commit f317e6f, with the
review of run P7 as its reason: in-range writes of the pass sequencer's gain
table, and the two ECC register behaviours of the Interface Specification,
section 4.2. The outline is set in the floorplan at the freeze figures and is
a goal of the locked limits. Release 1.1 changed no RTL and no netlist of
synthesis, only the layout after routing. Release 1.2 changes the RTL only
through eco/rtl.patch, and the point-count mend through
eco/point_count_rtl.patch, applied in that order to a copy under build/eco1;
rtl/ stays that of release 1.1. The size at the freeze, after that
change and in release 1.1 is listed in the following table.

| Figure | Freeze (run P7) | Release 1.0 (run P8) | Release 1.1 (run P13) |
|---|---|---|---|
| `LANES` | 2 | 2 | 2 |
| Cells at synthesis | 53,787 (11,431 registers) | 53,227 (11,426 registers) | 53,227 (11,426 registers) |
| Final cells, taps and fill excluded | 64,486 | 63,461 | 66,112 (8,431 hold buffers) |
| Standard-cell area, final | 10,338 um2 | 10,182 um2 (macros 22,889 um2) | 10,182 um2 |
| Die / core | 311.04 x 196.02 um / 306.72 x 191.70 um | same, set in the floorplan | same |
| Utilization | 53.0% at the floorplan, 56.8% final | 52.9% at the floorplan, 56.5% final | same |

## Targets and measured results

The targets of the statement of work are listed against the measured
figures. "Bench" figures come from the testbench runs that sign-off makes;
P-runs are recorded in runs/. Unless a row says otherwise, the figure comes
from run P13 (commit 7d60212), the sign-off of release 1.1.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 943 ps, setup uncertainty 30 ps, 5% OCV | setup slack +33.3 ps | sign-off slack | met |
| Hold at SS and FF | uncertainty 8 ps | hold slack +10.3 ps (FF), +28.1 ps (SS) | sign-off slack | met |
| Modes | func and scan shift at 200 MHz | both timed at SS, TT and FF; shift setup +782 ps | sign-off slack | met |
| Clock skew and insertion | 40 ps; port registers within 5% of the period | skew 23.7 ps, port registers 6.3 ps from the mean, insertion 298 ps (SS) | sign-off clocks | met |
| Throughput | output pass at most 2,068 cycles at four lanes | 4,095 cycles at two lanes (2,047.5 scaled to four lanes) | bench workload | met |
| Turnaround | at most 34 cycles | 12 (standard pilots), 29 (pilot in bin 1023); 37 with programmed pilots in adjacent bins at the end of a symbol (run P26) | bench workload, errors; turnaround sweep | met for the standard pilot positions |
| Stall run | at most 50,000 cycles, bit-identical | 48,122 and 48,563 cycles, bit-identical | bench stalls | met |
| Size | about 52,000 cells, `LANES` 2 to 4 | 53,227 cells at synthesis, `LANES` = 2 (68,622 at `LANES` = 4, run P12) | sign-off size | met |
| Outline | 1.6:1, 53% starting utilization | die 311.04 x 196.02 um (60,970 um2), 52.9% at the floorplan, 56.5% final | sign-off goals, floorplan check | met |
| Pins | streams south in the neighbours' order, APB north, clocks, reset and scan west | as required | floorplan check in CI | met |
| Layers | signals M1 to M7, power M8 and M9 | as required, no router violation | sign-off routing | met |
| DRC | no class of error beyond a stock block's | 0 judged markers (deck on 128 of 640 windows) | sign-off drc | met |
| LVS | clean | clean (metal and vias traced to the cells' pins; SRAMs as LEF black boxes) | sign-off lvs | met |
| Static IR drop | within 2% per rail | 1.66% VDD, 1.06% VSS at the bump feed points | sign-off ir | met |
| SLVT share | at most 28% of cells | 7.7% placed (`make check-slvt`), 4.9% final, where 29,369 cells are RVT | `make check-slvt` | met |
| Scan | 16 chains, full scan | 16 chains (15 of 756 or 757 flops on `clk`, 80 on `pclk`); shift and capture simulations pass on the routed netlist | `make checks-final` | met |
| Equivalence | netlist equal to the RTL | placed netlist proved equal to the RTL with unknowns free; routed netlist proved equal to the synthesized one; 1,119 of 35,960 points of the direct comparison rest on 20,000 random cycles | `make equiv`, sign-off equiv and rtl | met |
| Gate-level simulation | every run on the synthesized and final netlists | 20 of 20 | sign-off gatesim | met |
| Coverage | 90% of lines and branches | 98.7% lines, 98.0% branches | sign-off coverage | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30 (100%), 18 of 20 in control logic (90%); survivors 97 and 98, see Known weaknesses | sign-off mutants | met |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC | LEF and Liberty committed and equal to each build; models within 8 ps (optimistic) and 30 ps (pessimistic) of the routed block at 342 ports; port arcs within 3.0 ps of release 1.0 | sign-off rebuilt, `make check-models`, `make check-views-release` | met |
| Power at the workload | (reported) | 68.7 mW, 47.5 mW of it in the SRAMs (Liberty plus the specification's estimates) | sign-off power | estimate |

## Release 1.1: power and area recovery

The block is placed eight times in the chip, so release 1.1 keeps the
outline, pins, abstract and interface timing of release 1.0 and changes the
layout only after routing. The power of run P8 was split by unit and clock
gate (run P11, runs/p11_power_breakdown.rst): 9.70 of the 23.63 mW in the
standard cells went into the clock tree, 4.92 mW of it into the buffers that
the tree builder put behind the clock gates, one BUFx12 for each group of
six or seven registers. Every recovery step was tried on a layout of its own
and judged with sign-off's power check on the routed layout
(runs/p12_recovery_steps.rst). A new tree, or any change at the tree repair,
lays the block out again and moves the port arcs of the timing models by up
to 115 ps, so the kept steps work on the routed database of release 1.0:

- a recovery round (stage 5_5) sizes each lone buffer behind a gate, and
  each leaf of the shared tree that drives gates alone, to the smallest
  size that keeps its registers' clock arrival at SS and FF (within 3 ps
  and 2 ps); groups with a register on a port path keep their buffer;
- the same round repairs hold to 10 ps and setup back to the released worst
  slack, with the cells and nets of the port paths left untouched;
- a threshold swap (stage 5_6) moves cells and registers one threshold up,
  SLVT to LVT and LVT to RVT, where their paths and their drivers' keep
  40 ps and 100 ps of setup slack, off the clock tree and the port paths.

Register polarity and finer clock enables in the RTL were not changed, and
no RTL module differs from release 1.0 (Known weaknesses). The targets of
the recovery are listed against run P13 in the following table. Power is
sign-off's figure at the workload, less the SRAMs' Liberty power and the
specification's SRAM estimates, as in run P8.

| Target | Release 1.0 (run P8) | Required | Release 1.1 (run P13) | State |
|---|---|---|---|---|
| Standard-cell workload power | 23.63 mW | at most 21.3 mW, hold buffers included | 21.19 mW (68.71 mW in all) | met |
| Standard-cell leakage at SS, 100 C | 1.076 mW | lower than release 1.0 | 0.642 mW (0.09 mW at TT, against 0.15) | met |
| Setup at SS / hold at FF | +32.2 / +8.4 ps | no thinner; hold repaired to 10 ps | +33.3 / +10.3 ps | met |
| clk and pclk insertion in the SS and FF models | release 1.0 views | within 5 ps | within 0.1 ps at both corners | met |
| Port setup and hold arcs, SS and FF models | release 1.0 views | none more than 5 ps worse | worst +3.0 ps (an equalizer output's delay at SS) | met |
| Outline, pin positions, LEF footprint | release 1.0 | unchanged, views rebuilt and committed | unchanged; the abstract adds the RVT implant layers to its obstructions | met |
| Every other sign-off target | met | met | met (table above) | met |

## Release 1.2: ECO 1, pilot gain read-back

The receiver's firmware reads the gain of the latest data symbol's pilot
solve for each antenna, to track residual frequency offset and phase noise.
ECO 1 adds GAIN0 (0x034) and GAIN1 (0x038) to the register map of release
1.1 without a new register: the read path takes the solver's own gain
register, which now loads unity in the core reset and keeps its value
through a flush solve (specification, section 11). The frozen design's RTL,
testbench, model, constraints and stage scripts stay as they are, so `make`
still rebuilds release 1.1, and ECO 1 is kept as follows.

- eco/rtl.patch and eco/tb.patch change a copy of the RTL and testbench
  under build/eco1/src, which eco/design.json names. The locked model needs
  no change.
- `make ECO=eco1 check-rtl-release-eco1` proves the RTL with eco/rtl.patch
  alone equal to release 1.1 with words 13 and 14 sent to word 15, through
  one wrapper for both designs; Yosys and ABC prove it, standing in for the
  equivalence checker, which left it undecided.
- Release 1.2 added 172 cells to the routed database of release 1.1 by a
  netlist patch (scripts/eco1_patch.py, flow/eco1_*.tcl,
  tools/eco_stage.tcl), which `make ECO=eco1` at commit 50f2740 runs. ECO
  1's configuration is now laid out anew with the point-count mend (below),
  and those scripts stay in the tree outside the build and CI.

The patch of release 1.2 was made in nine tries (run P15, runs/p15_eco1_tries.rst), judged
by the comparison of the timing models with release 1.0. The targets of the
job are listed against run P13 in the following table.

| Target | Release 1.1 (run P13) | Required | Release 1.2 (runs P16 and P17) | State |
|---|---|---|---|---|
| Function | no read-back | GAIN0 and GAIN1 as the Interface Specification, section 4.2, says | bench runs gains and gains_cut pass on the RTL, the synthesized and the final netlist | met |
| Base cells | | none moved or removed; tree, chains, ports, pins unchanged | sign-off frozen: placement, clock tree, ports, pins, pin order and outline kept; 172 cells added, none removed, resized or moved | met |
| Setup at SS / hold at FF | +33.3 / +10.3 ps | no thinner than +33.3 / +10.0 ps | +33.3 / +10.1 ps | met |
| Clock insertion and port arcs, SS and FF models | within 0.1 / 3.0 ps of release 1.0 | within 5 ps; APB setup arcs into `pclk` registers within 25 ps | worst +4.4 ps (an equalizer output's delay at SS); APB setup arcs +1.9 ps; insertion +0.1 ps (`clk`) and +2.1 ps (`pclk`); also before routing, on placement estimates, within 3.5 ps | met |
| Outline, pin positions, LEF footprint | release 1.0 | unchanged | abstract equal to release 1.1's | met |
| Standard-cell workload power | 21.19 mW | at most 21.3 mW | 21.19 mW (68.72 mW in all) | met |
| Standard-cell leakage at SS, 100 C | 0.642 mW | at most 0.655 mW | 0.643 mW | met |
| Cells added, nets rerouted | | recorded, with the synthesis of the patched RTL | 172 cells (no register), none removed, resized or moved; 345 nets routed by the route stage (98 anew), 886 changed by sign-off's count; the released OR of the decode stays without a load; the patched RTL synthesizes to 52,659 cells (sign-off size) | recorded |
| Every other sign-off target | met | met | met in run P17, the release run (in run P16 `routing` passed in a second run); the proof against release 1.1, undecided by the equivalence checker in run P16, proved by Yosys and ABC standing in, in run P17 (Implementation tools, section 3) | met |

## Hand-off views

`make views` writes the GDS, LEF abstract, netlist, SPEF and timing models
at SS and FF (one corner a session, from constraints without a port driver)
and the SDC into `build/flow/handoff/`. The LEF abstract and the two timing
models are also committed in views/, as generated files that `make
views-commit` copies; sign-off's `rebuilt` check holds them equal to the
views of its own build, and `make check-models` times each model in a top
against the routed block. A chip on the base is timed on the models of
release 1.0, kept unchanged in views/release_1.0/. `make
check-views-release` fails if a new model's ports or arcs differ from
theirs, if a setup or hold time grows, a clock insertion moves, an SS
output delay grows or an FF output delay shrinks by more than 5 ps, or if a
clock's minimum period exceeds its period. ECO 1's configuration and the
grade are laid out anew and timed on their own models, in views/eco1/ and
views/giewont_cet_1200/, whose arcs `make ECO=eco1 views-report` and `make
GRADE=1200 views-report` report against release 1.0 without judging them.
doc/integration.rst describes the block for chip integration.

## Release 1.3: speed grade giewont_cet_1200

This section gives the grade as release 1.3 made it, with the figures of
run P22. The grade now carries the point-count mend and was laid out again
in run P25 (next section).

The speed grade lays out the function of release 1.2 anew at a core clock of
1.2 GHz (833 ps at SS, 0.63 V, 100 C) in the released outline and pins
(specification, section 12). `make GRADE=1200 gds` builds it in
build/g1200 from the patched sources of ECO 1, with its own clock file
(constraints/clock_1200.sdc), settings file (flow/settings_1200.tcl), design
file (grade/design.json), feed points (signoff/power_sources_1200.toml) and
views (views/giewont_cet_1200/); `make GRADE=1200 grade-chain` signs it off
with signoff/giewont_cet_1200.toml and runs its own checks. The base and
ECO 1 build as before: in run P22 their final DEFs were byte-equal to
those built on the same machine from commit 787587d, the commit of run
P17, and both `record` checks passed against runs P13 and P16.

The grade was laid out three times (runs P18 to P20, run record "P18 to
P20: Layouts of the speed grade at 833 ps"): the first stitched the scan
chains by location and left hold at +8.5 ps on a port path; the second
stitched them by clock-gate group, which cut the hold buffers from 8,633 to
6,071, and repaired port paths to 12 ps, but its VSS drop was 2.21% where
three SRAM clock buffers met on one register; the third puts each SRAM
clock buffer at its own clock pin. Run P22 rebuilt the third from commit
3a19082 with the same figures. Its targets are listed in the following
table.

| Target | Release 1.1 / 1.2 | Required | Grade (run P22) | State |
|---|---|---|---|---|
| Setup at SS, `clk` 833 ps | +33.3 ps at 943 ps | no negative slack in any mode | +15.1 ps (func, a `u_doppler` datapath), +667 ps (shift) | met |
| Hold at FF | +10.1 ps | at least +10 ps on every path, port paths included | +13.2 ps (both modes; +33.5 ps at SS) | met |
| Function | release 1.2 | every bench run of ECO 1 on the RTL, synthesized and final netlists; coverage and mutants at their targets | 11 of 12 runs pass on all three; `config` fails at 833 ps (the testbench sizes it for 943 ps); coverage and mutants do not start | open |
| Outline, pins, pin order, LEF footprint | release 1.0 | unchanged | LEF abstract equal to release 1.1's; floorplan check passes | met |
| Standard-cell workload power | 21.19 mW at 1.06 GHz | at most 26.7 mW | 24.93 mW (78.63 mW in all) | met |
| Standard-cell leakage at SS, 100 C | 0.642 mW | recorded | 1.083 mW | recorded |
| Hold buffers | 8,431 (5,474 scan link, 386 port, 2,571 functional) | fewer, recorded by class | 6,102 (2,505 scan link, 389 port, 3,208 functional) | met |
| SLVT share | 4.9% final | at most 28%, on the final DEF | 15.06% final (`make GRADE=1200 check-slvt`) | met |
| Static IR drop | 1.66% VDD | within 2% per rail | 1.87% VDD, 1.33% VSS | met |
| Starting utilization | 52.9% | at most 54%, final recorded | 52.85% at the floorplan, 56.56% final | met |
| Synthesis | 53,227 (base), 52,659 (ECO 1) | recorded, under the locked ceiling | 52,693 cells, 11,426 registers | recorded |
| Timing models | release 1.0 | built, committed, read back | committed in views/giewont_cet_1200/; read back at 342 ports within 8 ps (optimistic) and 30 ps (pessimistic); `clk` minimum period 821.7 ps at SS | met |

![Layout of giewont_cet_1200: the released macro places and straps, with the grade's own cells](doc/layout_1200.png)

The picture is made by `make picture PICTURE_DEF=build/g1200/6_final.def
PICTURE_PNG=doc/layout_1200.png` from the grade's final DEF of run P22.

The grade's clock tree and port paths are new, so its port arcs differ from
release 1.0's by up to 121 ps at SS, and a chip on the grade is timed with
its own models (Giewont-CET Integration Notes, section 12). The grade is
signed off without the release bars, which admit no open item (`make
signoff RELEASE=1` names it in RELEASE_OPEN); the bars apply to the base
and ECO 1.

## Point-count mend in ECO 1's configuration and the grade

The decoder's points were miscounted in three cases, all with legal input:
the updates dropped ahead of a group shared one discard length and one
first-point flag, so drops of two packets with different tone maps cut
points into the wrong symbols and could stop the point stream; a preamble
that restarted its data-bin count while an abandoned packet's count ran
counted D one too many; and every data symbol whose number was a multiple
of 256 was taken as a packet's first. The mend (specification, section 13)
is eco/point_count_rtl.patch and its tests eco/point_count_tb.patch, which
`make eco1-sources` applies after ECO 1's patches, so that ECO 1's
configuration and the grade carry it. The decoder run holds the cases of
the first two faults and of a full discard queue; the symbols run, two
packets of 258 data symbols (2.1 million cycles), runs by `make ECO=eco1
check-symbols` and `make GRADE=1200 check-symbols` and in CI, outside
sign-off's twelve runs. Each case failed on the RTL without its part of the
mend (run record "P24: Layouts and tests of the point-count mend").

ECO 1's configuration is laid out by `make ECO=eco1` in build/eco1 with
flow/settings_eco1.tcl, which keeps the base's settings but for four. The
scan chains are stitched by clock-gate group, so that most scan links join
two registers on one gated clock and need no hold buffer; with the base's
order its standard cells exceeded the 21.3 mW target (run P24). The SRAM
clock buffers stand at their own clock pins, so that those of neighbouring
SRAMs do not meet on one register. The recovery round and the threshold swap
repair hold to 12 ps with the port paths included, because the layout is new
and is timed on its own models, not on release 1.0's. The swap keeps a
swapped cell's output slew under 288 ps, 10% under the kit's 320 ps limit,
because the buffers that drive the SRAMs' write data across the die would
otherwise exceed it as RVT cells. The run record "P24: Layouts and tests of
the point-count mend" gives the layouts that led to these settings. The
configuration's targets are listed in the following table.

| Target | ECO 1 (release 1.2, run P17) | Required | ECO 1's configuration (run P25) | State |
|---|---|---|---|---|
| Function | GAIN0 and GAIN1, points counted as released | the three faults mended; every bench run of ECO 1 passes on the RTL, the synthesized and the final netlists; coverage and mutants at their targets | 12 of 12 runs pass on all three, the symbols run passes on the RTL; coverage 98.7% of lines, 98.0% of branches; mutants 30 of 30 and 18 of 20 in control logic (survivors 98 and 99, Known weaknesses) | met |
| Footprint | release 1.1's | ports, pins, pin order and outline of the base's final layout | sign-off frozen: all four kept; abstract equal to release 1.1's | met |
| Setup at SS / hold at FF | +33.3 / +10.1 ps | no thinner than +33.3 / +10.0 ps | +37.6 / +13.6 ps | met |
| Standard-cell workload power | 21.19 mW | at most 21.3 mW | 21.03 mW (68.56 mW in all) | met |
| Standard-cell leakage at SS, 100 C | 0.643 mW | at most 0.655 mW | 0.503 mW | met |
| Hold buffers | 8,431 (release 1.1's) | recorded by class | 6,244 (2,361 scan link, 393 port, 3,490 functional) | recorded |
| SLVT share | 4.9% final (release 1.1) | at most 28% | 1.37% final | met |
| Static IR drop | 1.66% VDD | within 2% per rail | 1.66% VDD, 1.41% VSS | met |
| Synthesis | 52,659 cells | recorded, under the locked ceiling | 55,327 cells, 11,470 registers (44 more than release 1.1) | recorded |
| Timing models | release 1.0's, within 5 ps | built, committed, read back | new, in views/eco1/; `clk` minimum period 914.6 ps at SS; arcs against release 1.0 in Integration Notes, section 11 | met |
| Every other sign-off target | met | met | met: SIGNOFF PASS, 30 checks | met |

The grade, laid out again with the mend, is listed against run P22 in the
following table.

| Target | Grade (release 1.3, run P22) | Required | Grade (run P25) | State |
|---|---|---|---|---|
| Setup at SS, `clk` 833 ps | +15.1 ps | no negative slack in any mode | +21.7 ps (func), +659.0 ps (shift) | met |
| Hold at FF | +13.2 ps | at least +10 ps on every path, port paths included | +13.3 ps (both modes; +31.4 ps at SS) | met |
| Function | 11 of 12 runs pass; `config` fails at 833 ps | every bench run of ECO 1 on the RTL, synthesized and final netlists; coverage and mutants at their targets | 11 of 12 runs pass on all three, `config` fails at 833 ps as before; the symbols run passes on the RTL at 833 ps; coverage and mutants do not start | open |
| Outline, pins, pin order, LEF footprint | release 1.0 | unchanged | LEF abstract equal to release 1.1's; floorplan check passes | met |
| Standard-cell workload power | 24.93 mW | at most 26.7 mW | 24.76 mW (78.47 mW in all) | met |
| Standard-cell leakage at SS, 100 C | 1.083 mW | recorded | 1.062 mW | recorded |
| Hold buffers | 6,102 (2,505 scan link, 389 port, 3,208 functional) | fewer than 8,431, recorded by class | 5,859 (2,501 scan link, 428 port, 2,930 functional) | met |
| SLVT share | 15.06% final | at most 28%, on the final DEF | 13.59% final | met |
| Static IR drop | 1.87% VDD, 1.33% VSS | within 2% per rail | 1.87% VDD, 1.46% VSS | met |
| Synthesis | 52,693 cells | recorded, under the locked ceiling | 52,145 cells, 11,470 registers | recorded |
| Timing models | `clk` minimum period 821.7 ps at SS | built, committed, read back | new in views/giewont_cet_1200/; `clk` minimum period 823.0 ps at SS | met |

## Release

The point-count mend is not a release: run P25 records ECO 1's
configuration and the grade with it, and no commit declares a release.

Release 1.3 is commit a23dad4, whose message declares it. It adds the
speed grade giewont_cet_1200, its configuration, settings, views and
figures in runs/signoff.csv (run P22), and leaves the base (release 1.1)
and ECO 1 (release 1.2) as they were. The grade is delivered with its
figures and is not signed off (Release 1.3 above). Its release run is run
P23: `make signoff RELEASE=1` from a clean clone of that commit with an
empty HOME ended with exit 0 after 1 h 47 min. The base (30 checks passed)
and ECO 1 (31) ended in SIGNOFF PASS with the release bars, and the grade,
run without them as RELEASE_OPEN names it, in SIGNOFF OPEN (26 passed;
bench, gatesim, coverage and mutants open on the testbench's configuration
run). Every `record` check compared its figures with runs/signoff.csv and
passed: the base's with run P13's, ECO 1's with run P16's and the grade's
with run P22's. Every own check, model read-back, comparison with release
1.0, timing record and the proof of ECO 1 against release 1.1 passed after
them, and the three final DEFs were byte-equal to those of run P22
(run record "P23: Release run of release 1.3"). CI passed on a clean clone
of the same commit with an empty HOME in 400 s.

Release 1.2 is commit 787587d, whose message declares it. It
carries ECO 1 on the layout of release 1.1, its views in views/eco1/ and its
figures in runs/signoff.csv, and leaves the base design, which still signs
off as release 1.1, as it was. Its release run is run P17: `make signoff
RELEASE=1` from a clean clone of that commit with an empty HOME ended in
SIGNOFF PASS with the release bars for the base (30 checks passed) and for
ECO 1 (31 passed), each `record` check finding every figure within 2% of
runs/signoff.csv, and every own check, read-back, comparison, timing record
and the proof against release 1.1 passed after them (exit 0, 2 h 47 min;
runs/p17_release_1_2.rst). CI passed on the same commit. Run P16 (`make
signoff RECORD=1` on commit b3073c3) recorded the ECO's figures.

Release 1.1 is commit 1370015, whose message declares it. It
carries the recovered layout of run P13, its views and its figures in
runs/signoff.csv, and changes no RTL. Its release run is run P14: `make
signoff RELEASE=1` from a clean clone of that commit with an empty HOME
ended in SIGNOFF PASS with the release bars, and its `record` check found
every figure equal to those of run P13 (runs/p14_release_1_1.rst). The own
checks, the model read-back, the comparison with release 1.0 and the timing
record passed after it. CI passed on the same commit.

Release 1.0 is commit bd16354, whose message declares it. Its
sign-off run is run P9: `make signoff RELEASE=1` from a clean clone of that
commit with an empty HOME ended in SIGNOFF PASS with the release bars (30
checks passed, four had nothing to judge), and its `record` check found
every figure equal to those of run P8 in runs/signoff.csv
(runs/p9_release.rst). Run P10, on commit 88a7bae after that release, added
stronger tests on the same layout. Its timing models and RTL stay in
views/release_1.0/ as the reference of release 1.1's interface and RTL
checks.

## Known weaknesses

- The base, release 1.1, keeps the three faults of the re-encoded point
  count (specification, section 13): drops of two packets with different
  tone maps cut points into the wrong symbols and can stop the point stream,
  a preamble that restarts its data-bin count after a cut counts D one too
  many, and data symbol 256 sets REENC_FRAME. ECO 1's configuration and the
  grade are mended.
- The symbols run (two packets of 258 data symbols) runs on the RTL only,
  by `make check-symbols` and in CI; sign-off's bench allows twelve runs,
  and its gate-level runs and mutants repeat each run many times. The
  first-symbol flag is proved on the netlists by sign-off's equivalence
  checks alone.
- The new cases were run at two lanes; `make check-lanes4` runs the base's
  testbench at four lanes, not ECO 1's.
- Programmed pilots in adjacent bins at the end of a symbol queue their
  channel reads, and the turnaround then exceeds the requirements' 34
  cycles. Run P26 found at most 36 cycles with the tone stream at full rate
  and 37 where the update pass's bank accesses delay two of the last channel
  reads. The standard HE80 positions never lie in adjacent bins. The figure
  of 37 is the largest of the sweep and of the bound argued in its record;
  it is not proved formally, nor are the sweep's figures for the pilot-read
  drops of Interface Specification, section 2.2.
- A group waits while the discard queue holds four groups' owed points. One
  case of the decoder run fills the queue; with a decoder that owes more,
  the tone stream waits at the group until the oldest owed points arrive.
- Surviving mutants: the despread index hold (97 in the base's draw, 98 in
  ECO 1's configuration's) needs a hold during a
  despread, which the ordering rules exclude. The bench checks in every
  HE-LTF group that no update runs and no output is offered while it
  despreads, at two lanes in sign-off's runs and at four in `make
  check-lanes4`, which runs all ten on the RTL with that default. The
  pilot queue's entry_valid stuck at 1 (98 in the base's draw, 99 in ECO 1's
  configuration's) changes no port: `make
  check-mutant-proof` proves the channel store with that mutant equal to
  the RTL at its ports from reset, with a register relation given as hints
  and unreset registers starting alike in both designs (tools/README.rst).
  Survivors 21 and 108 of runs P8 and P9 are caught by the cycle rules of
  the Interface Specification, section 7, in run P10.
- The cycle rules of the Interface Specification, section 7, are checked
  where the bench can tell from the ports that no hold stopped an edge. The
  exact turnaround is checked for the first data symbol after each reset
  only, the update timing only where the points wait at the input (decoder
  and holds runs), and the release of the decoder hold is stated from the
  RTL and not checked to the edge.
- Register polarity is kept: 6,372 of the 10,957 inverters of the
  synthesized netlist stand directly behind the QN-only flops, because the
  register policy that pairs registers with the RTL for the equivalence
  checks keeps each register's polarity. The free policy moved 133 of them
  and grew the netlist by 115 cells, and any new netlist would lay the block
  out anew (runs/p12_recovery_steps.rst, section 4).
- Finer clock enables were not made: 92 clock gates pass more than half the
  workload's cycles while their registers change in under a tenth, and with
  their 635 registers draw 1.99 mW (run P11). An RTL change means a new
  layout, whose port arcs no longer match release 1.0.
- The recovery round leaves the port paths as release 1.0 had them, so their
  hold margin is release 1.0's; the 10 ps margin holds for every other
  path. Groups with a register on a port path keep their BUFx12 (65 of
  1,330), and the shared tree's branches keep their size, because sizing
  them moved the SRAMs' clocks and the models' insertion by 5 ps.
- The kit's FF view of its simple RVT gates is of a later release whose arcs
  differ from its SS view, so those gates stay LVT in the threshold swap.
- The recovery steps were judged on the routed layout with sign-off's power
  check rather than at global route, since the routed layout took five
  minutes; the figures include the tree, the hold buffers and the final
  wires.
- `make check-rtl-release` proves a changed module from reset only for the
  modules with a clock and a reset input; a change to one of the ten others
  (RAM wrappers, clock gate, SECDED coders, despreader, stream lane, lane
  sum, tone corrector) fails the check. No module changed in release 1.1.
- DRC runs on 128 of the die's 640 windows a draw; the draws of runs P7 and
  P8 and three more on run P7 (seeds 2 to 4) found no judged marker, but the
  draws may overlap and none covers every window.
- 1,119 compare points of the routed netlist rest on random cycles in the
  direct comparison with the RTL; they are proved through the synthesized
  netlist (runs/p8_review_fixes.rst, section 3).
- The scan capture check traces registers whose next state follows from at
  most six scanned registers (2,735 of 11,426); wide arithmetic, SRAM
  outputs and crossings are not checked by it, and capture timing has no
  constraints of its own. Counter wrap is checked on the register block
  alone, because 2^32 events do not fit the top-level bench.
- The timing record of runs P13 and P14 read no timing view for the RVT
  cells that the threshold swap brought in (7,422 scan flops and 5,548
  AO/OA gates), so it timed 3,924 registers of `clk` and gave +9.3 ps of
  hold and +31.7 ps of setup. Corrected, it reads every threshold's views
  as sign-off does, fails on a cell without a view, and equals sign-off at
  every endpoint of that layout (+10.3 ps hold at FF, +33.3 ps setup at SS,
  11,346 registers of `clk`; runs/p13_timing_paths.rst). The SRAMs' views
  are typical-only and ask for a flat 50 ps hold.

- The equivalence checker did not decide the proof of ECO 1's RTL against
  release 1.1: both blocks of the proof wrapper ended with no answer at 600
  s and at 1800 s, with and without a stated register relation. That proof
  stays as `make ECO=eco1 check-rtl-release-eco1-eqcheck`, a listed miss in
  signoff/pending, with its failing case (a change of the flush condition,
  which it finds). Yosys and ABC stand in: `make ECO=eco1
  check-rtl-release-eco1` joins the two designs of each block in a miter and
  ABC's dprove proves it (in run P17: register block 54 s, solver block 360 s), and its
  failing cases (word 15 decoded, a last beat counted under the hold) end in
  a trace. The stand-in proves less than was asked: unknown initial values
  are 0 in both designs, not any equal pair, and it cannot reach the
  flush-condition case, which shows 80 cycles after reset (Implementation
  tools, section 3). The register block of the wrapper also sends the
  aliases of words 13 and 14 to word 15, and the solver block takes the two
  holds as independent inputs.
- Release 1.2's netlist patch left the released OR of the address decode
  in place without a load, as it removed no cell. ECO 1's configuration,
  laid out anew, has no such cell.
- GAIN0 and GAIN1 take a data symbol's gain on the solver's rounding edge,
  one running edge before the pass sequencer stores it, and a symbol cut
  after its last pilot shows its gain although it is never output; a cut 1
  to 15 edges after that pilot may do either (Interface Specification,
  section 4.2). No sign-off mutant falls in the new logic; the bench's new
  runs were seen to fail on hand-made mutants of it.
- The speed grade is not signed off. The testbench, which stays as
  released, sizes its `config` run for the 943 ps clock: at 833 ps its
  configuration-window sweep completes no PILOT_SIGN write in the window
  that it expects and the run reaches its 280,000-cycle watchdog, as each
  APB access takes 9.6 core cycles instead of 8.5. The run fails on the
  RTL, the synthesized and the final netlists, and coverage and the mutant
  analysis do not start; these are the grade's rows of signoff/pending. The
  design applied every write of the sweep as the ordering rules require.
  Closing them needs a testbench sized for the period, which this release
  does not change.
- No check reads the `clk` minimum period of the SS models of the grade
  (823.0 ps against 833 ps) and of ECO 1's configuration (914.6 ps against
  943 ps); it was read from the arc reports of `make views-report`, which
  judge no change. Their port arcs differ from release 1.0's by up to 133
  and 134 ps at SS, so `make check-views-release` is not run on them.
- The failing case of the SLVT share counted only LVT and SLVT cells, so on
  the grade's final DEF, where the threshold swap leaves RVT cells, it
  reached 18.5% and the check passed it in run P22. Mended in commit
  7681a59, it reaches 29% of all standard cells and the check fails on it,
  on the grade's final DEF and on the base's placed DEF.
- The grade's standard-cell leakage at SS, 100 C, is 1.062 mW against 0.642
  mW in release 1.1, with 13.6% of its cells in SLVT on its final DEF.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| model/ | bit-exact reference model, the testbench's scoreboard |
| tb/ | self-checking top-level testbench and the SRAM behavioural models |
| constraints/ | one SDC per mode (`func`, `shift`) |
| flow/ | layout stages from floorplan to final files, GDS merge, hand-off views and picture (OpenROAD commands) |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools; see tools/README.rst |
| scripts/ | the project's own checks: floorplan and scan targets, scan shift, scan capture, reset and counter wrap benches, SLVT share, bump model, model read-back, comparison of the models with release 1.0, timing record, power breakdown, pin tables |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| doc/ | specification, interface specification, design review, integration notes, power |
| views/ | committed LEF abstract and SS and FF timing models (generated); eco1/ holds those of ECO 1, release_1.0/ the models of release 1.0 |
| eco/ | ECO 1 and the point-count mend: patches of the RTL and testbench, the design file of the patched copy, the proof wrapper against release 1.1 |
| runs/ | table of runs and a record of each run that decided something |

## Use

The project needs the `signoff` command (the sign-off checks), the tools that
tools/README.rst lists, and Verilator. `make ci` is the test command. Its
parts run side by side within 8 cores: the sign-off checks `lock`, `design`,
`bench`, `coverage` and `mutants` of the base, the checks `lock`, `design` and
`bench` of ECO 1 and of the 1.2 GHz grade, the flow through placement with
equivalence, the early sign-off on the placed DEF and the floorplan check,
then the design's own checks with their failing cases, among them the proof of
the RTL against release 1.0, and the grade's synthesis with the early sign-off
of its netlist and the failing case of a 943 ps crossing bound, and the
symbols run of ECO 1's RTL with its failing case. It ends with each part's
exit status and time and passes only when every part passes. The grade's
`config` bench run is an open item of signoff/pending, which sign-off reports
as OPEN without failing, and CI prints that line again at the end. `make
signoff` builds the level from a clean checkout to GDS, the ECO, recovery and
threshold swap rounds included, and the hand-off views, runs the whole
sign-off (`RECORD=NAME` records the figures of the configurations that it
names in runs/signoff.csv, and the others compare theirs with it; `RELEASE=1`
adds the release bars to every configuration but those of RELEASE_OPEN, the
speed grade), then the own checks on the routed netlist, the read-back of the
timing models, their comparison with those of release 1.0 and the timing
record. The same command lays out ECO 1's configuration and the speed grade
from their own synthesis, and signs each off under its own configuration
beside the base, with its own checks and model read-back (`make ECO=eco1
TARGET` or `make GRADE=1200 TARGET` builds one target of either); in run P25
it took 2 h 16 min for the base and the grade, and a second make for ECO 1's
configuration 2 h 17 min, most of it waiting for the sign-off lock. `make
place` builds the placed design.
