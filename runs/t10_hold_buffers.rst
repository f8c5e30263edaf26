t10: hold buffers of the top after 8df41cc
==========================================

The first top built on the netlist of 8df41cc put 3,661 um2 of hold buffers in,
2.44% of the cell area against the 2% budget. Of its 404 hold cells, 204 came
with the tree, nearly all on the FIFO SRAMs' data inputs, whose hold time is
about 0.4 ns at the fast corner against a clock lead of 0.19 ns there. The global
route's repair added 128 on the inputs of the ADC capture registers and 73 as
padding on ends that already met the 0.05 ns margin.

Leaving the padding out brought the area to 1.12%, but sign-off then found nine
ends of the axil_clk to clk crossing short of hold at the fast corner
(-0.025 ns, u_axil_slave.bridge_write_data[31] to
u_register_file.time_preset[31]), so the padding stays.

The ADC capture registers are meant to be clocked ahead of the mean, so that the
ADC inputs, which change at the mean arrival, meet hold without delay cells.
The flow asks the tree builder for 0.2 ns through a negative latency on their
clock pins, and it delivered 0.13 to 0.17 ns at the slow corner and 0.03 to
0.05 ns at the fast one. Asking 0.3 ns gives 0.24 to 0.27 ns and 0.09 to
0.11 ns, inside the 0.3 ns band that sign-off allows registers on port paths.

====================================  ==========  ==============  ==========
Figure                                first       no padding      0.3 ns ADC
====================================  ==========  ==============  ==========
Hold cells after the tree             204         119             117
Hold cells on global route wires      127 + 73    1               5 + 38
Hold buffer area                      2.44%       1.12%           1.34%
Flow hold WNS                         +0.012 ns   +0.045 ns       +0.028 ns
Sign-off hold (slack check)           n/a         -0.025 ns       +0.024 ns
Sign-off setup                        n/a         +0.669 ns       +0.700 ns
====================================  ==========  ==============  ==========

The second column's tree also differs from the first, because its partition
views changed with the partition's own padding, so its 119 cells are not a
like-for-like figure. Not checked here: the SRAM data-input hold, which the
tree's lead sets and which takes about 90 of the hold cells in every run.
