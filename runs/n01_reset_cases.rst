n01: resets next to a bridge handshake, and R28 and R30 at 12 channels
======================================================================

A reading of the resets against the register bridge found two faults that
releases 1.0 to 2.1 share (doc/design_review.rst, R31 and R32), and R28 and
R30 were still open for the 12-channel block. Each needed a case that fails
on releases 1.1 and 2.1 before the RTL changed.

rst_n next to a core-side read (R31)
------------------------------------

The bench learnt two things for it, as patches in release12/tb and
release22/tb with the generator's matching change. A reset step can give
``delay_ps``, by which the bench moves both edges of rst_n after the clock
edge, so the reset keeps its 16 cycles. A read step can give
``across_reset``, the value before and after a reset, and the bench then
judges the read by the reset that meets it. With no fall during the read it
must end OKAY with the value before. With rst_n low at the handshake or
falling after it, SLVERR with data 0 or OKAY with the value before is right.
A read held off until after the reset must end OKAY with the reset value.

``reset_sweep`` ends with 124 such trials. Each writes 0x1030 to
TIME_PRESET_HI, reads it back and lets rst_n fall 1 ns later than in the trial
before, from about seven clk cycles before the read's handshake to nine after
it, then the same for THRESHOLD of channel 1 of partition 2. ``make
release12-cases-on-release`` and ``release22-cases-on-release`` run the new
bench on the RTL of releases 1.1 and 2.1::

    signoff run signoff/moraine_dpp_release12.toml -D rtl=_release --only design,bench -j 4 --out build/signoff/release12_on_release

Both releases fail the same eight trials, whose falls cover exactly the clk
cycle after the handshake::

    ERROR cycle 34542: read 0x001c (command 772), rst_n fell 0.156 ns after its handshake: OKAY with data 0x00000000, expected SLVERR with data 0 or OKAY with 0x00001030
    ...
    ERROR cycle 35382: read 0x001c (command 800), rst_n fell 7.156 ns after its handshake: OKAY with data 0x00000000, expected SLVERR with data 0 or OKAY with 0x00001030

On 2.1 the commands are 773 to 801. The THRESHOLD trials pass on both, since
in RTL the partition's read data and its valid bit clear together and the
answer then waits and ends SLVERR. With the fixed RTL the eight trials end
OKAY with 0x1030, which the interface specification now allows for an access
that the core completed no later than the second clk edge after the fall.

R28 and R30 at 12 channels
--------------------------

Release 2.1's cases moved to the 12-channel bench. ``resets`` first holds
ext_sync high from 100 cycles before a 40-cycle rst_n until 560 cycles after
its release, with one pulse on channel 0, then runs 2.1's two ext_sync cases.
``bist`` gains four BIST runs, each followed by rst_n and one capture of
BIST_STATUS at the first to fourth rising tck edge after the fall (23.6, 84.8,
130.6 and 176.5 ns after it, read from an instrumented copy of the bench),
each of which must read 0x00002. On release 1.1::

    epoch 4, channel 0: unexpected  trace header 0x4040000000000484, next expected 0x4040000000000486
    JTAG command 141: data 0x005ffffd, expected 0x00500002 under mask 0x00ffffff
    JTAG command 148: data 0x005ffffd, expected 0x00500002 under mask 0x00ffffff

=============  ======  ======  =======  =======
run            1.1     1.2     2.1      2.2
=============  ======  ======  =======  =======
reset_sweep    fail    pass    fail     pass
resets         fail    pass    pass     pass
bist           fail    pass    pass     pass
other nine     pass    pass    pass     pass
=============  ======  ======  =======  =======

Each check holds every run to its expected result and has a bad case that
feeds it made-up results (``release12-cases-on-release-case``). A whole run of
the twelve runs takes about 11 s of simulation. The checks key on the exact
command numbers and offsets, so a change of the sweep needs them changed too.

The race at the AXI4-Lite slave (R32) and the clear at a capture edge
---------------------------------------------------------------------

Neither shows in RTL simulation, where a clear takes effect between edges.
scripts/check_reset_crossings.py reads the gate netlists of the top and its
partition with the kit's Liberty and finds every register that feeds another
clock domain and reads, in its data cone, a net that a reset pin can change
without a clock edge and that does not clear the register as well. It holds
test_mode and scan_en at 0, traces each clock to its port, and takes the
first stages of synchronizers as receivers that may see any value. A register
on a tied clock held in its clear (a spare) is a constant. Anything it cannot
decide ends the check with status 2.

=========  =========  ==============  ==========  ===========
netlists   registers  feed a domain   violations  verdict
=========  =========  ==============  ==========  ===========
1.1        16,158     104             885         FAIL
2.1        19,914     108             889         FAIL
1.2        16,159     104             0           PASS
2.2        20,211     108             0           PASS
=========  =========  ==============  ==========  ===========

In 1.1, 787 of the violations sit in the register file (bridge_acknowledge,
bridge_read_data, core_ready, bist_done, bist_pass, stream_busy reading
time_preset, the time base, the FIFO pointers, the partitions' read data, the
BIST engines and core_hold_all, all cleared at once by rst_n) and 98 in the
AXI4-Lite slave (bridge_request, bridge_write, the address, data and strobes
reading the READY registers that axil_rst_n cleared). 2.1 has four more in the
register file for its extra partition bits. The figures for 1.1 and 2.1 come from
the synthesized top with the synthesized partition, and those for 1.2 and 2.2
from the synthesized top with the filled partition netlist of 1.1 and 2.0
(``make release12-reset-crossings``), in which the derivative's 296 spare
registers are the constants above. 1.2 has one register more than 1.1, the
AXI4-Lite output enable. The bad case (``make
reset-crossings-case``) is a hand-written netlist with one answer register
reading a register cleared at once, which must give exactly that violation,
pass once it takes the synchronous copy, and end undecided on an unknown
cell and on a clock taken from a data port.

Not judged by the check: a register that is itself cleared at once and feeds
another domain is listed, not failed (on 1.1 the BIST fail bits into the TAP,
which the crossing table treats as quasi-static); it looks one register deep;
it does not cover clears into other domains, combinational outputs, test mode
or the transparent path of latches.
