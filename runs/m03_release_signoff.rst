m03: make signoff of release 2.1 from a clean checkout
======================================================

Run m03 is one ``make signoff`` from a clean checkout of commit 6772b04,
release 2.1, with an empty build folder, followed by ``make handoff-1.0
handoff dpp16-handoff dpp16-metal-eco-handoff``. It rebuilt release 1.0's
layouts from the RTL, applied release 1.1's ECO to them, built the
derivative with its spare cells, applied release 2.1's metal-only stage to
2.0's filled top, signed off all seven configurations under the release bars
(``signoff run --release``: every check run, nothing open, the figures
compared with runs/signoff.csv), and ran our own checks on each release's
layouts with their bad cases. Two clean-clone CI runs (``bash .ci/run``,
empty HOME) passed, on 0be870b in 2,454 s and on 6772b04 in 2,506 s, the
second beside this run.

Two earlier starts of the run were stopped. The first was started on
4620021 and stopped after ten minutes, so that the release commit would carry
the bad cases of the mask comparison and of the edit list. Processes of that
start went on writing into the partition's sign-off folder of the second
start, whose sign-off then refused the folder ("holds files that signoff did
not write"). The third start, recorded here, began with the folder empty
again and nothing else running in it.

Sign-off::

    SIGNOFF PASS dpp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS moraine_dpp: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS dpp_partition_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS moraine_dpp_eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS dpp16_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS moraine_dpp16: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS moraine_dpp16_eco: 32 passed; not applicable: rebuilt, faults

The filled DEF, netlists, SPEF and GDS of both 1.0 levels and both 1.1
levels are byte for byte those of run d06's build (compared with cmp after
the run). The derivative's filled DEF, netlists, SPEF and GDS of both levels are
byte for byte those of d06's build, and release 2.1's filled DEF, netlist,
SPEF and GDS of the top those of run m02's working build, whose sign-off
wrote the record that this run met. The 2.1 record has 32 checks here
against 31 in m02, because the release bars add the record comparison.

Our own checks on 2.1's layout (``make dpp16-metal-eco-checks`` and the rest
of release 2.1's list)::

    scan-report pass, scan-shift pass, four-state pass, bist-netlist pass, hold-buffers pass,
    test-sequences-case pass, power-sources pass, flat-timing pass (150 s), partition-timing pass,
    models-flat pass (80 s), density pass (853 s), topmetal2 pass, ir-total pass,
    antenna-strict pass (1,066 s), chip-check pass
    equivalence: moraine_dpp16 exit 0 (equivalent)
    Masks changed: 5 (Metal1, Metal2, Via1, Via2, Metal3)
    ext_sync_to_time_base              slow  setup    1.999  ext_sync -> u_time_base.sync_q$_DFF_PN0_/D
    bist reset netlist: PASS            (2.1's netlist; 2.0's fails as its bad case expects)
    ERROR mask Metal4 changed, ...      (the mask comparison's bad case)
    ECO CASES ON RELEASE PASS           (resets and bist fail on 2.0's RTL with their own errors)

The own checks of releases 1.0, 1.1 and 2.0 and their bad cases passed as
in run d06. Make exited 0.

Hand-offs::

    handoff: release 1.0, 31 files in build/handoff, manifest manifest.tsv
    handoff: release 1.1, 38 files in build/eco/handoff, manifest manifest.tsv
    handoff: release 2.0, 33 files in build/dpp16/handoff, manifest manifest.tsv
    handoff: release 2.1, 37 files in build/dpp16_eco/handoff, manifest manifest.tsv

``make signoff`` took 15,665 s (4 hours 21 minutes), against d06's 8,759 s:
the clean-clone CI ran beside its first 42 minutes, release 2.1 adds its
sign-off, own checks and mask comparison (about 55 minutes), and the strict
antenna check ran longer, 1,066 s on 2.1's top against 676 s on 2.0's top in
d06. The hand-offs took another 112 s.
