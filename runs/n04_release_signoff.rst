n04: make signoff of releases 1.2 and 2.2 from a clean checkout
===============================================================

One ``make signoff`` from a clean checkout of commit 7069dbd, with an empty
build folder, started at 18:33 beside a CI run. It built release 1.0's
partition and release 1.1's ECO on it, release 2.0's partition, and both new
tops, and signed off all four configurations under the release bars, which
compare every figure with the record of runs/signoff.csv::

    SIGNOFF PASS dpp16_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dpp_partition_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS moraine_dpp_release12: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS moraine_dpp16_release22: 31 passed; not applicable: frozen, rebuilt, faults

The record check passed at each (17 and 18 figures). The filled DEF,
netlists, SPEF and GDS of both partitions and both tops are byte for byte
those of the working build of n02 and n03, on which our own checks passed.

The own checks of both releases then ran, side by side and one at a time in
each release. At the stop that ended the session's runs, scan report, scan
shift, four-state, BIST through the TAP, hold cells, feed points, flat and
partition timing and the models against flat timing (with the listed miss)
had passed with their bad cases, and the density, TopMetal2, IR sum, strict
antenna, chip-side and reset-crossing checks had not finished, nor had the
hand-offs. The run is therefore not the clean run that signs the two
releases off. It took 1 hour 25 minutes to the last sign-off, beside a CI
run (74 minutes, commit 6405a3a, passed).
