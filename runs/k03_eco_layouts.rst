k03: the ECO on release 1.0's layouts
======================================

Run k03 applied the RTL patches of eco/rtl/ (findings R19, R20 and R23 of
doc/design_review.rst) to the filled, routed databases of release 1.0 at
both levels, and signed off the result with ``signoff run --record`` on
signoff/dpp_partition_eco.toml and signoff/moraine_dpp_eco.toml in the
working build. The stages are flow/eco/1_patch.tcl (with flow/eco/patch.py),
2_route.tcl and 3_fill.tcl, then the views and the measurement report, each
under make from the 1.0 databases.

The patch
---------

flow/eco/patch.py reads the routed 1.0 netlist and the patched RTL's
synthesis, simulates both on the same biased random values of their ports,
register outputs and SRAM outputs, and proves every register, SRAM and
output port input of the two netlists equal or different with Z3 (scan_en
held low, as sign-off holds it). For a changed input it rewires a routed
gate in place where that gate drives nothing else and the new netlist has a
gate of the same function there, and otherwise copies the new netlist's
gates down to nets that the routed netlist already computes, each such
match proved before use. The patched netlist is proved again at every input
before the patch is written. From the patch log::

    partition: 8247 sinks compared, 8079 of them by proof, 322 changed, 58 registers added
    partition: 1228 cells added (58 registers), 734 pins rewired, 0 sinks still differ
    partition: 833 release gates left without loads, offered as spares
    top:       3930 sinks compared, 3923 of them by proof, 1 changed, 3 registers added
    top:       10 cells added (3 registers), 1 pins rewired, 0 sinks still differ

The partition's change is wide because the re-arm check reaches the
trigger decision, whose 48-bit time stamp, fraction divider and trace
registers all take the new decision. The top's is the test control's
request register and its three new neighbours.

flow/eco/1_patch.tcl applies the patch to the 1.0 database. New gates start
at the mean place of what they connect to. A release gate that the patch
left without any load takes a new gate of the same function within 40 um,
which placed 296 of the partition's 1,228 gates and left 932 new cells.
New registers take the nearest leaf of their own clock with few sinks and
are drawn towards its driver, and scan registers go behind the nearest
chain register of the same clock. The release cells are locked while the
new ones are legalised, and fillers are the only release cells that give
way (1,388 in the partition, 24 at the top, each put back under its own
name where no new cell came).

Problems met on the way
-----------------------

* The first RTL patch checked P + 7 against the live count in the trigger
  decision itself. The route gave -1.95 ns of setup after repair, on the
  path from the pretrigger clamp through the comparator to the 48-bit time
  stamp. A second form, with the check registered from next cycle's P, left
  -6.3 ns on the write decode and clamp. The patch in release 1.1 registers
  the check from P one cycle old and holds the trace settings of that same
  cycle at the decision, which keeps the decision as shallow as in 1.0.
* Sign-off's equivalence failed at ten registers with resets when the patch
  matched nets with test_mode held low as well as scan_en. The patch now
  holds only scan_en, as sign-off does.
* The route repaired to 0 ns on the flow's nominal extraction, and sign-off
  found -0.024 ns on a release path whose nets had gained loads. The route
  now reads each corner's extraction scaled as sign-off scales it and
  repairs changed paths to 0.05 ns.
* A leaf that took two new registers went over sign-off's clock slew limit
  (173.8 ps against 150 ps at typ). New registers now prefer leaves with
  three sinks or fewer, and are drawn towards the leaf's driver.
* Spare gates taken from the middle of an unloaded cone left the gates
  behind them with undriven inputs (145 pins, sign-off's structure check).
  A spare is now taken only while it drives nothing at all.
* At the top the detailed router moved 403 nets that the patch did not
  touch, clock trunks among them. The clk root net gained 21 fF, and hold
  between axil_clk and clk failed at the fast corner by up to 0.108 ns at
  33 endpoints. The top's route now holds every clock net as special wiring
  while it routes the touched nets, and 13 other nets moved.

Partition
---------

Sign-off (``signoff run --record``)::

    SIGNOFF PASS dpp_partition_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Before and after, from the sign-off reports of o12 and k03
(``python3 flow/eco/compare.py``), slow and fast corners (typ in the
reports)::

    ==========================================  =======  =======
    figure                                      1.0      ECO
    ==========================================  =======  =======
    cells added                                          1132
    cells removed                                        0
    cells resized                                        0
    cells moved                                          0
    nets rerouted                                        3708
    placed cells                                26200    27332
    cell area (um2)                             446052   459187
    wire length (um)                            1939926  2045136
    power at the workload (mW)                  42.19    42.69
    static IR drop (%)                          0.146    0.146
    router violations                           0        0
    DRC violations                              0        0
    setup slack, func, slow_1p08V_125C (ns)     +0.403   +0.179
    hold slack, func, slow_1p08V_125C (ns)      +0.214   +0.231
    setup slack, shift, slow_1p08V_125C (ns)    +31.741  +31.517
    hold slack, shift, slow_1p08V_125C (ns)     +0.214   +0.231
    setup slack, capture, slow_1p08V_125C (ns)  +0.403   +0.179
    hold slack, capture, slow_1p08V_125C (ns)   +0.214   +0.231
    setup slack, bist, slow_1p08V_125C (ns)     +0.403   +0.179
    hold slack, bist, slow_1p08V_125C (ns)      +0.214   +0.231
    setup slack, func, fast_1p32V_m40C (ns)     +1.973   +1.949
    hold slack, func, fast_1p32V_m40C (ns)      +0.089   +0.063
    setup slack, shift, fast_1p32V_m40C (ns)    +33.256  +33.178
    hold slack, shift, fast_1p32V_m40C (ns)     +0.089   +0.063
    setup slack, capture, fast_1p32V_m40C (ns)  +1.918   +1.840
    hold slack, capture, fast_1p32V_m40C (ns)   +0.089   +0.063
    setup slack, bist, fast_1p32V_m40C (ns)     +1.973   +1.949
    hold slack, bist, fast_1p32V_m40C (ns)      +0.089   +0.063
    ==========================================  =======  =======

The route report: 2,330 nets touched by the patch, 2,555 rerouted with the
repair's cells (233 repairs, of which 158 hold cells), 786 more moved by the
router, 0 router and 0 antenna violations. Scan chains: 908, 907, 908 and
907 flops before, 913, 912, 932 and 931 after (2.2% apart, 5% allowed).
Fill: 13,352 shapes removed where the route needed room and 7,245 drawn
again; the kit's density rules hold as before (``make eco-checks``).

From the measurement report (build/eco/partition/reports/eco_measure.rpt),
sign-off's capacitance factors, every mode at every corner: setup at least
+0.120 ns, hold at least +0.079 ns, no negative total. The 58 new registers
sit 0.014 to 0.078 ns after the mean clock arrival of the others at the slow
corner, with slew up to 0.168 ns. The worst paths through a cell of the
patch::

    func  slow  setup  0.149  u_registers.gap_written[3]/Q -> g_channel[2].u_trace.trigger_time[34]/D
    func  fast  hold   0.189  g_channel[0].u_trace.covered/Q -> u_registers.fast_length[0]/SCD
    func  typ   setup  3.044  g_channel[1].u_front_end.fast[0]/Q -> u_interpolator.captured_4[1]/D

Hold cells 0.41% of cell area (0.43% in 1.0), IR drop 0.146% (unchanged),
power 42.69 mW (42.19 mW in 1.0).

Top
---

Sign-off (``signoff run --record``)::

    SIGNOFF PASS moraine_dpp_eco: 31 passed; not applicable: rebuilt, faults, record

Before and after, from the sign-off reports of o12 and k03, on the ECO's
partition views::

    ==========================================  =======  =======
    figure                                      1.0      ECO
    ==========================================  =======  =======
    cells added                                          10
    cells removed                                        0
    cells resized                                        0
    cells moved                                          0
    nets rerouted                                        30
    placed cells                                8559     8569
    cell area (um2)                             149002   149204
    wire length (um)                            1221667  1226361
    power at the workload (mW)                  183.44   185.45
    static IR drop (%)                          0.733    0.741
    router violations                           0        0
    DRC violations                              0        0
    setup slack, func, slow_1p08V_125C (ns)     +0.666   +0.666
    hold slack, func, slow_1p08V_125C (ns)      +0.211   +0.211
    setup slack, shift, slow_1p08V_125C (ns)    +2.027   +2.026
    hold slack, shift, slow_1p08V_125C (ns)     +0.211   +0.211
    setup slack, capture, slow_1p08V_125C (ns)  +0.666   +0.666
    hold slack, capture, slow_1p08V_125C (ns)   +0.211   +0.211
    setup slack, bist, slow_1p08V_125C (ns)     +0.666   +0.666
    hold slack, bist, slow_1p08V_125C (ns)      +0.211   +0.211
    setup slack, func, fast_1p32V_m40C (ns)     +2.544   +2.543
    hold slack, func, fast_1p32V_m40C (ns)      +0.058   +0.057
    setup slack, shift, fast_1p32V_m40C (ns)    +3.291   +3.297
    hold slack, shift, fast_1p32V_m40C (ns)     +0.058   +0.057
    setup slack, capture, fast_1p32V_m40C (ns)  +2.544   +2.543
    hold slack, capture, fast_1p32V_m40C (ns)   +0.058   +0.057
    setup slack, bist, fast_1p32V_m40C (ns)     +2.544   +2.543
    hold slack, bist, fast_1p32V_m40C (ns)      +0.058   +0.057
    ==========================================  =======  =======

The route held the top's 327 clock nets, rerouted the 16 touched nets, and
the router moved 13 others, with 0 router and 0 antenna violations. The
three new tck registers stay out of the scan chains, as the release's tck
registers do, so the chains change only inside the partitions. No path
needed repair. Fill: 824 shapes removed and drawn again where the route
needed room.

From the measurement report (build/eco/top/reports/eco_measure.rpt): setup
at least +0.666 ns and hold at least +0.068 ns in every mode and corner.
The new registers hang on tck leaves 5 and 6, since the leaves beside the
test control already drive eight sinks, the fanout limit. The worst paths
through a cell of the patch are +44.729 ns setup at slow and +0.273 ns hold
at fast (acknowledge_seen to request). Hold cells stay at 1.82% of cell
area, IR drop 0.741% (0.733% in 1.0), power 185.45 mW (183.44 mW), of which
the partitions' ECO gives 2.0 mW.

What was not done
-----------------

* 538 release gates in the partition (4,843 um2) no longer reach any
  register, SRAM or port, the old logic of the changed registers that no new
  gate could take. The ECO keeps every release cell, so they stay; they cost
  area and some switching power. The figure 358 given here before matches no
  count of the run's netlists (see below).
* In the partition the router moved 786 nets that the patch did not touch.
  Only the top's route holds its clock nets. Two trials on the partition
  were stopped: holding every untouched net left 192,824 router violations
  (the cause was not traced), and holding the clock nets still left 24
  violations after seven passes. The
  partition's layout without a hold passed sign-off.
* Sign-off's rtl check rests 51 of 11,934 compare points in the partition
  on 20,000 random cycles, as 1.0 did with 50 (the energy filter's carry
  registers).
* The patch is as large as the new netlist's structure makes it. Where the
  new synthesis built a register's input from other gates than 1.0's, the
  patch copies that cone rather than rewiring the old one.

Unloaded release gates
----------------------

The patch offers as spares every release gate whose outputs reach nothing
but other such gates once the patch is in, 833 gates or 7,587 um2. Three of
them were already unused in 1.0 (a tie cell and the two inverters behind
it). The patch stage placed new gates on 296, so 537 spares stay unused.
The chains' new stitching took the only load, a scan input, from one more
release gate (the buffer ``fanout4909``), which makes 538. Of these, 91 drive
nothing at all and 447 drive only inputs of the others.

Flat and partition timing count driver pins without parasitics, and a pin
whose net has no load has none. A partition has 48 of them on the unused
A_DOUT outputs of its three trace SRAMs, plus one for each gate that drives
nothing: 49 in 1.0 (the last of those inverters) and 139 in 1.1 (the 91
gates). Flat timing counts each of the four partition copies, so it reports
196 and 556, and the top adds none. The counts come from the 1.0 and 1.1 partition
netlists of the release run (final/dpp_partition_filled.v at each level, with
the spare list of build/eco/partition/patch/patch.txt), read by a short
script on the netlist reader of flow/eco/patch.py that is not kept here::

    1.0  output pins on nets without a load   49: 48 on the trace SRAMs, 1 inverter
    1.1  output pins on nets without a load  139: the same 48, 90 spares (the inverter among them), fanout4909
    1.1  spares with a new output net        296
    1.1  release gates reaching no sink      538 (537 spares, fanout4909), 4,843 um2
