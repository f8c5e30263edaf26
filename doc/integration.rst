=============================
moraine_dpp integration notes
=============================

``moraine_dpp`` is a hard block for IHP SG13G2 that processes 12 ADC channels
of a germanium gamma-spectroscopy digitizer. It runs from one 1.2 V supply and
three clocks (clk at 130 MHz, axil_clk at half that rate, tck for the TAP),
takes a 14-bit sample per channel per clk cycle, and sends event records and
traces on a 64-bit AXI4-Stream port, with its settings behind an AXI4-Lite
port. The block is the top level with four placed copies of the hardened
partition ``dpp_partition``, and both levels are merged into one GDS. The
ports and registers are specified in doc/interface.rst and the design in
doc/plan.rst. These notes give what the chip needs to place, supply, clock,
constrain and test the block. The 16-channel derivative ``moraine_dpp16``
(release 2.0) differs in size, pins and supply figures, and its own chapter
at the end gives those.

Each figure below names the run that made it. Run o12 is the sign-off of
release 1.0, and run o13 rebuilt the same layout from a clean checkout for
the hand-off. Run k03 is release 1.1's ECO on those layouts, with its own
checks. Where 1.1 changes a figure that the chip depends on (power, IR drop),
both are given. The timing figures of the models, clock arrivals and port
budgets below are 1.0's; the 1.1 hand-off's views.rpt, clock arrival file and
chip-side check hold 1.1's, and every budget is met there too.


The current releases are 1.2 (12 channels) and 2.2 (16 channels). Each has a
new top level, on release 1.1's and release 2.0's partition, with the same
outline, pins, supply taps and partition as those releases. For the chip they
change the reset behaviour (the core and the AXI4-Lite slave enter reset at
the second edge of their clock after the pin falls, and the AXI4-Lite outputs
are still low from the fall on; see "Resets" below and the interface
specification) and the top's GDS, timing models, clock arrivals, netlist and
SPEF. Their figures of timing, IR drop and power come from run n03 and stand
in doc/release.rst ("Releases 1.2 and 2.2"); the figures below name the
earlier runs that made them, and the pins, outline and supply figures hold for
the new releases unchanged. ``make release12-handoff`` and ``make
release22-handoff`` collect their hand-offs into build/release12/handoff and
build/release22/handoff, with the file set described below. The timing models
of both new tops overstate the hold requirement of some AXI4-Lite write inputs
at the slow corner by up to 49 ps (1.2) and 70 ps (2.2) against flat timing,
so a chip that fixes hold from them adds more delay there than it needs.


Hand-off
========

``make handoff-1.0`` builds whatever is missing from the RTL on and collects
the files below into ``build/handoff/``. At commit e4eae1a, ``make handoff``
collects the same files for release 1.1 into ``build/eco/handoff/`` from the
ECO's databases, which are release 1.0's routed layouts with the ECO applied.
``make release12-handoff`` and ``make release22-handoff`` collect the same
set for releases 1.2 and 2.2 (37 files and the manifest each). The collecting
script stops when an input is missing, and it checks that the GDS holds the
partitions and SRAMs with their layout and that each timing model's library
carries its file's name. The first line of manifest.tsv names the release.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Folder
     - Files
     - Contents
   * - gds/
     - moraine_dpp_filled.gds
     - final layout with fill, top cell ``moraine_dpp``, with the partitions,
       SRAMs and standard cells merged in
   * - lef/
     - moraine_dpp.lef
     - abstract with every port, the supply taps, the blockages and the
       outline
   * - lib/
     - moraine_dpp_func_slow.lib to moraine_dpp_bist_fast.lib,
       moraine_dpp_clock_arrival.txt
     - timing models, one for each of the modes func, shift, capture and
       bist at each of the corners slow, typ and fast, and the mean register
       clock arrival of each clock in each mode and corner (see Clocks)
   * - netlist/
     - moraine_dpp_filled.v, dpp_partition_filled.v
     - routed netlists of both levels, with fill cells and antenna diodes
   * - spef/
     - moraine_dpp_filled.spef, dpp_partition_filled.spef
     - extracted wires of both levels, with the metal fill
   * - sdc/
     - func.sdc, capture.sdc, shift.sdc, bist.sdc, common.sdc, test_mode.sdc,
       moraine_dpp_func.sdc
     - the block's constraints, one file for each mode and two shared files,
       and the functional constraints with every value resolved
   * - scan/
     - scan_chains.rpt, test_sequences.txt
     - chains, lockup latches and the test-pin order, and the tester's
       sequences for scan and BIST
   * - reports/
     - views.rpt
     - check of the LEF and Liberty files against the routed layout
   * - runs/
     - runs.csv, signoff.csv
     - table of the runs and the sign-off figures
   * - eco/
     - rtl/\*.patch, dpp_partition/eco_measure.rpt,
       moraine_dpp/eco_measure.rpt
     - from release 1.1 on: the ECO's changes to the release 1.0 RTL, and
       the slack, new registers' clocks and hold cells measured on each
       level's ECO layout
   * -
     - manifest.tsv
     - size and SHA-256 of every file, with the build file it came from

Each timing model describes one mode at one corner, and its file and Liberty
library carry both names, so moraine_dpp_shift_slow.lib holds the library
moraine_dpp_shift_slow. The mode is that of the constraint file of the same
name, for example shift.sdc with scan_en and test_mode held high. Each model
is written in a session of its own from the filled database, with the
partition's model of the same mode and corner. The SPEF is read with its
capacitance scaled as sign-off times the corner, 1.12 times the extracted
value at slow and 0.88 times at fast. We write the models from copies of the
constraints without the port drivers, because the model would otherwise
count the driver's delay into every arc. When several corners are loaded in
one session, the fast model gets the slow corner's clock-to-output, so the
check fails any model whose clock-to-output is not shorter than that of the
next slower corner.

The four modes give the same ports and arcs, with two exceptions. In shift
and capture, rst_n also has a setup check against tck, because in test mode
the core reset is the pin itself, and BIST_STATUS samples it through a
synchronizer in tck. In shift, axil_clk is a clock of its own and has a
least period.

The model writer gave some inputs' setup and hold checks an offset that the
path search of its own session does not show: some AXI4-Lite write data and
strobe inputs came out up to 77 ps too high in hold at the slow corner. Each session therefore
times every setup and hold check of an input again with its path search,
under the conditions of the models check below, and shifts a table that
differs by more than 1 ps at zero transitions by that difference. The
shifted table must then agree with the path search within 2 ps at a second
input transition and a second clock transition, or the views are not
written (flow/top/model_checks.tcl). Every shift so far has lowered a
requirement. The partitions' models agree with their netlists within 3 ps
and are written without this step.

The models' setup and hold checks contain the constraints' derates of 5%,
but their clock-to-output delays contain none. A chip flow should therefore
time the block with the derates of common.sdc
(``set_timing_derate -early 0.95 -late 1.05``), as the block's own sign-off
does. These apply to the delays and leave the checks as they are.

.. list-table:: Corners of the timing models
   :header-rows: 1
   :widths: 16 42 42

   * - Model
     - Standard cells
     - SRAMs
   * - slow
     - 1.08 V, 125 °C
     - 1.08 V, 125 °C
   * - typ
     - 1.20 V, 25 °C
     - 1.20 V, 25 °C
   * - fast
     - 1.32 V, -40 °C
     - 1.32 V, -55 °C


Outline and pins
================

The outline is a square with its lower right corner cut away for the ADC
bank. The LEF gives a size of 2,674.08 × 2,676.24 um with its origin at the
lower left corner. The notch is 1,245.12 um wide and 438.48 um tall, which
leaves 6.61 mm² of block.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 56

   * - Edge
     - Pins
     - Layer
     - Signals
   * - top
     - 187
     - Metal2
     - AXI4-Stream, AXI4-Lite, clk, axil_clk, rst_n, axil_rst_n, ext_sync,
       ext_veto
   * - left, beside the top region
     - 38
     - Metal3
     - tck, tms, tdi, tdo, trst_n, scan_in, scan_out, scan_en
   * - left edge of the notch
     - 84
     - Metal3
     - adc_ch00 to adc_ch05
   * - top edge of the notch
     - 84
     - Metal2
     - adc_ch06 to adc_ch11

Every layer from Metal1 to TopMetal2 is blocked over the whole outline, so no
chip wire may cross the block. The notch itself is free. The blockages and
the ``OVERLAP`` outline are the two rectangles of the notched die, since the
layout tool's abstract would have blocked the notch as well and cut off the
pins on its edges.

The notch pins stand 0.42 um back from the notch edges, because the block's
own router treats the notch as an obstruction. The Metal2 and Metal3
blockages therefore have a slot at each notch pin, on the pin's layer, from
the pin out to the notch edge. A slot is as wide as the pin plus 0.21 um of
spacing on either side, 0.62 um in all, and holds no shape of the layout
other than the pin's own wire. A chip wire enters the slot straight from the
notch and ends on the pin. In run h03 (second run) the chip-side check
reached all 393 pins with no router or antenna violation.


Power
=====

The block has one supply domain, VDD and VSS, with no power gating. Each rail
enters at five taps. Three lie on the top edge, at a sixth, a half and five
sixths of its width. The first two are on TopMetal1 (5 um wide), and the
third, over partition 3, is on TopMetal2 (20 um wide). The other two lie on
the left edge on TopMetal2 (20 um wide), beside partitions 1 and 2. The chip
grid must join all ten taps, because the block's IR drop was found with every
tap as a source.

.. list-table:: Supply taps of run t12 (centres in um)
   :header-rows: 1
   :widths: 10 32 20 38

   * - Rail
     - Top edge, TopMetal1
     - Top edge, TopMetal2
     - Left edge, TopMetal2
   * - VDD
     - (430.0, 2664.2), (1350.0, 2670.3)
     - (2230.0, 2645.5)
     - (2.5, 561.8), (2.5, 1649.8)
   * - VSS
     - (450.0, 2669.2), (1330.0, 2672.2)
     - (2262.0, 2661.5)
     - (2.5, 529.8), (2.5, 1617.8)

.. list-table:: Power figures
   :header-rows: 1
   :widths: 50 24 26

   * - Figure
     - Value
     - Source
   * - Workload power of the block
     - 185.5 mW (1.0: 183.4 mW)
     - sign-off, runs k03 and o12
   * - Workload power of each partition
     - 42.7 mW (1.0: 42.2 mW)
     - sign-off, runs k03 and o12
   * - Static IR drop, partition and top
     - 0.146% + 0.679%, 0.826% summed at the worst placement (1.0:
       0.146% + 0.671%, 0.818%)
     - runs k03 and o12
   * - IR drop budget of the block
     - 2% at 1.25 times the workload power (1.6% at the workload)
     - doc/plan.rst, Power

What the chip's grid must deliver and the drop left to it are given under
"What the chip must provide".


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 46

   * - Clock
     - Func, capture, bist
     - Shift
     - Relation
   * - clk
     - 7.6923 ns
     - 40 ns
     - core clock, and the ADC sample clock
   * - axil_clk
     - 15.3846 ns
     - 40 ns
     - clk divided by 2, rising edges on every other rising edge of clk
   * - tck
     - 50 ns
     - 50 ns
     - asynchronous to both

The chip must divide axil_clk from clk. The block times the crossings between
the two as synchronous and has no synchronizers there. Its constraints add
0.1 ns to the uncertainty of those crossings for the skew between the two
clock pins, so the chip must deliver each axil_clk edge at the block's
axil_clk pin within 0.1 ns of the matching clk edge at the clk pin, at every
corner. In shift the tester drives both clocks in phase at 25 MHz.

Inside the block the axil_clk tree is balanced to the clk tree. The mean
register arrivals differ by -0.028 ns at the slow corner and -0.073 ns at the
fast corner in the top's final clock report. The models give the insertion
delay from each clock pin below. The clk range is wide because the FIFO SRAMs
are clocked 0.341 ns early (slow) and the ADC port registers are advanced as
well.

.. list-table:: Insertion delay from the clock pins in ns (models of run h03, second run, clock edge of zero slew)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - clk
     - axil_clk
     - tck
   * - slow
     - 1.344 to 1.998
     - 1.823 to 1.841
     - 0.915 to 0.922
   * - typ
     - 0.858 to 1.246
     - 1.130 to 1.143
     - 0.587 to 0.598
   * - fast
     - 0.585 to 0.833
     - 0.763 to 0.773
     - 0.399 to 0.412

The slow functional model's least clk period is 7.081 ns, against the
7.6923 ns that the block runs at.

The port budgets count from the mean clock arrival at the block's registers,
which the models cannot express. The hand-off gives it for every mode and corner in moraine_dpp_clock_arrival.txt.
The views write it with the models, from the same routed block and SPEF
scaled to the corner, by the procedure that the constraints' budgets use
(``mean_clock_arrival``). It counts from a clock edge at the block's pin, as
the models' arcs do. The four modes give the same figures:

.. list-table:: Mean register clock arrival in ns (run h03, second run)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - clk
     - axil_clk
     - tck
   * - slow
     - 1.844
     - 1.829
     - 0.923
   * - typ
     - 1.163
     - 1.134
     - 0.596
   * - fast
     - 0.793
     - 0.767
     - 0.411

A chip flow should clock the registers that talk to the block at this
arrival after the edge at the block's clock pin, and should give each
budget from there. Timed from the earliest end of the clk range instead,
the ADC, ext_sync and ext_veto holds would lose 0.5 ns at slow. With
the constraints' sg13g2_buf_2 driving the clock pins, as the block's own
sign-off times them, clk arrives 0.100 ns later at slow and 0.037 ns later
at fast. In a chip the chip's clock driver takes that place.


Resets
======

All three resets are active low, may assert at any time, alone or together,
and are released through a synchronizer in their own domain. The core and
the AXI4-Lite slave enter reset on the second edge of their clock after the
pin falls, so that every register that feeds the other of the two domains
changes only on a clock edge, and the AXI4-Lite outputs are held low from the
pin's fall on. In releases 1.0 to 2.1 both asserted with the pin. The TAP's
reset asserts with trst_n.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum
     - Clears
   * - rst_n
     - 16 clk cycles
     - the core (time base, partitions, FIFOs, stream, register bridge)
   * - axil_rst_n
     - 8 axil_clk cycles
     - the AXI4-Lite slave and SCRATCH
   * - trst_n
     - 4 tck cycles, and low at power-up, since the TAP has no power-on reset
     - the TAP, test_mode and the BIST start request. The TAP leaves reset at
       the second rising tck edge after trst_n rises and ignores TMS until
       then, so an IR scan from Test-Logic-Reset starts at the third rising
       edge.

The constraints bound the path from each reset pin to one period of its
domain and check no hold on it, so the models carry a setup check for each
reset pin and no hold check. In test mode the core and AXI4-Lite resets go
round their synchronizers, and the tester must hold them inactive during
shift.

The host's AXI4-Lite master may share axil_rst_n and change its outputs as
soon as the pin falls, as the AXI protocol allows. The block drops a
transfer taken after the fall and performs one taken before it whole (the
interface specification, "Resets at the ports"). Its inputs must keep to the
protocol until the pin has fallen at the block's port, so axil_rst_n should
reach the block no later than it reaches the host's master.


Port timing
===========

The block's budgets, given with each port in doc/interface.rst, count from
the mean clock arrival at the block's registers, which Clocks gives for
every mode and corner. common.sdc finds that
reference with the procedure ``at_mean_arrival``, which it sources from the
sign-off command's procedure file ``/opt/signoff/sdc.tcl``. A chip flow that
reads common.sdc needs that file. moraine_dpp_func.sdc holds the functional
constraints as the layout tool resolved them on the routed block, with every
value written out, and needs no other file. At chip level the models carry the same
checks against the clock pins, and the table gives the worst bit of each
group in the functional models.

.. list-table:: Port groups in ns (models, worst bit, outputs at 20 fF)
   :header-rows: 1
   :widths: 20 11 22 9 9 9 20

   * - Group
     - Clock
     - Figure
     - slow
     - typ
     - fast
     - Budget
   * - adc_ch00 to adc_ch11
     - clk
     - setup / hold
     - -0.064 / 1.377
     - -0.124 / 0.877
     - -0.159 / 0.614
     - 2.7 ns
   * - ext_sync, ext_veto
     - clk
     - setup / hold
     - -1.074 / 1.450
     - -0.701 / 0.923
     - -0.494 / 0.643
     - 4.2 ns
   * - m_axis_tready
     - clk
     - setup / hold
     - 0.591 / 1.215
     - 0.303 / 0.784
     - 0.133 / 0.555
     - 3.85 ns
   * - m_axis_tdata, tvalid, tlast
     - clk
     - clock to output, latest / earliest
     - 3.096 / 2.439
     - 1.895 / 1.528
     - 1.231 / 1.028
     - 3.85 ns
   * - s_axil inputs
     - axil_clk
     - setup / hold
     - 1.283 / 1.499
     - 0.777 / 0.924
     - 0.461 / 0.631
     - 6.9 ns
   * - s_axil outputs
     - axil_clk
     - clock to output, latest / earliest
     - 2.995 / 2.404
     - 1.809 / 1.488
     - 1.173 / 0.999
     - 6.9 ns
   * - tms, tdi
     - tck
     - setup / hold
     - 1.358 / -0.111
     - 0.761 / -0.003
     - 0.418 / 0.039
     - 20 ns
   * - tdo (falling tck)
     - tck
     - clock to output, latest / earliest
     - 1.454 / 1.441
     - 0.925 / 0.914
     - 0.622 / 0.618
     - 20 ns
   * - scan_in
     - clk
     - setup / hold
     - 2.128 / 0.938
     - 1.156 / 0.612
     - 0.609 / 0.430
     - T/5
   * - scan_out
     - clk, axil_clk
     - clock to output, latest / earliest
     - 6.035 / 2.753
     - 3.593 / 1.707
     - 2.228 / 1.140
     - T/5

ADC samples are taken on the rising edge of clk, which is also the ADC
sample clock. A negative setup means that the data may arrive after the clock
edge at the pin, because the capture registers see that edge only after the
clock tree. At the slow corner, for example, a sample must be stable at the
pins from 0.064 ns to 1.377 ns after the clk edge at the block's clk pin, and
it may change anywhere else in the cycle. At the fast corner that window runs
from 0.159 ns to 0.614 ns. The block's own budget assumed ADC data that
changes between the mean register clock arrival and 2.7 ns after it.

The scan budget T/5 is 8 ns in shift. scan_out[3] and scan_out[8] are
launched by axil_clk flops, and the others by clk flops.

``make chip-check`` places the block in a chip of its own and times each
group against chip flops clocked at the mean arrival, with exactly the budget
between them and the block's pin. In run h03 (second run) every budget holds
in all four modes at all three corners. The least slack at any corner is
1.151 ns in setup (m_axis_tready, slow) and 0.094 ns in hold (s_axil_rready,
fast).


Timing models against flat timing
=================================

``make models-flat`` holds every model to flat timing of the routed
netlists. Each port is timed in every mode at the slow and fast corners,
once through the model and once flat on the netlists of the top and the
four partitions, with both SPEF files scaled to the corner. Both sessions
set zero delays at the ports and no clock uncertainty, and the model's
session sets the derates of common.sdc. Four figures are compared against
each clock of a port: the setup and the hold requirement at an input, and
the latest and the earliest change at an output after the clock edge at the
pin. The partition's own models are held to its routed netlist in the same
way, since the top's flow and sign-off read them.

The chip closes each port on the model, so an error in the model moves the
split of the period between chip and block unseen. We allow the late figures
(setup requirement, latest output change) 1% of the period of the port's
clock. That is a third of the setup uncertainty that the constraints keep
for every clock, and under 3% of each of the chip's functional budgets,
since the narrowest, the ADC's 2.7 ns, is 35% of its period. It is 5% of the
tester's scan window of a fifth of the period. Hold requirements and
earliest output changes take no share of the period, and for them we allow
25 ps, half of the 0.05 ns hold uncertainty. A figure outside the
tolerance, or one that only one side has, fails the check.

.. list-table:: Tolerance of the models in ns
   :header-rows: 1
   :widths: 30 14 16 16 12 12

   * - Ports
     - Clock
     - Period
     - Chip's budget
     - Late
     - Early
   * - adc_ch00 to adc_ch11
     - clk
     - 7.692
     - 2.7
     - 0.077
     - 0.025
   * - ext_sync, ext_veto
     - clk
     - 7.692
     - 4.2
     - 0.077
     - 0.025
   * - AXI4-Stream
     - clk
     - 7.692
     - 3.85
     - 0.077
     - 0.025
   * - AXI4-Lite
     - axil_clk
     - 15.385
     - 6.9
     - 0.154
     - 0.025
   * - tms, tdi, tdo
     - tck
     - 50
     - 20
     - 0.500
     - 0.025
   * - scan_in, scan_out
     - clk
     - 7.692 (40 in shift)
     - T/5
     - 0.077 (0.400)
     - 0.025
   * - dpp_partition, every port
     - clk
     - 7.692 (40 in shift)
     - 4.5 in, 4.0 out (the top's)
     - 0.077 (0.400)
     - 0.025

In run o12 every figure of both levels lies within 6.2 ps of flat timing, in
all four modes and at both corners. The worst is the setup requirement of
s_axil_araddr[4], which the model gives 6.2 ps larger than flat timing at the
slow corner. Models written from the plain SPEF, as before run h02, were up
to 0.35 ns off at the top (scan_out[1] at slow) and 0.19 ns at the partition.

.. list-table:: Largest difference, model less flat, in ns (run o12, all four modes)
   :header-rows: 1
   :widths: 18 10 10 31 31

   * - Level
     - Corner
     - Figures a mode
     - Late figures
     - Early figures
   * - moraine_dpp
     - slow
     - 775 or 776
     - +0.0062, setup of s_axil_araddr[4]
     - -0.0010, earliest change of scan_out[7]
   * - moraine_dpp
     - fast
     - 775 or 776
     - +0.0041, setup of s_axil_awaddr[3]
     - -0.0003, earliest change of m_axis_tdata[18]
   * - dpp_partition
     - slow
     - 338
     - +0.0006, latest change of cfg_read_valid
     - -0.0008, earliest change of event_data[8]
   * - dpp_partition
     - fast
     - 338
     - +0.0006, setup of time_stamp[43]
     - +0.0001, hold of adc_data[39]

The top's sign-off reads the partition's functional models in every mode,
because its configuration gives a hardened block one library a corner. In
capture and shift those models miss the path that test_mode opens from
rst_n straight to the partition's core registers, by 0.125 ns of setup and
0.047 ns of hold at the slow corner. The top bounds that path by
``set_max_delay`` and checks no hold on it, and flat timing of the whole
hierarchy (``make flat-timing``) times it on the partition's netlist.

Test access
===========

The TAP follows IEEE 1149.1 with a 4-bit IR. Scan mode has no pin of its own
but is entered with the SCAN_MODE instruction, which sets test_mode.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Instruction
     - IR
     - Use
   * - IDCODE
     - 0x1
     - 32 bits, 0x1D445001, selected after Test-Logic-Reset
   * - SCAN_MODE
     - 0x8
     - test_mode is 1 while this instruction is held
   * - BIST_START
     - 0x9
     - Update-DR starts the BIST of all 18 SRAMs (about 79 us)
   * - BIST_STATUS
     - 0xA
     - 20 bits, 0xFFFFD after a run without fault
   * - BYPASS
     - 0xF
     - and every other code

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - test_mode
     - scan_en
     - Use
   * - func
     - 0
     - 0
     - normal operation at 130 MHz
   * - shift
     - 1
     - 1
     - scan shift with clk and axil_clk at 25 MHz
   * - capture
     - 1
     - 0
     - capture at the functional clock rates
   * - bist
     - 0
     - 0
     - BIST through the TAP at 130 MHz

scan_en is a port that stays constant within a mode, and the block buffers it
to every scan flop. There are 16 chains. Chain i enters chain (i mod 4) of
partition (i div 4) at ``scan_in[i]``, leaves it through a lockup latch,
runs through a segment of the top's flops and ends at ``scan_out[i]``. Chain
3 passes from clk to axil_clk flops inside the top through a second latch.
Each lockup latch holds while its launching clock is high, which gives shift
half a cycle of hold margin across separate clock trees. scan/scan_chains.rpt
lists the test-pin order of every chain, and scan/test_sequences.txt the
sequences that drive the TAP, the chains and the BIST (see Tester sequences).
From release 1.1 on, the report also sets each chain's length in release 1.0
beside its length after the ECO. The chains must stay within 5% of each other.

.. list-table:: Chains of the hand-off build
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - chains
     - 16, from scan_in[i] to scan_out[i]
   * - flops a chain
     - 988 to 990 (907 or 908 in the partition)
   * - scan flops, all on a chain
     - 15,823
   * - lockup latches
     - 17
   * - one shift at 25 MHz
     - 990 cycles, 39.6 us


Tester sequences
================

scan/test_sequences.txt holds the three sequences that the netlist benches
drive: scan mode entry through the TAP, a scan load with capture and unload,
and the memory BIST with its status reads. scripts/test_sequences.py writes
the file and the benches' stimulus from one description, with the TAP codes,
register lengths and expected values of the interface specification and the
chain lengths of scan/scan_chains.rpt. The header of the file names these
sources. The scan and BIST benches passed with these sequences on the final
netlists (run h04).

The file opens with the pins held in each mode. test_mode is not a pin but
the TAP register that SCAN_MODE sets, and it is listed because it decides
where the resets come from. The tester keeps trst_n high and TMS low from the
entry to the end of the scan sequence, since either a low trst_n or five TCK
cycles with TMS high would clear test_mode in the middle of a pattern.

Each TAP step lists its TCK cycles, counted from the rise of trst_n and grouped
by the controller's state during the cycle. The TMS, TDI and TDO columns give
one character per cycle in time order, so the first character of a Shift-DR
row is bit 0 of the register. TDO is to be compared only where the file gives
a 0 or a 1. The block drives tdo in every state, but only the Shift-IR and
Shift-DR cycles carry register bits.

The scan part gives a table of phases and a table of chains. Shift cycles are
counted over the phases with scan_en high and the clocks running, from 0 at
the first flush cycle. A bit applied to scan_in[i] in shift cycle k comes out
of scan_out[i] in cycle k + L, L being the length of chain i, and the chain
table gives the cycles in which each chain unloads its captured state. The
flush and the random load are the benches' own data. An ATPG pattern set
replaces the load data and the expected unload and keeps the phases, and the
unload of one pattern may overlap the load of the next.

The BIST part waits a fixed number of TCK cycles for the run instead of
polling, so a tester without match loops can apply it unchanged. A failing
SRAM shows as a 0 in its pass bit of the last read, numbered as in the
interface specification (Test access).


Fill and density
================

The block comes filled, because its abstract blocks every layer and the chip
cannot fill over it. Each level has a fill stage (9_fill) after its final
route. scripts/fill.py works out the fill on the level's routed GDS, and the
stage draws the metal fill into the routed database as fill objects and
writes the filled database, DEF, netlist and SPEF from it. The stream puts
that fill on the kit's fill datatype (22), and fill.py then adds the Activ
fill, which has no layer in the technology LEF. ``make top-fill`` ends with
build/top/final/moraine_dpp_filled.gds, which is the GDS that sign-off and
the hand-off read. The unfilled moraine_dpp.gds is kept beside it.

The script draws rectangles in tiles of 100 um, with the sizes and spaces of
the kit's fill rules, and keeps them clear of every shape of the layer in the
whole hierarchy. Fill stays 1 um inside the outline (3 um on TopMetal1) and
2 um from the level's pins (5 um on TopMetal1). The SRAMs are kept free of
fill on Metal1 to Metal4, the layers they draw. GatPoly and TopMetal2 are
dense enough without fill.

Sign-off allows no diffusion over any instance of the top, and a partition
counts as one. Each partition is therefore filled inside its own outline, on
every layer, in the gaps between its own cells, and its filled GDS
(build/partition/final/dpp_partition_filled.gds) is what the top merges and
the partition's sign-off reads. The top fills around the partitions and keeps
1 um clear of them.

The top cell also holds a prBoundary shape (189/0) with the notched outline.
The kit's density deck measures over it, and without it over the bounding box,
which would count the notch (0.55 mm²) as empty block.

.. list-table:: Densities of the kit's deck, in % (run f01 without fill, o12 with it)
   :header-rows: 1
   :widths: 16 22 22 18 22

   * - Layer
     - Without fill, bounding box
     - Without fill, outline
     - With fill
     - Rule
   * - Activ
     - 29.67
     - 32.15
     - 37.37
     - 35 to 55
   * - GatPoly
     - 19.18
     - 20.78
     - 20.77
     - 15 at least
   * - Metal1
     - 25.78
     - 27.93
     - 45.50
     - 35 to 60
   * - Metal2
     - 17.29
     - 18.74
     - 36.41
     - 35 to 60
   * - Metal3
     - 18.32
     - 19.85
     - 40.56
     - 35 to 60
   * - Metal4
     - 22.36
     - 24.22
     - 41.36
     - 35 to 60
   * - Metal5
     - 10.21
     - 11.06
     - 41.85
     - 35 to 60
   * - TopMetal1
     - 8.20
     - 8.88
     - 41.98
     - 25 to 70
   * - TopMetal2
     - 57.05
     - 61.82
     - 61.78
     - 25 to 70

Every global rule passes, and so does every 800 um window
that lies inside the outline. The windows that overlap the notch fail AFil.g2 (3 windows) and
M1Fil.h to M5Fil.h (2 windows each), because the deck counts the notch in
their area as empty. The window from (1600, 0) to (2400, 800) um, for
example, has only 289,216 um² inside the outline, and its 127,213 um² of
Activ is 44% of that but 20% of the window, against a minimum of 25%. No fill
of ours can mend this, since the Activ there would have to cover 55% of the
block beside the notch. On the chip the notch holds the ADC bank, whose own
shapes count in these windows, so the chip must check them with its own
layout in the notch. For this reason the block's sign-off leaves the density
rules out, as it does by default for a plain block, and judges the main rules
of the filled GDS. The densities above come from the kit's deck alone.

The fill is part of the timed layout. The flow's extraction sees the fill
objects, which add 4.7% to the partition's wire capacitance and 8.5% to the
top's, and the SPEF and timing models of the hand-off come from it. The
sign-off command's extraction leaves the fill out although its DEF holds it
(run f02), so its slack stands for the layout without fill. Our own timing
on the filled SPEF, in all four modes at the slow and fast corners with
sign-off's capacitance factors, takes its place: ``make partition-timing``
for the partition alone and ``make flat-timing`` for the whole hierarchy.


What the chip must provide
==========================

Supply
------

The chip grid must join all ten taps and deliver 0.155 A at 1.2 V for the
workload (185.5 mW in release 1.1), and 0.193 A at 1.25 times that power.
The block's drops were found with ideal sources at the taps, 0.826% at the
workload and 1.032% at 1.25 times it, both levels summed at the worst
placement (run k03; 1.0: 0.818% and 1.022%). Under the requirements' 2% rule
at 1.25 times the workload power, the chip's grid may therefore drop 0.96%
at that power from its supply to the taps.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Pin
     - Requirement at the block's pin
   * - clk
     - 7.6923 ns (130 MHz), 25 MHz in shift. Jitter and the chip's skew
       against the launching or capturing registers must stay inside the
       block's uncertainty, 0.2308 ns for setup and 0.05 ns for hold.
   * - axil_clk
     - clk divided by 2 in one source, each edge within 0.1 ns of the matching
       clk edge at every corner, in phase with clk at 25 MHz in shift.
   * - tck
     - 50 ns (20 MHz) at 50% duty cycle, because tdo changes on the falling
       edge. Asynchronous to clk and axil_clk.
   * - rst_n, axil_rst_n, trst_n
     - Active low, asserted at any time, held for at least 16 clk, 8 axil_clk
       and 4 tck cycles. trst_n must also be low at power-up (see Resets).
       In shift and capture rst_n and axil_rst_n must be held high
       (scan/test_sequences.txt lists the levels of each mode).
   * - scan_en
     - Constant within a mode, low in func, capture and bist.

Registers on the chip side should be clocked at the mean arrival of the
Clocks section, and each budget counts from there. The models' derates
(Hand-off) apply to chip timing as well.

Antenna
-------

The chip's antenna check must read the LEF's antenna values on the block's
pins, as a router does. Every one of the 269 input pins carries an
ANTENNAGATEAREA (0.18 um² at an ADC pin to 1.93 um² at clk), every one of the
124 output pins an ANTENNADIFFAREA of 0.71 um², and each pin the metal area
already drawn inside the block (ANTENNAPARTIALMETALAREA) with the largest
cumulative ratio found there (ANTENNAMAXAREACAR). The block's own side passed
sign-off's antenna check and the stricter deck on the merged GDS. The
chip-side run of ``make chip-check`` routes to all 393 pins with these values
and its router's antenna check finds no violation (run o12).

Density at the notch
--------------------

Three 800 um windows of the kit's density deck overlap the notch, and the
deck counts the notch in them as empty. The ADC bank's shapes in the notch
must bring each layer of those windows to the deck's 25% minimum (AFil.g2
and M1Fil.h to M5Fil.h). The table gives the shortfall of the filled block
and the coverage that it asks of the notch's part of each window. The
windows start at x = 1,200, 1,600 and 1,874 um, all at y = 0. The one at
1,200 um misses on Activ alone.

.. list-table:: Coverage the notch must bring, from ``make density`` (run o12)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Layer
     - Window at 1,200 um (250,390 um² of notch)
     - Window at 1,600 um (350,784 um² of notch)
     - Window at 1,874 um (350,784 um² of notch)
   * - Activ
     - 8.0% (20,074 um² short)
     - 9.3% (32,639 um² short)
     - 10.2% (35,717 um² short)
   * - Metal1
     - passes
     - 3.0% (10,424 um² short)
     - 3.2% (11,247 um² short)
   * - Metal2
     - passes
     - 4.0% (14,190 um² short)
     - 4.1% (14,347 um² short)
   * - Metal3
     - passes
     - 4.6% (16,255 um² short)
     - 3.5% (12,179 um² short)
   * - Metal4
     - passes
     - 0.4% (1,303 um² short)
     - 0.1% (325 um² short)
   * - Metal5
     - passes
     - 9.6% (33,727 um² short)
     - 8.6% (30,038 um² short)

Other work of the chip
----------------------

* Pads, ESD, seal ring and the routes from the pads to the pins. Nothing may
  be routed over the block.
* Chip DRC and LVS with the merged GDS.
* Scan patterns from ATPG, applied with the sequences of
  scan/test_sequences.txt. No pattern set comes with the block.


Checked and not checked
=======================

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Check
     - Result
     - Source
   * - Sign-off of both levels in all four modes, under the release bars
     - SIGNOFF PASS at both levels; partition setup +0.403 ns, hold
       +0.089 ns, top setup +0.666 ns, hold +0.058 ns (without the fill)
     - runs o12 and o13
   * - Timing of the filled layouts, own extraction, four modes
     - partition setup +0.340 ns (slow), hold +0.079 ns (fast); flat setup
       +0.355 ns, hold +0.068 ns
     - run o12
   * - Sign-off drc and lvs of the filled GDS, both levels
     - pass at both levels
     - run o12
   * - LEF against the layout
     - 393 of 393 ports on their layer and place, 5 taps a rail, blockages
       outside the notch with a slot at each of the 168 notch pins
     - reports/views.rpt
   * - Liberty models
     - 393 ports in each of the 12, every clocked port with its arcs, the
       library named after the file, fast shorter than typ shorter than slow
     - reports/views.rpt
   * - Models against flat timing, both levels, all modes, slow and fast
     - every figure within 6.2 ps, against a tolerance of 1% of the period
       (late) and 25 ps (early)
     - run o12
   * - The abstract from the chip side
     - 393 of 393 pins routed, 0 router and 0 antenna violations, every
       port budget met in four modes at three corners
     - run o12 (make chip-check)
   * - Scan chains
     - 16 chains of 988 to 990 flops, 17 lockup latches, spread 0.20%
     - scan/scan_chains.rpt
   * - Tester sequences on the final netlists
     - scan shift with capture and the BIST pass, and both fail on their
       bad cases
     - run o12
   * - Kit's density deck on the filled GDS (make density)
     - every global rule passes, and only the 13 windows over the notch fail,
       on AFil.g2 and M1Fil.h to M5Fil.h
     - run o12
   * - Strict antenna deck on the merged GDS
     - no item in 31 categories
     - run o12

Not checked:

* The kit's density windows that overlap the notch (see Fill and density).
* Sign-off's own timing with the fill. Its extraction leaves the fill out,
  and our runs on the flow's extraction stand in (run f02).
* The crossings between clocks in the models. The comparison with flat
  timing times each clock's own paths only.
* The models leave out path exceptions that end on a clock. In these
  constraints those are the bounds on the crossings between tck and the other
  clocks, which stay inside the block.
* The inside of the SRAM macros.
* The tester sequences with timing. The netlist benches run without timing,
  so the strobe points, the capture pulse and the BIST wait were checked for
  their order and values only. The single capture pulse applies stuck-at
  patterns, and at-speed capture is not part of the sequences.
* A chip supply grid and a chip clock tree. The chip-side check times the
  ports with ideal chip clocks, and does not time the resets or scan_en.


16-channel derivative
=====================

``moraine_dpp16`` is release 2.0, the block with 16 ADC channels and 22
SRAMs. Its top level places ``dpp16_partition`` four times (``u_partition0``
to ``u_partition3``), with four channels a partition, and ADC input
``adc_ch(4p + c)`` is channel c of partition p. Clocks, resets, modes, port
budgets and test access follow the chapters above with the derivative's
names, and the interface specification ("16-channel derivative") gives the
ports and registers that differ, among them IDCODE and the 24-bit
BIST_STATUS. The derivative has 449 signal pins where the 12-channel block
has 393.

Release 2.0 is the layout of run d05, which rebuilt both levels with spare
cells and kept the die, core, pins, supply taps and bounding box of the
earlier runs. The figures below come from run d05, its sign-off and our own
checks on it, except where a table or sentence names another run. Release
2.0's hand-off is built, and ``make dpp16-handoff`` collects its 33 files and
manifest.tsv in build/dpp16/handoff.

Outline and pins
----------------

The outline is again a square with its lower right corner cut away for the
ADC bank. The LEF gives a bounding box of 2,945.28 × 2,948.40 um with its
origin at the lower left corner. The notch runs from x = 1,575.84 um to the
right edge and from the bottom edge up to y = 415.80 um, so it is
1,369.44 um wide. The notched outline is 8.1145 mm², over the requirements'
7 mm². This is a listed miss of the derivative (``dpp16_outline`` in
signoff/pending), and the 12-channel block remains the one within 7 mm².

.. list-table:: Floorplan of run d05, in um
   :header-rows: 1
   :widths: 30 22 22 26

   * - Item
     - Lower left
     - Upper right
     - Note
   * - die, bounding box
     - (0, 0)
     - (2,945.28, 2,948.40)
     - core rows from y = 3.78 to 2,944.62
   * - notch
     - (1,575.84, 0)
     - (2,945.28, 415.80)
     - core rows start at y = 419.58 above it
   * - partition 1 (mirrored about y)
     - (0, 3.78)
     - (1,369.44, 1,217.16)
     - every partition is 1,369.44 × 1,213.38
   * - partition 2 (mirrored about y)
     - (0, 1,239.84)
     - (1,369.44, 2,453.22)
     -
   * - partition 0
     - (1,575.84, 495.18)
     - (2,945.28, 1,708.56)
     -
   * - partition 3
     - (1,575.84, 1,731.24)
     - (2,945.28, 2,944.62)
     -
   * - top region
     - (0, 2,453.22)
     - (1,369.44, 2,944.62)
     - FIFO SRAMs and the top's logic
   * - FIFO SRAM 0 (mirrored about x)
     - (50.40, 2,457.00)
     - (834.88, 2,648.34)
     - 103.50 um logic channel between the two
   * - FIFO SRAM 1
     - (50.40, 2,751.84)
     - (834.88, 2,943.18)
     -
   * - spine
     - (1,369.44, 3.78)
     - (1,575.84, 2,944.62)
     - 206.40 um wide
   * - ADC column, in the spine
     - (1,535.52, 3.78)
     - (1,575.84, 415.80)
     - port registers of the notch's left edge
   * - strip
     - (1,575.84, 419.58)
     - (2,945.28, 485.18)
     - port registers of the notch's top edge

Pins lie on the same edges and layers as at 12 channels, each notch edge now
with eight ADC channels. Positions are pin centres in the final DEF of run
d05, and the pin script flow/top/pins.py spreads each group evenly along its
stretch.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 20 8 10 26 36

   * - Edge
     - Pins
     - Layer
     - Stretch (um)
     - Signals, in order
   * - top
     - 187
     - Metal2
     - x = 844.80 to 1,565.76
     - AXI4-Stream, AXI4-Lite, axil_rst_n and axil_clk from the FIFO SRAMs'
       right end, clk at the spine's centre (x = 1,472.64), then rst_n,
       ext_sync and ext_veto
   * - left, beside the top region
     - 38
     - Metal3
     - y = 2,938.32 down to 2,463.30
     - tck, tms, tdi, tdo, trst_n, scan_en, scan_in, scan_out
   * - left edge of the notch
     - 112
     - Metal3
     - y = 405.72 down to 10.08
     - adc_ch00 to adc_ch07
   * - top edge of the notch
     - 112
     - Metal2
     - x = 1,585.92 to 2,935.20
     - adc_ch08 to adc_ch15

.. list-table:: ADC channels along the notch (run d05, pin centres in um)
   :header-rows: 1
   :widths: 18 30 12 20 20

   * - Edge
     - Order
     - Partitions
     - First pin
     - Last pin
   * - left edge of the notch
     - adc_ch00 to adc_ch07 from the top down, bit 0 first in each bus,
       about 3.56 um apart
     - 0 and 1
     - adc_ch00[0] at (1,575.06, 405.72)
     - adc_ch07[13] at (1,575.06, 10.08)
   * - top edge of the notch
     - adc_ch08 to adc_ch15 from the spine eastwards, bit 0 first in each
       bus, about 12.16 um apart
     - 2 and 3
     - adc_ch08[0] at (1,585.92, 416.58)
     - adc_ch15[13] at (2,935.20, 416.58)

The blockages, the notch and the pin slots follow the rules of the
12-channel block. Every layer up to TopMetal2 is blocked over the notched
outline while the notch stays free, and each notch pin stands 0.42 um back
from the notch edge in a slot of its layer's blockage. The derivative's views
report finds all 449 pins on their layer and place and 224 slots with no
layout shape in them. The chip-side check reached all 449 pins with no router
or antenna violation and met every port budget in four modes at three
corners (run d05).

Supply
------

The supply enters at five taps a rail, placed as at 12 channels. Three lie
on the top edge near a sixth, a half and five sixths of the width. The first
two are on TopMetal1 (5 um wide), and the third, over partition 3, is on
TopMetal2 (20 um wide). The other two lie on the left edge on TopMetal2
(20 um along the edge), beside partitions 1 and 2. The sign-off
configuration's ``[power]`` table holds the same ten centres as sources, and
scripts/check_power_sources.py holds them to the layout.

.. list-table:: Supply taps of run d05 (centres in um)
   :header-rows: 1
   :widths: 10 32 20 38

   * - Rail
     - Top edge, TopMetal1
     - Top edge, TopMetal2
     - Left edge, TopMetal2
   * - VDD
     - (510.0, 2941.6), (1470.0, 2942.4)
     - (2482.0, 2941.6)
     - (2.5, 625.8), (2.5, 1841.8)
   * - VSS
     - (490.0, 2941.4), (1490.0, 2944.3)
     - (2450.0, 2925.6)
     - (2.5, 593.8), (2.5, 1873.8)

TopMetal2 carries the supply and nothing else. Its straps are 20 um wide and
run across the whole width, VDD and VSS alternating every 32 um with 12 um
between them, and they feed the partitions' TopMetal1 supply pins and the
taps. The layer is 62.36% covered over the outline (run d05). Signals are
routed on Metal2 to Metal5. The kit's TM2.bR (5 um beside a TopMetal2 line
wider than 5 um over a run of more than 50 um) is not in the technology LEF,
so scripts/check_topmetal2.py checks it on the GDS (``make
dpp16-topmetal2``). It passes with the closest pair 12.000 um apart
(run d05).

.. list-table:: Power figures
   :header-rows: 1
   :widths: 50 28 22

   * - Figure
     - Value
     - Source
   * - Workload power of the block
     - 217.98 mW
     - sign-off, run d05
   * - Workload power of each partition
     - 50.30 mW
     - sign-off, run d05
   * - Static IR drop, partition and top, each at its worst point
     - 0.183% and 0.756%
     - sign-off, run d05
   * - Both levels summed at the worst placement (VSS, u_partition0)
     - 0.894% at the workload, 1.117% at 1.25 times it
     - run d05 (``make dpp16-ir-total``)
   * - IR drop budget of the block
     - 1.6% at the workload (0.4% partition, 1.2% top), 2% at 1.25 times
       the workload power
     - design plan, "Derivative: 16 channels"

The chip grid must join all ten taps, because the drops were found with
every tap as an ideal source. It must deliver 0.182 A at 1.2 V for the
workload and 0.227 A at 1.25 times that power. Under the requirements' 2%
rule the chip's grid may then drop 0.88% at 1.25 times the workload power
from its supply to the taps.

Fill and density at the notch
-----------------------------

The derivative comes filled as the 12-channel block does, by the same fill
stage and scripts/fill.py at each level, with the prBoundary of the notched
outline in the top cell. Its partition also takes the narrower metal
shapes (down to 1.2 um wide) between its wires, which an 800 um Metal2
window inside the taller partition needed (run d02, at 26.7% after the
change). On the filled GDS every global rule of the kit's density deck
passes, Activ being the closest at 35.88% against its 35% minimum (run
d05).

Four of the deck's 800 um windows over the notch fail, against three at 12
channels. They all lie at y = 0 and start at x = 1,200, 1,600, 2,000 and
2,145 um, and they fail AFil.g2 and M1Fil.h to M5Fil.h in 19 cases, because
the deck counts the notch in their area as empty. ``make dpp16-density``
excepts only these and finds no other marker. The ADC bank's shapes in the
notch must bring each of these layers up to the deck's 25% minimum. The
table gives the coverage that this asks of the notch's part of each window.
The window at 1,200 um misses on Activ alone.

.. list-table:: Coverage the notch must bring (run d05, make dpp16-density)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Layer
     - Window at 1,200 um (176,366 um² of notch)
     - Window at 1,600 um (332,640 um² of notch)
     - Window at 2,000 um (332,640 um² of notch)
     - Window at 2,145 um (332,640 um² of notch)
   * - Activ
     - 1.9% (3,328 um² short)
     - 13.4% (44,624 um² short)
     - 14.0% (46,723 um² short)
     - 14.9% (49,617 um² short)
   * - Metal1
     - passes
     - 5.5% (18,409 um² short)
     - 4.9% (16,374 um² short)
     - 5.6% (18,774 um² short)
   * - Metal2
     - passes
     - 7.2% (23,819 um² short)
     - 7.7% (25,461 um² short)
     - 7.9% (26,258 um² short)
   * - Metal3
     - passes
     - 7.6% (25,204 um² short)
     - 6.4% (21,280 um² short)
     - 5.8% (19,187 um² short)
   * - Metal4
     - passes
     - 1.4% (4,637 um² short)
     - 2.2% (7,160 um² short)
     - 2.3% (7,628 um² short)
   * - Metal5
     - passes
     - 6.6% (22,002 um² short)
     - 6.1% (20,144 um² short)
     - 5.2% (17,269 um² short)

The chip must run the deck with its own layout in the notch to show that
these windows pass.

Spare cells and metal-only fixes
--------------------------------

Release 2.0 carries spare cells in both levels, so that a fault found later
can be fixed in metal on the signed-off base layers. Release 2.1 is such a
fix, for rows R28 and R30 of the design review record. The spare
cells stand in groups, and every row site where a level's logic can stand
lies within 200 um of a group, measured as the Manhattan distance.

.. list-table:: Spare groups
   :header-rows: 1
   :widths: 12 34 54

   * - Group
     - Where
     - Cells
   * - full
     - the partition, and the top region beside the FIFO SRAMs
     - two inverters x1, inverter x4, buffer x2, two NAND2, two NOR2, AOI21,
       OAI21, AOI22, XOR2, MUX2, two reset registers (sg13g2_dfrbpq_1)
   * - light
     - the spine, the strip and the ADC column
     - inverter, buffer, NAND2, NOR2, AOI21, one reset register
       (sg13g2_dfrbpq_1)

.. list-table:: Spares of run d05
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dpp16_partition``
     - ``moraine_dpp16``
   * - groups
     - 37 full
     - 15 full, 21 light
   * - spare cells
     - 555
     - 351
   * - tie cells
     - 185
     - 117
   * - area of spare and tie cells
     - 9,466 um²
     - 5,971 um²

The top's full groups stand beside the FIFO SRAMs and in the logic channel
between them, where the time base and the test control sit. Group g04, for
example, is planned at (95.00, 2,700.81) um in the channel and g01 at
(880.28, 2,534.49) um to the right of FIFO SRAM 0. The light groups are in
the spine's two cell columns (15), the ADC column (2) and the strip (4).

Every input of a spare is tied low through an sg13g2_tielo cell of its own
group, and one tie cell serves up to eight inputs. The outputs are left
open. A spare register has its clock, data and reset tied low, so it sits in
reset, and it is kept off the scan chains and out of the clock tree. The
cells of group NN are named ``spare_gNN_K`` and its tie cells
``spare_gNN_tie_K``.

Release 2.0's hand-off holds a spare-cell list for each level,
spares/dpp16_partition_spares.txt and spares/moraine_dpp16_spares.txt. Each
is written from the level's filled DEF and has a line for every spare cell.

.. list-table:: Columns of the spare-cell list
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Content
   * - level
     - ``dpp16_partition`` or ``moraine_dpp16``
   * - instance
     - spare cell (``spare_g04_0``)
   * - cell
     - cell type (``sg13g2_inv_1``)
   * - x_um, y_um
     - placed origin of the cell in the level's DEF, in um
   * - orient
     - DEF orientation
   * - inputs
     - each input pin with the tie cell that holds it low
       (``A=spare_g04_tie_0``)

A summary of groups, cells by type and area closes each list. The list step
fails if a spare is missing, has an input off its tie cell or drives a net.

A metal-only fix cuts the inputs of the spares it uses from their tie net,
and connects those inputs and the spares' outputs to the logic by routing on
metal and via layers alone. No cell is added, moved or resized, and each
spare's tie cell stays in place.

Release 2.1 uses two spares of the top: ``spare_g22_0`` (inverter, light
group in the spine) on the time base's sync input, and ``spare_g03_12``
(MUX2, full group beside FIFO SRAM 0) as the reset of the test control's tck
synchronizers. Its hand-off keeps 2.0's two spare lists and adds the edit
list (eco/metal_edits.txt), which names them. For the chip, 2.1 changes the
top's GDS on Metal1, Via1, Metal2, Via2 and Metal3 inside the block. The
timing models differ from 2.0's at ext_sync, whose arcs are up to 0.15 ns
longer through the spare inverter, at rst_n in the scan modes, which gains an
arc to the resets of the tck synchronizers, and elsewhere by under 1 ps. The
LEF has 2.0's pins and shapes (two supply pins are written in another
order), and the supply and the partition are 2.0's. A chip built on 2.0
takes 2.1 by replacing the block's GDS, models, netlist and SPEF, and by
ordering those five masks.
