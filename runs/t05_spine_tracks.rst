t05: a wider spine for its through wires
========================================

With three-channel partitions the spine came out at its routing width,
137.8 um, for the first time. Until t03 it had been 572 to 606 um wide,
set by the left column, and its routing estimate never bound. In t04 the
placed top's global route overflowed 2,626 tracks against the adjusted
capacity, 2,411 of them on vertical edges inside the spine::

    Metal2           57193         30022           52.49%             0 /  4 / 2019
    Metal4          141737         63638           44.90%             0 /  2 / 434
    2059 gcell edges exceed the adjusted capacity by 2626 tracks; all have free tracks.

The worst horizontal cut through the spine (y = 2066 um, 18 gcells) asks for
263 tracks against 211, 25% over. The nets there are the time stamp bus,
the ADC transport, the configuration bus and their repair buffers, none of
which the estimate counts: it gives the two partitions' pins above the cut
60% of the Metal2 and Metal4 tracks and leaves the rest to the top's own
wiring.

We now let the through wires take 45% of the tracks, a little under
0.6 / 1.25, which makes the spine 183.8 um. The partition becomes squarer to keep
the square closed, and the outline grows by 0.13 mm2.

===========================  ================  ================
Figure                       t04               t05
===========================  ================  ================
Spine                        137.76 um         183.84 um
Partition                    1260.00 x 1069.74 1248.48 x 1081.08
Die                          2657.76 x 2661.12 2680.80 x 2683.80
Outline                      6.52 mm2          6.65 mm2
Global route overflow        2,626             248
Tightest area                98%               100% (logic channel)
Setup WNS                    +0.681 ns         +0.681 ns
Hold WNS (ideal clock)       -0.281 ns         -0.269 ns
Partition setup WNS          +0.665 ns         +0.645 ns
===========================  ================  ================

The remaining overflow is at the mouth of the logic channel between the
FIFO SRAMs, as in t03, with no edge above what detailed routing can fill.
Not checked: detailed routing of the spine, and whether 45% holds once the
clock tree and hold buffers are in.
