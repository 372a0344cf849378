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

**Status: signed off (run P7).** A whole sign-off run on the routed layout of
the freeze commit aa68c60 ended in SIGNOFF PASS: 28 checks passed, both modes
at every corner, and six had nothing to judge (no frozen design, no antenna
rules in the kit, no rebuilt views, one level, no planted faults, and the
figures' record, which that run wrote). Run P6 on commit 2948168, with the
same RTL, layout and figures, passed too; P7 adds the holds phase that kills
the one new mutant survivor of P6. The block is flat and has one level, so
that run's timing is also its flat timing. A clean clone rebuilt the final
DEF identical to P7's. Timing, power and drop that touch the SRAMs rest on
their typical-only views and the specification's power estimates, so they
are estimates. signoff/pending is empty. What is known to be weak is listed
at the end.

## RTL freeze

The RTL is frozen from commit aa68c60, whose message declares the freeze. It
last changed in commit 8cf7cfa, and runs P6 and P7 measured it. An RTL change after the
freeze needs a reason from a report, a review or a failing test, named in its
commit. The size at freeze, from run P6, is listed in the following table.

| Figure | Value |
|---|---|
| `LANES` | 2 |
| Cells at synthesis | 53,787 (53,171 logic cells, 11,431 registers) |
| Placed cells, taps and fill excluded | 64,486 |
| Standard-cell area, final | 10,338 um2 (macros 22,889 um2) |
| Die / core | 311.04 x 196.02 um / 306.72 x 191.70 um |
| Utilization | 53.0% at the floorplan, 56.8% final |

## Targets and measured results

The targets of the statement of work are listed against the measured
figures. "Bench" figures come from the testbench runs that sign-off makes;
P-runs are recorded in runs/. Unless a row says otherwise, the figure comes
from run P7 (commit aa68c60); run P6 gave the same figures except the
mutants'.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 943 ps, setup uncertainty 30 ps, 5% OCV | setup slack +48.7 ps | sign-off slack | met |
| Hold at SS and FF | uncertainty 8 ps | hold slack +6.2 ps (FF), +20.5 ps (SS) | sign-off slack | met |
| Modes | func and scan shift at 200 MHz | both timed at SS, TT and FF; shift setup +774 ps | sign-off slack | met |
| Clock skew and insertion | 40 ps; port registers within 5% of the period | skew 21.6 ps, port registers 8.9 ps from the mean, insertion 342 ps (SS) | sign-off clocks | met |
| Throughput | output pass at most 2,068 cycles at four lanes | 4,095 cycles at two lanes, 2,047.5 at four | bench workload | met |
| Turnaround | at most 34 cycles | 12 (standard pilots), 29 (pilot in bin 1023) | bench workload, errors | met |
| Stall run | at most 50,000 cycles, bit-identical | 48,122 and 48,563 cycles, bit-identical | bench stalls | met |
| Size | about 52,000 cells, `LANES` 2 to 4 | 53,787 cells at synthesis, `LANES` = 2 | sign-off size, runs P5 to P7 | met |
| Outline | 1.6:1, 53% starting utilization | core 306.7 x 191.7 um, 53.0% at floorplan, 56.8% final | run P6 | met |
| Pins | streams south in the neighbours' order, APB north, clocks, reset and scan west | as required | floorplan check in CI | met |
| Layers | signals M1 to M7, power M8 and M9 | as required, no router violation | sign-off routing | met |
| DRC | no class of error beyond a stock block's | 0 judged markers (deck on 128 of 640 windows; three more draws also clean) | sign-off drc | met |
| LVS | clean | clean (metal and vias traced to the cells' pins; SRAMs as LEF black boxes) | sign-off lvs | met |
| Static IR drop | within 2% per rail | 1.67% VDD, 1.60% VSS at the bump feed points | sign-off ir | met |
| SLVT share | at most 28% of cells | 7.9% | `make check-slvt` | met |
| Scan | 16 chains, full scan | 16 chains (15 of 756 or 757 flops on `clk`, 80 on `pclk`), shift simulation passes on the routed netlist | `make checks-final` | met |
| Equivalence | netlist equal to the RTL | proved for the synthesized netlist; routed netlist: 1,112 of 35,975 points by 20,000 random cycles | sign-off equiv and rtl | met |
| Gate-level simulation | every run on the synthesized and final netlists | 20 of 20 | sign-off gatesim | met |
| Coverage | 90% of lines and branches | 98.5% lines, 97.8% branches | sign-off coverage | met |
| Mutants | 26 of 30, 14 of 20 in control logic | 96.7%, 85% in control logic | sign-off mutants | met |
| Power at the workload | (reported) | 71.7 mW, 47.5 mW of it in the SRAMs (Liberty plus the specification's estimates) | sign-off power | estimate |

## Hand-off views

`make views` writes the GDS, LEF abstract, netlist, SPEF and timing models
at SS and FF (one corner a session, from constraints without a port driver)
and the SDC into `build/flow/handoff/`. doc/integration.rst describes them.

## Known weaknesses

- The holds phase that kills the bank write-enable mutant reaches banks 1, 2
  and 3, not bank 0, and its pause points rest on the pipeline's latencies.
- Surviving mutants (run P7): the reset value of the
  registered equalizer hold and the update condition of the output read bin
  change only cycle timing; the despread index hold needs a hold during a
  despread, which the ordering rules prevent; the pilot queue's entry_valid
  stuck at 1 only fills an entry cleared before use.
- ECC_INJECT is cleared one cycle after the flipped write, so a write to it
  on that edge is lost; ECC_COUNT counts every corrected read, so one error
  in a data bin counts twice.
- The equivalence job runs with unknowns as don't-care, because a few 2-bit
  indices address 3-entry arrays.
- About 12,600 inverters stand behind the QN-only flops, because registers
  keep their polarity for the equivalence proofs.
- DRC runs on 128 of the die's 640 windows a draw; four draws (run P7 and
  seeds 2 to 4) found no judged marker, but may overlap.
- The bench does not cover a STATUS clear in the cycle of an event, HOLD_LONG
  at its exact boundary, counter wrap, a double ECC error in tone bits,
  unaligned addresses, scan mode, exact UPDATES and DROPS values, or
  configuration writes inside the free window.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| model/ | bit-exact reference model, the testbench's scoreboard |
| tb/ | self-checking top-level testbench and the SRAM behavioural models |
| constraints/ | one SDC per mode (`func`, `shift`) |
| flow/ | layout stages from floorplan to final files, GDS merge, hand-off views and picture (OpenROAD commands) |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools; see tools/README.rst |
| scripts/ | the project's own checks: floorplan and scan targets, scan shift and reset benches, SLVT share, bump model |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| doc/ | specification, interface specification, design review, integration notes |
| runs/ | table of runs and a record of each run that decided something |

## Use

The project needs the `signoff` command (the sign-off checks), the tools that
tools/README.rst lists, and Verilator. `make ci` is the test command: it runs
the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, then
the flow through placement with equivalence, the early sign-off on the placed
DEF, the floorplan check, and the design's own checks with their failing
cases. `make signoff` builds the level from a clean checkout to GDS, ECO
round included, runs the whole sign-off (`RECORD=1` records its figures in
runs/signoff.csv), the own checks on the routed netlist and the hand-off
views. `make place` builds the placed design.
