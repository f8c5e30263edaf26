==========================
moraine_dpp releases
==========================

Releases 1.2 and 2.2
====================

Releases 1.2 and 2.2 fix how the resets meet the register bridge between
the AXI4-Lite slave and the register file (R31 to R33 in
doc/design_review.rst), and release 1.2 also takes release 2.1's fixes R28
and R30 into the 12-channel block. All five changes lie in the top level, so
each release keeps its partition: 1.2 places release 1.1's ``dpp_partition``
(release 1.0's layout with 1.1's ECO) and 2.2 places release 2.0's
``dpp16_partition``. The tops are new runs of the flow from the patched RTL,
on the same floorplan, pins and supply taps as before. The tops signed off at
commit ec7f224 (run n06) did not have the fix of R33; the current ones are
laid out again with it (run n07), without an ECO.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - #
     - Change
     - Where
   * - R31
     - The core (top logic, partitions, FIFOs, BIST engines, the test
       control's clk side) takes the synchronously asserted copy of rst_n,
       so it enters reset at the second clk edge after the pin falls,
       together with the register file's answer to the bridge. An access
       that the core completed by then ends OKAY with the value from before
       the reset.
     - moraine_dpp.sv, reset_synchronizer.sv (comment), test_control.sv
   * - R32
     - Every register of the AXI4-Lite slave takes the synchronously
       asserted copy of axil_rst_n, so nothing that steers the bridge
       registers changes between axil_clk edges. The outputs are held low
       from the pin's fall by a register that the pin's copy clears.
     - axil_slave.sv
   * - R33
     - The handshake edge of a core-side transfer loads the slave's staging
       registers only. A launch register samples outputs_on at the next edge,
       and the bridge registers and the request load from registers one edge
       later, so a transfer taken after axil_rst_n fell is dropped and one
       taken before goes on whole, whatever the host's inputs do at the fall.
       A core-side request reaches the core two axil_clk edges after its
       handshake.
     - axil_slave.sv
   * - R28
     - 1.2 only, as in 2.1: the time base's sync registers hold ext_sync
       inverted.
     - time_base.sv
   * - R30
     - 1.2 only, as in 2.1: the copy of rst_n that asserts with the pin also
       clears the tck-side synchronizers of done and of the core reset.
     - test_control.sv

The patches are in release12/ and release22/, which ``make release12-source``
and ``make release22-source`` apply to copies of release 1.1's and 2.1's
sources. ``make release12-TARGET`` and ``release22-TARGET`` run any top-level
target of the Makefile on them (flow/release_top.mk), with the earlier
partition's folder taken as made. The VERSION register reads 0x00010000 in
1.2 and 0x00020000 in 2.2, as in 1.1 and 2.0.

Sign-off of the new tops
------------------------

Both new tops pass the sign-off command with ``--record`` (run n07), and
their partitions pass it under the release bars against their records of
releases 1.1 and 2.0. Slack is the sign-off's,
without the fill; flat timing of the whole hierarchy with the fill is our
own.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 1.2 (``moraine_dpp_release12``)
     - 2.2 (``moraine_dpp16_release22``)
   * - sign-off verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - setup / hold, worst mode and corner
     - +0.689 / +0.050 ns
     - +0.719 / +0.063 ns
   * - flat timing with fill
     - +0.119 / +0.041 ns
     - +0.195 / +0.058 ns
   * - static IR drop, top; sum with the partition
     - 0.732%; 0.825% (1.032% at 1.25 times the power)
     - 0.773%; 0.893% (1.116%)
   * - power at the workload
     - 185.48 mW
     - 217.84 mW
   * - top cells, synthesized / placed
     - 5,546 / 8,782
     - 5,587 / 9,590
   * - coverage, lines / branches
     - 99.85% / 99.27%
     - 99.85% / 99.27%
   * - mutants, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
   * - hold cells, partition / top
     - 0.41% / 1.68% of the logic
     - 0.41% / 1.44%
   * - scan chains
     - 16 of 997 to 1,017 flops, 17 lockup latches
     - 16 of 1,240 to 1,241 flops, 17 lockup latches
   * - chip-side check
     - 393 of 393 pins
     - 449 of 449 pins
   * - reset crossings
     - 16,209 registers, 104 feed another domain, no violation, none
       reads an AXI4-Lite input
     - 20,261 registers, 108, no violation, none
   * - bridge race
     - 21,462 trials, 0 mixed launches
     - 21,462 trials, 0 mixed launches

Every own check passes on both layouts (scan shift, four-state, BIST through
the TAP, hold cells, spare lists at 2.2, feed points, flat and partition
timing, density with the notch's windows excepted, TopMetal2, IR sum, strict
antenna with 0 items, chip side, reset crossings, the bridge race, the models
against flat timing). The tops' models agree with flat timing within 4.4 ps, with the
model writer's input checks timed again and shifted in each views session
(integration notes, "Hand-off"; run n05).

One ``make signoff`` from a clean checkout of commit f8a6e91 (run n08, 7,749
s) gave SIGNOFF PASS under the release bars for all four configurations,
passed every own check of both releases, the bridge race's bad case and the
cases on 1.1's and 2.1's RTL, and collected both hand-offs. Its filled DEF,
netlists, SPEF, GDS and views are byte for byte those of n07. This signs
releases 1.2 and 2.2 off at commit f8a6e91.

The tops signed off at commit ec7f224 (run n06, the same checks without the
three of R33) are superseded: they launch a mixed bridge request when the
host's VALIDs fall with axil_rst_n.

Hand-off of releases 1.2 and 2.2
--------------------------------

``make release12-handoff`` collects the 1.2 hand-off into
build/release12/handoff, 37 files and the manifest: the file set of release 1.0 with the new top's GDS,
LEF, timing models, clock arrivals, netlist, SPEF, views report, chain report
and tester's sequences, release 1.1's partition files, and under release12/rtl
the RTL patches, with 1.1's partition ECO measurement under eco/.
``make release22-handoff`` collects 2.2's into build/release22/handoff, also
37 files, with
2.0's partition files and both levels' spare lists. For the chip, the pins,
outline, supply taps and partition of each release are those of 1.1 and
2.0, and the GDS, models, netlist and SPEF of the top are new.

Runs behind releases 1.2 and 2.2
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it gave
   * - n08
     - ``make signoff`` and both hand-offs from a clean checkout of f8a6e91:
       SIGNOFF PASS under the release bars for all four configurations,
       every own check of both releases, the cases on 1.1's and 2.1's RTL
   * - n07
     - R33: the bridge race, the reset-crossing check's host inputs and the
       axil_rst_n trials of ``reset_sweep``, each failing on the slaves
       signed off at ec7f224; both tops laid out again with the fix, their
       sign-off with ``--record`` and our own checks
   * - n06
     - ``make signoff`` and both hand-offs from a clean checkout of ec7f224:
       SIGNOFF PASS under the release bars for all four configurations,
       every own check of both releases, the cases on 1.1's and 2.1's RTL
   * - n05
     - the top models' input checks timed again by each views session; the
       models against flat timing within 4.5 ps on both tops
   * - n04
     - ``make signoff`` from a clean checkout of 7069dbd: SIGNOFF PASS under
       the release bars for all four configurations and every own check of
       1.2; stopped during 2.2's last checks
   * - n03
     - ``signoff run --record`` on both new tops, the partitions' sign-off
       under the release bars, and our own checks on both releases' layouts
   * - n02
     - the new tops' layouts, with the two mends the first runs needed
   * - n01
     - the new cases failing on 1.1's and 2.1's RTL, and the reset-crossing
       check on the netlists of 1.1, 2.1, 1.2 and 2.2


Release 2.1
===========

Release 2.1 is release 2.0 with two faults of the top fixed in metal (R28
and R30, doc/design_review.rst) and a third settled in the interface
specification (R29). Every cell, filler and base layer is 2.0's, the
partition is 2.0's, and five masks change: Metal1, Via1, Metal2, Via2 and
Metal3. It is commit 6772b04. One ``make signoff`` from a clean checkout of
that commit, with an empty build folder (run m03, 4 hours 21 minutes), gave SIGNOFF
PASS under the release bars for all seven configurations, every one of our
own checks passed and failed on its bad input, and ``make handoff-1.0 handoff
dpp16-handoff dpp16-metal-eco-handoff`` then collected the four hand-offs.
Releases 1.0, 1.1 and 2.0 came out byte for byte as in run d06, and 2.1 as in
run m02. The commits after 6772b04 change documents and run records only.

The sources of the change are patches in dpp16_eco/, which ``make
dpp16-eco-source`` applies to a copy of release 2.0's sources
(build/dpp16_eco/source); dpp16/ and the 2.0 layouts stay as released.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - #
     - Change
     - In the layout
   * - R28
     - The time base's sync registers hold ext_sync inverted, so their reset
       value reads as a sampled high: ext_sync high through a reset, a BIST
       run or as a pulse still high at the release no longer loads the time
       base, and time stamps follow "Time stamps and sample numbering".
     - spare inverter ``spare_g22_0`` on the sync register's input, the
       edge gate's two inputs swapped
   * - R30
     - The core reset also clears the tck-side synchronizers of done and of
       the core reset, so from the first tck edge after rst_n falls
       BIST_STATUS reads done low, the core in reset and no pass bit.
     - spare MUX2 ``spare_g03_12`` as the AND of the tck reset and the core
       reset, on the four synchronizer flops' resets
   * - R29
     - The interface specification ("Baseline value") states how
       BASELINE_VALUE settles after a BASELINE write and how long the OFFSET
       trim waits. The model follows. The rule holds for every release.
     - none

The change was made by a scripted stage on 2.0's filled top (flow/metal_eco/,
dpp16_eco/eco.mk, run m02): the edit list dpp16_eco/metal_edits.txt moves
twelve pins between nets, the wire of each pin that leaves its net is cut
back, and only the nets that gained a pin are routed, on Metal2 and Metal3
with every other net held. Eleven items are rerouted by sign-off's count: ten
nets and the fill, of which 25 shapes on Metal2 and Metal3 gave way. Timing,
IR drop and power are 2.0's to the figures printed (setup +0.819 ns, hold
+0.066 ns, 0.756%, 217.98 mW). The VERSION register reads 0x00020000 as in
2.0, because changing it would take further spares, so a host tells 2.1 from
2.0 only by its behaviour.

Hand-off of release 2.1
-----------------------

At commit e4eae1a, ``make dpp16-metal-eco-handoff`` collects the 2.1 hand-off into
build/dpp16_eco/handoff: 2.0's file set, with the top's GDS, timing models,
clock arrivals, netlist, SPEF, views report, chain report and tester's
sequences taken from 2.1's layout, the top's LEF (2.0's pins and shapes,
two supply pins written in another order) and the partition's files as in
2.0. The models differ from 2.0's at ext_sync (up to 0.15 ns, the spare
inverter) and at rst_n in the scan modes (a new arc to the tck
synchronizers' resets), and elsewhere by under 1 ps. It adds under eco/ the two RTL patches, the
edit list that names the spare cells used, and the mask comparison, and
keeps under spares/ 2.0's lists of both levels; in the top's list,
``spare_g22_0`` and ``spare_g03_12`` are in use from 2.1 on. The 2.1 hand-off has 37 files besides the manifest.

Known faults and limits
-----------------------

R28 and R30 stay open for releases 1.0 and 1.1, which have no spares. The
R30 case runs with a failing SRAM only at netlist level, since the RTL bench
cannot make an SRAM fail, and without timing.

Release 2.0
===========

Release 2.0 is the 16-channel derivative ``moraine_dpp16``: release 1.1's
function with four channels in each of its four ``dpp16_partition``
instances, 16 ADC channels and 22 SRAMs, on the RTL frozen at edf4e80, with
spare cells placed in both levels so that a later fix can be made in the
metal and via layers alone. It is commit 0481537. One ``make signoff`` from a clean checkout of that
commit, with an empty build folder (run d06, 2 hours 26 minutes), gave
SIGNOFF PASS under the release bars for all six configurations (releases 1.0
and 1.1 against their records, the derivative against run d05's), every one
of our own checks passed and failed on its bad input, and ``make handoff-1.0
handoff dpp16-handoff`` then collected the three hand-offs. Releases 1.0 and
1.1 stay as they were released: their layouts from that run are byte for byte
those of run d04. The commits after 0481537 change documents and run
records, and the floorplan check (54b333f), which now counts spare registers
apart from the plain flops.

Its outline is the one of the frozen RTL's floorplan: a partition die of
1,369.44 x 1,213.38 um and a notched square in a bounding box of 2,945.28 x
2,948.40 um, 8.1145 mm² in all. That is 16% over the requirements' 7 mm²,
and the miss is listed in signoff/pending (``dpp16_outline``). Four
channels a partition at the specified 62% starting utilization need it, and
the 12-channel releases remain the block within 7 mm². The locked limits of
both derivative levels hold the outline as their ``die_area_um2`` goals
(1,665,000 and 8,688,000 um²), and the spares went in without changing the
die, the core, the pins or the bounding box.

Spare cells
-----------

Every row site where logic stands lies within 200 um of a spare group, the
distance at which the two wires to and from a spare cost a fix at most
4.5% of the period at the slow corner (doc/plan.rst, "Spare cells"). Full
groups hold two inverters x1 and one x4, a buffer x2, two NAND2, two NOR2,
an AOI21, an OAI21, an AOI22, an XOR2, a MUX2 and two registers with reset
(``sg13g2_dfrbpq_1``). Light groups, in the top's narrow spine columns, ADC
column and strip rows, hold an inverter, a buffer, a NAND2, a NOR2, an
AOI21 and a register. Inputs are tied low through ``sg13g2_tielo`` cells,
outputs are open, and the registers have clock, data and reset tied, so they
stay off the scan chains and out of the clock tree.

.. list-table:: Spares (run d05)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dpp16_partition``
     - ``moraine_dpp16``
   * - groups, grid
     - 37 full, 195 x 201 um tiles
     - 15 full and 21 light
   * - spare cells, tie cells
     - 555, 185
     - 351, 117
   * - spare area
     - 9,466 um² (1.7% of the logic)
     - 5,971 um² (3.9% of the logic)
   * - utilization (cells and macros over the core), with and without the spares
     - 65.45% and 64.87%
     - 82.05% and 81.98%

Each hand-off carries a spare-cell list per level (spares/), with the
instance, cell type, place and orientation of each spare and the tie cell of
each of its inputs. doc/integration.rst ("16-channel derivative") explains how
a metal-only fix uses them.

Hand-off of release 2.0
-----------------------

``make dpp16-handoff`` collects the 2.0 hand-off into build/dpp16/handoff,
with the same kinds of files as 1.1 (listed under 1.0) under
the derivative's names, and manifest.tsv naming the release on its first
line. All of them are new against 1.1, since the derivative is another
block: the GDS, the LEF with its 449 pins and 224 notch slots, the twelve
timing models and the clock arrivals, both netlists and both SPEF files, the
scan chain report with the 16 chains of 1,236 to 1,238 flops, the tester's
sequences with BIST_STATUS of 24 bits for 22 SRAMs, views.rpt, and the
resolved functional constraints. The constraint files of the four modes are
those of 1.0 and 1.1, which match the derivative's ports by pattern. New in
kind are spares/dpp16_partition_spares.txt and
spares/moraine_dpp16_spares.txt. The 2.0 hand-off has 33 files besides the
manifest.

Known faults
------------

Three faults of the RTL that 1.0, 1.1 and 2.0 share were found after the
derivative's sign-off (doc/design_review.rst, R28 to R30). Release 2.0 keeps
its RTL for them, because its base layers are released as signed off.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - #
     - Fault
     - Fix
   * - R28
     - ext_sync high through a reset, a BIST run, or as a pulse still high at
       the release loads the time base, so later time stamps are 2 lower
       than the interface specification gives
     - release 2.1, metal-only ECO
   * - R29
     - a BASELINE write while the restorer runs leaves BASELINE_VALUE
       undefined in the interface specification for a while, and the OFFSET
       trim reads it
     - the interface specification of release 2.1
   * - R30
     - BIST_STATUS reads a false pass for two tck edges after rst_n asserts
     - release 2.1, metal-only ECO

Runs behind release 2.1
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it gave
   * - m03
     - ``make signoff`` from a clean checkout of 6772b04 under the release
       bars, then the hand-offs of 1.0, 1.1, 2.0 and 2.1
   * - m02
     - the metal-only stage on 2.0's filled top, ``signoff run --record`` on
       ``moraine_dpp16_eco``, our own checks on its layout and the masks
   * - m01
     - the R28 and R30 cases failing on 2.0's RTL and passing on the patch

Runs behind release 2.0
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it gave
   * - d06
     - ``make signoff`` from a clean checkout of 0481537 under the release
       bars, then the hand-offs of 1.0, 1.1 and 2.0
   * - d05
     - both derivative levels rebuilt from the frozen RTL with the spare
       cells, our own checks on them, and ``signoff run --record`` on each,
       which wrote the derivative's rows of runs/signoff.csv
   * - d03, d04
     - the derivative's first sign-off and clean ``make signoff``, without
       spares
   * - d01, d02
     - the derivative's trial synthesis and first full pass

What release 2.0 did not check, besides the items listed for 1.0 below:

* A metal-only fix with the spares. The spare list is checked against the
  layout, but no fix has been routed to a spare yet.
* The density windows over the derivative's notch, 19 of them, which fail
  at block level as at 12 channels (doc/integration.rst).
* The mutant survivors listed in dpp16/tb/README.rst, four at each level.

Release 1.1
===========

Release 1.1 is commit 4d773b5. One ``make signoff`` from a clean checkout
of that commit, with an empty build folder (run k04, 90 minutes), rebuilt
release 1.0's layouts, applied the ECO to them, gave SIGNOFF PASS under the
release bars for the four configurations (dpp_partition, moraine_dpp and
their ECO configurations), and every one of our own checks passed on both
releases' layouts and failed on its bad input. ``make handoff`` and
``make handoff-1.0`` then collected both hand-offs.

Release 1.1 answers the five findings R19 to R23 of doc/design_review.rst,
which a reading of the 1.0 RTL against the interface specification found
after release 1.0. Three are RTL faults (R19 and R20 in the partition's
trace buffer, R23 in the top's test control), fixed as an ECO on the 1.0
routed databases. R21 and R22 were settled in the documents. The 1.0 RTL,
bench, cases and scripts are unchanged, so make still rebuilds the 1.0
databases and ``make handoff-1.0`` still collects the 1.0 hand-off.

The ECO (run k03) added 1,132 cells to the partition, 58 of them
registers, and 10 cells to the top, 3 of them registers. No release cell
moved, and fillers were the only release cells removed. Both levels pass the
sign-off command's release bars with their own configurations
(signoff/dpp_partition_eco.toml and signoff/moraine_dpp_eco.toml), which
include the same locked limits, a [frozen] table whose start is the 1.0
database, and the ECO's own goals.

At commit e4eae1a, ``make handoff`` collects the 1.1 hand-off into build/eco/handoff, with the
same files as 1.0 and manifest.tsv naming the release on its first line.
Against the 1.0 hand-off of run k04, these files are new in 1.1: the GDS,
both netlists and both SPEF files, the twelve timing models and the clock
arrivals, views.rpt, the scan chain report (with each chain's length before
and after the ECO) and the tester's sequences, and the resolved functional
constraints, whose JTAG input budgets now name another reference register
of tck. The LEF and the constraint files of the four modes are equal to
1.0's. The 1.1 hand-off adds eco/ (38 files in all, against 31), with the
RTL patches and each level's ECO measurement report (slack in every mode
and corner, the new registers' clock latency, skew and slew, the worst
paths through the patch, hold cells, IR drop and power).

The tester's rule for BIST_START is unchanged by R23: a start is refused
while the core is in reset, and now also runs when its Update-DR falls
just after rst_n rises.

.. list-table:: Runs behind release 1.1
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it gave
   * - k04
     - ``make signoff`` from a clean checkout of 4d773b5 under the release
       bars, then both hand-offs
   * - k03
     - the ECO on both levels and its sign-off with ``--record``, which wrote
       the ECO's rows of runs/signoff.csv
   * - k01, k02
     - the new bench cases on the 1.0 RTL (R19, R20, R23 fail there) and
       the restart rule of R21

What release 1.1 did not check, besides the items listed for 1.0 below:

* The 538 release gates in the partition that the patch left without a
  function (reaching no register, SRAM or port) stay in the layout, since
  the ECO keeps every release cell. No check looks at them.
* In the partition the router moved 786 nets that the patch did not touch;
  the top's route held its clock nets and moved 13.

Release 1.0
===========

Release 1.0 of ``moraine_dpp`` is commit 2c4c64c. It holds 12 channels in
four hardened partitions with 18 SRAMs, on the RTL frozen at 8df41cc, and its
layout is built from the committed scripts by ``make``. One ``make signoff``
from a clean checkout of that commit, with an empty build folder (run
o13), gave SIGNOFF PASS at both levels under the sign-off command's release
bars, and every one of our own checks passed and failed on its bad input.
``make handoff`` then collected the files below into build/handoff, with
their sizes and SHA-256 sums in manifest.tsv.

Hand-off files
--------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - gds/moraine_dpp_filled.gds
     - the filled layout, top cell ``moraine_dpp``, with the partitions, the
       SRAMs and the standard cells merged in
   * - lef/moraine_dpp.lef
     - abstract with every port, the ten supply taps, the blockages with a
       slot at each notch pin, and the notched outline
   * - lib/moraine_dpp_MODE_CORNER.lib
     - timing models of the four modes (func, shift, capture, bist) at the
       slow, typ and fast corners, twelve files
   * - lib/moraine_dpp_clock_arrival.txt
     - the mean register clock arrival of each clock, mode and corner, from
       which the port budgets count
   * - netlist/moraine_dpp_filled.v, netlist/dpp_partition_filled.v
     - routed netlists of both levels
   * - spef/moraine_dpp_filled.spef, spef/dpp_partition_filled.spef
     - parasitics of both levels, fill included
   * - sdc/
     - the constraints of the four modes with their two shared files, and the
       functional constraints with every value resolved
   * - scan/scan_chains.rpt, scan/test_sequences.txt
     - chains, lockup latches and test-pin order, and the tester's sequences
       for scan entry, shift and capture, and the BIST
   * - reports/views.rpt
     - check of the LEF, the models and the clock arrivals against the
       routed layout
   * - runs/runs.csv, runs/signoff.csv
     - table of the runs and the recorded sign-off figures

doc/integration.rst explains each file and what the chip must provide.

Runs behind the release
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it gave
   * - o13
     - ``make signoff`` from a clean checkout of 2c4c64c under the release
       bars, then ``make handoff``: the hand-off files
   * - o12
     - the same sign-off in the working build, which wrote runs/signoff.csv
   * - f02
     - the fill drawn into each level's routed database, and what the sign-off
       command's extraction leaves out
   * - t11
     - the SRAM input hold margin and the routing fixes that cleared the
       global route's overflow at both levels
   * - t12
     - the supply taps spread along the whole top edge
   * - h02
     - the timing models of every mode and their check against flat timing
   * - h03
     - the abstract from the chip side: notch pin slots, mean clock arrivals
       and the port budgets in every mode
   * - h04
     - the tester's sequences and the netlist benches that play them
   * - b01, b02
     - the bench runs of energies on a decay tail and of the time load at
       ext_sync, behind the last two RTL fixes

What was not checked
--------------------

* Sign-off's timing with the fill. The sign-off command's extraction leaves
  the fill out although the database holds it (run f02, listed in
  signoff/pending as a fault of the command). Our own timing on the flow's
  extraction of the filled layouts stands in: ``make partition-timing`` and
  ``make flat-timing``.
* The kit's density windows that overlap the ADC notch. They fail at block
  level because the deck counts the notch as empty, and the chip must check
  them with the ADC bank in place (doc/integration.rst, "Density at the
  notch").
* The inside of the SRAM macros, which the kit delivers.
* The tester sequences with timing. The netlist benches check their order
  and values only, and no ATPG pattern set comes with the block.
* The crossings between clocks in the models, and path exceptions that end
  on a clock.
* A chip supply grid and a chip clock tree. The chip-side check routes to
  every pin and times the ports with ideal chip clocks.
* Silicon. Every figure comes from the tools named in tools/README.rst.

Against the requirements the block has 12 channels and 18 SRAMs, not 16 and
22. Trial synthesis put four channels a partition at a 7.9 mm² outline,
against the 7 mm² limit, and the requirements accept two to four channels a
partition with the channel count following (doc/plan.rst, "Area and channel
count").
