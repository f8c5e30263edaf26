t07 to t09: routing channels in the spine and the strip
=======================================================

The top's own regions started at 38.4% utilization (t05) against the 62%
that the floorplan should start at. The outline cannot shrink to suit the
top's cells, since the partitions and the FIFO stack set it, but most of the
spine and the strip only carry wires. These runs close those parts to
placement, keep rows where the top's cells belong, and size what is left so
that the own regions start at 62%. All three start from the netlist of
commit 95012e0 with the partition views built from it, and run the top from
its floorplan to GDS.

t07 put hard blockages over the spine between two columns of rows 11.04 um
wide, one along each partition edge, and over all but three rows of the
strip. The global route overflowed 1,141 gcell edges, and the clock tree
came out wrong. The tree builder wanted its buffers in the middle of the
spine, and legalization moved them far away. The leaf buffer of partition 1's
clock pin stood at (1219.2, 2207.5), in the top region, 1.7 mm from the pin::

    u_partition1 clk net clknet_leaf_0_clk
      0: clkbuf_leaf_0_clk sg13g2_buf_16 fanout 1 at 1219.2 2207.52
      1: clkbuf_2_1__f_clk sg13g2_buf_8 fanout 2 at 1410.72 487.62

    slow    1187 registers  mean 1.989 ns  earliest 1.814  latest 2.264  spread 0.450
    slow   u_partition1/clk   pin 1.096  view 1.196  registers 2.292  top mean 1.989  offset +0.303

Partition 1 was clocked 0.30 ns after the top's registers, and hold repair
put 408 buffers on the ADC transport into it and on the FIFO SRAMs' data
inputs, 5.6% of the cell area against the 2% budget.

t08 made the same blockages soft, so that the tree and repair can still put
buffers in the channels while the placer keeps the netlist's cells out. The
tree was again balanced (spread 0.24 ns) and the hold buffers fell to
1.15%. The logic that had spread into the spine was now packed beside the
FIFO SRAMs, though, and the floorplan check read 68.2% in the top region,
over its 68% limit.

t09 keeps the columns at 4.8 um and opens the upper end of the spine beside
the top region instead, a row at a time, until the own regions hold the
cells and the SRAMs at 62%. The opening is 196.56 um tall.

==============================  ===========  ===========  ===========  ===========
Figure                          no channels  t07 hard     t08 soft     t09
==============================  ===========  ===========  ===========  ===========
Own regions                     1.0998 mm2   0.6824 mm2   0.6824 mm2   0.6821 mm2
Starting utilization            38.4%        62.0%        62.0%        62.0%
Top region when placed          66%          n/a          68.2%        65.1%
Global route overflow (edges)   273          1,141        n/a          50
Tightest global route area      98%          90%          n/a          84%
Register arrival spread (slow)  0.224 ns     0.450 ns     0.243 ns     0.229 ns
Setup WNS, routed               +0.711 ns    +0.542 ns    +0.740 ns    +0.643 ns
Hold WNS, routed                +0.041 ns    +0.046 ns    +0.050 ns    +0.048 ns
Hold buffers                    0.98%        5.64%        1.15%        1.48%
Router DRC                      0            0            0            0
==============================  ===========  ===========  ===========  ===========

The first column is commit b071e82 without channels. The figures are the
flow's own (flow gate and floorplan check), not sign-off's. After placement
in t09, 29 cells of the netlist (767 um2) stood in the channels, mostly the
TAP's data register beside the partitions' BIST status pins, and 37 (849
um2) once routed. Not recorded: t08's global route overflow. The die is the
same in all four, 2,674.08 x 2,676.24 um.
