p03: SRAM read registers at the macro pins
==========================================

In p02 the worst path of the clk group was a trace SRAM read, even with the
SRAM clock 0.4 ns early::

    g_channel[3].u_trace_sram.u_macro/B_DOUT[6]  6.708  6.308
    rebuffer242/X (sg13g2_buf_8)                 0.155  6.462
    g_channel[3].u_trace_sram.read_data[6]/D              6.500
    slack (MET)                                           0.610

The wrapper registers the macro output straight away, but timing-driven
global placement pulled those registers towards their readers (the event
builder), about 340 um from the pins, and then buffered the long wire. After
global placement the place stage now moves every register that takes an SRAM
output, and any buffer in front of it, to the first row outside the keep-out
in front of its pin; detailed placement legalises them there.

=============================  ========  ========
Figure                         p02       p03
=============================  ========  ========
Worst SRAM read slack          +0.61 ns  +0.77 ns
Setup WNS, all paths           +0.61 ns  +0.73 ns
Setup TNS                      0         0
Hold WNS (ideal clock)         -0.34 ns  -0.32 ns
Registers and buffers moved    0         161
Largest legalisation move      20.6 um   20.6 um
Global route overflow          0         0
=============================  ========  ========

The worst setup path is now logic, not an SRAM read: the baseline accumulator
of a channel from the tap depth register (about 40 cells, almost no wire) and
the pole-zero product of the energy filter (33 cells). Both meet at placement
with ideal clocks. Without the planned early SRAM clock the read path would
have 0.37 ns, so the clock tree must deliver the 0.3 to 0.5 ns advance.
