m01: the R28 and R30 cases on release 2.0
=========================================

Release 2.1 changes two things at the top of 2.0. The time base's sync
registers hold ext_sync inverted, so that their reset value reads as a sampled
high and a level held through a reset loads nothing (R28). The test control's
tck-side synchronizers of done and of the core reset are also cleared by
rst_n, so that BIST_STATUS drops done and its pass bits together with the
engines' fail registers (R30). Before either goes in, each fault must show as
a failing bench run on release 2.0.

The cases sit in two runs of release 2.1's copy (``make dpp16-eco-source``,
build/dpp16_eco/source). ``resets`` gains two rst_n pulses at its end.
ext_sync rises 10 cycles into the first (40 cycles long) and stays high until
560 cycles after its release. In the second (100 cycles) a pulse rises six
cycles before the release and falls ten cycles after it. ``bist`` gains four
sections, each after a clean BIST run that leaves BIST_STATUS selected. Each
asserts rst_n and takes one Capture-DR of BIST_STATUS, at the first, second,
third and fourth rising tck edge after rst_n falls, and each capture must read
0x000002. ext_sync goes high before the last of these BIST runs and stays high
through it, through the reset after it and for 500 cycles after the release.
After every release two channels cross (2 and 13, 6 and 9, 3 and 12), and
their traces and records must carry time stamps counted from the release as
"Time stamps and sample numbering" gives them. The model needed no change.

The capture offsets rest on the bench's tck phase. Every section after a BIST
poll starts 15 or 16 clk cycles after a rising tck edge, and in all four
sections rst_n falls 17 to 26 ns after a rising tck edge and 24 to 33 ns
before the next. Moving every status scan by two clk cycles either way kept
each capture on its edge, and only three cycles earlier moved one of them (the
third) to the edge before.

``make dpp16-eco-cases-on-release`` runs the copy's bench and runs on 2.0's
RTL and then holds every run to its expected result::

    signoff run signoff/moraine_dpp16_eco.toml -D rtl=_release --only design,bench -j 4 --out build/signoff/dpp16_eco_on_release

The sign-off configuration of release 2.1 was not yet in the repository, so
the same command ran on a configuration of the same form, with the design
file moraine_dpp16_eco_release.json, and its result was then checked with
eco/check_on_release.py and the target's five expected errors. The check
printed ``ECO CASES ON RELEASE PASS``. The patched RTL, release 2.0's with the
metal ECO's patches of time_base.sv and test_control.sv, passed all twelve
runs with the same bench and runs.

==============  ======  =======  ==================================================================
run             2.0     patched  first error lines on 2.0
==============  ======  =======  ==================================================================
resets          fail    pass     ``epoch 4, channel 2: unexpected trace header 0x4840000000000484,
                                 next expected 0x4840000000000486`` and ``epoch 5, channel 6:
                                 unexpected trace header 0x58400000000005d8, next expected
                                 0x58400000000005da``
bist            fail    pass     ``JTAG command 183: data 0x05fffffd, expected 0x05000002 under
                                 mask 0x0fffffff``, the same for command 190, and ``epoch 25,
                                 channel 3: unexpected trace header 0x4c4000000000050e, next
                                 expected 0x4c40000000000510``
other ten       pass    pass     workload, backpressure, reset_sweep, restart, fast, decimation,
                                 registers, counters, tail_train, time_load
==============  ======  =======  ==================================================================

On 2.0 every trace and record after the three releases with ext_sync high
carries a stamp 2 lower than expected (0x484 for 0x486 in the first), and the
records' energies differ as well, because the extra load restarts the
filters once more. ``resets`` stops at its tenth error, on channel 9's record
after the second release. The first two BIST_STATUS captures read 0xFFFFFD,
the status of the clean run before the reset, with done set and bit 1 clear.
The third and fourth read 0x000002 on both RTLs, which matches the two-edge
lag of 2.0's synchronizers. ``bist`` takes 171,626 cycles, and the twelve runs
took about 6 s of simulation together on the patched RTL.

``make dpp16-eco-cases-on-release-case`` runs the check on a made-up result in
dpp16_eco/tests/on_release_bad (``bist`` passing, ``resets`` without the error
of its second case, ``fast`` failing) and passes only when the check fails on
all three.

Two things stay unchecked. The bench cannot make an SRAM fail from the ports,
so every BIST run before an R30 capture is clean and the case shows a stale
status rather than a failing one turned into a pass. The release at the end of
a BIST run is not checked alone, because the host does not know its cycle
("Time stamps and sample numbering"), so ext_sync is held through the run and
the reset after it, and only that reset's release is checked.
