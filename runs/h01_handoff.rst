h01: the top's hand-off views and the hand-off folder
=====================================================

This run builds the views that the chip integrator reads for ``moraine_dpp``
(abstract LEF and a timing model for the slow, typ and fast corners) and
collects the hand-off. ``make all handoff top-views-case`` ran from an empty
build folder on the commit that added flow/top/9_views.tcl (947d26a, whose
RTL and layout scripts are those of 4b31e8e) and finished in 99 s. The
layout came out as in t09, with the same die (2,674.08 × 2,676.24 um) and the
same final timing::

    final: slow setup 0.643 hold 0.109
    final: fast setup 2.529 hold 0.048

The first abstract blocked every layer over the die's bounding box, the ADC
notch included. The notch pins sit 0.42 um inside the notch edges, so a chip
router coming from the notch would have found them walled in. We cut each
blockage back to the two rectangles of the notched die and put the same
rectangles on the ``OVERLAP`` layer as the outline. The check now fails a LEF
with any blockage in the notch, and on the tool's own abstract it gives::

    ERROR obstructions reach into the notch on LOCKED, LOCKED1, LOCKED2, GatPoly, Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
    ERROR no OVERLAP outline

==============================  ======================  ======================
Abstract                        tool's own              as handed off
==============================  ======================  ======================
Blockage on each layer          2,674.08 × 2,676.24     two rectangles of the
                                bounding box            notched die
Blockage area in the notch      0.546 mm² a layer       none
Outline                         none                    ``OVERLAP``, same
                                                        rectangles
==============================  ======================  ======================

The check (scripts/check_views.py, reports/views.rpt of the hand-off) found
all 393 signal pins on the layer and at the place of the final DEF, five taps
a rail, and blockages on Metal1 to TopMetal2. Each model names all 393 ports,
and every clocked port has its setup and hold checks or its clock-to-output
against clk, axil_clk or tck. The counts below are timing groups, in which
early and late tables of an output stand apart.

==========  =====  =====  =====  ========  ========  ========  =====  =====  =====
Corner      clk    clk    clk    axil_clk  axil_clk  axil_clk  tck    tck    tck
            setup  hold   delay  setup     hold      delay     setup  hold   delay
==========  =====  =====  =====  ========  ========  ========  =====  =====  =====
slow        188    187    160    74        73        86        3      2      2
typ         188    187    160    74        73        86        3      2      2
fast        188    187    160    74        73        86        3      2      2
==========  =====  =====  =====  ========  ========  ========  =====  =====  =====

The setup checks without a hold check are the three reset pins. The fast
model has fast numbers, because each corner was written in a session of its
own. Late clock-to-output at 20 fF and the first slew index, in ns:

=================  ========  =====  =====  =====
Port               Clock     slow   typ    fast
=================  ========  =====  =====  =====
m_axis_tdata[0]    clk       2.372  1.538  1.057
m_axis_tvalid      clk       2.568  1.660  1.134
s_axil_rdata[0]    axil_clk  2.389  1.489  1.005
tdo                tck       1.265  0.835  0.587
=================  ========  =====  =====  =====

The bad case feeds the slow model in as the fast one, as a session with both
corners loaded would have written it, and the check fails on it::

    ERROR m_axis_tdata[0]: fast clock to output 2.372 ns is not below slow's 2.372 ns

The scan report of the final netlists passed (16 chains, 987 to 989 flops,
17 lockup latches), and the hand-off script found four partitions and two
FIFO SRAMs in the merged GDS with their layout, then wrote 19 files and the
manifest.

Not checked here: sign-off of this layout (the last one, o07, ran on
a8607f7), the models against flat timing, and models of the test modes. The
router counted no DRC violation, but left 31 markers among cells, supplies and
fill uncounted, the first a TopMetal1 spacing, which only the kit's deck can
judge.
