d03: sign-off of the 16-channel derivative
==========================================

``signoff run --record`` on ``dpp16_partition`` and then on
``moraine_dpp16``, on the layouts of run d02 (commit 7bd5c63, with the bench
and cases of 5bb177c), in the working build. Both ended in SIGNOFF PASS at
the first run, and each wrote its figures to runs/signoff.csv (commits
93f08af and a734f4e). Every check ran but frozen, rebuilt and faults, which
the configurations do not use, and record, which a recording run writes.

Partition::

    PASS  slack        84 of 84 items passed, 106 s
    PASS  clocks       20 of 20 items passed, 244 s
    PASS  ir           2 of 2 items passed, 358 s
    PASS  mutants      2 of 2 items passed, 485 s
    PASS  drc          3 of 3 items passed, 882 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS dpp16_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top::

    PASS  slack        96 of 96 items passed, 80 s
    PASS  clocks       44 of 44 items passed, 163 s
    PASS  ir           2 of 2 items passed, 449 s
    PASS  lvs          11 of 11 items passed, 544 s
    PASS  drc          3 of 3 items passed, 816 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS moraine_dpp16: 30 passed; not applicable: frozen, rebuilt, faults, record

=====================================  ==================  ==================
Figure                                 dpp16_partition     moraine_dpp16
=====================================  ==================  ==================
setup slack, slow (ns)                 +0.216              +0.849
hold slack, fast (ns)                  +0.086              +0.068
power at the workload (mW)             50.63               219.33
static IR drop (share)                 0.175% (0.4%)       0.750% (1.2%)
cells: synthesized, logic, placed      27,824, 27,008,     5,399, 5,090,
                                       32,812              8,839
die                                    1,661,651 um²       8,683,864 um²
clock skew, port skew (ns)             0.101, 0.063        0.320, 0.230
lines / branches covered               99.79% / 99.77%     99.85% / 99.27%
mutants caught, all / control          93.3% / 90.0%       93.3% / 90.0%
router violations, DRC markers         0, 0                0, 0
=====================================  ==================  ==================

The IR sum (scripts/check_ir.py, ``make dpp16-ir-total``) adds the
partition's worst drop to the top's at each placement: 0.903% at the
workload's power (VSS, u_partition0) against 1.6%, and 1.129% at 1.25 times
it against 2%. The top's power counts the four partitions.

The mutant survivors are those listed in dpp16/tb/README.rst: at the top the
test control's refusal count, the front end's unreset fast sum, the trace
buffer's fill-exit test and the time interpolator's divider term; in the
partition the BIST tail's enable, the energy side's restart term, the restart
window's fill test and channel 3's fraction slot.

Not run here: our own checks ran on the same layouts in run d02. The sign-off
command's extraction leaves out the fill, as for the releases (signoff/pending,
fill_parasitics), so the slack with fill comes from d02's partition and flat
timing: +0.145 / +0.089 ns and +0.145 / +0.063 ns.
