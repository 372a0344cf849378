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
and pass; the flow runs from synthesis to placement in CI with equivalence
and the early sign-off. The clock tree, routing and the whole sign-off run are
not yet closed; signoff/pending lists every open item. Figures below come from
commit STATUS_COMMIT unless a run is named.

## Targets and measured results

The targets of the statement of work are listed against the measured
figures. "Bench" figures come from the testbench runs of `make bench`; P-runs
are recorded in runs/.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 943 ps, setup uncertainty 30 ps | placed WNS -13.1 ps, TNS -0.06 ns (ideal clocks) | run P2 | open: clock tree and routing not closed |
| Hold at SS and FF | uncertainty 8 ps, met | not measured after the tree | | open |
| Throughput | output pass at most 2,068 cycles at four lanes | 2,048 cycles | bench workload | met |
| Turnaround | at most 34 cycles | 12 (standard pilots), 30 (pilot in bin 1023) | bench workload, errors | met |
| Stall run | at most 50,000 cycles, bit-identical | 39,732 cycles, bit-identical to the model | bench stalls | met |
| Size | about 52,000 cells, `LANES` 2 to 4 | 66,786 cells at `LANES` = 4 | run P2 | open: `LANES` decision pending |
| Outline | 1.6:1, 53% starting utilization | core 316.2 x 197.6 um, 53.0% at floorplan | CI flow | met |
| Pins | streams south in the neighbours' order, APB north, clocks, reset and scan west | as required | floorplan check in CI | met |
| Layers | signals M1 to M7, power M8 and M9 | flow settings; routed layers not yet signed off | | open |
| Static IR drop | within 2% per rail | not yet run | | open |
| SLVT share | at most 28% of cells | 6.1% after placement | run P2 | met at placement |
| Scan | 16 chains, full scan | 16 chains (15 x 908-909 on clk, 80 on pclk), shift simulation passes | `make check-scan` | met at placement |
| Coverage | 90% lines and branches (from RTL freeze) | 98.8% lines, 98.2% branches | bench, not yet in CI | not yet required |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 16 of 20 | CI | met |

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
