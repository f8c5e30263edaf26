f01: fill and the kit's density rules
=====================================

The kit's density deck on the unfilled top GDS failed every global minimum
but GatPoly's, and the 800 um windows of Activ and Metal1 to Metal5
(AFil.g, AFil.g2, M1.j to M5.j, M1Fil.h to M5Fil.h, TM1.c). The abstract
blocks every layer over the block, so the chip cannot fill it, and the block
must come filled.

scripts/fill.py (``make top-fill``) fills the merged GDS in tiles of 100 um
with rectangles on the fill datatype. Each layer keeps the spaces of the
kit's fill rules to its own shapes in the whole hierarchy. Metal5 takes a gap
of 2.2 um in its pattern, so that it stays well under the 60% maximum:

=========  ===========================  ===========  =============  ========
Layer      Sizes (um)                   Space (um)   To layer (um)  Shapes
=========  ===========================  ===========  =============  ========
Activ      5 x 5, 5 x 2, 2 x 5, 2 x 2   1.0          see below      3,949
Metal1     5 x 5 to 1 x 4               0.6          0.42           109,744
Metal2     5 x 5 to 1 x 4               0.6          0.42           105,720
Metal3     5 x 5 to 1 x 4               0.6          0.42           129,332
Metal4     5 x 5 to 1 x 4               0.6          0.42           100,124
Metal5     5 x 5 to 2.4 x 2.4           0.6 (2.2)    0.42           121,953
TopMetal1  10 x 10 to 5 x 5             3.0          3.0            T109,744
=========  ===========================  ===========  =============  ========

Activ keeps 0.42 um to Activ, 1.1 um to GatPoly and Cont, 1 um to NWell and
nBuLay, and 1 um to the outline of every instance. Sign-off reads a partition
as one instance, so the partitions' Activ fill (3,749 shapes
a partition) lies in the partition cell, which the script also writes alone
for the partition's sign-off. The top cell gets a prBoundary with the notched
outline, over which the deck then measures.

Two faults showed up on the way. The first run kept fill 2 um from every
Metal1 pin shape, the standard cells' too, which left no room in the rows
(Metal1 33.7%). The second ran Metal4 and Metal5 with a gap wider than the
rule's space, and growing the free area by half that gap bridged thin wires,
so fill lay over them. The script now grows the free area by half the rule's
space only, takes the wider gap in the step of the pattern, and drops any
shape that still overlaps a keep-out.

The kit's density deck on the filled GDS (build/density/filled2) gives every
global rule a pass. Only the three 800 um windows that overlap the notch
fail, because the deck counts the notch as empty area of the window:

==========  ============  =========  =====  ======================
Layer       Without fill  With fill  Rule   Windows over the notch
==========  ============  =========  =====  ======================
Activ       29.67         37.33      35     3 fail AFil.g2
GatPoly     19.18         20.73      15
Metal1      25.78         45.92      35     2 fail M1Fil.h
Metal2      17.29         36.31      35     2 fail M2Fil.h
Metal3      18.32         40.34      35     2 fail M3Fil.h
Metal4      22.36         42.06      35     2 fail M4Fil.h
Metal5      10.21         42.22      35     2 fail M5Fil.h
TopMetal1   8.20          43.71      25
TopMetal2   57.05         61.76      25
==========  ============  =========  =====  ======================

The figures without fill are over the bounding box, those with fill over the
prBoundary (6.6105 mm²). The window from (1600, 0) to (2400, 800) um, for
example, holds 127,213 um² of Activ, 20% of the window though 44% of its part
inside the outline. Those windows would need 55% coverage beside the notch.

Sign-off with the filled GDS and ``[decks] density = true``::

    dpp_partition (build/signoff/fill_partition)
    PASS  lvs          11 of 11 items passed, 389 s
    PASS  drc          3 of 3 items passed, 672 s
    moraine_dpp (build/signoff/fill_try)
    PASS  lvs          11 of 11 items passed, 524 s
    FAIL  drc          3 of 9 items passed, 1237 s
            fail rule/AFil.g2: 3 of '5.6. AFil.g2: Min. Activ coverage ratio ...
            fail rule/M1Fil.h: 2 of '5.18. M1Fil.h: Min. Metal1 and ...

The top's drc fails on nothing but those windows. Note that its deck files
hold 2,519 main-rule markers (back.lyrdb) and 3,482 area markers
(extra5.lyrdb) on drawn metal inside the partitions. Sign-off counts them to
the black box, whose metal it keeps only where top shapes, the fill among
them, lie near. The partition's own drc passed on the same GDS, and the fill
does not change a drawn shape, but we have not traced each of those markers.

The fill takes about 4 minutes on 8 processes. The kit's density deck takes
about 8 minutes on 4 threads.

Not checked: the timing with the fill's capacitance, since sign-off extracts
from the database, which holds no fill.

The sign-off configuration keeps density out, which is the sign-off command's
default for a plain block, because the notch windows cannot pass at block
level. Sign-off's drc then judges the main rules of the filled GDS, and the
density result rests on the kit's deck as run here.
