k04: sign-off of release 1.1
============================

Run k04 is one ``make signoff`` from a clean checkout of commit 4d773b5 with
an empty build folder, followed by ``make handoff handoff-1.0``. It rebuilt
release 1.0's layouts of both levels from the RTL, applied the ECO to them
(eco/ and flow/eco/), and ran the sign-off command under its release bars
(``signoff run --release``: every check run, nothing open, the figures
compared with runs/signoff.csv) on all four configurations, 1.0's first,
then our own checks on 1.0's layouts and again on the ECO's.

Sign-off::

    SIGNOFF PASS dpp_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS moraine_dpp: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS dpp_partition_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS moraine_dpp_eco: 32 passed; not applicable: rebuilt, faults

Every sign-off figure equals that of run o12 for the 1.0 configurations and
that of run k03 for the ECO's (for example partition setup +0.40251 and
+0.17873 ns, top power 183.44 and 185.45 mW), and each record check compared
them with runs/signoff.csv.

Our own checks on the ECO's layouts (``make eco-checks``, part of ``make
signoff``; build/eco/checks/summary.rpt)::

    check              result         time
    flat-timing        pass           92 s   func slow setup +0.119 ns, fast hold +0.068 ns
    partition-timing   pass            9 s
    models-flat        pass           43 s
    chip-check         pass            2 s   393 of 393 pins reached
    hold-buffers       pass            1 s   partition 0.41%, top 1.82%
    ir-total           pass            0 s   0.8255% at the workload, 1.0319% at 1.25 times
    scan-report        pass            6 s   993 to 1014 flops a chain, spread 2.11%
    scan-shift         pass            5 s
    bist-netlist       pass            3 s
    four-state         pass            0 s
    power-sources      pass            1 s
    topmetal2          pass            1 s
    density            pass          440 s   13 windows over the notch excepted, as in 1.0
    antenna-strict     pass          564 s   31 of 31 categories, 0 items

The same checks on 1.0's layouts, and every check's bad case, passed as in
run o13. ``make handoff`` collected 38 files for release 1.1 into
build/eco/handoff, and ``make handoff-1.0`` 31 files for release 1.0 into
build/handoff, each with its manifest::

    handoff: release 1.1, 38 files in build/eco/handoff, manifest manifest.tsv
    handoff: release 1.0, 31 files in build/handoff, manifest manifest.tsv

The whole run took 5,423 s to the end of the checks and 5,470 s with both
hand-offs.

A first attempt at the same commit's parent stopped after 1.0's two sign-off
runs: the top ECO's route named the ECO partition's models among its inputs
ahead of the abstract whose rule makes them, and make found no rule for
them in a clean build. Commit 4d773b5 names the abstract first.
