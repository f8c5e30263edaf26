m02: release 2.1, the metal-only ECO on release 2.0's top
===========================================================

Release 2.1 puts the two top-level fixes of m01 (R28 in the time base, R30 in
the test control) into release 2.0's routed and filled top without touching a
cell. The partition is 2.0's. The run took 2.0's filled database of the top
(build/dpp16/top, identical to run d06's), applied the edit list
dpp16_eco/metal_edits.txt, routed the changed nets, signed the result off with
``signoff run signoff/moraine_dpp16_eco.toml --record`` and ran our own checks
on it. The working build was at commit 1ef367e for the layout and the
sign-off record was written with the configuration of bbf42af (the goal on
``nets_rerouted`` raised from 10 to sign-off's count of 11).

Mapping onto the spares
-----------------------

The patched RTL (dpp16_eco/rtl) was written so that the netlist change is a
handful of pins. R28 stores ext_sync inverted in ``u_time_base.sync_q`` and
``sync_previous``, so their reset value 0 reads as a sampled high, and the
rising-edge gate takes its two inputs the other way round. R30 gives the four
tck flops of ``u_done_sync`` and ``u_core_reset_sync`` the AND of the tck
reset and the core reset. A MUX2 with input 0 tied low is that AND, so one
spare covers it.

.. list-table:: Spare cells used
   :header-rows: 1
   :widths: 14 14 14 58

   * - fix
     - spare
     - cell
     - connections, and distance (Manhattan, cell origins) from the logic it joins
   * - R28
     - ``spare_g22_0`` (light group)
     - ``sg13g2_inv_1``
     - input from ``hold3775`` (the hold buffer on ext_sync, 36 um), output to
       ``u_time_base.sync_q/D`` (40 um); the gate ``_05149_`` (nand2b) swaps
       its A_N and B nets in place, 60 um away
   * - R30
     - ``spare_g03_12`` (full group)
     - ``sg13g2_mux2_1``
     - select from the tck reset (net1022, driver ``rebuffer1022`` at
       69 um), input 1 from the core reset (net3229, driver
       ``load_slew3245`` at 115 um), input 0 left on its tie, output to the
       RESET_B pins of ``u_done_sync.q`` (69 um), ``u_done_sync.meta``
       (78 um), ``u_core_reset_sync.q`` (93 um) and ``u_core_reset_sync.meta``
       (108 um)

Both are the nearest spares of their kind. The light group g22 holds the only
inverter within 130 um of the time base, and g03 the nearest MUX2.

Route
-----

The stage has four steps, each redone when its inputs' content changes
(dpp16_eco/eco.mk). flow/metal_eco/def_edit.py cuts the wire of every pin
that leaves its net back to the first node that still joins another pin, from
2.0's filled DEF, and writes the cut wires for the route. flow/metal_eco/route.tcl
reads 2.0's filled database, rebuilds the seven cut nets' wires, moves the
twelve pins of the edit list, holds all 8,699 other nets as special wiring,
and routes the seven nets that gained a pin with the global and detailed
routers on Metal2 and Metal3. def_edit.py then splices those ten nets'
statements into 2.0's DEF, whose other lines stay as they were, and takes the
fill that gave way out of the DEF and the fill file. flow/metal_eco/final.tcl
checks the spliced layout with the detailed router's rule check and the
antenna check, and writes the database, the netlist and the extraction with
the fill. The whole stage takes about 30 s, and the GDS stream 11 s.

::

    cut net1022: 3 pins off, 15 of 38 routing elements removed
    cut net2425: 1 pins off, 4 of 46 routing elements removed
    cut u_time_base.sync_q: 1 pins off, 2 of 21 routing elements removed
    blocked Metal4: 4 rectangles round (1188.38 2516.95) (1402.65 2790.13), 3 shapes of the changed nets kept clear
    metal eco: 8699 nets held
    metal eco: 186 fill shapes put back, 25 stay removed
    metal eco final: 0 routing violations, 0 antenna violations
    metal eco final: slow setup 0.815 hold 0.220
    metal eco final: fast setup 2.466 hold 0.051

Four tries led there.

1. Reading the cut DEF into a fresh database and routing from it: without
   the stored guides, the incremental global route treated every net as new,
   and the detailed router rerouted 2,666 nets. Dropped for 2.0's database
   with the wires rebuilt in it.
2. With the neighbours free, the detailed router rerouted 420 nets around the
   changes, some far off. Holding the nets within 20 um of the changed nets'
   guides still left 323 with other wire. Holding every other net as special
   wiring left only the changed nets.
3. With the detailed router on Metal2 and Metal3 alone, it took
   ``u_time_base.sync_q``, which reaches the register file's scan input over
   a 140 um Metal4 run, as a net with wire above its top layer and rerouted
   it from scratch, so the Metal4 run went away (a Metal4 mask change).
   Keeping that run as special wiring of the same net did not work either:
   the router does not count it as a connection and drew a second path on
   Metal2.
4. With the router allowed up to Metal4, it kept the run but put three new
   vertical runs on Metal4 (net1022, net3229, net3717), where Metal2 is full
   next to the test control and the time base. The final route keeps Metal4
   for the router and blocks it in four rectangles round the changed pins,
   clear of sync_q's own Metal4 shapes by 1 um. The changed nets then routed
   on Metal2 and Metal3 with no violation.

The fill is cleared only on Metal1 to Metal3 along the new guides (211
shapes) and put back afterwards wherever no new wire came within the fill's
0.42 um spacing, so 25 shapes stay removed (24 on Metal2, 1 on Metal3). No
fill is drawn anew.

Frozen check and masks
----------------------

Sign-off's frozen check compared the spliced DEF with 2.0's filled DEF:

::

    PASS  frozen       11 of 11 items passed
          base_layers 0 changes, pins 0 changes, outline 0 changes
          layer/Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes
    goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0),
           nets_rerouted 11 (at most 11)

The eleven are the ten nets (two new, five that gained a pin, three that only
lost one) and the fill, which the count lists beside them.
scripts/mask_diff.py compared 2.0's and 2.1's filled GDS cell by cell and layer
by layer, with each via instance counted on its layers (``make
dpp16-metal-eco-masks``, 6 minutes):

::

    layer           gds  polygons   area_um2  cells
    Metal1        8/0           4      0.244  moraine_dpp16
    Metal2       10/0          21     49.563  moraine_dpp16
    Metal2       10/22         24    227.600  moraine_dpp16
    Via1         19/0           4      0.144  moraine_dpp16
    Via2         29/0          20      0.722  moraine_dpp16
    Metal3       30/0           9     20.044  moraine_dpp16
    Metal3       30/22          1     25.000  moraine_dpp16

    Masks changed: 5 (Metal1, Metal2, Via1, Via2, Metal3)

A metal-only revision of 2.0 orders these five masks. Metal1 and Via1 change
only where a wire reaches or leaves a pin.

Sign-off
--------

``signoff run signoff/moraine_dpp16_eco.toml --record -j 8`` gave SIGNOFF
PASS in 15 minutes with 31 checks, the equivalence of the routed netlist with
the patched RTL (equiv, against the patched top's synthesis) and with its RTL
(rtl) among them. eqcheck proved the same netlist against the patched RTL
(``make dpp16-metal-eco-equivalence``), and 2.0's netlist against the patched
RTL is not equivalent, as it should be. The first two record runs failed and
were redone after the configuration was mended: the new reset's crossing
entry took the core reset's data crossing from the synchroniser entry after
it, and the frozen ``layers`` had been written as the layers that may change,
where the command reads them as the layers that must not.

.. list-table:: Top level, 2.0 (run d05) and 2.1 (this run)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 2.0
     - 2.1
   * - setup / hold slack
     - +0.819 / +0.066 ns
     - +0.819 / +0.066 ns
   * - IR drop
     - 0.756%
     - 0.756%
   * - power, workload
     - 217.98 mW
     - 217.98 mW
   * - placed cells, cell area
     - 9,201, 159,805 um²
     - 9,201, 159,805 um²
   * - wire length, vias
     - 1,379,697 um, 73,424
     - 1,379,981 um, 73,432
   * - lines and branches, mutants
     - 99.9% and 99.3%, 28 of 30 and 18 of 20
     - 99.85% and 99.27%, 28 of 30 and 18 of 20

The changed paths, from flow/metal_eco/paths.tcl on each layout with its
filled extraction (``make dpp16-metal-eco-paths``; 2.0's figures through the
same endpoints):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - path (worst)
     - check
     - corner
     - 2.0
     - 2.1
   * - ext_sync to ``u_time_base.sync_q/D``
     - setup
     - slow
     - 2.135 ns
     - 1.999 ns
   * - ext_sync to ``u_time_base.sync_q/D``
     - hold
     - fast
     - 0.126 ns
     - 0.179 ns
   * - core reset to the tck synchronizers' RESET_B
     - recovery
     - slow
     - (no path)
     - 5.218 ns, bounded by the 7.69 ns clk-to-tck limit
   * - tck reset to the tck synchronizers' RESET_B
     - removal
     - fast
     - 0.516 ns
     - 0.655 ns

Own checks
----------

``make dpp16-metal-eco-checks`` ran the derivative's own checks on 2.1's
layout with 2.0's partition (results in build/dpp16_eco/checks/summary.rpt),
and ``make dpp16-metal-eco-bist-reset`` the R30 case at netlist level, with a
stuck SRAM so that every BIST run before a reset fails (status f7bde1). Its
captures at the first to fourth tck edge after rst_n read 000002 on 2.1's
netlist, and fffffd at the first two on 2.0's, which its bad case expects.

.. list-table:: Own checks on 2.1's layout (2.0's figures of run d05 where they differ from none)
   :header-rows: 1
   :widths: 26 52 22

   * - check
     - result
     - time
   * - flat timing with fill
     - all four modes met; slow +0.195 / +0.167 ns, fast +2.521 / +0.053 ns
       (2.0: +0.195 / +0.053 ns)
     - 126 s
   * - partition timing
     - met, +0.195 / +0.099 ns (2.0's partition)
     - 16 s
   * - models against flat timing
     - PASS, all twelve
     - 75 s
   * - hold cells
     - top 1.17% of the logic (1.13% with the spares), partition 0.41%
     - 1 s
   * - IR sum
     - 0.894% at the workload's power, 1.117% at 1.25 times it
     - 1 s
   * - scan report and shift
     - 16 chains, 0 flops off a chain, 0 chain ends on a synchronizer; shift
       through all chains PASS
     - 12 s
   * - four-state, BIST through the TAP
     - PASS, PASS (BIST_STATUS 0xFFFFFD)
     - 6 s
   * - R30 at netlist level
     - PASS on 2.1 (000002 at edges 1 to 4), FAIL on 2.0 as its case expects
     - 22 s
   * - chip-side check
     - 449 of 449 pins reached, 0 router and antenna violations, timing PASS
       in four modes at three corners
     - 5 s
   * - density
     - PASS, 0 markers outside the notch's 19 excepted windows
     - 751 s
   * - TopMetal2 spacing
     - PASS
     - 3 s
   * - strict antenna deck
     - PASS, 31 of 31 categories, 0 items
     - 835 s
   * - IR feed points
     - PASS
     - 0 s

The first run of the list stopped TopMetal2 and the antenna check for want
of the unfilled GDS, which the stage did not stream yet; with it they passed.

Not checked: the top's spare-cell list, since ``spare_g22_0`` and
``spare_g03_12`` are no longer spares and the list's check would reject them
(the hand-off carries 2.0's list and the edit list that names the two); the
R30 case at netlist level with timing (the simulator runs without delays).
