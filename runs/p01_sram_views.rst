p01 and p02: SRAM timing views at placement
===========================================

The first placement of the full partition (p01) met setup with 0.63 ns to
spare, but repair left 64 capacitance misses, every one on a read data output
of the history SRAM::

    [WARNING RSZ-9601] The capacitance limit, less the margin, is still not met
    at 64 driver(s), such as u_history.u_history_sram.u_macro/A_DOUT[32].
    u_history.u_history_sram.u_macro/A_DOUT[1]    0.00    0.01   -0.01 (VIOLATED)

The flow read the 512x64 Liberty of the kit's flow platform, which writes
``max_capacitance : "6.4e-14"`` (a string in farads) where the kit's own view
has ``0.064`` (pF). Read in pF, the platform's limit is zero, so no wire could
meet it. The sign-off command corrects that file to the kit's value before it
times, so we now read both SRAM views from the kit, in synthesis and in every
layout stage, and keep the platform only for the cell views and LEFs.

======================  ==========  ==========
Figure                  p01         p02
======================  ==========  ==========
Setup WNS (slow)        +0.63 ns    +0.61 ns
Setup TNS               0           0
Hold WNS (ideal clock)  -0.33 ns    -0.34 ns
Capacitance misses      64          0
Global route overflow   0           0
Cell area               535,163 um² 529,418 um²
Utilization             63.7%       63.6%
======================  ==========  ==========

The RTL moved between the two runs (a few flops fewer), so the area change is
not from the views. The hold figure is the SRAM input hold (about 0.96 ns at
the slow corner) before the clock tree, and hold is not repaired at this
stage. p01 ran on RTL that was partly not yet committed.
