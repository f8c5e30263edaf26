n07: the bridge launch at axil_rst_n, and new tops for releases 1.2 and 2.2
===========================================================================

A timing simulation of release 2.2's AXI4-Lite slave, synthesized on its
own to the kit's cells, showed a fault that RTL simulation cannot show
(doc/design_review.rst, R33). When axil_rst_n falls and the host's master,
reset by the same pin, drops its VALIDs at once, the handshake edge could
load bridge_request and the bridge registers with different values of the
handshake, because each reached its register over its own gates. The
request then went out with a read's address and the previous write's data
and bridge_write = 1, or with address 0x000, and the register file performed
a write that the host never made. Release 1.2's and 2.2's fix of R32 had put
the slave's own registers on the synchronous reset, but the host's inputs
still change at the pin's fall, at no fixed time against axil_clk.

The fix
-------

The handshake edge h now loads staging registers only. At h + 1 a launch
register samples outputs_on, which the pin's copy clears at once, so a
transfer taken after the pin fell finds it low and goes no further. At h + 2
the bridge registers copy the staging registers and the request rises, from
registers alone. A core-side request now reaches the core two axil_clk edges
after the handshake instead of at once. The change is one patch a release
(release12/rtl/axil_slave.patch, release22's), 50 more registers a top.

Checks
------

Three checks were written for the rule, each from the specification and
each seen to fail on the slaves as signed off at ec7f224 (kept as
release12/tests/axil_slave_signed_off.patch and release22's):

========================================  ==================  ==================  ==========
check                                     1.2 signed off      2.2 signed off      fixed
========================================  ==================  ==================  ==========
``make bridge-race``, 21,462 trials:      296 mixed           399 mixed           0 mixed
whole / not launched / mixed              (19,048 / 2,118)    (19,068 / 1,995)    (9,828 /
                                                                                  11,634)
``make reset-crossings``, registers that  49 registers,       49 registers,       none
feed clk and read an AXI4-Lite input      1,129 reads         1,129 reads
``+test=reset_sweep``, writes cut by      62 performed that   62                  none
axil_rst_n (344 in 0.5 ns steps)          must be dropped
========================================  ==================  ==================  ==========

The bridge race sweeps the pin and the VALIDs from 4 ns before the
handshake edge to past the second edge after it, in 10 ps steps, for reads
and writes, with the host's address, data and strobe held, changed or set to
zero at the fall. On the signed-off slaves the mixed launches lie between
0.70 ns before and 0.18 ns after the handshake edge. On the fixed ones every
transfer cut before h + 1 is dropped and every later one is launched whole.
The reset_sweep trials fail the signed-off RTL with, for example::

    write 0x1884 (command 2237), axil_rst_n fell 0.134 ns after its handshake
    (15.250 ns before the next axil_clk edge): read 0x1884 gives OKAY with data
    0x0000302e, expected OKAY with 0x0000102e

and 1.1's and 2.1's RTL the same way, which the cases on release now list.

Layouts
-------

Both tops were laid out again from the fixed RTL with the flow, floorplan,
pins and grid of n02. Release 1.2's first run passed every flow gate.
Release 2.2's failed the gate on its FIFO SRAMs' clock lead, 0.504 ns
against the 0.5 allowed: the clock stage had moved the SRAMs' clock pins one
level up the tree to a lead of 0.494 ns, and the repair after the tree added
0.021 ns. A move must now leave 0.03 ns below the largest lead, so 2.2 kept
0.370 ns after the tree (0.350 ns at final), with hold cells at 1.45% of the
logic. Release 1.2's move was refused by the old rule as well, and its
final DEF, netlist and SPEF from the changed stage are byte for byte those
of its first run.

The first sign-off runs of each top failed LVS, since they read a filled GDS
from the earlier layout: ``make release12-top-views`` does not write it, and
``make release12-top-fill`` does. Both were run again after the fill.

==============================  =================  =================  =================  =================
figure                          1.2, n02           1.2, n07           2.2, n02           2.2, n07
==============================  =================  =================  =================  =================
synthesized cells (sign-off)    5,359              5,546              5,458              5,587
sign-off setup / hold           +0.779 / +0.040    +0.689 / +0.050    +0.815 / +0.049    +0.719 / +0.063
flat timing with fill           +0.119 / +0.030    +0.119 / +0.041    +0.195 / +0.052    +0.195 / +0.058
cell area                       149,583 um2        153,848 um2        160,476 um2        165,315 um2
hold cells, top                 1.63%              1.68%              1.21%              1.44%
power at the workload           185.39 mW          185.48 mW          217.82 mW          217.84 mW
IR sum                          0.826%             0.825%             0.893%             0.893%
scan chains, flops              993 to 1,014       997 to 1,017       1,237 to 1,238     1,240 to 1,241
==============================  =================  =================  =================  =================

Sign-off with ``--record`` gave SIGNOFF PASS for moraine_dpp_release12 and
moraine_dpp16_release22, with the same four surviving mutants as before. The
own checks of both releases passed and their bad cases failed as they
should: scan report, test sequences, scan shift, four-state, BIST through
the TAP, hold cells, spare lists (2.2), feed points, flat and partition
timing, the models against flat timing (within 4.3 and 4.4 ps), density with
the notch's windows excepted, TopMetal2, the IR sum, the strict antenna check
(0 items, in 1,107 s and 1,634 s), the chip side (393 and 449 pins), the
reset crossings and the bridge race. Release 2.2's IR sum stopped once
because its sign-off report was being written again at the time, and passed
when run after the sign-off.

The ``fill_parasitics`` row was tried again on these sign-off runs (1.6d):
the typical SPEF's net capacitance is a median 0.948 (1.2) and 0.956 (2.2)
times the flow's extraction without fill and 0.890 and 0.894 times that with
fill, as before, so the row stays.

Not checked: the bridge race simulates the slave synthesized alone, with no
wires, clock tree or hold cells, the slow corner's maximum delays only, and
no metastability, since the simulator ignores timing checks. The launch
register samples outputs_on as the pin clears it, so it can go metastable
when the pin falls at the edge after a handshake; it has a whole axil_clk
cycle to settle before the bridge registers and the request read it, which
no simulation here shows.
