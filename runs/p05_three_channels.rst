p05 and t04: three-channel partitions in the square
====================================================

At four channels the partition's core was 1.626 mm2 and no square of the
planned shape met 7 mm2 (t01, t03). The RTL now builds three channels a
partition, with one history SRAM and three trace SRAMs, and the top has
twelve ADC ports. Synthesis of that RTL (s02) gives:

=====================================  =============  ============
Figure                                 dpp_partition  moraine_dpp
=====================================  =============  ============
Cells                                  22,741         5,372
Flops                                  3,590          1,369
Cell area                              357,415 um2    103,039 um2
Cell area with scan flops              409,881 um2    122,911 um2
SRAMs                                  415,547 um2    300,205 um2
=====================================  =============  ============

The partition's outline is no longer a setting. Its core holds cells and
SRAMs at 62%, 1.332 mm2, and its width comes from the top's square: the side
2W + spine must equal the left column, which stacks P1, a channel, P2 and the
top region. The floorplan script searches the width on the site grid from
the narrowest core that holds the SRAM rows (history and one trace SRAM in
the north row, two trace SRAMs in the south row, 1,199 um) and stops at the
first width whose top region holds the FIFO SRAM stack::

    partition     1260.00 x 1069.74 um, 281 rows, width set by the top's square
    core          1.3322 mm2, logic 409880 um2 with scan flops, SRAMs 415547 um2, utilization 62.0%
    SRAM rows     north 2, south 2, 1199.09 um of the 1254.24 um core
    top square    2657.76 x 2661.12 um with a 137.76 um spine, top region 491.40 um (the FIFO SRAMs need 488.28)
    outline       6.5201 mm2 (limit 7.0)

The top's own floorplan, run on the placed partition's abstract, lands on the
same square with the spine at its routing width, so the derivation closes.
The same script on the four-channel netlist gives 1378.56 x 1194.48 um and
7.86 mm2.

Both levels now swap their flops for scan flops and stitch the chains after
global placement: four chains of 897 to 898 flops in the partition, sixteen
of 81 to 82 at the top, with 17 lockup latches (one where each top chain
leaves its partition, one where a segment passes from clk to axil_clk).
The top keeps 66 flops plain (the TAP and its tck synchronizers, the reset
synchronizers and the BIST request synchronizer) and the partition one (the
BIST hold register).

==========================  ================  ================
Figure                      p05 partition     t04 top
==========================  ================  ================
Die                         1260.00 x 1069.74 2657.76 x 2661.12
Outline                                       6.52 mm2
Setup WNS (slow)            +0.665 ns         +0.681 ns
Setup TNS                   0                 0
Hold WNS (ideal clock)      -0.302 ns         -0.281 ns
Placed cell area            431,216 um2       136,029 um2
Utilization                 63.9%             43.1% of own regions
Global route overflow       9                 2,626
==========================  ================  ================

The top's overflow sits in the spine and is the subject of t05. Inside the
partition the global route shows one tight corner just above the south row,
between the two trace SRAMs::

    Tightest area (475.2, 244.8) (504.0, 273.6) um: 116% of what detailed
    routing can fill; 2.3% of the die is above 100%.

(figures of p06, the same netlist on the t05 floorplan). It is not resolved
here and needs a look before detailed routing. Not checked: routing, the
clock tree and hold, and the chains by simulation.
