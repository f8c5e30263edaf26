==========================
moraine_dpp releases
==========================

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

``make handoff`` collects the 1.1 hand-off into build/eco/handoff, with the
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
