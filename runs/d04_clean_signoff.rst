d04: make signoff from a clean checkout, releases 1.0 and 1.1 and the derivative
=================================================================================

Run d04 is one ``make signoff`` from a clean checkout of commit a734f4e with
an empty build folder. That commit carries the derivative's RTL, bench,
flow settings and sign-off record. The commits after it change documents,
run records and the project's own rows of signoff/pending, and one change of
scripts/fill.py (8ba0fe1) gives its gap test a name of its own, after which
the fill files of the 12-channel and derivative partitions are byte for byte
as before. The
run rebuilt release 1.0's layouts of both levels from the RTL with the
shared rules of both builds, applied release 1.1's ECO to them, and signed
off the four 12-channel configurations under the release bars
(``signoff run --release``: every check run, nothing open, the figures
compared with runs/signoff.csv), then ran our own checks on 1.0's and 1.1's
layouts. It then built the derivative from its patched sources, signed off
``dpp16_partition`` and ``moraine_dpp16`` under the same bars, and ran our
own checks on the derivative's layouts.

Sign-off::

    SIGNOFF PASS dpp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS moraine_dpp: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS dpp_partition_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS moraine_dpp_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS dpp16_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS moraine_dpp16: 31 passed; not applicable: frozen, rebuilt, faults

The filled DEF, netlists and SPEF of both 1.0 levels and both ECO levels,
and the filled GDS of both 1.0 levels, are byte for byte those of run k04's
build (compared with cmp after the run). The record check compared each
configuration's figures with
runs/signoff.csv, so releases 1.0 and 1.1 still come out of the shared rules
as they were released, and the derivative as run d03 recorded it (partition
setup +0.216 ns and hold +0.086 ns, top +0.849 and +0.068 ns, IR 0.175% and
0.750%).

Our own checks on the derivative's layouts (``make dpp16-signoff``)::

    flat timing: func     slow  setup   0.145 ns (TNS 0.000)  hold   0.217 ns (TNS 0.000)  MET
    flat timing: func     fast  setup   2.582 ns (TNS 0.000)  hold   0.063 ns (TNS 0.000)  MET
    dpp16_partition timing: func     slow  setup   0.145 ns (TNS 0.000)  hold   0.194 ns (TNS 0.000)  MET
    density: PASS, 0 markers outside the exception, 19 windows over the notch excepted
    topmetal2: PASS, 0 pairs closer than 5 um
    ir total: sum 0.9032 % at the workload's power (limit 1.6 %)
    ir total: sum 1.1290 % at 1.25 times that power (limit 2 %)

The scan report, scan shift, four-state and BIST benches, the hold-buffer
share, the feed points and the models against flat timing passed as well,
and the bad cases of the test sequences, scan shift, four-state and BIST
benches failed on their bad inputs. The strict antenna deck found no item in its 31 categories on the derivative's top, and the chip-side check reached 449 of 449 pins and met every port budget in four modes at three corners. Make exited 0.

The run took 9,693 s (2 hours 42 minutes): the releases' part about as long as run k04, the derivative's about 70 minutes. Not run: ``make handoff`` of the derivative, which has
no hand-off yet.
