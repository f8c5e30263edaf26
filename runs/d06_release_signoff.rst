d06: make signoff of release 2.0 from a clean checkout
======================================================

Run d06 is one ``make signoff`` from a clean checkout of commit 0481537,
release 2.0, with an empty build folder, followed by ``make handoff-1.0
handoff dpp16-handoff``. It rebuilt release 1.0's layouts of both levels
from the RTL, applied release 1.1's ECO to them, built the derivative with
its spare cells from its patched sources, signed off all six configurations
under the release bars (``signoff run --release``: every check run, nothing
open, the figures compared with runs/signoff.csv), and ran our own checks on
1.0's, 1.1's and 2.0's layouts, each with its bad cases. A clean-clone CI run
(``bash .ci/run``, empty HOME) ran beside it on 54b333f and passed in 2,022 s.

Sign-off::

    SIGNOFF PASS dpp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS moraine_dpp: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS dpp_partition_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS moraine_dpp_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS dpp16_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS moraine_dpp16: 31 passed; not applicable: frozen, rebuilt, faults

The filled DEF, netlists, SPEF and GDS of both 1.0 levels and both ECO
levels are byte for byte those of run d04's build (compared with cmp after
the run), so releases 1.0 and 1.1 still come out of the shared rules as they
were released. The derivative's filled DEF, netlists, SPEF and GDS of both
levels are byte for byte those of run d05, whose sign-off wrote the record
that this run met.

Our own checks on the derivative's layouts (``make dpp16-signoff``)::

    flat timing: func     slow  setup   0.195 ns (TNS 0.000)  hold   0.167 ns (TNS 0.000)  MET, 2827 unloaded drivers unannotated
    flat timing: func     fast  setup   2.521 ns (TNS 0.000)  hold   0.053 ns (TNS 0.000)  MET, 2827 unloaded drivers unannotated
    dpp16_partition timing: func     slow  setup   0.195 ns (TNS 0.000)  hold   0.202 ns (TNS 0.000)  MET, 619 unloaded drivers unannotated
    dpp16_partition timing: func     fast  setup   1.925 ns (TNS 0.000)  hold   0.099 ns (TNS 0.000)  MET, 619 unloaded drivers unannotated
    density: PASS, 0 markers outside the exception, 19 windows over the notch excepted
    ir total: sum 0.8938 % at the workload's power (limit 1.6 %)
    ir total: sum 1.1172 % at 1.25 times that power (limit 2 %)
    antenna: moraine_dpp16, 31 of 31 categories reported, 0 items, 4 threads, 676 s
    chip check: pins reached 449 of 449

The other modes of flat and partition timing met as well. The scan report
(16 chains of 1,236 to 1,238 flops, 17 lockup latches), scan shift,
four-state and BIST benches, the hold-cell shares (0.41% and 1.17% of the
logic), both spare lists, the feed points, the models against flat timing,
TopMetal2 spacing and the chip-side port budgets passed, and the bad cases of
the test sequences, scan shift, four-state and BIST benches failed on their
bad inputs. Make exited 0.

Hand-offs::

    handoff: release 1.0, 31 files in build/handoff, manifest manifest.tsv
    handoff: release 1.1, 38 files in build/eco/handoff, manifest manifest.tsv
    handoff: release 2.0, 33 files in build/dpp16/handoff, manifest manifest.tsv

The 2.0 hand-off's files have the same SHA-256 sums as the hand-off of the
d05 working build, except runs/runs.csv and runs/signoff.csv, which the
release commit carries newer.

``make signoff`` took 8,759 s (2 hours 26 minutes) and the hand-offs another
64 s.

The commits after 0481537 change documents and run records, and one check
script: 54b333f lets the floorplan check count spare registers apart from
the plain flops. The derivative's floorplan check, which CI runs and
``make signoff`` does not, had failed on 0481537 (4,611 scan flops, 75 plain,
at most 8, counting the partition's 74 spare registers) and passes since. No
layout, netlist or sign-off input changed.
