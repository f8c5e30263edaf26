====================
Design review record
====================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it, recomputed
its budgets and reported the faults they could show. R1 to R12 come from that
review and were fixed in the plan before any RTL was written. R13 to R17 come
from a second reading of the plan later on, and their fixes are in the RTL.
R14 was opened again when the bench run ``tail_train`` showed that its first
fix fell short, and its row gives the case as that run showed it.
R18 records the change from four to three channels a partition after trial
synthesis in the same form. No requirement was eased. R19 to R23 come from a
reading of release 1.0's RTL against the interface specification, with
concrete cases, after the release. Each was first shown by a bench run on the
1.0 RTL (run k01, k02), and the fixes went into release 1.1 as an ECO on the
1.0 layouts (runs k03 and k04). R24 to R27 concern the 16-channel
derivative, and their answers are in its chapter of the plan.

R28 to R30 come from a reading of the RTL that releases 1.0 and 1.1 share
with the derivative, against the interface specification and after the
derivative's sign-off. No case of lost data, corruption or a hang was found.
The three rows are known faults of releases 1.0, 1.1 and 2.0. Release 2.0
keeps its RTL for them, because its base layers are released as signed off.
R28 and R30 are fixed in metal in release 2.1, on 2.0's spare cells, and R29
is settled in the interface specification of release 2.1. Release 1.2 fixes
R28 and R30 for the 12-channel block.

R31 and R32 come from a reading of the resets against the bridge between the
AXI4-Lite slave and the register file, in releases 1.1 and 2.1. Both are
fixed in releases 1.2 and 2.2, which are new layouts of the top level on the
partitions of releases 1.1 and 2.0, whose RTL the fixes leave unchanged.

R33 comes from a timing simulation of release 2.2's AXI4-Lite slave, with
the host's VALIDs falling together with axil_rst_n. It is fixed in new
layouts of the tops of releases 1.2 and 2.2, and the layouts signed off
before the fix (commit ec7f224) have the fault.

Names of the form +test=... are runs of the top-level testbench against the
reference model. Names such as s02 or t05 are synthesis and layout runs in the
runs record, and o01 and o02 are sign-off runs on the routed levels. A check
that exists but has no result in the runs record yet is marked as such.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - All 16 channels trigger together at 50 kHz with an 8 us rise and a
       1 us flat top. With the record sent after the energy (about 1,150
       cycles) and the links held off while the stream reads a FIFO, the last
       channel re-armed at about 2,640 cycles, against 2,600 between events,
       and 12.5% of the events were lost.
     - Each event leaves as a trace packet, sent as soon as the trace is
       complete, and a record, sent when the energy window closes. At 12
       channels the worst re-arm is estimated at about 1,365 cycles for any
       filter that meets the pending-event limit.
     - +test=workload (all 12 channels aligned at 50 kHz, with a window that
       ends before the next event): no lost event, 50,000 events/s per
       channel
   * - R2
     - serious
     - Stale words in the history SRAM after power-up or BIST, or a write to
       k, l or D while running, left a permanent offset in p, and s drifted
       without bound. A write to L or G did the same to the fast trapezoid.
     - Filters restart on reset release, BIST exit and every filter-setting
       write: accumulators and fast line cleared, delayed operands read as 0
       until filled, restart window counted as dead time. Exact integer
       recursions.
     - +test=restart (filter-setting writes over stale history, energies
       after the restart window against the model)
   * - R3
     - serious
     - A flush pattern in scan shift passed through the test_mode
       synchronizer and the reset synchronizers, which dropped test_mode or
       cleared a domain in mid-shift. tck-domain flops could not shift with
       the 25 MHz clock.
     - test_mode taken straight from the TAP's update stage. The core and
       AXI4-Lite reset synchronizers bypassed to their pins in test mode (the
       TAP's is not, since test_mode would select its own clear). TAP,
       tck-domain flops and flops that drive resets or test controls are not
       scanned.
     - Chain lengths and plain flops in the stitch reports of p05 and t04.
       The scan shift simulation through all 16 chains of the routed netlists
       (flush and random patterns, ``make signoff``) is built, with no
       recorded result yet.
   * - R4
     - serious
     - rst_n during a host read of a partition register: the read was
       accepted and never answered and the bus hung, and writes in the same
       window were acknowledged and lost. axil_rst_n in mid-write could leave
       a partial address on the configuration bus. A BIST start during rst_n
       was lost.
     - core_ready returned to the AXI4-Lite side, READY held low for
       core-side addresses while the core is not ready, an accepted
       transfer ends with SLVERR. No reset on the configuration address and
       data. BIST start refused during core reset. Minimum reset lengths.
     - +test=resets (each reset alone in mid-traffic and all together at
       minimum length, an access in the first cycle after each reset),
       +test=reset_sweep (a reset in every cycle of a bridged transfer)
   * - R5
     - serious
     - BIST started through the TAP during traffic broke the macros' rule of
       no access in the cycle before and after a change of BIST_EN, and the
       FIFOs afterwards released march data as well-framed records.
     - A run holds the core in an internal reset with functional MEN low
       around both BIST_EN changes. Status outside that reset. The core
       restarts as after rst_n.
     - +test=bist (start in mid-traffic, no packet until the core restarts),
       the BIST_EN assertion in both SRAM wrappers (checked with assertions
       on in the unit bench of ``memory_bist``). BIST of the routed netlists
       through the TAP (``make signoff``) is built, with no recorded result
       yet.
   * - R6
     - serious
     - At four channels the plan's registers came to about 3,800 flops a
       partition, and the outline at 62% to 7.08 to 7.32 mm², over 7 mm².
     - Fast trapezoid on raw 14-bit samples in a 16-stage line. Flop budget
       per unit. CHANNELS set after trial synthesis, only where the outline
       fits, with flops cut before channels. Floorplan derived from the
       synthesized area.
     - s01 and s02 (flop and area counts per level), the floorplan check of
       utilization and outline in CI (check-floorplan). See also R18.
   * - R7
     - serious
     - SRAM read at the slow corner: 7.69 - 0.23 - 6.75 (clock to output
       with derate) - 0.30 (setup) left about 0.4 ns for wire and skew, and
       the path read about -0.25 ns at global route.
     - Every SRAM clock pin, functional and BIST, clocked 0.3 to 0.5 ns
       early. Capture register at the macro pins.
     - Placed timing of the SRAM read paths at the slow corner, ideal clocks
       (p03, t01). Routed, the SRAM clock pins lead by 0.390 to 0.408 ns in
       p07 (197d7a9) and 0.379 ns in t06 (376877a), and sign-off's slack
       group passes on both levels (o01, o02).
   * - R8
     - moderate
     - With L = 1 and G = 0 the baseline tap was only 2L + G deep, and two
       samples of a fast pulse entered the average before the freeze, an
       energy error of about 0.8%.
     - Baseline tap at depth L + G + 5, L at least 2.
     - +test=fast (L = 2, G = 0 with fast pulses, energies against the
       model)
   * - R9
     - moderate
     - At D = 32 the sum of 32 samples needs 20 bits and wrapped in its
       16-bit lane for pulses above 1,024 LSB.
     - Step sum stored shifted right by log2(D) - 1, with rounding. Since
       the decimator sums the 15-bit x (R14), a lane reaches at most
       ±32,766 and needs no saturation.
     - +test=decimation (D = 32 with full-scale pulses)
   * - R10
     - minor
     - A trigger just after re-arm took up to four pre-trigger samples from
       the previous frozen trace, because the decision lags the trace write
       by four cycles.
     - Re-arm after P + 4 fresh samples.
     - +test=fast (a crossing every second sample, so the trigger lands on
       the first armed sample, trace against the model)
   * - R11
     - risk
     - The axil_clk tree, about 2 ns shorter than the clk tree, would have
       needed hold buffers on about 200 crossing endpoints, most of the 2%
       hold-buffer budget.
     - axil_clk tree balanced to the insertion delay of the clk tree.
     - In the routed top (t06, 376877a) axil_clk's registers sit 34 ps ahead
       of clk's, and hold buffers take 1.17% of the cell area. The
       hold-buffer check of ``make signoff`` checks each level against 2%.
   * - R12
     - risk
     - The plan did not say which clock runs a lockup latch, and shift hold
       across separate partition trees holds only with the launching side's.
     - Lockup latch on the launching side's clock, transparent while it is
       low.
     - Lockup latches in the stitch report of t04 (17, all at the top).
       Sign-off's slack group, which times all four modes, passes on both
       routed levels (o01 hold 0.054 ns, o02 hold 0.032 ns). The scan shift
       simulation is built, with no recorded result yet.
   * - R13
     - serious
     - P = 64, TL = 256 and a window that closes 1,000 cycles after the
       trigger: the channel re-arms at about 524 and takes a second pulse at
       600, while the first event still waits for its energy. With one set
       of event state the first record is lost or carries the second event's
       data.
     - Two pending-event slots per channel in ``energy_filter``, and two
       fractions per channel in ``event_builder``. A channel re-arms only
       while fewer than two events are pending. The plan states the longest
       window for which the workload loses nothing.
     - +test=fast (two pending events holding off a third on each channel of
       a partition), +test=backpressure (records held in a link keep their
       slots)
   * - R14
     - serious
     - Pulses every 20 us on a 50 us decay. The restored samples went into
       the decimator, and even with the baseline frozen through the whole
       energy window and E = s[jt + h] - s[jt - 2], the baseline followed the
       tail before each trigger. In ``tail_train`` (4bf2dfd, eight pulses
       2,600 samples apart, D = 8, M = 812, l = 80) every energy after the
       first of a train missed the isolated pulse's by far more than the
       one-count tolerance of 0.042% to 0.070%. They read 3.3% to 9.5% low at
       BLR_SHIFT 5, 0.4% to 7.7% low at 8 and 2.7% to 5.8% high at 12.
     - The decimator sums x = a - OFFSET and no baseline is subtracted. A
       constant cancels in d, the matched pole-zero term leaves s constant
       after each tail, and E takes the constant out. The restorer keeps its
       freeze through the pulse and the window and gives BASELINE_VALUE, from
       which the host trims OFFSET. Its restored-sample output is removed.
     - +test=tail_train (eight equal pulses 2,600 samples apart on a 50 us
       decay, k = 40 at BLR_SHIFT 5, 8 and 12 and k = 60 at 8, each energy
       exact and within a one-count step of the first pulse of its train),
       +test=fast (a second event inside the first one's window)
   * - R15
     - serious
     - axil_rst_n cleared the configuration strobe asynchronously next to a
       clk edge, and some register bits loaded while others did not. In the
       other direction rst_n dropped core_ready next to an axil_clk edge.
       Neither path was timed.
     - Every register that feeds the other domain is reset by a synchronously
       asserted copy of its reset, so it only changes on a clock edge, which
       static timing covers. The minimum reset lengths include the added
       cycles.
     - +test=reset_sweep (rst_n and axil_rst_n in every cycle of a bridged
       transfer, and a write must land whole or not at all), +test=resets
       (each reset alone and all together at minimum length). Sign-off's
       crossing check has not been run on the routed netlists yet.
   * - R16
     - serious
     - M changed from 800 to 810 while p = 500,000 left s off by -5,000,000,
       so every later energy read low (about 123 counts at k = 50) until the
       next restart.
     - A write to POLE_ZERO restarts the filters, as the other filter
       settings do (``partition_registers``).
     - +test=restart (commit 01fa723) writes POLE_ZERO of partition 3 from
       800 to 810 while p is 280,000 to 440,000. Its three events in flight
       must end with energy invalid, and the six later ones must equal, to
       the count, those of partition 2, which had 810 throughout.
   * - R17
     - serious
     - After BIST the top finished its two SRAMs first and raised core_ready
       while the partitions were still in their internal reset. A read of a
       partition register was accepted and never answered, and a write was
       lost.
     - The top core and core_ready stay in reset until all five engines are
       done (``core_hold_all`` in ``test_control``).
     - +test=bist (partition reads during and right after the run)
   * - R18
     - serious
     - Trial synthesis at four channels a partition (s01, 870e3b6) gave
       4,468 flops and 503,923 um² of cells with scan flops, a 1.626 mm²
       core at 62%. The placed partition was 1,260 × 1,304.1 um (p04) and
       the outline 9.23 mm² (t03), and even sized on the square it is
       7.86 mm², over the 7 mm² limit. Fitting would need 24% less cell
       area, and the flop cuts left came to under 3%.
     - Three channels a partition: 12 channels, 18 SRAMs, ports adc_ch00 to
       adc_ch11, 20-bit BIST_STATUS. The partition's width is derived from
       the top's square, and the spine's through wires take 45% of its
       tracks.
     - s02, p05 and t04, then p06 and t05 (outline 6.65 mm², setup met at
       placement with ideal clocks), the routed p07 and t06 (6.67 mm², with
       sign-off's slack group passing on both levels), the floorplan check in
       CI, and the bench runs at 12 channels
   * - R19
     - serious
     - Partition 0 at reset settings (TL 256, P 64). adc_ch01 crosses at
       sample n1 and adc_ch00 at n0 = n1 + 10. While channel 1's trace holds
       the link, TRACE_LENGTH = 8 is written at about n1 + 240. The trace
       buffer took the readout start from the live TL, so channel 0's header
       gave 2 words and the packet held n0 + 184 to n0 + 191. Raising TL to
       500 instead read older ring contents. The same follows when
       m_axis_tready holds a FIFO 0 packet.
     - The decision takes its trace settings with it. The remaining length
       (TL - P - 4) and TL are held per channel at the decision, from
       ``capture_length`` and a new ``capture_words`` registered beside it,
       and the readout start and the header use them. Release 1.1.
     - ECO runs +test=registers (TL lowered to 8 in partition 0, raised to
       500 in partition 2, and a TL write while traces wait on every channel
       position), +test=backpressure (tready held low on a FIFO 0 packet) and
       +test=decimation (partition 3); they fail on 1.0 and pass on 1.1 (k01)
   * - R20
     - serious
     - TL 256, P 0. After a readout, writing resumes at sample w, and the
       channel arms 7 writes later. PRETRIGGER = 252 written so that it
       takes effect by about w + 50, then a crossing at w + 60 was accepted,
       and the packet read ring words from n - 252 on, of which those for
       w - 192 to w - 1 were older than the last readout. P was checked only
       when the channel left its fill state.
     - The fresh-sample count goes on while the channel is armed (up to
       511), and an armed channel is ready only while the count covers
       P + 4. The check is registered from P one cycle old, which is the P
       that the decision's remaining length holds, so the trigger decision
       keeps 1.0's depth. Release 1.1.
     - ECO run +test=decimation (PRETRIGGER raised 42 cycles after the
       channel arms); fails on 1.0, passes on 1.1 (k01)
   * - R21
     - to decide
     - A filter restart just after a short energy window has closed (k + l
       = 2, or a time load within 5 samples after the window's last sample)
       ended the event with its energy invalid. The interface specification
       said that an event whose window has closed keeps its energy, and the
       design plan described what the RTL does. The model accepted a close
       up to 16 cycles late, which left the case untested.
     - The plan's rule stands, because the restart clears the accumulators
       that the energy is read from, and a restart for a settings change
       would otherwise read an energy computed with mixed settings. The
       interface specification ("Filter restart") now gives the exact
       sample at which a restart acts and when an event keeps its energy,
       and the plan ("Restart") uses the same words. No RTL change.
     - ECO runs +test=restart and +test=time_load, with the model's close
       made exact for the case (k02); they pass on 1.0 and 1.1 and fail on
       an RTL that follows the old wording
   * - R22
     - documents
     - The design plan ("Trace buffer and dead time") gave the first sample
       that can trigger again as w + P. The RTL and the interface
       specification re-arm only after P + 4 fresh samples.
     - The plan now gives w + P + 4, as the RTL does.
     - ECO run +test=decimation checks the re-arm after a P change (k01)
   * - R23
     - test
     - A BIST_START whose Update-DR fell about 40 to 150 ns after rst_n rose
       was dropped, because the acknowledge that the core reset leaves high
       was still high in tck. No run started and done never rose, so a
       tester polling done would wait for ever. The interface specification
       ("Where requests meet") refuses BIST_START only in reset or while a
       request is still pending at its release.
     - The tck side ends a request at a rising edge of the acknowledge, or
       after four tck cycles of one that stays high, which is a refusal
       (core in reset, or a request pending at its release). Release 1.1,
       as an ECO of 10 cells in the top level.
     - ECO run +test=bist (starts from about 8 to 146 ns after rst_n rises,
       the earlier ones dropped on 1.0) (k01); the refusal count's stuck
       request mutant still survives (tb/README.rst)
   * - R24
     - serious
     - Four channels a partition give a 7.86 mm² outline at 62% starting
       utilization (s01 netlist, p05 record), 12% over the 7 mm² limit. The
       derivative's wider spine and strip add about 0.2 mm² (the plan's
       estimate).
     - None to the outline. The four-channel block is kept as a derivative
       for a larger outline, with no requirement eased, and the 12-channel
       block stays the one within 7 mm². The miss stands as the
       derivative's own row in signoff/pending.
     - The derivative's pending row (dpp16_outline, 8.1145 mm², run d02),
       which its floorplan check reads for the outline it fails, and
       ``make signoff`` passing releases 1.0 and 1.1 (o13, k04, d04)
   * - R25
     - minor
     - A BIST run started in mid-packet. The internal reset drops TVALID
       before the handshake of the word in flight, and the packet ends
       without TLAST. A core-side read accepted before the run is answered
       only if the SLVERR rule of rst_n also covers the BIST reset, which the
       plan did not say.
     - No change. The interface specification already has a BIST run
       behave at the ports as rst_n, and the plan now says so for both
       releases and the derivative.
     - The derivative bench's ``+test=bist``, sections 8 and 9: the packet
       is cut 10 cycles after the Update-DR, the read ends with SLVERR and
       data 0, and the packets after the run are whole (passes at both
       levels, sign-off run d03)
   * - R26
     - minor
     - Counting the 15 pins that each partition gains misses the cut between
       P1's and P0's pins, which carries the ADC buses of P0, P2 and P3
       beside P1's other wires and gains 43 wires. At the strip's west end
       the 112 ADC wires from the notch's top edge turn towards the spine
       and take 59% of the Metal3 and Metal5 tracks of a 40 um strip,
       against 45%.
     - Spine and strip sized from the wires at their busiest cuts: the spine
       for 344 + 43 wires at 45%, 206.40 um, and the strip for 112 wires at
       45% plus its three register rows, 17 rows (64.26 um).
     - The floorplan derivation in the plan, and the derivative top's
       global route with no overflow (d02). The partition's own 5 tracks of
       overflow, around its wide selects, stand in signoff/pending.
   * - R27
     - minor
     - The partition's IR share falls from 0.6% to 0.4% while its power
       rises by a third, and the plan gave no figure to show that the
       drop fits.
     - The plan now gives release 1.1's measured 0.146% (partition) and
       0.741% (top), scaled by a third more current to about 0.2% and 1.0%,
       inside the shares of 0.4% and 1.2%.
     - Sign-off's ir check at both derivative levels, 0.175% and 0.750%, and
       the IR sum script, 0.903% at the workload's power and 1.129% at 1.25
       times it (d03)
   * - R28
     - moderate
     - ext_sync is high while rst_n is low, while a BIST run holds the core,
       or as a sync pulse that is still high when the reset ends. The time
       base's two sync registers reset to 0, so the first sample of ext_sync
       after the release reads as a rising edge. The time base loads
       TIME_PRESET two cycles after the specification's time 0, the
       partitions restart once more, and every later time stamp is 2 lower
       than the interface specification ("Time stamps and sample
       numbering") gives, since a load there needs a high sampled after a
       sampled low. Known fault of releases 1.0, 1.1 and 2.0.
     - Fixed in release 2.1 (dpp16_eco/rtl/time_base.patch): the two sync
       registers hold ext_sync inverted, so their reset value reads as a
       sampled high, and the edge gate takes its inputs the other way round.
       In metal, a spare inverter (``spare_g22_0``, 40 um away) and the two
       inputs of the existing gate swapped (run m02). Fixed in the RTL of
       release 1.2 (release12/rtl/time_base.patch).
     - Release 2.1's copy of the bench. ``+test=resets`` holds ext_sync
       high from inside a 40-cycle rst_n until 560 cycles after its release,
       then raises a pulse six cycles before the release of a 100-cycle
       rst_n and lowers it ten cycles after. ``+test=bist`` holds it high
       through a BIST run and the rst_n that follows. The first traces and
       records after each release must carry time stamps counted from it.
       Release 2.0 gives stamps 2 lower in all three, and the patched RTL
       passes (run m01). The release at the end of a BIST run alone is not
       checked, because the host does not know its cycle.
   * - R29
     - moderate
     - A BASELINE write while the restorer runs. The accumulator is divided
       by the new shift at once, so BASELINE_VALUE jumps and then climbs
       back over about 4.5 × 2^BLR_SHIFT samples. With x = 100 settled at
       BLR_SHIFT 8, a write of 12 makes it read 6. The interface
       specification gave neither, and the OFFSET trim, which reads
       BASELINE_VALUE, gives a wrong OFFSET in that time. Known fault of
       releases 1.0, 1.1 and 2.0.
     - Settled in the interface specification of release 2.1 ("Baseline
       value"): a write while the average runs makes it settle anew, within
       1 LSB after 2^s ln E samples and exactly after 2^s (ln E + 1), and the
       OFFSET trim waits that long. The model of release 2.1 follows. No RTL
       change, so the rule holds for every release.
     - ``+test=registers`` of release 2.1, its last part: BASELINE of
       partition 3 goes from 8 to 12 with channels 12 and 13 settled at
       x = 100. BASELINE_VALUE is read before the write, just after it (6 to
       8 and 7 to 9 from the model), after the specification's 18,610
       samples (within 1 LSB of 100) and after its 22,706 samples (100).
       Channel 12 is checked against the reference model and channel 13
       against the specification's figures. Passes on 2.0's RTL and in
       release 2.1's sign-off record (run m02).
   * - R30
     - minor
     - rst_n asserts after a failing BIST run while BIST_STATUS is selected.
       rst_n clears the fail registers and the core-side done at once, but
       the tck-side done and core-running bits follow two tck edges later,
       so a Capture-DR in that window reads done with every pass bit set and
       the core out of reset. The quasi-static exception on the path from
       the fail bits to the TAP assumes that those bits move only while done
       is low, and rst_n breaks that. Known fault of releases 1.0, 1.1 and
       2.0.
     - Fixed in release 2.1 (dpp16_eco/rtl/test_control.patch): the core
       reset also clears the tck-side synchronizers of done and of the core
       reset, so done falls and the reset bit rises with the fail clear. In
       metal, a spare MUX2 (``spare_g03_12``, 69 to 108 um from the four
       flops) as the AND of the two resets (run m02). The crossing entry of
       the fail bits restates its reason, and the new reset has an entry of
       its own. Fixed in the RTL of release 1.2
       (release12/rtl/test_control.patch), where the core reset's copy that
       clears the two synchronizers is the one that asserts with the pin
       (see R31).
     - Release 2.1's copy of the bench, ``+test=bist``, sections 10 to 13:
       four BIST runs, each followed by rst_n with BIST_STATUS selected and
       one Capture-DR at the first, second, third or fourth rising tck edge
       after rst_n falls. Each must read 0x000002. Release 2.0 reads
       0xFFFFFD at the first two, and the patched RTL passes (run m01). The
       BIST runs there are clean, because the RTL bench cannot make an SRAM
       fail, so that case shows a stale status rather than a failing one
       turned into a pass.
       The failing run is at netlist level: at commit e4eae1a, ``make
       dpp16-metal-eco-bist-reset`` runs BIST four times with a stuck SRAM
       (status f7bde1) and captures at the first to fourth edge. 2.1's
       netlist reads 000002 at each, and 2.0's reads fffffd at the first two
       (run m02).
   * - R31
     - serious
     - rst_n falls in the clk cycle after the handshake of a core-side read
       of TIME_PRESET_HI, which holds 0x1030. The register file's answer to
       the bridge is cleared by the synchronously asserted core reset, two
       clk edges after the pin, while the registers and partitions it reads
       and writes were cleared by the pin at once. The read ends OKAY with
       data 0, and a write in the same window is acknowledged OKAY and lost.
       In silicon the clear meets the capture edge at any time, so a read can
       return some bits cleared and others not. Known fault of releases 1.0
       to 2.1.
     - Releases 1.2 and 2.2: the whole core (top logic, partitions, FIFOs,
       BIST engines and the test control's clk side) takes the synchronously
       asserted copy, so the answer and all it reads or writes enter reset at
       the same clk edge, the second after the pin falls. An access that the
       core completed by then ends OKAY with the value from before the reset
       (interface specification, "Where requests meet"). Only the TAP's
       status synchronizers keep the copy that asserts with the pin (R30).
     - ``+test=reset_sweep`` of releases 1.2 and 2.2, its last part: 124
       trials with rst_n falling 1 ns later each time, from about seven clk
       cycles before the handshake of a TIME_PRESET_HI read to nine after it,
       each after a write of 0x1030 and with a 16-cycle reset, then the same
       for THRESHOLD of channel 1 of partition 2. A read must end SLVERR with
       data 0 or OKAY with the value from before the reset. Releases 1.1 and
       2.1 give OKAY with data 0 in the eight trials 0.156 to 7.156 ns after
       the handshake (``make release12-cases-on-release``,
       ``release22-cases-on-release``), and 1.2 and 2.2 end those OKAY with
       0x1030 (run n01). The clear meeting the capture edge in silicon is the
       reset-crossing check's (``make reset-crossings``): 787 violations in
       1.1's register file, 791 in 2.1's, none in 1.2 and 2.2 (run n01).
   * - R32
     - serious
     - axil_rst_n falls shortly before the axil_clk edge of a read handshake
       while the last core-side transfer was a write. The pin clears the
       slave's READY registers at once, and that change reaches
       bridge_request and the load enables of the bridge address and data,
       which cross into clk, over paths that nothing relates to the edge. At
       the edge bridge_request can be captured high with bridge_write still
       1 and the address mixed, and the register file performs a
       configuration write that the host never made. RTL simulation cannot
       show it. Known fault of releases 1.0 to 2.1.
     - Releases 1.2 and 2.2: every register of the slave takes the
       synchronously asserted reset, so the bridge registers and all that
       steers them change only on axil_clk edges. The outputs are gated by a
       register that the pin's copy clears, so they are still low from the
       pin's fall on.
     - ``make reset-crossings`` on the synthesized top with the partitions'
       netlists: 98 violations in the AXI4-Lite slave of releases 1.1 and 2.1
       (bridge_request, bridge_write, the address, data and strobes reading
       the READY registers that axil_rst_n clears), none in 1.2 and 2.2 (run
       n01). Its bad case (``make reset-crossings-case``) runs in CI.
   * - R33
     - serious
     - axil_rst_n falls shortly before the axil_clk edge of a core-side
       handshake, and the host's master, reset by the same pin, drops its
       VALIDs and may change its address and data at once, as the AXI
       protocol allows. The slave takes handshakes until its reset asserts
       at the second edge after the pin, and the handshake edge loaded
       bridge_request and the bridge registers straight from the host's
       inputs over different paths. The request could then be launched with
       registers of neither transfer (a read's address with the previous
       write's data and bridge_write = 1, or address 0x000), and the register
       file performed a write that the host never made. R32's fix covered
       the slave's own registers, not its inputs. Known fault of releases
       1.0 to 2.2 as signed off at ec7f224.
     - Releases 1.2 and 2.2 (release12/rtl/axil_slave.patch and release22's):
       the handshake edge loads staging registers only, a launch register
       samples outputs_on (cleared by the pin at once) at the next edge, and
       the bridge registers and the request load from registers one edge
       later. A transfer taken after the pin fell is dropped, and one taken
       before goes on whole (interface specification, "Where requests
       meet").
     - Three checks, each failing on the signed-off slaves and passing on
       the fixed ones (run n07). ``make bridge-race``: a timing simulation of
       the slave synthesized alone, with axil_rst_n and the VALIDs falling in
       10 ps steps from 4 ns before the handshake edge to past the second
       edge after it (21,462 trials), gives 296 (1.2) and 399 (2.2) mixed
       launches, none after the fix; its bad case runs in CI. ``make
       reset-crossings`` with the AXI4-Lite inputs as host inputs: 49
       registers of the slave read them in both signed-off netlists, none
       after the fix. ``+test=reset_sweep``: 172 pairs of writes (a channel's
       THRESHOLD and TIME_PRESET_LO) cut by axil_rst_n in 0.5 ns steps from
       22.9 ns before the handshake to 62.6 ns after it, with the host
       switching address, data and strobe at the fall, each judged by the
       interface specification's rule. The signed-off slaves, like 1.1's and
       2.1's, perform the 62 writes cut 0.134 to 15.134 ns after the
       handshake, which must be dropped.
