d02: floorplan and first full pass of the 16-channel derivative
===============================================================

The derivative ran through the same flow as the 12-channel block, with
``make dpp16-...`` (the rules of the Makefile under ``VARIANT=dpp16``) on the
netlists of run d01. This record covers the floorplan, the first pass through
fill at both levels, and the three closure steps that followed it. The RTL did
not change, and it was frozen after this run.

Floorplan
---------

The partition floorplan sizes the core from the netlist at 62% and takes its
width from the top's square. With the spine at 387 wires (doc/plan.rst,
"Derivative: 16 channels") and the 17-row strip, the square is 2,945.28 um
wide::

    partition     1369.44 x 1213.38 um, 319 rows, width set by the top's square
    core          1.6444 mm2, logic 513455 um2 with scan flops, SRAMs 504029 um2, utilization 61.9%
    SRAM rows     north 2, south 3, 1231.83 um of the 1363.68 um core
    die           2945.28 x 2948.40 um, 8.6839 mm2
    outline       8.1145 mm2 (limit 7.0)
    spine         206.40 um wide, set by routing (routing alone needs 206.4)
    strip         1369.44 x 65.60 um

The top's first placement stopped in detailed placement (DPL-0036) on three
ADC port registers of the notch's left edge. The ADC column was 30.24 um
wide and 109 rows high, and a register with its port buffer is about 20 um
wide, so each row took one and three of the 112 had no place. The column now
widens to take two registers a row where its rows are fewer than its
registers (40.32 um). The 12-channel plan is unchanged by that rule.

First pass
----------

Both levels routed with no router violation at the first attempt. Sign-off's
layout and timing groups passed on the partition (``--only`` with every group
but the bench, power, IR and decks, run d16p_layout): setup +0.064 ns, hold
+0.075 ns. Our own timing of the filled partition then failed::

    dpp16_partition timing: func     slow  setup  -0.088 ns (TNS -0.246)  hold   0.208 ns (TNS 0.000)  VIOLATED

The path runs from a delay-line register of the front end into a difference
register, and its first net carries 0.184 pF from a size-1 flop (slew
1.47 ns at the slow corner). The flow times at nominal capacitance, while
sign-off takes the extraction 1.12 times at the slow corner and the fill adds
about 6% on such a net. The flow read +0.35 ns on the same path.

Closure steps
-------------

1. Setup margin. The partition repairs setup on the global routes to 0.3 ns
   (``route_setup_margin`` in the derivative's settings). The filled
   partition then timed at +0.173 ns, for 5,200 um² more cell area.
2. SRAM clock lead at the top. With the new partition the top's hold cells
   rose to 2.04% of its cell area, over the 2% limit. Most of them sit before
   the FIFO SRAMs' data and BIST inputs, whose hold need falls as the SRAMs'
   clock lead grows, and the tree had given 0.319 ns of lead against 0.405 ns
   in the first pass. The derivative asks for 0.45 ns, and the clock stage no
   longer keeps a move of the SRAM clock pins that takes their lead past
   0.5 ns.
3. Metal2 at the partition. Two checks pointed at Metal2. The kit's density
   deck found an 800 um window inside a partition at 24.60% Metal2 against
   25%, since the taller partition leaves windows over its logic band alone,
   where routing takes the room that fill needs. And the global route left 81
   tracks over the plan on 80 gcell edges around the wide selects of the
   register reads and the event builder, while the detailed route used only
   21 to 24% of the Metal2 tracks there. The partition's global route now
   keeps 60% of Metal2 instead of half, and its fill adds narrower shapes
   (4 um² and more, down to 1.2 um wide) between the wires.

Three attempts at the overflow came before step 3 and were not kept: a lower
placement density (51 tracks at 0.55, 38 at 0.50), a longer router search
(81, the router stopped after six rounds as before) and padding on the select
cells (22). With step 3, 5 tracks on 5 edges remain (signoff/pending,
dpp16_partition_overflow).

Results
-------

====================================  ==============  ==============  ==============
Figure                                first pass      steps 1 and 2   step 3
====================================  ==============  ==============  ==============
partition setup / hold, flow (ns)     +0.316 / 0.056  +0.340 / 0.062  +0.469 / 0.053
partition setup with fill, slow (ns)  -0.088          +0.173          +0.145
partition global-route overflow       81 tracks       86 tracks       5 tracks
worst Metal2 window in the partition  23.8%           23.8%           26.7%
top setup / hold, flow (ns)           -0.000 / 0.039  +0.701 / 0.027  +0.833 / 0.054
top SRAM clock lead (ns)              0.405           0.378           0.489
top hold cells, share of cell area    1.12%           1.41%           1.04%
top global-route overflow             0               0               0
router violations, both levels        0               0               0
====================================  ==============  ==============  ==============

The top's -0.000 ns in the first pass is time borrowed through the lockup
latches between the partitions' chains and the top's, and it went with the
partition's new outputs. Our own checks on the layouts of step 3: flat
timing +0.145 / +0.063 ns (slow setup, fast hold), the filled partition
+0.145 / +0.089 ns, the timing models within 6.1 ps of flat timing, the
chip-side check 449 of 449 pins with every port budget met, 16 chains of
1,236 to 1,238 flops with 17 lockup latches, scan shift, four-state and BIST
through the TAP (0xFFFFFD) passing, hold cells 0.45% and 1.04%, the feed
points on the ten tap pins, TopMetal2 spacing and the strict antenna deck
with no item.
