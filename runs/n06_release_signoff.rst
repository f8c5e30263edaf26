n06: make signoff of releases 1.2 and 2.2 from a clean checkout, to the end
===========================================================================

A first clean ``make signoff`` of commit 8b307b5, started at 22:00, was
stopped at 22:29 while it filled release 1.2's top, because the views
change of n05 made its result stale; it decided nothing.

One ``make signoff`` from a clean checkout of commit ec7f224 (the views
with their model checks, run n05), with an empty build folder, started at
22:29 beside a CI run of the same commit, followed by
``make release12-handoff release22-handoff``. It built release 1.0's
partition and release 1.1's ECO on it, release 2.0's partition and both new
tops, signed off all four configurations under the release bars, ran both
releases' own checks and the cases on 1.1's and 2.1's RTL, and collected
both hand-offs::

    SIGNOFF PASS dpp16_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dpp_partition_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS moraine_dpp_release12: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS moraine_dpp16_release22: 31 passed; not applicable: frozen, rebuilt, faults
    signoff rc=0 elapsed 7636 s
    handoff: release 1.2, 37 files in build/release12/handoff, manifest manifest.tsv
    handoff: PASS
    handoff: release 2.2, 37 files in build/release22/handoff, manifest manifest.tsv
    handoff: PASS

The filled DEF, netlists, SPEF and GDS of both partitions and both tops are
byte for byte those of the working build of n02 and n03, and the tops' views
those of n05.

Own checks, every one passed and every bad case failed as it should:

==========================  ===========================  ===========================
check                       release 1.2                  release 2.2
==========================  ===========================  ===========================
flat timing with fill       +0.119 / +0.030 ns           +0.195 / +0.052 ns
models against flat timing  0 outside, worst 4.5 ps      0 outside, worst 4.4 ps
IR sum                      0.826% (1.032% at 1.25x)     0.893% (1.116% at 1.25x)
strict antenna              0 items, 883 s               0 items, 1,125 s
chip side                   393 of 393 pins              449 of 449 pins
reset crossings             16,159 registers, 104 feed   20,211 registers, 108,
                            another domain, none in      none in violation
                            violation
cases on 1.1's / 2.1's RTL  ECO CASES ON RELEASE PASS    ECO CASES ON RELEASE PASS
==========================  ===========================  ===========================

The same lists also passed scan report, scan shift, four-state, BIST through
the TAP, hold cells, test sequences, feed points, partition timing, density
with the notch's windows excepted, TopMetal2 and, at 2.2, the spare lists.
This run signs off release 2.2, and release 1.2 again, at commit ec7f224.

The ``fill_parasitics`` row was tried again on this run's sign-off (1.6d):
its slow SPEF gives the nets' total capacitance at a median of 0.948 (1.2)
and 0.956 (2.2) times the flow's extraction without fill and 0.890 and 0.892
times that with fill, as in n03, so its extraction still leaves the fill out
and the row stays.

The CI run of ec7f224 from a clean checkout with an empty HOME passed in
4,037 s beside this run.

After this run the comment at the head of flow/top/model_checks.tcl was
corrected (the inputs that carry the model writer's offset are described as
found, not as all inputs through an a21oi's A2 pin), and its walk over the
Liberty tables became one pair of procedures that the step and its bad case
share. Both tops' views, remade from each of those commits in the working
build, are byte for byte those of this run, the views check passed on both,
the models against flat timing passed, and the bad case stopped at the
0.3294 ns input transition as before (table 1.1709 against 1.1209 ns at 1.2,
1.0251 against 0.9750 ns at 2.2).
