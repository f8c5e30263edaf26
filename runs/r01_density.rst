r01: the kit's density rules on the unfilled layout
==================================================

The sign-off command leaves density out for a plain block, so we ran the kit's
density deck alone (run_drc.py --density_only, 2 threads) on the merged GDS of
both levels, the partition as built at commit 9035af5 and the top at c6f187e.
Both fail, since neither level has fill.

==========  ===============  ===============  =============
Layer       partition        top (merged)     kit's bounds
==========  ===============  ===============  =============
Activ       33.13%           29.67%           35 to 55%
GatPoly     19.93%           19.18%           at least 15%
Metal1      29.75%           25.78%           35 to 60%
Metal2      19.62%           17.29%           35 to 60%
Metal3      21.09%           18.32%           35 to 60%
Metal4      25.11%           22.36%           35 to 60%
Metal5      10.06%           10.21%           35 to 60%
TopMetal1   5.87%            8.20%            25 to 70%
TopMetal2   0.00%            57.05%           25 to 70%
==========  ===============  ===============  =============

The top's failing rules are M1.j to M5.j, TM1.c, AFil.g, AFil.g2 and M1Fil.h to
M5Fil.h. The partition run took 209 s. The block's abstract blocks every layer,
so the chip cannot fill over it, and the block has to come filled.
