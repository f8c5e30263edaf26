d01: trial synthesis of the 16-channel derivative
=================================================

This is the derivative's trial synthesis of the RTL patches in dpp16/rtl at
commit c6decc0, which ``make dpp16-source`` applies to a copy of release 1.1's
sources in build/dpp16/source. The patches rename the levels to
``moraine_dpp16`` and ``dpp16_partition``, set the partition to four channels,
give the top sixteen ADC ports in two 8-channel port registers, and widen the
BIST fail and status paths to 22 SRAMs. No other unit changes, because the
partition's units already take their size from CHANNELS and the energy side
was laid out for four lanes from the start.

Both levels were synthesized the way the Makefile's synth-partition and
synth-top rules do it, with the top built around the partition as a black box.
The derivative reads the 12-channel block's constraints, since its clocks,
modes, ports and budgets are the same, and they name the ADC ports by
wildcard. The
script ran from a copy of tools/synth.tcl (build/dpp16_trial/synth.tcl) whose
only change is the thread count, 4 instead of 8, which changes nothing in the
netlist. Release 1.1 was synthesized the same way from
build/eco/source, and release 1.0 by ``make synth`` with the same copy of the
script.

Results
-------

Figures from flow/common/synth_report.py. The block counts four partitions and
the top.

=============================  ================  ================  ================
Partition                      dpp16_partition   dpp_partition     dpp_partition
                               (derivative)      (1.1)             (1.0)
=============================  ================  ================  ================
Cells                          27,824            22,368            22,104
Flops                          4,612             3,689             3,631
Buffers                        814               575               540
Cell area                      446,185 um2       357,587 um2       353,383 um2
Cell area without buffers      438,644 um2       352,358 um2       348,460 um2
Cell area with scan flops      513,455 um2       411,315 um2       406,291 um2
SRAMs                          5, 504,029 um2    4, 415,547 um2    4, 415,547 um2
=============================  ================  ================  ================

=============================  ================  ================  ================
Top                            moraine_dpp16     moraine_dpp       moraine_dpp
                               (derivative)      (1.1)             (1.0)
=============================  ================  ================  ================
Cells                          5,399             5,325             5,318
Flops                          1,428             1,372             1,369
Buffers                        307               332               307
Cell area                      105,766 um2       103,004 um2       102,772 um2
Cell area without buffers      103,020 um2       100,031 um2       100,068 um2
Cell area with scan flops      126,493 um2       122,919 um2       122,643 um2
SRAMs                          2, 300,205 um2    2, 300,205 um2    2, 300,205 um2
=============================  ================  ================  ================

=============================  ================  ================
Block                          derivative        1.1
=============================  ================  ================
Cells                          116,695           94,797
Flops                          19,876            16,128
Cell area without buffers      1,857,596 um2     1,509,463 um2
=============================  ================  ================

Against 1.1 the partition grows by 24.4% in cells, 25.0% in flops and 24.5% in
cell area without buffers. That is one more channel pipeline and trace SRAM,
while the energy side, the divider and the event builder stay shared. The
top grows by 74 cells and 56 flops, the ADC port registers of the four new
channels. Both levels sit well under the plan's cell ceilings of 54,000 and
44,000, and the block stays below the plan's estimate of about 130,000 cells,
before placement and the clock tree add their buffers. The partition's cell area is close to that of the
four-channel partition of s01 (438,815 um2), which had an earlier RTL.

The synthesis estimate meets the 7.69 ns clock with 0.17 ns to spare in the
partition (1.1: 0.12 ns) and 0.19 ns at the top. The partition's latest path
now runs from the restored time into a decimator lane sum. In 1.1 it ran into
a fast filter difference.

Flops by unit
-------------

Counted from the register names of both netlists (the synthesis keeps the
hierarchy in them). The channel units count all four channels.

=================================  ======  =================================  ======
Partition                          Flops   Top                                Flops
=================================  ======  =================================  ======
channel_front_end × 4              1,220   event_fifo × 2                     402
energy_filter                      1,094   event_merge × 2                    212
pulse_inspector × 4                464     stream_output                      204
partition_registers                400     axil_slave                         123
trace_buffer × 4                   356     adc_capture, notch left edge       112
sram_512x16_2p wrappers × 4        208     adc_capture, notch top edge        112
event_builder                      206     register_file                      108
baseline_restorer × 4              168     time_base                          53
decimator                          162     jtag_tap                           46
time_interpolator                  147     memory_bist                        29
history_buffer                     147     test_control                       16
memory_bist                        33      reset synchronizers                10
veto and reset registers           7       core logic reset                   1
Total                              4,612   Total                              1,428
=================================  ======  =================================  ======

Commands
--------

From the worktree root, with SYNTH, SLOW_LIBS and SRAMS as the Makefile and
tools/tools.mk set them::

    make eco-source dpp16-source
    $SYNTH build/dpp16_trial/synth.tcl dpp16_partition constraints/dpp_partition/func.sdc \
        build/dpp16_trial/partition "" build/dpp16/source/rtl/*.sv
    $SYNTH build/dpp16_trial/synth.tcl moraine_dpp16 constraints/moraine_dpp/func.sdc \
        build/dpp16_trial/top dpp16_partition build/dpp16/source/rtl/*.sv
    python3 flow/common/synth_report.py build/dpp16_trial/partition/dpp16_partition.v \
        --top dpp16_partition $LIBS --output build/dpp16_trial/partition/summary.rpt
    python3 flow/common/synth_report.py build/dpp16_trial/top/moraine_dpp16.v \
        --top moraine_dpp16 $LIBS --output build/dpp16_trial/top/summary.rpt

where LIBS is ``--liberty`` before each of SLOW_LIBS and ``--macro`` before
each of SRAMS. Release 1.1 used the same lines with build/eco/source/rtl, the
names dpp_partition and moraine_dpp, and the folders r11_partition and r11_top.
Release 1.0 came from ``make synth SYNTH_SCRIPT=build/dpp16_trial/synth.tcl``.

Not checked
-----------

Only synthesis ran. There are no derivative constraints, floorplan, layout,
scan chains or sign-off yet, so these figures say nothing about timing after
placement. The derivative's top-level testbench is not written yet, so the
function of the patched RTL rests on lint and the unit benches so far.
