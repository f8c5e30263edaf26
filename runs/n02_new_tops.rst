n02: the tops of releases 1.2 and 2.2
=====================================

The reset fixes of n01 lie in the top level alone, so releases 1.2 and 2.2
keep the partitions of 1.1 and 2.0 and lay out only a new top, with the
flow, floorplan, pins, grid and settings of 1.0's and 2.0's tops
(``make release12-top-views``, ``release22-top-views``). The make of each
release takes the earlier partition's folder as made and stops any target
whose plan would run a partition stage. Both tops took three runs.

First run: arcs from axil_rst_n in the test modes
--------------------------------------------------

Both layouts routed clean, and the views check then failed both with 246
errors::

    ERROR shift/slow: s_axil_arready has arcs against axil_rst_n
    ERROR capture/fast: s_axil_rdata[15] has arcs against axil_rst_n

The AXI4-Lite outputs were gated by the slave's ``rst_n`` input, which in
test mode is the pin itself through its reset bypass, so all 41 outputs got a
combinational arc from axil_rst_n in shift and capture. The gate now takes a
register (``outputs_on``) that the pin's copy clears. The outputs still fall
with the pin, and no pin reaches them through gates alone.

Second run: the pin's bound in shift and capture, and the bench's start
-----------------------------------------------------------------------

Views passed. Sign-off of 2.2's top failed slack (94 of 96), and flat timing
showed the path::

    flat timing: shift    slow  setup  -0.477 ns (TNS -4.888)  VIOLATED
    Startpoint: rst_n (input port)
    Endpoint: g_fifo[1].u_event_merge.assembly[0][46]$_DFFE_PN0P_ (recovery check against rising-edge clock clk)
       0.654 ^ u_core_reset.g_bypass.u_sync_bypass.u_mux/X (sg13g2_mux2_1)
       3.313 ^ u_core_logic_bypass.u_mux/X (sg13g2_mux2_1)
       7.847   data arrival time, against 7.370 required (max_delay 7.692)

In test mode the top's logic reset took the pin through the core reset's
buffer tree and then through its own, both within the pin's one-period bound.
The top's logic bypass now takes the pin directly (it equals the core reset
in test mode), and the path has one tree.

Sign-off of 1.2's top failed gatesim, 0 of 24 runs::

    [4000] %Error: sram_512x64.sv:74: Assertion failed in moraine_dpp_tb.dut.u_u_partition2.u_history.u_history_sram.bist_enable_quiet

With the core's reset now asserting on the second clk edge after the pin,
the design's assertions sampled the random start state at 4 ns, before any
reset had acted. Both benches now keep the assertions off until the negative
edge after the second clk edge (release12/tb/reset_assertions.patch and
release22's).

Third run
---------

=============================  ================  ================
figure                         1.2               2.2
=============================  ================  ================
synthesized cells              5,359             5,440
setup / hold at final (flow)   +0.779 /          +0.796 /
                               +0.044 ns         +0.035 ns
global route overflow          0, after two      0
                               clock leaf nets
                               give up their
                               rule
router violations              0                 0
cell area                      149,583 um2       160,476 um2
hold buffer area               2,444 um2         1,876 um2
spare cells                    none              468 (5,971 um2)
flat timing with fill, worst   +0.119 /          +0.195 /
setup / hold                   +0.030 ns         +0.052 ns
views                          PASS              PASS
=============================  ================  ================

Flat timing in shift now reads +2.278 ns at 1.2 and +1.847 ns at 2.2.
1.2's global route reaches zero overflow the way 1.0's did, after two clock
leaf nets give up their double-spacing rule.
