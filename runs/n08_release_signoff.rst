n08: make signoff of releases 1.2 and 2.2 from a clean checkout, with R33 fixed
===============================================================================

One ``make signoff`` from a clean checkout of commit f8a6e91 (the fixed
AXI4-Lite slave, the SRAM clock lead margin and both tops' sign-off records
of n07), with an empty build folder, ran beside a CI run of the same commit
and was followed by ``make release12-handoff release22-handoff``. It built
release 1.0's partition and release 1.1's ECO on it, release 2.0's partition
and both new tops, signed off all four configurations under the release bars,
ran both releases' own checks, the bridge race's bad case and the cases on
1.1's and 2.1's RTL, and collected both hand-offs::

    SIGNOFF PASS dpp_partition_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dpp16_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS moraine_dpp_release12: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS moraine_dpp16_release22: 31 passed; not applicable: frozen, rebuilt, faults
    signoff rc=0 elapsed 7749 s
    handoff: release 1.2, 37 files in build/release12/handoff, manifest manifest.tsv
    handoff: release 2.2, 37 files in build/release22/handoff, manifest manifest.tsv
    handoff rc=0 elapsed 7811 s

The tops' filled DEF, netlists, SPEF, GDS and views are byte for byte those
of the working build of n07.

==========================  ===========================  ===========================
check                       release 1.2                  release 2.2
==========================  ===========================  ===========================
flat timing with fill       +0.119 / +0.041 ns           +0.195 / +0.058 ns
IR sum                      0.825%                       0.893%
strict antenna              0 items, 897 s               0 items, 1,127 s
chip side                   393 of 393 pins              449 of 449 pins
reset crossings             16,209 registers, 104 feed   20,261 registers, 108,
                            another domain, none in      none in violation or
                            violation or reading an      reading an AXI4-Lite
                            AXI4-Lite input              input
bridge race                 PASS                         PASS
cases on 1.1's / 2.1's RTL  ECO CASES ON RELEASE PASS    ECO CASES ON RELEASE PASS
==========================  ===========================  ===========================

The bridge race's bad case failed on both signed-off slaves as it should
(296 and 399 mixed launches), and every other bad case failed on its bad
input. This run signs off releases 1.2 and 2.2 at commit f8a6e91.

The CI run of f8a6e91 from a clean checkout with an empty HOME passed in
4,377 s beside this run.
