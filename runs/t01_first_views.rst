t01: the top on the first partition abstract
=============================================

This is the first top run on real views: the synthesized top (5,662 cells,
0.128 mm2 with scan flops) and the placed partition abstract. The flow ran
through placement without a fault, but the outline came out at 9.06 mm2
against the specification's 7 mm2::

    partition       1260.00 x 1304.10 um, 187 signal pins
    die             3092.16 x 3095.82 um, 9.5728 mm2
    outline         9.0632 mm2 (limit 7.0)
    spine           572.16 um wide, set by SRAM stack (routing alone needs 149.6)
    utilization     18.4 % of the own regions (cells with scan flops and FIFO SRAMs)

The cause is the partition's height. Its width is fixed at 1,260 um by the
three trace SRAMs in a row, so the left column (two partitions, a channel and
the top region with its SRAM stack) sets the side of the square, and the
spine must widen until the right column's width matches. At 1,304 um the
spine grows to 572 um, which the top's cells fill to 2%. The same script on
the first-cut size (1,110 um) gives 6.79 mm2. No square of the planned shape
can meet 7 mm2 with this partition, because the four partitions alone take
6.57 mm2 and the top's SRAMs and cells need another 0.69 mm2 at 62%. With the
present top netlist the outline stays within 7 mm2 up to a partition height of
1,128 um, which means a partition area of 1.42 mm2 (13.5% less than now).

=================================  =============  ==============
Figure                             first cut      t01 abstract
=================================  =============  ==============
Partition                          1260 x 1110    1260 x 1304.1
Spine width                        179.0 um       572.2 um
Die                                2699 x 2703    3092 x 3096
Outline                            6.79 mm2       9.06 mm2
Utilization of the top's regions   40.7%          18.4%
=================================  =============  ==============

Placed timing at the slow corner (ideal clocks, 5% derate, FIFO SRAM clocks
0.4 ns early) meets everywhere. The worst clk path is a FIFO read, whose
register sits at the macro pin::

    g_fifo[0].u_event_fifo.u_sram.u_macro/A_DOUT[8]   6.752   6.352
    g_fifo[0].u_event_fifo.u_sram.read_data[8]/D                6.353
    slack (MET)                                                 0.900

The paths into the partitions keep about 2 ns of the 4.5 ns that the
partition's constraints leave the top (worst: bist_start of P1, 1.51 ns of
slack, and time_stamp, 2.28 ns). Hold reads -0.26 ns with ideal clocks and is
left to the clock tree stage.

========================  =========
Figure                    t01
========================  =========
Setup WNS                 +0.90 ns
Setup TNS                 0
Hold WNS (ideal clock)    -0.26 ns
Top cell area, placed     120,233 um2
Top region utilization    70.4%
Spine utilization         2.3%
Strip utilization         10.5%
Global route overflow     2,355
========================  =========

Global routing after placement overflows at the mouth of the logic channel
between the FIFO SRAMs (135% at 806-835, 2851-2880 um, 0.2% of the die above
100%), mostly on Metal3. The channel is sized for the wrapper registers alone
(62 um). It was not widened here, because the top region's height adds
straight to the side of the square.

Run time per stage: floorplan and pin plan 2 s (Python), 1_floorplan 0.2 s,
2_grid 0.4 s, 3_place 5.1 s, each picture 1.2 s. The partition views were
those of the partition's run p04 (870e3b6). Not checked: detailed
routing, IR drop and TopMetal2 spacing on the layout (the straps are 10 um
wide with 10 um gaps by construction).
