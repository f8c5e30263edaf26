# Moraine-DPP

Moraine-DPP is the pulse processor of a germanium gamma-spectroscopy digitizer, built in IHP SG13G2 at 130 MHz. It takes one 14-bit ADC sample per channel per cycle, finds pulses with a fast trapezoid, stamps them with a 48-bit time and a sub-sample fraction, measures their energy with a pole-zero corrected trapezoid, and streams event records and raw traces on a 64-bit AXI4-Stream port. Settings and counters sit behind an AXI4-Lite port, and an IEEE 1149.1 TAP selects scan mode and runs the memory BIST.

The block has two levels. The top level `moraine_dpp` holds the ADC port registers, the time base, two event FIFOs, the stream output, the register file and the test logic, and places the hardened partition `dpp_partition` four times. Trial synthesis set the partition at three channels, so the block serves 12 channels with 18 SRAMs within the 7 mm2 outline (doc/plan.rst, "Area and channel count"). The 16-channel derivative `moraine_dpp16` places `dpp16_partition`, with four channels a partition, 22 SRAMs and spare cells for metal-only fixes, on an outline of 8.1145 mm2. The current releases are 1.2 (12 channels) and 2.2 (16 channels), new layouts of the top level on the partitions of releases 1.1 and 2.0 with the resets at the register bridge fixed.

![Routed top level of release 1.2 with its four partitions (run n07)](doc/images/moraine_dpp_routed.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the review record is doc/design_review.rst, the notes for the chip integrator are doc/integration.rst, and the release note is doc/release.rst.

## Releases 1.2 and 2.2: resets at the register bridge

Releases 1.2 and 2.2 fix three faults that all earlier releases share (doc/design_review.rst, R31 to R33), and release 1.2 also takes release 2.1's fixes R28 and R30 into the 12-channel block. Every change lies in the top level, so 1.2 places release 1.1's partition (release 1.0's layout with 1.1's ECO) and 2.2 places release 2.0's, and each top is a new run of the flow from the patched RTL on the earlier floorplan, pins and supply taps. The tops signed off at commit ec7f224 (run n06) had R33; the current tops are new runs of the flow with it fixed (run n07), and no ECO or metal change was used. The patches are in release12/ and release22/, which `make release12-source` and `make release22-source` apply to copies of release 1.1's and 2.1's sources; `make release12-TARGET` and `make release22-TARGET` run any target of the top on them (flow/release_top.mk). doc/release.rst ("Releases 1.2 and 2.2") has the details, and runs n01 to n08 the records.

| # | fault | fix | case |
|---|---|---|---|
| R31 | rst_n just after a core-side handshake was served from registers already in reset: OKAY with data 0, or a write acknowledged and lost | the whole core takes the synchronously asserted reset, so the bridge's answer and all it reads or writes enter reset at the same clk edge | `reset_sweep`: 124 falls of rst_n 1 ns apart around a read; 1.1 and 2.1 give OKAY with 0 in eight, 1.2 and 2.2 pass |
| R32 | axil_rst_n cleared the slave's READY registers at once, which steer the bridge registers that cross into clk, so a write that the host never made could reach the core | every register of the AXI4-Lite slave takes the synchronously asserted reset; a register cleared by the pin's copy holds the outputs low | `make reset-crossings`: 885 violations in 1.1's netlists, 889 in 2.1's, none in 1.2 and 2.2 |
| R33 | axil_rst_n with the host's VALIDs falling at once: the handshake edge loaded the request and the bridge registers straight from the host's inputs over different paths, so a write that the host never made could reach the core | the handshake edge loads staging registers only, a launch register decides at the next edge from a register that the pin clears at once, and the bridge registers and the request load from registers one edge later | `make bridge-race`, a timing simulation of the slave sweeping the fall in 10 ps steps: 296 (1.2) and 399 (2.2) mixed launches of 21,462 trials on the slaves signed off at ec7f224, none now; `make reset-crossings` with the AXI4-Lite inputs as host inputs: 49 bridge registers read them, none now; `reset_sweep`: 62 cut writes performed that must be dropped, none now |
| R28 | (1.2) ext_sync held through a reset loaded the time base | as in release 2.1 | `resets` |
| R30 | (1.2) BIST_STATUS showed a pass for two tck edges after rst_n fell | as in release 2.1, with the copy of rst_n that asserts with the pin | `bist` |

The figures come from run n07 (the new tops' flows, `signoff run --record` on `moraine_dpp_release12` and `moraine_dpp16_release22`, and our own checks, in the working build, layouts of commit 05c51b1 and records at f8a6e91) and from the clean `make signoff` of run n08.

| target | 1.2 (12 channels) | 2.2 (16 channels) | from |
|---|---|---|---|
| sign-off at both levels, all four modes | SIGNOFF PASS for the top and `dpp_partition_eco` | SIGNOFF PASS for the top and `dpp16_partition` | runs n07 (record) and n08 (release bars, clean checkout) |
| 130 MHz at the slow corner, setup and hold, every mode | top +0.689 / +0.050 ns; flat with fill +0.119 / +0.041 ns | top +0.719 / +0.063 ns; flat with fill +0.195 / +0.058 ns | sign-off slack, `make flat-timing` |
| static IR drop, shares of 1.6% | top 0.732%, sum 0.825% (1.032% at 1.25 times the power) | top 0.773%, sum 0.893% (1.116%) | sign-off ir, scripts/check_ir.py |
| power at the workload | 185.48 mW | 217.84 mW | sign-off power |
| cells | top 5,546 synthesized, 8,782 placed | top 5,587 synthesized, 9,590 placed (468 spares) | sign-off |
| coverage, 90% of lines and branches | 99.85% / 99.27% | 99.85% / 99.27% | sign-off coverage |
| mutants, 26 of 30 and 14 of 20 | 28 and 18 | 28 and 18 | sign-off mutants |
| routed netlist equal to the RTL | proved | proved | sign-off equiv and rtl, CI equivalence |
| no register that feeds another domain reads a net that a reset pin changes without a clock edge, or an AXI4-Lite input | 0 violations | 0 violations | `make release12-reset-crossings` |
| a transfer cut by axil_rst_n reaches the core whole or not at all | 0 mixed launches of 21,462 trials | 0 of 21,462 | `make release12-bridge-race` |
| own checks on the layouts | all pass: flat timing with fill, partition timing, models against flat timing (within 4.3 ps), chip side 393 of 393 pins, hold cells 0.41% and 1.68%, scan shift through 16 chains of 997 to 1,017 flops, four-state, BIST through the TAP, feed points, density (notch windows excepted), TopMetal2, strict antenna 0 items | the same: models within 4.4 ps, chip side 449 of 449 pins, hold cells 0.41% and 1.44%, 16 chains of 1,240 to 1,241 flops, spare lists, strict antenna 0 items | `make release12-checks`, `make release22-checks` (runs n07 and n08) |

One `make signoff` from a clean checkout of f8a6e91 (run n08, 7,749 s) gave SIGNOFF PASS under the release bars for all four configurations, passed every own check of both releases with their bad cases, the bridge race's bad case and the cases on 1.1's and 2.1's RTL, and collected both hand-offs (37 files and the manifest each); its filled DEF, netlists, SPEF, GDS and views are byte for byte those of the working build of n07, so releases 1.2 and 2.2 are signed off at f8a6e91. The later commits change documents and run records only. Open for releases 1.2 and 2.2: the VERSION register reads 0x00010000 and 0x00020000, as in 1.1 and 2.0.

## Earlier releases

Releases 1.0 to 2.1 are built and signed off by `make signoff` at commit e4eae1a, where the rules of release 1.1's top ECO (its checks and hand-off in flow/eco/checks.mk) and of release 2.1's metal-only stage (dpp16_eco/eco.mk, dpp16_eco/netlist.mk, flow/metal_eco/) are part of the build. At later commits those files stay in the tree outside the build and CI. flow/eco/ still builds release 1.2's partition, and the RTL patches of eco/, dpp16/ and dpp16_eco/ still make the sources that release12/ and release22/ patch.

| release | what | commit | clean `make signoff` | record |
|---|---|---|---|---|
| 2.1 | 2.0 with R28 and R30 fixed in metal on its spares, R29 in the specification | 6772b04 | run m03, all seven configurations PASS | runs/m02_metal_eco.rst |
| 2.0 | the 16-channel derivative with spare cells, outline 8.1145 mm2 (listed miss) | 0481537 | run d06 | runs/d05_spares.rst |
| 1.1 | 1.0 with R19, R20 and R23 fixed by an ECO on its routed databases | 4d773b5 | run k04 | runs/k03_eco_layouts.rst |
| 1.0 | the 12-channel block within 7 mm2 | 2c4c64c | run o13 | runs/o12_release_signoff.rst |

doc/release.rst gives each release's changes, hand-off and runs.

## Status

Closed:
- specification, reference model, RTL of both levels and the top-level testbench, with RTL freeze at 8df41cc, and both levels from RTL to the filled GDS with scan chains, clock trees, fill in the timed databases, zero global-route overflow and supply taps along the top and left edges;
- releases 1.0, 1.1, 2.0 and 2.1, each signed off by a clean `make signoff` with every own check and its hand-off (runs o13, k04, d06, m03), with the design review rows R1 to R30 answered (doc/design_review.rst);
- releases 1.2 and 2.2: the cases of R28, R30 and R31 failing on 1.1's and 2.1's RTL and passing on the patched RTL, the reset-crossing check with its bad case failing on 1.1's and 2.1's netlists and passing on the new ones (n01), the new tops' layouts (n02), their sign-off with `--record` and SIGNOFF PASS, the partitions' sign-off under the release bars, and our own checks on both releases' layouts (n03); the top models' input checks timed again by each views session, with the models against flat timing within 4.5 ps (n05); a clean `make signoff` of ec7f224 with SIGNOFF PASS under the release bars for all four configurations, every own check of both releases, the cases on 1.1's and 2.1's RTL and both hand-offs passed, layouts byte for byte those of n02 (n06), which signed releases 1.2 and 2.2 off before R33 was known; R33's three checks (bridge race, the reset-crossing check's host inputs, the axil_rst_n trials of `reset_sweep`) failing on the slaves signed off at ec7f224 and passing on the fixed ones, the tops laid out again with the fix, their sign-off with `--record` and SIGNOFF PASS and our own checks on both (n07), and a clean `make signoff` of f8a6e91 with SIGNOFF PASS under the release bars for all four configurations, every own check of both releases, the cases on 1.1's and 2.1's RTL and both hand-offs passed, layouts byte for byte those of n07 (n08), which signs releases 1.2 and 2.2 off; the interface specification and the plan on a core-side transfer that the core completed before a BIST run took it out of ready (OKAY, with the value from before the run); in CI, both releases' benches, mutants and coverage, their flows with early check, equivalence, floorplan, flow gate, reset-crossing check and bridge race, 1.2's top through fill and views with the layout checks and their bad cases, the bridge race's bad case on both signed-off slaves, and the new cases on 1.1's and 2.1's RTL with their bad cases.

Open:
- The 12-channel block serves 12 channels and 18 SRAMs, not 16 and 22, within 7 mm2; the 16-channel derivative has them on 8.1145 mm2 (signoff/pending, channel_count and dpp16_outline), and its partition's global route leaves 1 track of overflow (dpp16_partition_overflow).
- The sign-off command's extraction leaves out the fill that the database holds (signoff/pending, fill_parasitics; tried again in runs n03, n06 and n07 with sign-off 1.6d). Our own timing of the filled layouts stands in for its slack.
- The kit's density windows that overlap the notch fail at block level, because the deck counts the notch as empty; `make density` passes only those (signoff/pending, density_notch_windows).
- Release 1.2's partition is release 1.1's ECO, with its 538 gates that reach nothing and 786 nets that its router moved (signoff/pending, eco_unloaded_gates, eco_moved_nets).
- Four mutants survive at both new tops, the ones listed for 1.1 and 2.0 (tb/README.rst, dpp16/tb/README.rst): the test control's refusal count counting without a request, the front end's unreset fast sum, the trace buffer's fill-exit test and the divider's `dividing` term. The two that the new RTL first let survive (the AXI4-Lite reset's asynchronous stage never reset, the read-ready term of the slave's idle test) are caught by `reset_sweep` since run n03.
- The VERSION register does not tell 1.2 from 1.1 or 2.2 from 2.0.
- Known weaknesses: the top's hold buffers take 1.68% of the 12-channel top's logic against the 2% limit; the 12-channel top's global route reaches zero overflow only after two clock leaf nets give up their double-spacing rule; the reset-crossing check looks one register deep and does not judge a register that is itself cleared at once (the BIST fail bits into the TAP, treated as quasi-static); scripts/corner_libraries.tcl repeats the library part of flow/common/libraries.tcl; rtl/partition_registers.sv computes the 48-bit time-stamp compare twice, which synthesis shares. The views' bad cases of `top-views-case` other than the model checks' are drawn for the 12-channel die, so `make release22-top-views-case` fails on its closed-slot case and is run neither by CI nor by `make signoff` (signoff/pending, dpp16_views_case_geometry). The bridge race simulates the AXI4-Lite slave synthesized on its own at the slow corner's maximum delays, with no wires, clock tree or hold cells and no metastability, so it shows the launch's structure, not the laid-out top's timing. The launch register samples the register that axil_rst_n clears at once, so it can go metastable when the pin falls at the edge after a handshake; it has a whole axil_clk cycle to settle before anything reads it, which no simulation here shows. The reset-crossing check's host-input rule judges only the registers that cross, and the staging behind them is shown by the bridge race alone.

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It builds the sources of releases 1.2 and 2.2 and runs three lists side by side. For release 1.2 it runs the sign-off command's lock, design, bench, mutant and coverage checks on the partition (release 1.1's configuration) and on the new top, the check that 1.1's patched model regenerates 1.0's runs, release 1.0's partition flow with its floorplan check and early check, release 1.1's ECO on it with the equivalence of the routed netlist, and the new top's flow through fill, views (with the model checks of each views session and their bad case) and the abstract with the early check, equivalence, floorplan check, flow gate, reset-crossing check and bridge race, then the layout checks that need no sign-off run (IR feed points, TopMetal2 spacing, flat timing, partition timing, the models against flat timing, the chip-side check) and the bad cases of those and of the hand-off, density, fill, IR sum and strict antenna checks. For release 2.2 it runs the derivative's model check and spare-list bad case, release 2.0's partition bench, mutants, coverage, flow, floorplan check, early check, equivalence and flow gate, and the new top's bench, mutants and coverage, its flow through detailed routing with the early check, equivalence, floorplan check, flow gate, reset-crossing check and bridge race. The third list runs the bad cases of the floorplan check, the flow gate, the reset-crossing check and the bridge race, and the new cases on 1.1's and 2.1's RTL with their bad cases. A clean run took 73 minutes at commit f8a6e91, beside a clean `make signoff` (67 at 08dc5b5).

`make signoff` signs off both releases side by side: the partition under the release bars and then the new top (`make release12-signoff`, `release22-signoff`), then each release's own checks (`make release12-checks`, `release22-checks`: scan shift through all 16 chains, four-state reset, BIST through the TAP, hold-buffer area, spare lists, feed points, flat and partition timing of the filled layouts, the models against flat timing, the kit's density deck, TopMetal2 spacing, the IR sum, the strict antenna check, the chip-side check, the reset-crossing check and the bridge race, with their bad cases), and last the new cases on 1.1's and 2.1's RTL. `make release12-handoff` and `make release22-handoff` collect the hand-offs into build/release12/handoff and build/release22/handoff (doc/integration.rst). A release run compares with the record in runs/signoff.csv; `signoff run CONFIG --record` renews a configuration's record.

The strict antenna check (scripts/check_antenna.py, `make antenna-strict`) runs on the top's merged GDS, because the partitions' abstracts carry no antenna values and the nets that cross a partition's edge are judged only there. It builds a copy of the kit's antenna deck in the build folder at each run, in which a diode clears the area of the layer that joins it and of every layer above, and the rest is judged by the limits without a diode. Any item in its 31 categories fails the check, and so does a report that is missing, unreadable or short of a category. Its bad case (`make antenna-strict-case`) is an inverter whose input reaches a 1 mm Metal2 wire with no diode, drawn at run time.

The build needs the installed sign-off command `signoff` (only its SIGNOFF PASS signs the design off), the synthesis, layout, simulation and equivalence tools named in tools/README.rst, Verilator, Icarus Verilog, OpenSTA, OpenROAD, KLayout, Python 3, Z3 (for the ECO's patch stage) and the IHP SG13G2 kit under `$PDK_ROOT`. `build/` is kept outside the checkout (a link to a folder under /var/cache); CI makes its own.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of release 1.0, one module per file |
| tb/, model/, tests/ | top-level testbench, reference model, test cases and unit tests |
| constraints/ | SDC for both levels and the four modes |
| flow/, tools/ | layout stages (Tcl, with Python for floorplan and pins) and the tool layer; flow/eco/ holds the ECO stages that make release 1.1's partition, flow/release_top.mk the rules of releases 1.2 and 2.2, and flow/metal_eco/ release 2.1's metal-only stage (outside the build) |
| eco/ | release 1.1's RTL, bench and model patches and cases, applied to a copy by `make eco-source` |
| dpp16/ | release 2.0, the 16-channel derivative: RTL, bench and model patches, cases, design descriptions, layout settings with the spare plan's regions and netlist bench files (`make dpp16-source`, `make dpp16-TARGET`) |
| dpp16_eco/ | release 2.1's RTL, bench and model patches and cases (`make dpp16-eco-source`); its edit list, metal-only rules and netlist R30 bench are outside the build |
| release12/, release22/ | releases 1.2 and 2.2: RTL, bench and model patches, cases, design descriptions and the cases-on-release checks (`make release12-source`, `make release12-TARGET`) |
| scripts/ | our own checks (floorplan, flow gate, scan report, hold buffers, antenna, density, models, chip side, reset crossings, bridge race), the fill and the tester's sequences |
| signoff/, designs/ | sign-off configurations and the locked limits |
| doc/, runs/ | specification, interface, review, integration notes, and the run records |
