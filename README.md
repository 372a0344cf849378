# Giewont-CET

Giewont-CET is the midamble and pilot channel tracker of a Wi-Fi 6 access-point
receiver. One instance serves one antenna pair over one 80 MHz segment: it
despreads the HE-LTF symbols of the preamble and of every midamble into four
channel banks, corrects each data symbol's common phase and gain from its 16
pilots, refines the channel of every data tone from the points that the LDPC
decoder re-encodes, and sends every tone with its channel to the MIMO
equalizer. It is hardened flat on ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V,
100 C) with eight SRAM macros.

![Layout of giewont_cet: tone buffers on the west edge, channel banks along the north edge, grid memory on the east edge, logic in the southern half](doc/layout.png)

The picture is made by `make picture` from the final DEF (rows, macros and the M8/M9 straps; signal wires hidden).

**Status: signed off (run P10, commit 88a7bae).** A whole sign-off run from
a clean clone of commit 88a7bae ended in SIGNOFF PASS: 29 checks passed, both
modes at every corner, and five had nothing to judge (no frozen design, no
antenna rules in the kit, one level, no planted faults, and the figures'
record, which that run wrote). Its layout is that of run P8 (commit eea2501),
rebuilt unchanged; since then only the testbench, the Interface
Specification and the own checks changed (runs/p10_test_strength.rst). The
own checks, the read-back of the timing models and the timing record passed
after it. The block is flat and has one
level, so that run's timing is also its flat timing. Timing, power and drop
that touch the SRAMs rest on their typical-only views and the
specification's power estimates, so they are estimates. signoff/pending is
empty. The release and its sign-off run are named under "Release" below;
what is known to be weak is listed at the end.

## RTL freeze

The RTL was frozen at commit aa68c60, whose message declares the freeze, and
the outline with it. One RTL change followed, in commit f317e6f, with the
review of run P7 as its reason: in-range writes of the pass sequencer's gain
table, and the two ECC register behaviours of the Interface Specification,
section 4.2. The outline is set in the floorplan at the freeze figures and is
a goal of the locked limits. The size before and after that change is listed
in the following table.

| Figure | Freeze (run P7) | Now (run P8) |
|---|---|---|
| `LANES` | 2 | 2 |
| Cells at synthesis | 53,787 (11,431 registers) | 53,227 (11,426 registers) |
| Placed cells, taps and fill excluded | 64,486 | 63,461 |
| Standard-cell area, final | 10,338 um2 | 10,182 um2 (macros 22,889 um2) |
| Die / core | 311.04 x 196.02 um / 306.72 x 191.70 um | same, set in the floorplan |
| Utilization | 53.0% at the floorplan, 56.8% final | 52.9% at the floorplan, 56.5% final |

## Targets and measured results

The targets of the statement of work are listed against the measured
figures. "Bench" figures come from the testbench runs that sign-off makes;
P-runs are recorded in runs/. Unless a row says otherwise, the figure comes
from run P10 (commit 88a7bae), whose figures equal those of run P8 (commit
eea2501) but for the mutants and the fourth decimal of the power.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 943 ps, setup uncertainty 30 ps, 5% OCV | setup slack +32.2 ps | sign-off slack | met |
| Hold at SS and FF | uncertainty 8 ps | hold slack +8.4 ps (FF), +21.5 ps (SS) | sign-off slack | met |
| Modes | func and scan shift at 200 MHz | both timed at SS, TT and FF; shift setup +800 ps | sign-off slack | met |
| Clock skew and insertion | 40 ps; port registers within 5% of the period | skew 23.7 ps, port registers 7.6 ps from the mean, insertion 299 ps (SS) | sign-off clocks | met |
| Throughput | output pass at most 2,068 cycles at four lanes | 4,095 cycles at two lanes, 2,047.5 at four | bench workload | met |
| Turnaround | at most 34 cycles | 12 (standard pilots), 29 (pilot in bin 1023) | bench workload, errors | met |
| Stall run | at most 50,000 cycles, bit-identical | 48,122 and 48,563 cycles, bit-identical | bench stalls | met |
| Size | about 52,000 cells, `LANES` 2 to 4 | 53,227 cells at synthesis, `LANES` = 2 | sign-off size | met |
| Outline | 1.6:1, 53% starting utilization | die 311.04 x 196.02 um (60,970 um2), 52.9% at the floorplan, 56.5% final | sign-off goals, floorplan check | met |
| Pins | streams south in the neighbours' order, APB north, clocks, reset and scan west | as required | floorplan check in CI | met |
| Layers | signals M1 to M7, power M8 and M9 | as required, no router violation | sign-off routing | met |
| DRC | no class of error beyond a stock block's | 0 judged markers (deck on 128 of 640 windows) | sign-off drc | met |
| LVS | clean | clean (metal and vias traced to the cells' pins; SRAMs as LEF black boxes) | sign-off lvs | met |
| Static IR drop | within 2% per rail | 1.66% VDD, 1.06% VSS at the bump feed points | sign-off ir | met |
| SLVT share | at most 28% of cells | 7.7% | `make check-slvt` | met |
| Scan | 16 chains, full scan | 16 chains (15 of 756 or 757 flops on `clk`, 80 on `pclk`); shift and capture simulations pass on the routed netlist | `make checks-final` | met |
| Equivalence | netlist equal to the RTL | placed netlist proved equal to the RTL with unknowns free; routed netlist proved equal to the synthesized one; 1,119 of 35,960 points of the direct comparison rest on 20,000 random cycles | `make equiv`, sign-off equiv and rtl | met |
| Gate-level simulation | every run on the synthesized and final netlists | 20 of 20 | sign-off gatesim | met |
| Coverage | 90% of lines and branches | 98.7% lines, 98.0% branches | sign-off coverage | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30 (100%), 18 of 20 in control logic (90%); survivors 97 and 98, see Known weaknesses | sign-off mutants | met |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC | LEF and Liberty committed and equal to each build; models within 8 ps (optimistic) and 30 ps (pessimistic) of the routed block at 342 ports | sign-off rebuilt, `make check-models` | met |
| Power at the workload | (reported) | 71.1 mW, 47.5 mW of it in the SRAMs (Liberty plus the specification's estimates) | sign-off power | estimate |

## Hand-off views

`make views` writes the GDS, LEF abstract, netlist, SPEF and timing models
at SS and FF (one corner a session, from constraints without a port driver)
and the SDC into `build/flow/handoff/`. The LEF abstract and the two timing
models are also committed in views/, as generated files that `make
views-commit` copies; sign-off's `rebuilt` check holds them equal to the
views of its own build, and `make check-models` times each model in a top
against the routed block. The chip is timed on the models of release 1.0,
kept unchanged in views/release_1.0/. `make check-views-release` fails if a
new model's ports or arcs differ from theirs, or if a setup or hold time
grows, a clock insertion moves, an SS output delay grows or an FF output
delay shrinks by more than 5 ps. doc/integration.rst describes the block for
chip integration.

## Release

Release 1.0 is commit bd16354 (tag `v1.0`), whose message declares it. Its
sign-off run is run P9: `make signoff RELEASE=1` from a clean clone of that
commit with an empty HOME ended in SIGNOFF PASS with the release bars (30
checks passed, four had nothing to judge), and its `record` check found
every figure equal to those of run P8 in runs/signoff.csv
(runs/p9_release.rst). The own checks, the model read-back and the timing
record passed after it. Run P10, on commit 88a7bae after the release, adds
stronger tests on the same layout; the figures in this README are those of
runs P8, P9 and P10, which agree but for the mutants (96.7% in runs P8 and
P9, 100% in run P10) and the power's fourth decimal.

## Known weaknesses

- Surviving mutants: the despread index hold (97) needs a hold during a
  despread, which the ordering rules exclude. The bench checks in every
  HE-LTF group that no update runs and no output is offered while it
  despreads, at two lanes in sign-off's runs and at four in `make
  check-lanes4`, which runs all ten on the RTL with that default. The
  pilot queue's entry_valid stuck at 1 (98) changes no port: `make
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
- About 12,600 inverters stand behind the QN-only flops, because registers
  keep their polarity for the equivalence proofs.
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
- The hold margin at FF is thin: +8.4 ps on scan links, where a flop's QN
  drives the next flop's SI directly, and +11.1 ps at an SRAM input; the
  SRAMs' views are typical-only and ask for a flat 50 ps hold
  (runs/p8_timing_paths.rst).

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| model/ | bit-exact reference model, the testbench's scoreboard |
| tb/ | self-checking top-level testbench and the SRAM behavioural models |
| constraints/ | one SDC per mode (`func`, `shift`) |
| flow/ | layout stages from floorplan to final files, GDS merge, hand-off views and picture (OpenROAD commands) |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools; see tools/README.rst |
| scripts/ | the project's own checks: floorplan and scan targets, scan shift, scan capture, reset and counter wrap benches, SLVT share, bump model, model read-back, timing record, pin tables |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| doc/ | specification, interface specification, design review, integration notes, power |
| views/ | committed LEF abstract and SS and FF timing models (generated); release_1.0/ keeps the models of release 1.0 |
| runs/ | table of runs and a record of each run that decided something |

## Use

The project needs the `signoff` command (the sign-off checks), the tools that
tools/README.rst lists, and Verilator. `make ci` is the test command: it runs
the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, then
the flow through placement with equivalence, the early sign-off on the placed
DEF, the floorplan check, and the design's own checks with their failing
cases. `make signoff` builds the level from a clean checkout to GDS, ECO
round included, and the hand-off views, runs the whole sign-off (`RECORD=1`
records its figures in runs/signoff.csv, `RELEASE=1` adds the release
bars), then the own checks on the routed netlist, the read-back of the
timing models, their comparison with those of release 1.0 and the timing
record. `make place` builds the placed design.
