t02: wider TopMetal2 straps
===========================

The top's share of the IR-drop limit is 1.0% of the supply, and all of the
partitions' current reaches them through the top's TopMetal2 straps from
five taps a rail on the top and left edges. After t01 we estimated the static
drop of VDD on the grid of that run. No workload power exists yet, so every
partition was given 100 mW as a scale (the drop grows in proportion), the
top's own cells took their default activity (12 mW), and the sources were the
ten tap pins at 1.08 V. The worst point is P0, the partition farthest from
every tap::

    Net              : VDD
    Total power      : 4.12e-01 W
    Worstcase IR drop: 4.15e-02 V
    Percentage drop  : 3.84 %

The straps were 10 um wide at a 40 um pitch, which covers half of TopMetal2.
We widened them to 20 um at a 64 um pitch (62.5% of the layer, under its 70%
density limit). VDD and VSS now alternate at 32 um and leave 12 um between
them, which keeps the kit's TM2.bR (5 um beside a line wider than 5 um over
more than 50 um). The straps sit on the layer's 4 um tracks, which the grid
needs once they are this wide, so the floorplan now makes TopMetal2 tracks.

==================================================  ==========  ===========
Case (100 mW a partition)                           t01 grid    t02 grid
==================================================  ==========  ===========
TopMetal2 straps                                    10 / 40 um  20 / 64 um
Worst VDD drop                                      3.84%       2.85%
Same, with every tap widened to a 100 um source     not run     2.55%
Same, top taps moved towards the spine              not run     2.82%
==================================================  ==========  ===========

Moving the taps along the top edge changes little, and even wide taps leave
2.5%: the drop comes from the 2.5 mm of TopMetal2 between the taps and P0.
With this grid the top's 1.0% holds only while each partition draws less than
about 35 mW. That figure and the drop itself stay open until the workload's
power is known. Placement did not change (setup +0.90 ns, hold -0.26 ns,
overflow 2,355).

Not checked: the drop on VSS (the grid is symmetrical), the drop inside the
partitions, and any current limit of the straps or vias.
