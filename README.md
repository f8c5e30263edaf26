# Moraine-DPP

Moraine-DPP is the pulse processor of a germanium gamma-spectroscopy digitizer, built in IHP SG13G2 at 130 MHz. It takes one 14-bit ADC sample per channel per cycle, finds pulses with a fast trapezoid, stamps them with a 48-bit time and a sub-sample fraction, measures their energy with a pole-zero corrected trapezoid, and streams event records and raw traces on a 64-bit AXI4-Stream port. Settings and counters sit behind an AXI4-Lite port, and an IEEE 1149.1 TAP selects scan mode and runs the memory BIST.

The block has two levels. The top level `moraine_dpp` holds the ADC port registers, the time base, two event FIFOs, the stream output, the register file and the test logic, and places the hardened partition `dpp_partition` four times. Trial synthesis set the partition at three channels, so the block serves 12 channels with 18 SRAMs (the plan's four channels overflowed the 7 mm2 outline; doc/plan.rst, "Area and channel count").

![Routed top level with its four partitions (run t06)](doc/images/moraine_dpp_routed.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the review record is doc/design_review.rst, and the notes for the chip integrator are doc/integration.rst.

## Targets and results

Figures come from the sign-off run `dpp_partition` (SIGNOFF PASS, RTL and layout of commit 56eb9b9 with the bench of a0d5b3f), the top's sign-off run o06 on commit 5441571 (SIGNOFF PASS), and our own checks on the routed netlists of commit 5441571. runs/ holds the records.

| target (specification) | measured | from |
|---|---|---|
| sign-off at both levels, all four modes | SIGNOFF PASS at both levels | `make signoff` at a8607f7 (o07), runs o03 and o06 |
| sustained workload, 50,000 events/s per channel, no loss | 50,000 events/s on the lowest channel, 0 lost | bench run `+test=workload` |
| ADC port register to the pile-up and freeze decision, 6 cycles at most | 6 cycles | doc/plan.rst, bench |
| 130 MHz at the slow corner, setup and hold in every mode | partition: setup +0.264 ns, hold +0.044 ns; top: setup +0.660 ns, hold +0.037 ns; flat: setup +0.229 ns, hold +0.017 ns | sign-off slack (extracted, 5% OCV), scripts/flat_timing.tcl |
| outline within 7 mm2 | 6.65 mm2, notched square of 2,680.8 x 2,683.8 um | scripts/check_floorplan.py |
| channels between partitions at most 30 um | 20 um | floorplan check |
| starting utilization 62% at both levels | partition 62.0% (63.6% placed); top's own regions about 38% | floorplan, run t05 |
| static IR drop 2% per rail at 1.25 x workload power | partition 0.09%, top 0.64%, sum 0.73% at workload power (limit 1.6%) | sign-off ir |
| 16 scan chains within 5%, lockup latches at crossings | 992 to 994 flops (0.20%), 17 lockup latches | scripts/scan_report.py |
| scan shift through every chain | 16 chains, flush and random pattern, no mismatch | `make scan-shift` |
| BIST of every SRAM through the TAP on the final netlist | 18 of 18 pass bits | `make bist-netlist` |
| no control output unknown after reset (four-state) | 12 of 12 judged outputs known | `make four-state` |
| hold buffers under 2% of cell area | partition 0.36%, top 1.37% | flow gate |
| SRAM clock pins 0.3 to 0.5 ns early at the slow corner | partition 0.350 to 0.377 ns, top 0.345 ns | flow gate |
| testbench coverage, 90% of lines and branches | partition 99.4% and 99.3%, top 99.5% and 99.0% | sign-off coverage |
| mutants, 26 of 30 and 14 of 20 | partition 28 and 18, top 26 and 17 | sign-off mutants |
| routed netlist equal to the RTL | proved at both levels | CI equivalence |

## Status

The design is signed off. One `make signoff` from a clean checkout of commit a8607f7 rebuilt both levels from RTL to GDS and gave SIGNOFF PASS for `dpp_partition` (29 checks passed) and for `moraine_dpp` (31 passed, the partition's verdict included) in all four modes, and every one of our own checks passed (1,557 s; runs/o03_full_signoff.rst, row o07). The earlier single-level runs o03 and o06 gave the figures in the table. Our own checks on those layouts: flat timing of the whole hierarchy in every mode (worst setup +0.229 ns at the slow corner, worst hold +0.017 ns at the fast corner), TopMetal2 spacing (closest wide pair 12 um apart) and the IR sum (0.73%).

Closed:
- specification, reference model, RTL of both levels and the top-level testbench (eleven runs, all passing at both levels, mutants above both bars);
- trial synthesis and the channel count (three channels a partition, runs s01 to t05);
- both levels from RTL to GDS with scan chains, clock trees, routing and hand-off views of the partition;
- CI: the sign-off command's lock, design, bench and mutant checks, both flows to GDS, early constraint checks, equivalence, floorplan and scan checks and the flow gate.

Open:
- The block serves 12 channels, not 16: four channels a partition put the outline at 7.9 mm2 (doc/plan.rst, "Area and channel count").
- The top's own regions start at about 38% utilization, not 62% (listed in signoff/pending). The square outline is set by the partitions, the top region is the least height that holds the FIFO SRAMs, and the spine is at its routing width.
- RTL freeze is not declared yet: the cleanups below come first, and each will need a new sign-off run.
- Known weaknesses: the top's reset-mux crossing in func and bist is accepted on its written reason, because synthesis added a redundant gate behind the test-mode mux; the decimator keeps a lane saturation that the offset-removed samples can no longer reach; at three channels the history SRAM wrapper holds 16 input flops that are always 0; the top's mutant score sits exactly at the 26 of 30 bar; the block comes filled and meets every global density rule of the kit, but three 800 um windows over the notch fail, because the kit's deck counts the notch as empty (runs/f01_fill.rst); timing was signed off without the fill's capacitance.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at both levels, synthesis, both levels' flows through detailed routing and GDS, the early constraint check on each placed layout, equivalence of each level's routed netlist with its RTL, the floorplan and scan check, the flow gate (scripts/flow_gate.py), the IR feed points, flat timing of the whole hierarchy and the TopMetal2 spacing, each with the bad input on which it must fail. A clean run takes about 15 minutes. `make all` builds every result, and `make signoff` rebuilds both levels, runs the full sign-off of each and then our own checks (scan shift through all 16 chains, four-state reset, BIST through the TAP, hold-buffer area, flat timing, TopMetal2 spacing, the IR sum and the strict antenna check).

The strict antenna check (scripts/check_antenna.py, `make antenna-strict`) runs on the top's merged GDS, because the partitions' abstracts carry no antenna values and the nets that cross a partition's edge are judged only there. It builds a copy of the kit's antenna deck in the build folder at each run. In the copy, a diode clears the area of the layer that joins it and of every layer above, and the rest is judged by the limits without a diode. The kit's deck also accepts a diode that only a higher metal reaches. Any item in its 31 categories fails the check, and so does a report that is missing, unreadable or short of a category. The run takes about 10 minutes on 4 threads. Its bad case (`make antenna-strict-case`) is an inverter whose input reaches a 1 mm Metal2 wire with no diode, drawn at run time.

The build needs the installed sign-off command `signoff` (only its SIGNOFF PASS signs the design off), the synthesis, layout, simulation and equivalence tools named in tools/README.rst, Verilator, OpenROAD, KLayout, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`. `build/` is kept outside the checkout (a link to a folder under /var/cache); CI makes its own.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, model/, tests/ | top-level testbench, reference model, test cases and unit tests |
| constraints/ | SDC for both levels and the four modes |
| flow/, tools/ | layout stages (Tcl, with Python for floorplan and pins) and the tool layer |
| scripts/ | our own checks (floorplan, flow gate, scan report, hold buffers, antenna) and the fill |
| signoff/, designs/ | sign-off configurations, the locked limits and the pending list |
| doc/, runs/ | specification, interface, review, integration notes, and the run records |
