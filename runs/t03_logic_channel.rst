t03: the logic channel between the FIFO SRAMs
=============================================

In t01 and t02 the global route after placement overflowed at the end of the
channel between the two FIFO SRAMs, where every net of the SRAM wrappers
turns towards the FIFO and stream logic beside the spine::

    violation type: Horizontal congestion
        srcs: ... g_fifo[0].u_event_fifo.u_sram.address_q[1] ...
        comment: capacity:22 usage:34 congestion:12
        bbox = (806.4000, 2844.0000) - (813.6000, 2851.2000)
    Tightest area (806.4, 2851.2) (835.2, 2880.0) um: 135% of what detailed
    routing can fill; 0.2% of the die is above 100%.

The channel had been sized for the wrapper registers alone (40 um of rows at
62%, 62 um with the two keep-outs). Each SRAM has 140 functional pins (data
in and out, address, enables), and each of their nets leaves the channel at
its end on Metal3 or Metal5. We tried four channel heights on the same
netlist and views:

=========================  =========  =========  =========  =========
Logic channel              62 um      85 um      96 um      119 um
=========================  =========  =========  =========  =========
Global route overflow      2,355      270        16         3
Tightest area              135%       99%        96%        89%
Outline                    9.06 mm2   9.18 mm2   9.23 mm2   9.35 mm2
Setup WNS                  +0.90 ns   +0.90 ns   +0.90 ns   +0.90 ns
=========================  =========  =========  =========  =========

The floorplan now sizes the channel for those wires as well: 280 nets at
the 0.42 um pitch of Metal3 and Metal5, taking 80% of both layers' tracks
(the registers wire on Metal1 and Metal2), which needs 73.5 um of rows and
gives the 96 um channel. The 119 um channel follows from the 60% share that
the spine uses and costs another 0.11 mm2 for little gain.

The wider top region lengthens the left column, and so the side of the
square. With the present top netlist the outline stays within 7 mm2 up to a
partition height of about 1,113 um (before: 1,128 um). The partition is still
1,304 um tall, so the outline is 9.23 mm2.

==========================  ===========  ===========
Figure                      t02          t03
==========================  ===========  ===========
Die                         3092 x 3096  3126 x 3130
Outline                     9.06 mm2     9.23 mm2
Setup WNS                   +0.90 ns     +0.90 ns
Hold WNS (ideal clock)      -0.26 ns     -0.37 ns
Global route overflow       2,355        16
Top region utilization      70.4%        65.1%
==========================  ===========  ===========

Hold at placement is not repaired (ideal clocks) and moved with the new
placement. Not checked: detailed routing of the channel.
