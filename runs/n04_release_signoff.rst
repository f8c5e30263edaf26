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
each release. Release 1.2's list ended with every check passed and every bad
case failed as it should: scan report, scan shift, four-state, BIST through
the TAP, hold cells, feed points, flat and partition timing, the models
against flat timing (with the listed miss), density with the notch's
windows excepted, TopMetal2, the IR sum, the strict antenna check (0 items,
1,269 s), the chip-side check (393 of 393 pins) and the reset-crossing
check. Release 2.2's list had passed the same checks up to the IR sum, and
its strict antenna check, chip-side check and reset-crossing check had not
finished when the session's runs stopped, nor had the last list (the cases
on 1.1's and 2.1's RTL) or the hand-offs. Release 1.2 is therefore signed off
by this run, and release 2.2 not yet, although its remaining checks passed
on the same layout in n03. The run took 1 hour 25 minutes to the last
sign-off and 2 hours 13 minutes to the end of release 1.2's checks, beside a
CI run (74 minutes, commit 6405a3a, passed).
