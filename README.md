# Moraine-DPP

Moraine-DPP is the pulse processor of a germanium gamma-spectroscopy digitizer, built in IHP SG13G2 at 130 MHz. It takes one 14-bit ADC sample per channel per cycle, finds pulses with a fast trapezoid, stamps them with a 48-bit time and a sub-sample fraction, measures their energy with a pole-zero corrected trapezoid, and streams event records and raw traces on a 64-bit AXI4-Stream port. Settings and counters sit behind an AXI4-Lite port, and an IEEE 1149.1 TAP selects scan mode and runs the memory BIST.

The block has two levels. The top level `moraine_dpp` holds the ADC port registers, the time base, two event FIFOs, the stream output, the register file and the test logic, and places the hardened partition `dpp_partition` four times. Trial synthesis set the partition at three channels, so the block serves 12 channels with 18 SRAMs (the plan's four channels overflowed the 7 mm2 outline; doc/plan.rst, "Area and channel count"). Release 2.0 is the 16-channel derivative `moraine_dpp16`, with four channels a partition on a larger outline and spare cells for metal-only fixes, and release 2.1 is 2.0 with two faults fixed in metal on those spares (sections below). Releases 1.0 and 1.1 are the 12-channel block.

![Routed top level with its four partitions (run o12)](doc/images/moraine_dpp_routed.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the review record is doc/design_review.rst, the notes for the chip integrator are doc/integration.rst, and the release note is doc/release.rst.

## Release 2.1: metal-only fixes on release 2.0

Release 2.1 is release 2.0 with two faults of the top fixed in the metal and via layers alone, on 2.0's spare cells, and a third settled in the interface specification. It is commit 6772b04. One `make signoff` from a clean checkout of it with an empty build folder (run m03, 4 hours 21 minutes) gave SIGNOFF PASS under the release bars for all seven configurations, every own check passed and failed on its bad input, and the hand-offs of 1.0, 1.1, 2.0 and 2.1 followed; its 1.0, 1.1 and 2.0 layouts are byte for byte those of run d06, and its 2.1 layout that of run m02. The commits after 6772b04 change documents and run records only. Every cell, filler, base layer and partition is 2.0's, and a revision of 2.0 orders five masks: Metal1, Via1, Metal2, Via2 and Metal3. The patches are in dpp16_eco/, which `make dpp16-eco-source` applies to a copy of 2.0's sources, and the layout comes from a scripted stage on 2.0's filled top (flow/metal_eco/, `make dpp16-metal-eco-fill`); doc/release.rst ("Release 2.1") has the details and run m02 the record.

| # | fix | spare cells used |
|---|---|---|
| R28 | the time base's sync registers hold ext_sync inverted, so their reset reads as a sampled high and a level held through a reset or a BIST run loads nothing | `spare_g22_0` (inv_1, 40 um from the sync register), and the edge gate's inputs swapped |
| R29 | the interface specification gives how BASELINE_VALUE settles after a BASELINE write and how long the OFFSET trim waits (no RTL change) | none |
| R30 | the core reset also clears the tck-side done and core-reset synchronizers, so BIST_STATUS shows no false pass after rst_n | `spare_g03_12` (mux2_1 as an AND, 69 to 108 um from the four flops) |

The figures come from run m02 (the ECO stage on 2.0's filled top, `signoff run --record` on `moraine_dpp16_eco` and our own checks, in the working build at commit 1ef367e, sign-off configuration of bbf42af).

| target | measured | from |
|---|---|---|
| sign-off of the top, all four modes | SIGNOFF PASS for `moraine_dpp16_eco` (31 checks; 32 under the release bars) | runs m02 (`signoff run --record`) and m03 (`make signoff`, `--release`) |
| metal only | frozen base layers, pins, outline and every layer from Via3 up unchanged; 0 cells added, removed, moved or resized; 11 rerouted (ten nets and the fill) | sign-off frozen and goals |
| masks changed | 5: Metal1, Via1, Metal2, Via2, Metal3 | `make dpp16-metal-eco-masks` |
| routed netlist equal to the patched RTL | proved (eqcheck; sign-off equiv and rtl) | `make dpp16-metal-eco-equivalence` |
| 130 MHz, setup and hold | +0.819 / +0.066 ns, as 2.0; ext_sync to the time base +1.999 / +0.179 ns; the new reset's recovery +5.218 ns | sign-off slack, `make dpp16-metal-eco-paths` |
| IR drop, power | 0.756%, 217.98 mW, as 2.0 | sign-off ir and power |
| the R28 and R30 cases fail on 2.0 and pass on 2.1 | RTL bench `resets` and `bist` (m01); netlist BIST with a failing SRAM and rst_n, captures at the first to fourth tck edge (m02) | `make dpp16-eco-cases-on-release dpp16-metal-eco-bist-reset` |
| coverage and mutants at the 12-channel bars | 99.85% lines, 99.27% branches; 28 of 30 and 18 of 20 | sign-off coverage and mutants |
| own checks on the layout | all pass: flat timing with fill +0.195 / +0.053 ns, models, hold cells 1.17%, IR sum 0.894%, scan shift through 16 chains, four-state, BIST through the TAP, chip side 449 of 449 pins, density, TopMetal2, strict antenna 0 items | `make dpp16-metal-eco-checks` |

Open for release 2.1: the outline and the partition's overflow of 2.0 (unchanged), the eight mutant survivors of 2.0, and the VERSION register, which reads 0x00020000 as in 2.0.

## Release 2.0: 16 channels with spare cells

Release 2.0 is `moraine_dpp16`, the block at the requirements' full size: release 1.1's function with four channels a partition (`dpp16_partition`, placed four times as `u_partition0` to `u_partition3`), 16 ADC channels and 22 SRAMs, with spare cells in both levels so that a later fix can be made in the metal and via layers alone. It is commit 0481537, on the RTL frozen at edf4e80. Four channels a partition at the specified 62% starting utilization need an outline of 8.1145 mm2, 16% over the requirements' 7 mm2, so the 12-channel releases stay the block within 7 mm2 and the miss stands in signoff/pending (`dpp16_outline`). Its RTL, bench, model and cases are patches in dpp16/ that `make dpp16-source` applies to a copy of release 1.1's sources, and its layouts come from the same flow (`make dpp16-TARGET` runs any target of the Makefile for it). doc/plan.rst ("Derivative: 16 channels", with "Spare cells") and doc/interface.rst ("16-channel derivative") give what differs and why, doc/integration.rst ("16-channel derivative") the chip's side, and doc/release.rst ("Release 2.0") the release. `make dpp16-handoff` collects its hand-off into build/dpp16/handoff (33 files and the manifest). From release 2.0 on, dpp16/ stays as released, and later changes to the derivative come as patches in a folder of their own, as eco/ did for 1.1.

Every row site where logic stands is within 200 um of a spare group, a distance at which the wires to and from a spare cost a fix at most 4.5% of the period. The partition has 37 full groups (555 spare cells, 185 tie cells, 9,466 um2, 1.7% of its logic), the top 15 full groups beside the FIFO SRAMs and 21 light groups in its spine, ADC column and strip (351 spare cells, 117 tie cells, 5,971 um2, 3.9%). Inputs are tied low through tie cells, outputs are open, and the spare registers are off the scan chains and out of the clock tree.

The figures come from run d05 (both levels rebuilt with the spares, our own checks on them, and `signoff run --record` on each, in the working build at commit 7e046f3), with the bench results of the same run.

| target (specification) | measured | from |
|---|---|---|
| sign-off at both levels, all four modes | SIGNOFF PASS for `dpp16_partition` and `moraine_dpp16` | runs d05 (`signoff run --record`) and d06 (`make signoff`, `--release`) |
| outline within 7 mm2 | 8.1145 mm2, bounding box 2,945.28 x 2,948.40 um, partition die 1,369.44 x 1,213.38 um (listed miss; the locked goals of 1,665,000 and 8,688,000 um2 pass) | runs d02, d05 |
| sustained workload, 50,000 events/s on each of 16 channels, no loss | 50,000 events/s on the lowest channel, 0 lost | bench `+test=workload` |
| 130 MHz at the slow corner, setup and hold in every mode | sign-off: partition +0.298 / +0.083 ns, top +0.819 / +0.066 ns; with fill: partition +0.195 / +0.099 ns, flat +0.195 / +0.053 ns | run d05, partition and flat timing |
| cells (about 130,000; ceilings 54,000 and 44,000) | 27,824 and 5,399 synthesized (116,695 in all), 33,719 and 9,201 placed with the spares (144,077 in all; 32,979 and 8,733 without spares and ties) | runs d01, d05 |
| static IR drop, 0.4% and 1.2% shares, 1.6% in all | partition 0.183%, top 0.756%, sum 0.894% at the workload's power and 1.117% at 1.25 times it | sign-off ir, scripts/check_ir.py |
| 16 scan chains within 5%, lockup latches at crossings | 1,236 to 1,238 flops (0.16%), 17 lockup latches; no spare register on a chain | scripts/scan_report.py |
| scan shift through every chain, BIST of all 22 SRAMs through the TAP, four-state reset | all pass, BIST_STATUS 0xFFFFFD | `make dpp16-scan-shift dpp16-bist-netlist dpp16-four-state` |
| hold buffers under 2% of cell area | partition 0.41% of the logic (0.40% with the spares), top 1.17% (1.13%) | `make dpp16-hold-buffers` |
| SRAM clock pins 0.3 to 0.5 ns early at the slow corner | partition 0.347 to 0.385 ns, top 0.470 ns | flow gate |
| global route with no overflow | top 0; partition 1 track on 1 gcell edge (listed) | run d05 |
| testbench coverage, 90% of lines and branches | partition 99.8% and 99.8%, top 99.9% and 99.3% | sign-off coverage |
| mutants, 26 of 30 and 14 of 20 | 28 and 18 at both levels | sign-off mutants |
| timing models against flat timing, abstract from the chip side | PASS; 449 of 449 pins, every port budget met | `make dpp16-models-flat dpp16-chip-check` |
| density, TopMetal2 spacing, strict antenna deck | pass (the notch's 19 windows excepted, as at 12 channels), pass, no item | `make dpp16-density dpp16-topmetal2 dpp16-antenna-strict` |
| spare cells placed, tied and open | both levels' lists pass | `make dpp16-spare-list` |

Open for release 2.0: the outline over 7 mm2; 1 track of global-route overflow in the partition, whose detailed route is clean; eight surviving mutants, each without a port-visible effect under the specification's inputs (dpp16/tb/README.rst); the known faults below. One `make signoff` from a clean checkout of 0481537 with an empty build folder (run d06, 2 hours 26 minutes) gave SIGNOFF PASS under the release bars for all six configurations, 1.0 and 1.1 against their records and the derivative against d05's, every own check passed and its bad cases failed, and `make handoff-1.0 handoff dpp16-handoff` then collected the three hand-offs. Its 1.0 and 1.1 layouts are byte for byte those of run d04, and its 2.0 layouts those of d05. The commits after 0481537 change documents, run records and the floorplan check (54b333f counts spare registers apart, as CI needed).

![Routed derivative top level with its four partitions and spare groups (run d05)](doc/images/moraine_dpp16_routed.png)

### Known faults of releases 1.0, 1.1 and 2.0

A reading of the shared RTL against the interface specification after the derivative's sign-off found three faults (doc/design_review.rst). Each release keeps its RTL for them.

| # | fault | fix |
|---|---|---|
| R28 | ext_sync high through a reset, a BIST run, or as a pulse still high at the release loads the time base, so later time stamps are 2 lower than the specification gives | release 2.1, metal-only ECO on 2.0's spares; open for 1.0 and 1.1 |
| R29 | a BASELINE write while the restorer runs left BASELINE_VALUE undefined in the specification for a while, and the OFFSET trim reads it | the interface specification of release 2.1, which holds for every release |
| R30 | BIST_STATUS reads a false pass for two tck edges after rst_n asserts | release 2.1, metal-only ECO on 2.0's spares; open for 1.0 and 1.1 |

## Release 1.1

Release 1.1 answers five findings of a reading of the 1.0 RTL. Three are RTL faults, fixed as an ECO on the 1.0 routed databases rather than by a new layout, and two are corrections of the documents. The 1.0 RTL and scripts stay as they were. The RTL and bench changes are patches in eco/, which make applies to a copy (build/eco/source), and the ECO is a scripted stage on each level's filled 1.0 database (flow/eco/). Its patch stage synthesises the patched RTL, simulates both netlists on shared random values, and proves each register, SRAM and port input of the routed netlist against the new one with Z3. It then copies the new logic only down to nets that the routed netlist already computes, and rewires a routed gate in place where the new logic has a gate of the same function there. New cells go into free sites near their logic, some onto release gates that the patch left unloaded. New registers are clocked from the nearest clock-tree leaves that have room and are stitched into the nearest scan chains. Only the touched nets are rerouted, and the fill is drawn again only where it made room. Every release cell keeps its place, and fillers are the only release cells that give way.

| | partition (`dpp_partition`) | top (`moraine_dpp`) |
|---|---|---|
| RTL change | trace settings held at the decision, re-arm check while armed (R19, R20) | BIST start handshake in the test control (R23) |
| cells added (patch and repair) | 1,132 (58 registers) | 10 (3 registers) |
| release cells moved or removed | none (fillers aside) | none (fillers aside) |
| nets rerouted (sign-off's count) | 3,708, of which the router moved 786 that the patch did not touch | 30 (the route holds the clock nets) |
| setup / hold slack, sign-off, slow / fast | +0.179 / +0.063 ns (1.0: +0.403 / +0.089) | +0.666 / +0.057 ns (1.0: +0.666 / +0.058) |
| power at the workload, static IR drop | 42.69 mW (1.0: 42.19), 0.146% | 185.45 mW (1.0: 183.44), 0.741% (1.0: 0.733%) |
| coverage, lines / branches; mutants, all / control (run k04) | 99.8% / 99.8%; 29 of 30 / 18 of 20 | 99.9% / 99.3%; 28 of 30 / 18 of 20 |

Release 1.1 is commit 4d773b5. One `make signoff` from a clean checkout of that commit, with an empty build folder (run k04, 90 minutes), rebuilt release 1.0's layouts, applied the ECO, gave SIGNOFF PASS under the release bars for all four configurations (both levels of 1.0 and of the ECO), and every one of our own checks passed on both releases' layouts and failed on its bad input; `make handoff` and `make handoff-1.0` then collected both hand-offs. The commits after 4d773b5 change only documents, run records and the project's own rows in signoff/pending, which the sign-off command does not read. The figures in the table above come from run k03 (`signoff run --record` on both ECO configurations in the working build), and k04 gave the same.

### Faults of release 1.0

| # | fault (doc/design_review.rst) | bench case, failing on 1.0 | fixed in |
|---|---|---|---|
| R19 | a TRACE_LENGTH write reached a trace already captured | +test=registers, +test=backpressure (run k01) | 1.1 |
| R20 | raising PRETRIGGER while armed let stale samples into the next trace | +test=decimation (run k01) | 1.1 |
| R21 | a restart just after a short energy window closed flushed its energy, against the interface specification | +test=restart, +test=time_load (run k02); the RTL follows the plan, whose rule now stands in both documents | documents, 1.1 |
| R22 | the plan gave the first sample that can trigger again as w + P, not w + P + 4 | documents | 1.1 |
| R23 | a BIST_START just after rst_n rose was dropped, and done never rose | +test=bist (run k01) | 1.1 |

## Release 1.0

Release 1.0 is commit 2c4c64c, on the RTL frozen at 8df41cc. One `make signoff` from a clean checkout of that commit, with an empty build folder (run o13, 45 minutes), rebuilt both levels from RTL to the filled GDS and gave SIGNOFF PASS for `dpp_partition` and `moraine_dpp` under the sign-off command's release bars (`signoff run --release`: every check run, no sign-off item open, figures equal to the record), and every one of our own checks passed and failed on its bad input. `make handoff` then collected the hand-off with its manifest. The commits after it leave the 1.0 RTL, bench, runs and flow as they were, so `make` still rebuilds 1.0's databases, and `make handoff-1.0` still collects its hand-off. They share the sign-off configurations' body between the releases, let two checks (flat timing and the model comparison) share their library loading, and let the feed-point check read included files. On the 1.0 layouts those checks gave the same results as before.

## Targets and results

The figures are release 1.1's, from run k03 (the ECO's sign-off with `--record` in the working build) and `make eco-checks` on the same layouts; release 1.0's, from runs o12 and o13 at 2c4c64c, follow in parentheses where they differ. runs/ holds the records.

| target (specification) | measured | from |
|---|---|---|
| sign-off at both levels, all four modes | SIGNOFF PASS at both levels for 1.1 and for 1.0 | `make signoff`, runs k03 (1.1), o12 and o13 (1.0) |
| sustained workload, 50,000 events/s per channel, no loss | 50,000 events/s on the lowest channel, 0 lost | bench run `+test=workload` |
| ADC port register to the pile-up and freeze decision, 6 cycles at most | 6 cycles | doc/plan.rst, bench |
| 130 MHz at the slow corner, setup and hold in every mode | sign-off (without fill): partition +0.179 / +0.063 ns (+0.403 / +0.089), top +0.666 / +0.057 ns (+0.666 / +0.058); with fill: partition +0.120 / +0.079 ns (+0.340 / +0.079), flat +0.119 / +0.068 ns (+0.355 / +0.068) | sign-off (extracted, 5% OCV), partition and flat timing of the filled layouts |
| outline within 7 mm2, and the outline at RTL freeze | 6.61 mm2; partition die 1,341,370 um2 (goal 1,345,000), top bounding box 7,156,479 um2 (goal 7,160,000) | sign-off goals, scripts/check_floorplan.py |
| channels between partitions at most 30 um | 20 um | floorplan check |
| starting utilization 62% at both levels | partition 62.0% (63.8% placed); top 62.0% of its own regions, 34.0% of all its area outside the partitions | floorplan, doc/plan.rst |
| static IR drop 2% per rail at 1.25 x workload power | partition 0.146%, top 0.741%, sum 0.826% at workload power (limit 1.6%) and 1.032% at 1.25 times it (1.0: 0.818% and 1.022%) | sign-off ir, scripts/check_ir.py |
| 16 scan chains within 5%, lockup latches at crossings | 993 to 1,014 flops (2.11%; 1.0: 988 to 990, 0.20%), 17 lockup latches | scripts/scan_report.py |
| scan shift through every chain | 16 chains with a capture, no mismatch | `make scan-shift` |
| BIST of every SRAM through the TAP on the final netlist | 18 of 18 pass bits | `make bist-netlist` |
| no control output unknown after reset (four-state) | every judged output known | `make four-state` |
| hold buffers under 2% of cell area | partition 0.41% (0.43%), top 1.82% | `make hold-buffers` |
| SRAM clock pins 0.3 to 0.5 ns early at the slow corner | partition 0.376 to 0.412 ns, top 0.366 ns | flow gate |
| testbench coverage, 90% of lines and branches | partition 99.8% and 99.8%, top 99.9% and 99.3% (99.8% and 99.3%) | sign-off coverage |
| mutants, 26 of 30 and 14 of 20 | partition 29 and 18, top 28 and 18 (run k04; 1.0: 28 and 19) | sign-off mutants |
| routed netlist equal to the RTL | proved at both levels, the ECO's against the patched RTL | sign-off equiv and rtl, CI equivalence |
| global route with no overflow | 0 edges at both levels | flow logs, run t11 |
| antennas on nets that cross a partition's edge | no item in 31 categories of the stricter deck | `make antenna-strict` |
| timing models of every mode against flat timing | 12 models of each level within 6.2 ps, tolerance 1% of the period and 25 ps | `make models-flat` |
| abstract usable from the chip side | 393 of 393 pins routed, 0 router and antenna violations, every port budget met in four modes | `make chip-check` |

## Status

Closed:
- specification, reference model, RTL of both levels and the top-level testbench (twelve runs, all passing at both levels, mutants above both bars), with RTL freeze at 8df41cc;
- both levels from RTL to the filled GDS, with scan chains, clock trees, routing, fill drawn into the timed databases (f02), SRAM input hold margin and zero global-route overflow (t11), supply taps along the whole top edge (t12);
- sign-off of both levels under the release bars, and the outline goals of RTL freeze;
- the hand-off: GDS, LEF with a slot at each notch pin, timing models of all four modes at three corners checked against flat timing (h02), the mean clock arrivals, netlists, SPEF, constraints, chain report and the tester's sequences generated from the source that the netlist benches play (h04), checked from the chip side (h03);
- CI: the sign-off command's lock, design, bench and mutant checks, both flows to GDS with the block's views, early constraint checks, equivalence, floorplan and scan checks, the flow gate, and the bad cases of our own checks;
- the ECO of release 1.1 (R19 to R23): new bench cases that fail on 1.0 (k01, k02), the RTL patches, the patch, route and fill stages on both levels' 1.0 databases, their sign-off configurations with the locked limits, a [frozen] table and the ECO's own goals (k03), our own checks on the ECO's layouts (`make eco-checks`) and the 1.1 hand-off; in CI, the ECO's bench, mutants, model and release-case checks, its layouts and their equivalence with the patched RTL.

- the 16-channel derivative (`moraine_dpp16`, `dpp16_partition`): its specification, patched RTL, bench, model and cases, both levels from RTL to the filled GDS with SIGNOFF PASS and every own check (runs d01 to d04), its RTL freeze (edf4e80), and its lists in CI and `make signoff`; on the way, one set of make rules now serves both builds, and in run d04 it rebuilt release 1.0's and 1.1's filled DEF, netlists, SPEF and GDS byte for byte (compared with run k04's build), which then passed against their records.
- release 2.1 (6772b04), the metal-only ECO of release 2.0 (R28, R30) with R29 in the specification: the cases that fail on 2.0 (m01, and the netlist R30 case in m02), the RTL and model patches in dpp16_eco/, the metal-only stage on 2.0's filled top (cut, route with every other net held, splice, checks), its sign-off configuration with the locked limits, a [frozen] table and its goals, `signoff run --record` with SIGNOFF PASS, our own checks on its layout, the mask list and the hand-off (run m02); in CI, its bench, mutants, coverage and cases on 2.0, its layout stage and equivalence; the clean `make signoff` of release 2.1 (run m03) with all seven configurations and the four hand-offs.
- release 2.0, the 16-channel derivative with spare cells: the spare plan (doc/plan.rst, "Spare cells"), the spare stage in both levels' placement, spare cells counted apart in the stage reports, the flow gate and the hold-cell check, the spare-cell lists and their check, both levels rebuilt and signed off with the spares (run d05), the hand-off (`make dpp16-handoff`) and the integration chapter; the locked limits of both derivative levels with their outline goals; the clean `make signoff` of release 2.0 (0481537, run d06) with all six configurations and the three hand-offs.

Open:
- The block serves 12 channels, not 16, and has 18 SRAMs, not 22: four channels a partition put the outline at 7.9 mm2 (doc/plan.rst, "Area and channel count"). The 16-channel derivative has them, at 8.1145 mm2 (section above).
- The sign-off command's extraction leaves out the fill that the database holds (signoff/pending, fill_parasitics). Our own timing of the filled layouts stands in for its slack.
- The kit's density windows that overlap the notch fail at block level (AFil.g2, M1Fil.h to M5Fil.h), because the deck counts the notch as empty. `make density` passes only those, and doc/integration.rst gives the coverage that the ADC bank's area must bring.
- The die is as large as before the top's routing channels, since the square is set by the partitions, the spine and the FIFO stack (doc/plan.rst, "The square").
- The ECO leaves 538 release gates in the partition that reach no register, SRAM or port (91 of them drive nothing at all), because it keeps every release cell, and its router moved 786 partition nets that the patch did not touch (run k03). Only the top's route holds its clock nets; in the partition's route, holding every untouched net left 192,824 router violations, and holding its clock nets still left 24 after seven passes, so both trials were stopped.
- Two mutants of the ECO's own code survive (tb/README.rst, signoff/pending eco_mutant_survivors): the inverted exit test of the trace buffer's fill state, which the 1.1 re-arm check makes equivalent, and a refusal count in the test control that also counts without a request, which the bench's earliest start after a release has not been shown to reach. A third survivor, in the time interpolator's divider, was not looked into.
- R28 and R30 (doc/design_review.rst) stay known faults of 1.0 and 1.1, which have no spares and stay as released; release 2.1 fixes them for the derivative.
- Release 2.1 keeps 2.0's VERSION value (0x00020000), since a new value would take more spares. Its R30 case runs with a failing SRAM only at netlist level and without timing, because the RTL bench cannot make an SRAM fail. Its edit list names nets by 2.0's generated names, which hold for 2.0's database as released and rebuilt byte for byte. The mask comparison takes 6 minutes and runs in `make signoff` only, not in CI.
- The 12-channel bench lowers rst_n 1 ns after time zero but does not wait for the partitions' asynchronous resets before its assertions sample, which the derivative's bench now does (dpp16/tb/README.rst). Its gate-level runs pass with their seeds' start states, and another start state could stop one at the first clock edge.
- Known weaknesses: six mutants survive because the ports cannot show them (tb/README.rst, "Faults the ports do not show"); the top's hold buffers take 1.82% of its cell area against the 2% limit; the FIFO channel's mouth is still the top's tightest routing place, and the top's global route reaches zero overflow only after two clock leaf nets give up their double-spacing rule; scripts/corner_libraries.tcl repeats the library part of flow/common/libraries.tcl, which the timing checks cannot source because it needs a database; rtl/partition_registers.sv computes the 48-bit time-stamp compare twice, which synthesis shares.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks at both levels, synthesis, both levels' flows through detailed routing, fill and GDS, the timing views of every mode and the abstract with their check, the early constraint check on each placed layout, equivalence of each level's routed netlist with its RTL, the floorplan and scan check, the flow gate (scripts/flow_gate.py), the IR feed points, flat timing of the whole hierarchy and timing of the filled partition, the models against flat timing, the TopMetal2 spacing and the chip-side check of the views, each with the bad input on which it must fail, and the bad inputs of the density, fill, hand-off and strict antenna checks. For release 1.1 it adds the ECO's lock, design, bench, mutant and coverage checks at both levels, the check that the patched model regenerates 1.0's runs unchanged, the check that the new cases fail on the 1.0 RTL (with its bad input), both levels' ECO layouts through fill and views, and the equivalence of the ECO's routed netlists with the patched RTL. Beside that list it runs the derivative's: the check that its patched model still regenerates every 1.0 and 1.1 run, its lock, design, bench, mutant and coverage checks at both levels, the spare list's bad case, both levels' flows through detailed routing with the spare stage, the early check, the equivalence of each routed netlist with the derivative's RTL, the floorplan and scan check and the flow gate. For release 2.1 it adds the ECO's lock, design, bench, mutant and coverage checks, the check that its R28 and R30 cases fail on 2.0's RTL (with its bad input), the metal-only stage on 2.0's filled top (for which the derivative's list takes 2.0's top through fill) and the equivalence of its routed netlist with the patched RTL, the bad cases of its edit list and mask comparison, and the netlist R30 case with its bad case. A clean run took 42 minutes at commit 6772b04, with the release run m03 beside it. `make all` builds every result, `make handoff-1.0` collects the hand-off files of release 1.0 into build/handoff and `make handoff` those of release 1.1 from the ECO's databases into build/eco/handoff (doc/integration.rst), `make eco-checks` runs our own layout and netlist checks again on the ECO's databases and writes build/eco/checks/summary.rpt, and `make signoff` rebuilds both levels and both ECOs, runs the full sign-off of each of the four configurations under the release bars (1.0's first) and then our own checks, on 1.0's layouts and again on the ECO's (scan shift through all 16 chains, four-state reset, BIST through the TAP, hold-buffer area, flat and partition timing of the filled layouts, the models against flat timing, the kit's density deck, TopMetal2 spacing, the IR sum, the strict antenna check and the chip-side check). After the releases, `make signoff` builds the derivative, signs off both its levels and runs the same own checks on its layouts with its spare lists (`make dpp16-signoff`), and `make dpp16-handoff` collects release 2.0's hand-off into build/dpp16/handoff. Last, `make signoff` signs off release 2.1's top and runs the own checks on its layout (`make dpp16-metal-eco-signoff dpp16-metal-eco-checks`), its equivalence, mask comparison, changed paths and netlist R30 case, and its cases on 2.0's RTL; `make dpp16-metal-eco-handoff` collects its hand-off into build/dpp16_eco/handoff. `make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv instead, since a release run compares with the record.

The strict antenna check (scripts/check_antenna.py, `make antenna-strict`) runs on the top's merged GDS, because the partitions' abstracts carry no antenna values and the nets that cross a partition's edge are judged only there. It builds a copy of the kit's antenna deck in the build folder at each run. In the copy, a diode clears the area of the layer that joins it and of every layer above, and the rest is judged by the limits without a diode. The kit's deck also accepts a diode that only a higher metal reaches. Any item in its 31 categories fails the check, and so does a report that is missing, unreadable or short of a category. The run takes about 10 minutes on 4 threads. Its bad case (`make antenna-strict-case`) is an inverter whose input reaches a 1 mm Metal2 wire with no diode, drawn at run time.

The build needs the installed sign-off command `signoff` (only its SIGNOFF PASS signs the design off), the synthesis, layout, simulation and equivalence tools named in tools/README.rst, Verilator, OpenROAD, KLayout, Python 3, Z3 (for the ECO's patch stage) and the IHP SG13G2 kit under `$PDK_ROOT`. `build/` is kept outside the checkout (a link to a folder under /var/cache); CI makes its own.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, model/, tests/ | top-level testbench, reference model, test cases and unit tests |
| constraints/ | SDC for both levels and the four modes |
| flow/, tools/ | layout stages (Tcl, with Python for floorplan and pins) and the tool layer; flow/eco/ holds release 1.1's ECO stages and flow/metal_eco/ release 2.1's metal-only stage |
| eco/ | release 1.1's RTL, bench and model patches, its bench cases and design descriptions, applied to a copy by `make eco-source` |
| dpp16/ | release 2.0, the 16-channel derivative: RTL, bench and model patches, cases, design descriptions, layout settings with the spare plan's regions, netlist bench files and make rules (`make dpp16-source`, `make dpp16-TARGET`, `make dpp16-handoff`) |
| dpp16_eco/ | release 2.1: RTL, bench and model patches, cases, design descriptions, the edit list on 2.0's spare cells, the netlist R30 bench and make rules (`make dpp16-eco-source`, `make dpp16-metal-eco-TARGET`) |
| scripts/ | our own checks (floorplan, flow gate, scan report, hold buffers, antenna, density, models, chip side), the fill and the tester's sequences |
| signoff/, designs/ | sign-off configurations and the locked limits |
| doc/, runs/ | specification, interface, review, integration notes, and the run records |
