p07: the partition from placement to GDS
========================================

The partition now goes on from placement through the clock tree, repair on
the built tree, global and detailed routing, antenna repair and fill to a
final DEF, netlist, SPEF and GDS, and its abstract and timing views are
written from the routed layout, one corner a session. The final figures are
at the end.

Clock tree
----------

Leaves drive eight pins at most, the cells' fanout limit. The flow SDC's
latency of -0.4 ns on the 14 SRAM clock pins (A_CLK and A_BIST_CLK of the
history SRAM, all four of each trace SRAM) is built into the tree as an early
branch. After routing, with the extraction read back into the timer, the
slow corner gives (``reports/final_clock_arrival.rpt``)::

    slow    3649 registers  mean 1.346 ns  earliest 1.328  latest 1.363  spread 0.035
      g_channel[0].u_trace_sram.u_macro/A_CLK                      arrival 0.938  lead 0.408
      g_channel[1].u_trace_sram.u_macro/B_BIST_CLK                 arrival 0.956  lead 0.390
      u_history.u_history_sram.u_macro/A_CLK                       arrival 0.943  lead 0.403

Every SRAM clock pin leads the registers' mean by 0.390 to 0.408 ns, inside
the 0.3 to 0.5 ns asked for. All registers, the port registers among them,
lie within 35 ps of one another (24 ps at the fast corner). The stage reports carry the leads, and the
flow gate fails a stage whose pins leave the range.

A plain extraction in this tool does not reach the timer. Our first routed
reports were timed with no wires at all, read 0.25 ns of lead and hold misses
of -0.27 ns into the SRAMs, and we nearly retuned the tree to them. The
stages now write the extraction to SPEF and read it back before they report.

Hot spot above the south SRAM row
---------------------------------

The placement run showed its tightest area at (475, 259) um, 118% of what
detailed routing can fill, just above the right end of the left south trace
SRAM. The cells there are channel 0's front end, mostly the a22oi and nand4
cells of the fast line's tap multiplexers, at twice the pin density of the
block's middle. They sit in the mouth of the dead end between the two south
SRAMs, whose cells can reach the rest of the block only upwards past the
SRAMs' pin edges. The floorplan now puts a partial blockage of 25% density
over that dead end.

The global route also overflowed, far more widely, against the derated
Metal2 that it plans with. At a third of its tracks (adjustment 0.65) Metal2
ran over by one or two tracks on a thousand edges over the middle of the
block, while the routed layout used about a quarter of its tracks. Metal2
now keeps half of them. Each change alone, on the same netlist and flow
(the working build between commits b7af205 and d9af126; tracks over the
derated plan after the global route, none short of real tracks)::

    ===================  ==========================  ==========================
    Dead end             Metal2 adjustment 0.65       Metal2 adjustment 0.5
    ===================  ==========================  ==========================
    open                 1,091, most at the mouth     119, at the mouth
    blocked to 25%       1,224, spread                19, spread
    ===================  ==========================  ==========================

With both, the mouth is no longer the tightest place, and no edge is short of
tracks. Detailed routing ended without violations in all four runs.

Sign-off on the routed block
----------------------------

The first run of sign-off's slack, electrical and clocks groups on the routed
partition failed two items::

    fail port_buffers: 147 ports meet logic with no buffer or pad between: adc_data[0], ...
    fail recovery/capture/slow_1p08V_125C: -3.0052 ns (at least 0), rst_n to
         u_decimator.g_lane[1].word_lane[4]$_DFFE_PP0P_/RESET_B; 3023 of 3365 endpoints miss

In capture mode test_mode sends rst_n straight to every reset pin, past the
BIST hold register. The flow timed only the functional mode, where the reset
leaves a register, so nobody had asked the reset tree to be fast, and repair
had built it from chains of buf_1 (5.5 ns from the port). The flow SDC now
releases test_mode as it releases scan_en, and the placement buffers every
port and keeps those buffers from later repairs. The second run passed all
three groups (setup slack 0.346 ns, hold 0.054 ns, 84 of 84 slack items, 37
of 37 electrical, 20 of 20 clocks, about three minutes).

Results
-------

From a clean clone of commit 197d7a9, as CI builds it:

===============================  =================  =================
Figure                           placement          final
===============================  =================  =================
Setup WNS, slow / fast           +0.653 ns / -      +0.452 / +1.932 ns
Setup TNS                        0                  0
Hold WNS, slow / fast            -0.305 ns (ideal)  +0.163 / +0.064 ns
Global route, over derated plan  6 tracks           9 tracks, none short
Router DRC                       not routed         0
Wire length                      -                  1,975,217 um
Cell area, without fill          437,439 um2        453,012 um2
Hold-buffer area                 0                  1,642 um2 (0.36%)
SRAM clock lead, slow            0.4 ns (ideal)     0.390 to 0.408 ns
===============================  =================  =================

=====================  ========  =====================  ========
Stage                  Time      Stage                  Time
=====================  ========  =====================  ========
4_place                5.5 s     8_final                3.1 s
5_clock                4.8 s     9_views (3 corners)    4.7 s
6_global_route         4.1 s     GDS                    4.7 s
7_route                7.5 s
=====================  ========  =====================  ========

On the layout of commit 376877a, which has the same partition, sign-off's
placement, macros, grid, antenna and routing groups pass as well (routing 6 of
6, with the router's checker run afresh, 2 minutes in all). The routed
netlist proves equivalent to the RTL in 15 s. Not checked here: the kit's DRC
and LVS decks on the GDS, and IR drop.
