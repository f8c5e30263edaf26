d05: spare cells in both derivative levels
==========================================

Run d05 rebuilt ``dpp16_partition`` and ``moraine_dpp16`` from the frozen
RTL with spare cells, in the working build, and signed off both levels with
``signoff run --record``. The spares come from scripts/spares.py, which lays
the groups on a grid from each level's floorplan DEF, and
flow/common/spares.tcl, which places them in the placement stage after global
placement, the scan stitch and the port buffers, and before repair and
detailed placement (doc/plan.rst, "Spare cells"). Everything after the
floorplan was rebuilt: placement, clock tree, both routes, fill, views and
both GDS files. The die, core, pins and bounding box are those of run d02.

Spares::

    spares: dpp16_partition: 37 full and 0 light groups, 555 spare cells and 185 tie cells, 9465.7 um2
    spares: farthest point of the regions 186.9 um from a group
    spares: moraine_dpp16: 15 full and 21 light groups, 351 spare cells and 117 tie cells, 5971.2 um2
    spares: farthest point of the regions 185.2 um from a group, elsewhere 179.4 um

The detailed placement moved the spares from their planned places by 1.1 um
(median) and 11.7 um at most in the partition, and 1.4 um and 19.2 um at the
top. The spare lists of both filled layouts (``make dpp16-spare-list``) pass:
every planned cell is there, each input is on its own tie, each output is
open.

Two tries went before. In the first, the plan took the partition's partial
blockage between the south SRAMs as free, where no logic stands, and one
group went there and was pushed 183 um out by the legaliser. In the second,
clusters started at their grid point whatever the room in the row, so a
group at the right end of a row stretch spilled into the SRAM halo and moved
as far. The plan now treats every blockage as closed and starts each
cluster inside its row stretch.

What the spares did
-------------------

.. list-table:: Before (run d04's build, no spares) and after (d05)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - d04
     - d05
   * - partition: placed design area, utilization at placement
     - 1,048,311 um², 64%
     - 1,056,370 um², 64%
   * - partition: legalisation displacement, mean / max
     - 2.2 / 16.4 um
     - 2.2 / 15.1 um
   * - partition: global-route overflow
     - 5 tracks on 5 gcell edges (Metal2, Metal4)
     - 1 track on 1 edge (Metal2, at 871.2, 504.0 um)
   * - partition: global route, setup / hold at slow
     - +0.502 / +0.210 ns
     - +0.420 / +0.192 ns
   * - partition: flow's final stage, setup / hold
     - +0.469 / +0.053 ns
     - +0.512 / +0.060 ns
   * - partition: SRAM clock lead
     - 0.381 to 0.399 ns
     - 0.347 to 0.385 ns
   * - top: global-route overflow
     - 0
     - 0
   * - top: global route, setup / hold at slow
     - +0.843 / +0.211 ns
     - +0.817 / +0.191 ns
   * - top: flow's final stage, setup / hold
     - +0.833 / +0.054 ns
     - +0.811 / +0.045 ns
   * - top: FIFO SRAM clock lead
     - 0.489 ns
     - 0.470 ns
   * - unloaded drivers, partition timing
     - 64
     - 619
   * - unloaded drivers, flat timing
     - 256
     - 2,827

The partition's placement grew by the spares' area and the route found room
for them: the overflow fell from 5 tracks to 1, on a Metal2 edge among the
four-channel selects as before, so the row ``dpp16_partition_overflow`` stays
in signoff/pending with the new figure. The detailed routes of both levels
are clean (0 violations, 0 unrouted nets). Setup moved within the spread of
one placement to the next, and no path of the last stage goes through a
spare, since their outputs are open. The top's worst setup at placement,
0.00 ns, is the scan lockup latch ``scan_lockup_7`` borrowing time under
ideal clocks, which the tree resolves (+0.811 ns at the end). The top's
largest legalisation move, 1,381 um (646 um in d04), is a buffer of the
setup repair, not a spare. Repair put ``rebuffer217`` at x = 0 over the left
partitions, where no row is, and the legaliser moved it to the spine's cell
column at x = 1,379.5 um. The next three moves (1,165 to 1,381 um) are buffers
of the same kind. This was traced after the run from a DEF written before the
detailed placement in a scratch session of the placement stage.

Flat and partition timing count driver pins whose net has no load. A
partition had 64 of them, the unused outputs of its four trace SRAMs, and
now adds one for each of its 555 spare cells. Flat timing counts each of the
four partition copies and the top's 351 spares: 4 x 619 + 351 = 2,827.

Cells, area and utilization
---------------------------

.. list-table:: With and without the spares (sign-off figures, d05)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dpp16_partition``
     - ``moraine_dpp16``
   * - placed cells, all / without spares and ties
     - 33,719 / 32,979
     - 9,201 / 8,733
   * - cell area, all / without spares
     - 572,171 / 562,705 um²
     - 159,805 / 153,834 um²
   * - spares' share of the logic's cell area
     - 1.68%
     - 3.88%
   * - utilization, all / without spares
     - 65.45% / 64.87%
     - 82.05% / 81.98%
   * - hold cells, share of the logic / of all cells
     - 0.41% / 0.40% (182 cells)
     - 1.17% / 1.13% (163 cells)

Utilization is sign-off's figure, the area of the cells and macros over the
core area, and the figure without spares takes their area off it. At the
top the partitions and SRAMs make up most of it, so the spares move it by
0.07 points there, against 0.58 in the partition.

Sign-off
--------

``signoff run --record`` on ``dpp16_partition`` and then ``moraine_dpp16``,
with the bench change below, at commit 7e046f3. Both passed in every check
but frozen, rebuilt, faults and record (and levels at the partition), and
each wrote its rows of runs/signoff.csv::

    SIGNOFF PASS dpp16_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS moraine_dpp16: 30 passed; not applicable: frozen, rebuilt, faults, record

Sign-off needed no entry for the spares: structure, equiv, rtl, lvs and
gatesim passed with them in the final netlists.

=====================================  ==================  ==================
Figure (d03 -> d05)                    dpp16_partition     moraine_dpp16
=====================================  ==================  ==================
setup slack, slow (ns)                 +0.216 -> +0.298    +0.849 -> +0.819
hold slack, fast (ns)                  +0.086 -> +0.083    +0.068 -> +0.066
power at the workload (mW)             50.63 -> 50.30      219.33 -> 217.98
static IR drop                         0.175% -> 0.183%    0.750% -> 0.756%
placed cells                           32,812 -> 33,719    8,839 -> 9,201
cell area (um²)                        562,444 -> 572,171  154,309 -> 159,805
utilization                            64.86% -> 65.45%    81.98% -> 82.05%
wire length (um)                       2,672,710 ->        1,442,920 ->
                                       2,667,664           1,379,697
clock skew, port skew (ns)             0.101, 0.063 ->     0.320, 0.230 ->
                                       0.057, 0.033        0.369, 0.254
lines / branches covered               99.79% / 99.77%     99.85% / 99.27%
mutants caught, all / control          93.3% / 90.0%       93.3% / 90.0%
router violations, DRC markers         0, 0                0, 0
=====================================  ==================  ==================

Cell area, placed cells and utilization moved by the spares (9,466 um² and
740 instances in the partition, 5,971 um² and 468 at the top) and the repair
around them. Setup and hold moved within what a new placement gives: the
partition's worst path is another one of the energy side's, 82 ps better,
and the top's 30 ps worse, both far from the limit. Power fell by 0.7% at
both levels, and the top's wire by 4%, with the placement that the spares'
groups gave the top region. The IR drop rose by 0.008 and 0.006 points. The
bench, coverage and mutant figures did not move, and the same eight mutants
survive (dpp16/tb/README.rst).

Own checks
----------

``make -k VARIANT=dpp16`` on the d05 layouts, the checks of
``make dpp16-signoff``::

    scan report: 16 of 16 chains, 1,236 to 1,238 flops, 17 lockup latches, PASS
    test sequences: 16 chains of 1236 to 1238 flops, capture after 2492 shift cycles, BIST 2187 TCK cycles
    scan shift: PASS (and its two bad cases fail)
    four-state: PASS (bad case fails)
    bist netlist: PASS, BIST_STATUS 0xFFFFFD (bad case fails)
    hold buffers: PASS, partition 0.41%, top 1.17% of the logic
    spares: PASS at both levels (the top's list from the run of make dpp16-handoff, after its rule moved to flow/top.mk)
    power sources: PASS (10 feed points, 10 tap pins)
    flat timing: func slow setup 0.195 ns, hold 0.167 ns; fast setup 2.521 ns, hold 0.053 ns; all four modes MET
    dpp16_partition timing: func slow setup 0.195 ns, hold 0.202 ns; fast hold 0.099 ns; all four modes MET
    models: PASS at both levels
    density: PASS, 0 markers outside the exception, 19 windows over the notch excepted
    topmetal2: PASS, closest pair 12.000 um
    antenna: moraine_dpp16, 31 of 31 categories reported, 0 items, PASS
    chip check: pins reached 449 of 449, 0 router and 0 antenna violations, every budget in 12 mode and corner runs
    equivalence: dpp16_partition and moraine_dpp16 equivalent (eqcheck)

The IR sum (``make dpp16-ir-total``) is 0.894% at the workload's power
(VSS, 0.167% in the partition and 0.726% at the top over u_partition0)
against 1.6%, and 1.117% at 1.25 times it against 2% (d03: 0.903% and
1.129%).

The timing with fill rose from +0.145 to +0.195 ns of setup at both the
filled partition and flat, and flat hold at the fast corner from +0.063 to
+0.053 ns.

The gate-level run of the top
-----------------------------

The first ``--record`` run of the top failed sign-off's gatesim check on
the final netlist: every run with seed 1 stopped at 4 ns on the assertion
``u_builder.buffer_empty_at_end`` of partition 0, while seeds 2 to 4 and the
all-ones start passed, and so did the synthesized netlist. A trace of the
workload run with seed 1 showed the cause. The bench lowers rst_n 1 ns after
time zero, but the top's reset synchronizer started low in that random state,
so the partitions' rst_n never fell. The partitions' asynchronous resets,
which the simulator runs on the falling edge, then first acted at the first
clock edge, and the assertion sampled the random ``finish`` and
``core_release`` just before it. The spares changed the random draw, since
the top has 51 more registers. Silicon resets on the level, so this is a
property of the simulation's start. The bench now keeps its assertions off
until the negative edge after the first clock edge (dpp16/tb, noted in
dpp16/tb/README.rst), and both levels were signed off again with it. The
12-channel bench has no such wait, and its gate-level runs pass with their
seeds' start states.

The fill in sign-off's extraction, tried again
----------------------------------------------

Sign-off 1.6d still leaves the fill out of its parasitics. Its
``parasitics`` check on the partition's unfilled DEF gave a typical-corner
SPEF byte for byte equal, but for the date line, to the one from the filled
DEF (461.19 pF of wire capacitance in both), while the flow's extraction
gives 457.61 pF without fill and 478.91 pF with it. The row
``fill_parasitics`` stays, and the partition and flat timing above stand in.

Not run here: ``make signoff`` from a clean checkout, which is run d06 on
the release commit.
