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

**Status: not signed off.** The RTL, reference model and testbench are complete
and pass. The layout is routed to GDS, and a whole sign-off run on it (run P3)
passed 24 checks, setup and hold in both modes at every corner among them. It
failed DRC (one M7 width rule at the power grid's via stacks), static IR drop
(7.5% against 2%, worst at the SRAM pins), the crossing list and gate-level
simulation. The last two were fixed in the configuration and the testbench,
and each check passed when run alone afterwards. signoff/pending lists every
open item, the `LANES` decision among them. The block is flat and has one
level, so that run's timing is also its flat timing. Timing and power that
touch the SRAMs rest on their typical-only views and are estimates. Figures
come from commit 4f13bc9 and the runs named in the table.

## Targets and measured results

The targets of the statement of work are listed against the measured
figures. "Bench" figures come from the testbench runs of `make bench`; P-runs
are recorded in runs/.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 943 ps, setup uncertainty 30 ps, 5% OCV | setup slack +23.4 ps | sign-off, run P3 | met |
| Hold at SS and FF | uncertainty 8 ps | hold slack +2.4 ps (FF) | sign-off, run P3 | met, thin margin |
| Modes | func and scan shift at 200 MHz | both timed at SS, TT and FF | sign-off, run P3 | met |
| Clock skew | 40 ps; port registers within 5% of the period | 31.5 ps; 8.5 ps | sign-off, run P3 | met |
| Throughput | output pass at most 2,068 cycles at four lanes | 2,048 cycles | bench workload | met |
| Turnaround | at most 34 cycles | 12 (standard pilots), 30 (pilot in bin 1023) | bench workload, errors | met |
| Stall run | at most 50,000 cycles, bit-identical | 39,732 cycles, bit-identical | bench stalls | met |
| Size | about 52,000 cells, `LANES` 2 to 4 | 66,778 cells at synthesis, `LANES` = 4 | sign-off, run P3 | open: `LANES` decision |
| Outline | 1.6:1, 53% starting utilization | core 316.2 x 197.6 um, 53.0% at floorplan, 57.0% final | run P3 | met |
| Pins | streams south in the neighbours' order, APB north, clocks, reset and scan west | as required | floorplan check in CI | met |
| Layers | signals M1 to M7, power M8 and M9 | as required, no router violation | sign-off routing, run P3 | met |
| DRC | no class of error beyond a stock block's | 3,250 markers of M7.W.2 | sign-off, run P3 | open |
| LVS | clean | clean (metal traced; SRAMs as LEF black boxes) | sign-off, run P3 | met |
| Static IR drop | within 2% per rail | 7.5% VDD, 7.2% VSS at the bump feed points (SRAMs at Liberty power plus the estimates) | sign-off, run P3 | open |
| SLVT share | at most 28% of cells | 11.5% | run P3, `make check-slvt` | met |
| Scan | 16 chains, full scan | 16 chains, shift simulation passes | `make check-scan` (placed netlist) | met |
| Equivalence | netlist equal to the RTL | proved (rtl: 1,798 of 41,627 points by 20,000 random cycles) | sign-off equiv and rtl, CI | met |
| Gate-level simulation | every run on the synthesized and final netlists | 20 of 20 | sign-off gatesim after the bench fix | met |
| Coverage | 90% of lines and branches | passes | sign-off, run P3 | met |
| Mutants | 26 of 30, 14 of 20 in control logic | pass, 4 survivors listed in runs/ | sign-off, CI | met |
| Power at the workload | (reported) | 72.3 mW, SRAMs as Liberty plus the specification's estimates | sign-off, run P3 | estimate |

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| model/ | bit-exact reference model, the testbench's scoreboard |
| tb/ | self-checking top-level testbench and the SRAM behavioural models |
| constraints/ | one SDC per mode (`func`, `shift`) |
| flow/ | floorplan, pins, power grid, scan, placement stages (OpenROAD commands) |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools; see tools/README.rst |
| scripts/ | the project's own checks (floorplan and scan targets) |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| doc/ | specification, interface specification, design review, integration notes |
| runs/ | table of runs and a record of each run that decided something |

## Use

The project needs the `signoff` command (the sign-off checks), the tools that
tools/README.rst lists, and Verilator. `make ci` is the test command: it runs
the sign-off checks `lock`, `design` and `bench`, then the flow through global
placement with equivalence, the early sign-off on the placed DEF and the
floorplan check. `make place` builds the placed design.
