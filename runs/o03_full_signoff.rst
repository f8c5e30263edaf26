o03 to o06: first full sign-off runs of both levels
===================================================

These are the first runs of every sign-off check, in all four modes, on the
routed partition and the routed top. The partition passed on its second run.
The top needed three changes, described below, and its third run is the one
that the README quotes.

Partition
---------

The first run (o03a, layout of 197d7a9, working tree in the middle of the
energy-path change) failed bench, coverage, mutants and gatesim on the
``tail_train`` run, whose expected packets were being regenerated, and rtl on
63 decimator registers, because the RTL had moved past the layout::

    fail registers: 63 of 3598 registers' next states differ from the RTL: u_decimator.g_lane[0].sum[0], ...

Every layout and timing check passed already: DRC, LVS, IR (0.09%), slack in
all modes at both corners, electrical, clocks and crossings. With the RTL of
56eb9b9, the layout rebuilt from it and the regenerated cases, the second run
(o03) gave SIGNOFF PASS and was recorded in runs/signoff.csv::

    SIGNOFF PASS dpp_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    setup_slack_ns=0.264 hold_slack_ns=0.044 ir_drop_pct=0.091 power_mw=40.55 lines 99.4% branches 99.3%

Top
---

The first run (o04, eb4903f's layout with the tb/pending rows of the old
energy path) failed three ways. The crossings check found 423 unlisted
crossings in func and bist and 933 in capture. Each was a reset or a listed
handshake, so the configuration now names every crossing by scheme with its
reason. One of them is accepted on its reason alone: synthesis built each
reset mux as a mux plus a redundant AND-OR, so the raw rst_n pin reaches the
core reset net through a gate whose output, with test_mode low, is exactly the
synchronizer's. LVS could not pass until the partition had its own PASS. The
bench flagged two pending rows that no longer failed.

The second run (o05) left two failures::

    fail drop/VDD: 1.2079 % (at most 1), 14.5 mV at _06390_ (530.398, 2464.14)
    fail rule/TM2.bR: 2 of '5.25. TM2.bR : Min. space of TopMetal2 lines ...' at (637.31, 1093.51)

Sign-off feeds a supply over the pins on its highest layer, so it saw only the
two left-edge taps on TopMetal2 and none of the three TopMetal1 taps on the top
edge. The configuration now gives all five taps a rail as power sources, and
scripts/check_power_sources.py fails CI when a feed point leaves its tap pin.
The drop fell to 0.64% (run ir_top_sources, d6a0a3a). The TM2.bR markers were a
2.5 um TopMetal2 line that the grid generator had left in the channel between
partitions 1 and 2, 4.5 um from the full straps. The grid stage now removes
TopMetal2 shapes narrower than a strap, and DRC passed (run drc_top_2,
5441571). The third run (o06) on that commit gave SIGNOFF PASS and was
recorded::

    SIGNOFF PASS moraine_dpp: 30 passed; not applicable: frozen, rebuilt, faults, record
    setup_slack_ns=0.660 hold_slack_ns=0.037 ir_drop_pct=0.643 power_mw=177.0

=============  ==================  ======================  =====================
Run            Commit              Verdict                 Failed checks
=============  ==================  ======================  =====================
o03a           197d7a9 (+ tree)    FAIL                    bench, coverage,
                                                           mutants, gatesim, rtl
o03            56eb9b9 / a0d5b3f   PASS                    none
o04            eb4903f             FAIL                    crossings, bench, lvs
o05            eb4903f             FAIL                    ir, drc
o06            5441571             PASS                    none
o07            a8607f7             PASS, both levels       none
=============  ==================  ======================  =====================

Run o07 is ``make signoff`` from a clean checkout: both levels rebuilt from
RTL to GDS, the partition's run, the top's run with the partition's verdict,
and every one of our own checks with its bad case, in 1,557 s::

    SIGNOFF PASS dpp_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS moraine_dpp: 31 passed; not applicable: frozen, rebuilt, faults

Not judged by these runs: the kit's density rules and the inside of the SRAM
macros. Flat timing across the hierarchy is our own script, which o07 ran.
