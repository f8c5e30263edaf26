t06: the top from placement to GDS on the routed partition
==========================================================

The top is now laid out around the routed partition's abstract and timing
views and taken through the same stages as the partition: clock trees,
repair on the built trees, global route, antenna repair, detailed route,
fill, and a GDS into which the partition's GDS is merged. The final figures
are at the end.

Clock trees
-----------

The tree builder balances the partitions' clock pins against the insertion
delay of their timing views (the max_clock_tree_path arc, since the min arc
is the partition's early SRAM branch). The two FIFO SRAMs' clock pins carry
the flow SDC's -0.4 ns, as in the partition. The final report gives each
partition's registers against the top's own at both corners
(``reports/final_clock_arrival.rpt``)::

    slow   u_partition0/clk         pin 0.748  view 1.320  registers 2.069  top mean 2.027  offset +0.042
    slow   u_partition1/clk         pin 0.673  view 1.300  registers 1.973  top mean 2.027  offset -0.054
    fast   u_partition0/clk         pin 0.333  view 0.597  registers 0.930  top mean 0.895  offset +0.035

The four partitions' registers lie within 54 ps of the top's mean at the slow
corner and 35 ps at the fast one. The FIFO SRAMs lead by 0.379 ns.

The builder treats each clock on its own, and the axil_clk tree came out
1.34 ns ahead of the clk tree, whose depth the partitions set. Every path from
axil_clk into clk then needed delay for hold, as the plan's review had
feared, and the first repair put in 392 hold buffers. The flow now puts
buffers ahead of the axil_clk tree, one at a time at its port, until its
registers' mean arrival is within half a buffer of clk's at the slow corner.
Thirteen sg13g2_buf_4 do it::

    clock: axil_clk ends 1.621 ns ahead of clk
    clock: 13 buffers ahead of axil_clk, which now ends 0.055 ns ahead of clk

Once routed, axil_clk's registers sit 0.034 ns ahead of clk's at the slow
corner and 0.047 ns at the fast one. Until commit 376877a the loop also kept
the fourteenth buffer that it tried, which overshot.

The ADC inputs change right at the mean clock arrival (minimum input delay
0 ns), so the 5% derates on the tree alone took their capture registers
about 0.1 ns past hold at the fast corner, and hold repair put a delay cell
on nearly every ADC bit. Those 168 registers are now clocked 0.2 ns ahead of
the mean at the slow corner, inside sign-off's band for registers on port
paths. With both changes the hold cells fell from 2.59% to 1.70% of the cell
area in the run that introduced them.

Routing
-------

The first detailed route ended with 174 violations that no wire could mend.
168 of them were the ADC pins on the notch's edges, which touched the notch,
and the router takes the notch for an obstruction. They now stand one Metal3
or Metal2 track clear of it. The other six were the three supply taps of each
rail on the top edge, whose pins ran on past the end of their trimmed straps;
strap metal is now drawn under each tap.

Sign-off wants a buffer at every switching port. With one on each ADC port,
the buffers of channels 0 to 5 stood outside their fenced column and the
global route overflowed 22 edges past their real tracks at the notch corner
(141% at (1440, 490) um). The port buffers now join the fence of the register
they feed.

The partitions' abstract carries no antenna values, so a diode stands beside
each partition input and each gate that a partition drives (723 in all).

Results
-------

From a clean clone of commit 376877a, as CI builds it:

===============================  =================  =================
Figure                           placement          final
===============================  =================  =================
Setup WNS, slow / fast           +0.346 ns / -      +0.682 / +2.390 ns
Setup TNS                        0                  0
Hold WNS, slow / fast            -0.267 ns (ideal)  +0.118 / +0.032 ns
Global route, over derated plan  569 tracks         1,375 tracks, none short
Router DRC                       not routed         0
Wire length                      -                  1,218,376 um
Cell area, without fill          144,020 um2        149,570 um2
Hold-buffer area                 0                  1,744 um2 (1.17%)
FIFO SRAM clock lead, slow       0.4 ns (ideal)     0.379 ns
===============================  =================  =================

The stages took 4.8 s (placement), 8.3 s (clock trees), 8.6 s (global
route), 3.4 s (detailed route), 2.1 s (fill and final) and 7.0 s (GDS).

The global route still plans 500 to 1,400 tracks over the derated Metal3 and
Metal5, from one run to the next, almost all at the mouth of the logic channel
between the FIFO SRAMs, where the wires of both SRAMs' pins leave the 100 um
channel sideways. No edge is short of real tracks, and the detailed route is
clean, but the plan's overflow is not zero. Planning Metal3 at 70% of its
tracks instead of 50% still left about 200, so the channel's width sets it
rather than the derate. A wider channel, or Metal5 over the SRAMs opened to
these wires, would remove it.

Sign-off's slack, electrical and clocks groups pass on this layout, timed
through the partition's views as given (setup slack 0.689 ns, hold 0.032 ns;
96 of 96 slack items, 37 of 37 electrical, 44 of 44 clocks, 71 s), and so
do its placement, macros, grid, antenna and routing groups (38 s).

CI now proves the routed netlists of both levels against the RTL (commit
748de7e). Not checked here: the rest of sign-off at the top, the kit's DRC and
LVS decks on the merged GDS, and whether the standard cells' layouts, which
reach 0.24 um past their LEF outline, stay inside the die where the core
meets its left edge.
