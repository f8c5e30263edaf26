k01: the ECO's new cases on the release RTL
============================================

Before the ECO changes any RTL, each of its findings must show as a failing
bench run on release 1.0. The new cases sit in four runs of the ECO's copy
(``make eco-source``): ``registers``, ``backpressure``, ``decimation`` and
``bist``, described in tb/README.rst under "ECO cases". We ran the ECO's bench
and runs against the 1.0 RTL at both levels with ``make eco-cases-on-release``,
which calls::

    signoff run signoff/moraine_dpp_eco.toml -D rtl=_release --only design,bench -j 4 --out build/signoff/eco_on_release
    signoff run signoff/dpp_partition_eco.toml -D rtl=_release --only design,bench -j 4 --out build/signoff/eco_on_release_partition

and then holds every run to its expected result. The target printed
``ECO CASES ON RELEASE PASS``: the four runs with new cases fail, each with the
error of its own case, and the other eight pass. Both levels gave the same lines.

==============  ======  ======================================================================
run             1.0     first error lines
==============  ======  ======================================================================
registers       fail    ``channel 0: unexpected trace header 0x40020000fffff541, next expected
                        0x40400000fffff541`` and ``channel 6: unexpected trace header
                        0x607d0000fffff573, next expected 0x60400000fffff573``
backpressure    fail    ``channel 2: unexpected trace header 0x48020000000006bf, next expected
                        0x48400000000006bf``
decimation      fail    ``channel 4: unexpected trace header 0x54400000000011c9, next expected
                        0x54400000000013c7``
bist            fail    ``JTAG command 108: BIST not done after 30000 cycles``, the same for
                        commands 113 and 118
other eight     pass    workload, resets, reset_sweep, restart, fast, counters, tail_train,
                        time_load
==============  ======  ======================================================================

In ``registers`` and ``backpressure`` a trace captured at TL = 256 went out with
the TRACE_LENGTH written while it waited: 2 sample words after the write of 8,
125 after the write of 500. The trace buffer takes the readout start from the
live TL when the readout begins, not from the TL of the decision. In
``backpressure`` only channel 2 shows it, because channel 1's readout had
already begun when the link was held off. In ``decimation`` the channel armed
with P = 0, PRETRIGGER rose to 252, and a crossing at sample 0x11c9 was
accepted with far fewer than P + 4 fresh samples, so its trace holds ring words
from before the previous readout. The trace buffer checks P only when it leaves
its fill state.

In ``bist`` the starts with their Update-DR about 50, 70 and 85 ns after
rst_n rises were dropped. No run started, and the poll gave up after 30,000
cycles with the status at 0. The test control's acknowledge is still high from
the reset when the request arrives. The starts at about 108 and 146 ns ran and
passed on 1.0, and the run ended after its nine errors.

The copy now also holds the ``restart`` and ``time_load`` cases of the
restart rule (run k02) and the model patch behind them. We ran the target
again with them in, and the result is the same: both runs pass on 1.0, as
that rule expects.

With all four RTL patches in eco/rtl (the trace buffer's held length and
fresh-sample count, and the test control's request that waits out a refusing
acknowledge), the ECO's own configurations (``--out build/signoff/eco_bench``
and ``eco_bench_partition``) pass all twelve runs at both levels, in 3.8 s of
simulation. ``bist`` then takes 93,322 cycles, with every one of the five
starts running to done.

On 1.0 the ``registers`` and ``decimation`` runs go on past their first error and
report the missing and misplaced packets that follow from it.
``backpressure`` stops at ten errors during the second wave, so on 1.0 the rest
of that wave goes unchecked. The twelve runs took 5.4 s of simulation at the
top and 4.7 s at the partition, against the sign-off limit of 40 s.

The expected results of the new cases come from the model with
``eco/model/rearm_pretrigger.patch``, which moves the re-arm when P changes.
Without it the generator refuses the ``decimation`` case, because the re-arm
would depend on latency. ``make eco-model-check`` generated every release run
again with the patched model and found all of them equal to tests/cases, and
it failed on counters, fast and resets when REARM_EARLY in the copy was moved
by one sample.
``make eco-cases-on-release-case`` ran the check on a made-up result (``bist``
passing, ``fast`` failing, ``registers`` without channel 6's error), and it
failed on all three.
