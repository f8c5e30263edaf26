===================================
Moraine-DPP interface specification
===================================

Moraine-DPP takes one 14-bit sample per channel per clk cycle from 12 ADC
channels, sends trace packets and event records on a 64-bit AXI4-Stream port,
and is set up through a 32-bit AXI4-Lite port. A TAP gives the tester scan mode
and the memory BIST. The design is built as four hardened partitions of three
channels each under a top level. This specification is written to be verified
from, and the design plan describes how the function is built.
The 16-channel derivative is specified by its differences in `16-channel
derivative`_.


Conventions
===========

A cycle is one period of the named clock. "At edge e" means the rising edge
that ends a cycle, and a register written at edge e shows the new value in the
cycle after it. Latencies count clk edges unless another clock is named. All
resets are active low and assert asynchronously. Bit fields are written
[msb:lsb], and multi-word values are little-endian.

Time stamps and sample numbering
--------------------------------

The time base T is a 48-bit counter in clk that increments every cycle and is 0
while the core is in reset. The ADC value captured by the ADC port register at
clock edge e carries the time stamp T(e), the value that the time base
register takes at the same edge. Time stamps in packets are therefore the
stamps of samples, and two samples captured k edges apart differ by exactly k
unless the time base was loaded between them. T wraps from 2^48 - 1 to 0,
which is a step of one and restarts nothing.

If rst_n is sampled high at clk edge r after being low, the synchronized core
reset is released after edge r + 1. The time base sits behind one more
register, the one that also holds the top's logic during BIST, and is
released after edge r + 2. The samples captured at edges r + 1 and r + 2
therefore both carry time 0, the sample of edge r + 3 carries 1, and counting
goes on from there. core_ready is 1 from edge r + 2, so the sample captured at
the edge at which core_ready rises carries 0 and the next one carries 1. The
same holds at the end of a BIST run, which the host sees only through STATUS
or the TAP, and a test that needs the absolute time after a run loads the
time base with ext_sync.

ext_sync is registered at the top. If it is sampled high at edge e after
being low at edge e - 1, the time base takes TIME_PRESET at edge e + 1. The
sample captured at edge e + 1 has the time stamp TIME_PRESET, and counting
goes on from there. After rst_n, the first rise that can load is one sampled
high at edge r + 4 after a low at r + 3, and a level high before that loads
nothing. A load restarts the filters of every partition (see
`Filter restart`_). The partitions see the load as a break in the
sequence of time stamps. A load of exactly the value that T would have taken
anyway therefore changes nothing and restarts nothing.

A crossing on any of the four samples captured just before the first sample
with TIME_PRESET is dropped. It makes no event, flags no pile-up and is
counted in neither EVENTS nor LOST. Those samples are still in the channel pipeline when
the new time base reaches the partition, and a time stamp for them would mix
the two bases. Crossings on earlier samples are handled as usual, and their
time stamps stay in the old base.

ext_veto is registered at the same edge as the ADC port register, and the veto
of a sample is the level of ext_veto at the edge that captured it. A sample
with veto cannot trigger and counts as dead.

Channel c of partition p (c = 0 to 2, p = 0 to 3) is ADC input
``adc_ch(3p + c)``. Channel 7, for example, is channel 1 of partition 2. A
packet names its partition and its channel within the partition.


Top-level ports
===============

The functional budgets apply in modes func, capture and bist. Minimum input
and output delays are 0 ns. Every port is modelled with an ``sg13g2_buf_2``
driver and a 20 fF load.

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 12 44

   * - Port
     - Dir
     - Width
     - Budget
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core and ADC sample clock, 7.6923 ns
   * - ``axil_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, clk divided by 2, rising edges on every other rising
       edge of clk
   * - ``tck``
     - in
     - 1
     -
     - JTAG clock, 50 ns, asynchronous
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, at least 16 clk cycles
   * - ``axil_rst_n``
     - in
     - 1
     -
     - AXI4-Lite reset, at least 8 axil_clk cycles
   * - ``trst_n``
     - in
     - 1
     -
     - TAP reset, at least 4 tck cycles, and low at power-up, since the TAP
       has no power-on reset
   * - ``adc_ch00`` to ``adc_ch11``
     - in
     - 14
     - 2.7 ns
     - ADC samples on clk, unsigned offset binary. Channels 0 to 5 enter on
       the notch's left edge and channels 6 to 11 on its top edge.
   * - ``m_axis_tdata``
     - out
     - 64
     - 3.85 ns
     - stream data on clk
   * - ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 1
     - 3.85 ns
     - stream valid and last word of a packet
   * - ``m_axis_tready``
     - in
     - 1
     - 3.85 ns
     - stream ready
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 16
     - 6.9 ns
     - byte addresses on axil_clk, all 16 bits decoded
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_bready``,
       ``s_axil_arvalid``, ``s_axil_rready``
     - in
     - 1
     - 6.9 ns
     - AXI4-Lite handshakes
   * - ``s_axil_wdata``
     - in
     - 32
     - 6.9 ns
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - 6.9 ns
     - byte strobes
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_arready``, ``s_axil_rvalid``
     - out
     - 1
     - 6.9 ns
     - AXI4-Lite handshakes
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2
     - 6.9 ns
     - OKAY = 0, SLVERR = 2, DECERR = 3
   * - ``s_axil_rdata``
     - out
     - 32
     - 6.9 ns
     - read data
   * - ``ext_sync``, ``ext_veto``
     - in
     - 1
     - 4.2 ns
     - time base load and veto, synchronous to clk
   * - ``tms``, ``tdi``
     - in
     - 1
     - 20 ns
     - JTAG, on tck
   * - ``tdo``
     - out
     - 1
     - 20 ns
     - JTAG, changes on the falling edge of tck
   * - ``scan_in``
     - in
     - 16
     - T/5
     - scan chain inputs on clk
   * - ``scan_out``
     - out
     - 16
     - T/5
     - scan chain outputs on clk
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, constant within a mode

The scan budget T/5 is a fifth of the clk period of the mode, 8 ns in shift.
In the RTL, ``scan_in[4p + j]`` is connected to ``scan_in[j]`` of
partition p and partition ``scan_out[j]`` drives ``scan_out[4p + j]``, and
the chains are inserted by the flow. Chain i runs from ``scan_in[i]`` through
chain (i mod 4) of partition (i div 4), then through a lockup latch and a
segment of the top's flops, to ``scan_out[i]``.


Partition ports
===============

``dpp_partition`` has the parameter ``CHANNELS``. Its default is 3, the only
value the top is wired for, and the top never overrides it. All ports are on
clk.

.. list-table::
   :header-rows: 1
   :widths: 24 6 14 56

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - core reset from the top, already synchronized (asserted and released
       on clk edges; in releases 1.0 to 2.1 asserted with the pin)
   * - ``adc_data``
     - in
     - 42
     - channel c in bits [14c+13:14c], straight from the top's ADC port
       register (cycle 0). Partition p gets ``adc_ch(3p)`` to
       ``adc_ch(3p + 2)``.
   * - ``time_stamp``
     - in
     - 48
     - T of the sample on ``adc_data`` in the same cycle
   * - ``veto``
     - in
     - 1
     - veto of the sample on ``adc_data`` in the same cycle
   * - ``cfg_select``
     - in
     - 1
     - this partition is addressed
   * - ``cfg_address``
     - in
     - 8
     - register index r, no reset
   * - ``cfg_write_data``
     - in
     - 16
     - write data, no reset
   * - ``cfg_write``, ``cfg_read``
     - in
     - 1
     - one-cycle strobes, valid only with ``cfg_select``
   * - ``cfg_read_data``
     - out
     - 16
     - read data, valid with ``cfg_read_valid``
   * - ``cfg_read_valid``
     - out
     - 1
     - one-cycle pulse exactly 2 cycles after the ``cfg_read`` cycle
   * - ``event_data``
     - out
     - 16
     - event link word
   * - ``event_valid``, ``event_last``
     - out
     - 1
     - link valid, and last word of a packet
   * - ``event_ready``
     - in
     - 1
     - link ready
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan segments, ``scan_out`` tied to 0 in the RTL
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - 1 in shift and capture, bypasses the BIST internal reset
   * - ``bist_start``
     - in
     - 1
     - one-cycle start pulse
   * - ``bist_done``
     - out
     - 1
     - high from the end of a run until the next ``bist_start``, low after
       rst_n
   * - ``bist_fail``
     - out
     - 4
     - [0] history SRAM, [1 + c] trace SRAM of channel c, sticky until the
       next ``bist_start``

A write strobe at edge e changes the register at edge e + 1. A strobe with
``cfg_select`` low is ignored. The event link follows the AXI4-Stream rules:
a word moves at an edge where valid and ready are both high, and once valid is
high, valid, data and last hold until the word moves.


AXI4-Lite
=========

The slave handles one transfer at a time. It raises AWREADY and WREADY
together, one axil_clk cycle after both AWVALID and WVALID are high, and
ARREADY one cycle after ARVALID. The response follows after the access is
done, and the next transfer is accepted once the response has been taken.
ID, VERSION, STATUS and SCRATCH are answered by the slave itself in the next
cycle. Every other register lives in the clk domain and is reached through a
request to the core side, which starts two axil_clk cycles after the
handshake.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Address
     - Response
   * - any address with [1:0] ≠ 0
     - SLVERR, nothing written, read data 0
   * - 0x0000 to 0x0028, the addresses listed below (0x000C is not one)
     - OKAY
   * - 0x1000 to 0x1FFF
     - partition registers, OKAY. A write needs wstrb[1:0] = 2'b11, or it
       gets SLVERR and nothing is written.
   * - any other address
     - DECERR, nothing written, read data 0

A write to a read-only register gets OKAY and changes nothing. Global
registers take byte strobes, and a partial write changes only the strobed
bytes.

Core-side addresses (0x0010 to 0x0024 and the partitions) are accepted only
while the core is ready (STATUS bit 0). An address that gets SLVERR or DECERR
is answered at once, also while the core is not ready. For the other
core-side addresses AWREADY, WREADY and ARREADY stay low while the core is
not ready, and the transfer waits. A partition write with wstrb[1:0] other
than 2'b11 waits in the same way before it gets SLVERR. A core-side transfer
that was accepted before the core dropped out of ready ends with SLVERR and
read data 0, unless the core completed the access before a BIST run took it
out of ready. Such a transfer ends OKAY, and a read returns the value from
before the run. The case under rst_n is given in `Where requests meet`_.

Global registers
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 16 48

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ID
     - RO
     - 0x4D445050
     - "MDPP"
   * - 0x0004
     - VERSION
     - RO
     - 0x00010000
     -
   * - 0x0008
     - STATUS
     - RO
     - 0x00000008
     - [0] core_ready, [1] bist_done of all five engines, [2] bist_pass (all
       engines done and no fail bit set), [3] stream_idle (no packet
       streaming and every queue empty)
   * - 0x0010
     - TIME_LO
     - RO
     -
     - T[31:0]. The read latches T[47:32] of the same cycle into TIME_HI.
   * - 0x0014
     - TIME_HI
     - RO
     - 0
     - [15:0] the snapshot
   * - 0x0018
     - TIME_PRESET_LO
     - RW
     - 0
     - [31:0]
   * - 0x001C
     - TIME_PRESET_HI
     - RW
     - 0
     - [15:0]
   * - 0x0020
     - FIFO_LEVEL01
     - RO
     - 0
     - [8:0] words in queue 0, [24:16] words in queue 1
   * - 0x0024
     - FIFO_LEVEL23
     - RO
     - 0
     - [8:0] words in queue 2, [24:16] words in queue 3
   * - 0x0028
     - SCRATCH
     - RW
     - 0
     - [31:0], in the AXI4-Lite domain, reset by axil_rst_n

ID, VERSION, STATUS and SCRATCH can be accessed at any time, also while the
core is in reset. The STATUS bits come from the clk domain and read as the
reset value while the core is in reset. A queue level counts every word
written and not yet read, including a packet that is still being written.
Unused bits read 0.

Partition registers
-------------------

The registers of partition p are 16 bits wide at byte address
0x1000 + 0x400·p + 4·r, with the data in bits [15:0]. Reads return 0 in
[31:16], and writes ignore those bits. Channel c uses r = 0x10 + 0x10·c plus
the offsets below, so the channel registers occupy r = 0x10 to 0x3B. An index
that names no register reads 0 and ignores writes, and bits that a register
does not define read 0. For example, THRESHOLD of channel 2 of partition 1 is
r = 0x31 at byte address 0x14C4.

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 14 44

   * - r
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - PART_ID
     - RO
     - 0x5003
     - 0x5000 + CHANNELS
   * - 0x01
     - CHANNEL_ENABLE
     - RW
     - 0x0007
     - [c] lets channel c trigger, c = 0 to 2
   * - 0x02
     - FAST_FILTER
     - RW, restart
     - 0x0024
     - [2:0] L, clamped to 2..6, [6:4] G, clamped to 0..4
   * - 0x03
     - DECIMATION
     - RW, restart
     - 1
     - [1:0] code, D = 4 << code
   * - 0x04
     - ENERGY_RISE
     - RW, restart
     - 32
     - [7:0] k, where 0 is taken as 1
   * - 0x05
     - ENERGY_GAP
     - RW, restart
     - 48
     - [8:0] l, clamped to k..511 - k
   * - 0x06
     - POLE_ZERO
     - RW, restart
     - 0
     - [15:0] M
   * - 0x07
     - TRACE_LENGTH
     - RW
     - 256
     - [8:0] TL, [1:0] forced to 0, clamped to 8..500
   * - 0x08
     - PRETRIGGER
     - RW
     - 64
     - [8:0] P, clamped to 0..TL - 4
   * - 0x09
     - BASELINE
     - RW
     - 8
     - [3:0] BLR_SHIFT, clamped to 4..12
   * - 0x0A
     - RESTART
     - WO
     -
     - any write restarts the filters, reads 0
   * - 0x0B
     - STATUS
     - RO
     -
     - [0] restart window active, [1] bist_done, [5:2] bist_fail
   * - 0x10 + 16c
     - OFFSET
     - RW
     - 8192
     - [13:0]
   * - 0x11 + 16c
     - THRESHOLD
     - RW
     - 200
     - [15:0], unsigned
   * - 0x12 + 16c
     - HYSTERESIS
     - RW
     - 50
     - [15:0], unsigned
   * - 0x13 + 16c
     - BASELINE_VALUE
     - RO
     - 0
     - [15:0] the baseline restorer's average of x, signed (see `Baseline
       value`_)
   * - 0x14 + 16c
     - EVENTS_LO
     - RO
     - 0
     - recorded events [15:0]. The read loads [31:16] into the holding
       register.
   * - 0x15 + 16c
     - EVENTS_HI
     - RO
     - 0
     - the holding register
   * - 0x16 + 16c
     - LOST_LO
     - RO
     - 0
     - lost crossings [15:0]. The read loads [31:16] into the holding
       register.
   * - 0x17 + 16c
     - LOST_HI
     - RO
     - 0
     - the holding register
   * - 0x18 + 16c
     - PILEUP
     - RO
     - 0
     - records with the pile-up flag, saturating at 0xFFFF
   * - 0x19 + 16c
     - DEAD_LO
     - RO
     - 0
     - dead samples [15:0]. The read loads [31:16] into the holding register.
   * - 0x1A + 16c
     - DEAD_HI
     - RO
     - 0
     - the holding register
   * - 0x1B + 16c
     - COUNTER_CLEAR
     - WO
     -
     - writing 1 in bit 0 clears the channel's four counters, reads 0

FAST_FILTER, ENERGY_RISE, TRACE_LENGTH and BASELINE store the clamped value
(ENERGY_RISE stores 1 for a written 0). ENERGY_GAP and PRETRIGGER store the
written value and are clamped where they are used, against the current k and
TL, so the result does not depend on the order in which the settings were
written. A read returns the value in use, clamped. Counters reset to 0 on
rst_n. A write marked "restart" restarts the filters of the partition even when
it leaves the value unchanged.

Each partition has one 16-bit holding register for the upper halves of its
counters. A read of any \*_LO register loads the upper half of that counter
into it, and every \*_HI register of every channel returns it. Software reads
LO and then HI of the same counter, with no other LO read of that partition in
between, and gets a coherent 32-bit value even while the counter carries.
Reading DEAD_LO of channel 0 and then LOST_HI of channel 2, for example,
returns the upper half of channel 0's DEAD.

Baseline value
--------------

BASELINE_VALUE is the running average of x = a - OFFSET that the channel's
baseline restorer keeps, with the update rule, the tap at depth L + G + 5 and
the shift BLR_SHIFT given in the design plan (section "Baseline restorer").
It is 0 after a core reset (rst_n or a BIST run), and a filter restart does
not touch it. The average keeps the pulses of recorded events out. For an
event that triggers at sample n and whose energy window ends with sample c,
the last sample of step jt + k + l, the samples a[n - L - G - 1] to
a[c - L - G - 1] do not enter it, and a later event in the window extends
that span. Both ends may lie up to 2 samples either way (see `Latencies`_).
Outside an open window, a pulse whose crossing is lost does enter the
average.

The value is meant for trimming OFFSET. On a constant input it settles at x
exactly, with a time constant of about 2^BLR_SHIFT samples, and writing
OFFSET + BASELINE_VALUE to OFFSET then brings it to 0. Between energy windows
the average does take in the rest of long decay tails, so a reading taken at
a high count rate lies above the level under the pulses.

A BASELINE write leaves the restorer's accumulator as it is and divides it by
the new shift from the sample at which the register changes (see
`Latencies`_). BASELINE_VALUE therefore jumps and then settles anew at the
same x. From a value v settled under shift s0, the new shift s gives
floor(v × 2^(s0 - s)) at once if s is larger, and a value from
v × 2^(s0 - s) to (v + 1) × 2^(s0 - s) - 1 if s is smaller. Let E be the
size of that jump in LSB, taken to the end of the range farther from v for a
smaller shift. If E is at least 1, BASELINE_VALUE is within 1 LSB of v after
at most 2^s × ln E samples and equals v after at most 2^s × (ln E + 1)
samples, counted from the sample at which the register changes. Samples in
which the average is frozen do not count. BASELINE_VALUE shows bits [15:0] of
the average, which wrap while it lies outside the 16-bit range after a
BASELINE write.

For example, with v = 100 settled at BLR_SHIFT 8, a write of 12 makes
BASELINE_VALUE read 6 at once (E = 94). It is back within 1 LSB of 100 after
at most 18,610 samples and reads 100 again after at most 22,706 samples,
175 us at 130 MHz.

The trim needs the settled value, so after a BASELINE write the host waits
2^s × (ln E + 1) samples and the write latency before it reads BASELINE_VALUE
for a trim. A value read earlier can leave OFFSET wrong by up to E.

No energy depends on BASELINE_VALUE or BLR_SHIFT. The energy filter sums x,
though, so it sees an OFFSET write as a step in x. An event whose span from
step jt - 2 to step jt + h overlaps the k + l steps that follow the write gets
an energy that includes the step's response, and later events are not
affected. The write restarts nothing and flags nothing, and OFFSET is
therefore written between measurements.

Dead time and pending events
----------------------------

A channel is dead, and every sample counts in DEAD, while it is not armed.
It is not armed while CHANNEL_ENABLE is 0 for it, while veto is high, during
a restart window, while its trace waits for readout or refills, while two of
its events are pending, and while the shared divider works on its last
fraction. A crossing while the channel is not armed counts in LOST.

A channel holds up to two pending events. An event is pending from its
trigger until the last word of its record has left the partition, that is,
until ``event_valid`` and ``event_ready`` are both high on the record's word
with ``event_last``. A record held in a link that the top holds off therefore
keeps its slot, and a channel with two such records counts its next crossing
in LOST.

After the trace of an event has been read out, the channel re-arms once P + 4
fresh samples have been written, provided fewer than two events are pending
and no restart window is active. The first trigger after a reset needs the
same P + 4 samples. When the readout starts and how long it takes are left to
the design, and no test may depend on the re-arm cycle. As a guide, the trace
is complete TL - P samples after its trigger and its readout takes at least
TL cycles, so with an idle link a channel triggers again about 2 TL samples
after its previous trigger at the earliest.

Filter restart
--------------

The filters of a partition restart on the release of rst_n, at the end of a
BIST run, when ext_sync loads the time base, on a write to FAST_FILTER,
DECIMATION, ENERGY_RISE, ENERGY_GAP, POLE_ZERO or RESTART, and whenever the
time stamp at the partition does not follow the previous one by exactly one.
A restart reaches the pending events at one sample, the restart sample q.
After a time load, q is the fifth sample before the first one with
TIME_PRESET, so the four samples whose crossings are dropped follow it, and
the same holds at any other break in the time stamps. After a write, q can be
any sample that the write's latency bound allows (see `Latencies`_). A restart
has these effects at the ports:

- An event ends if its energy window is still open at q, even if its energy
  has already been taken. The window is open up to and including the last
  sample of step jt + k + l, and an event that triggers on q ends as well.
- An event whose window has closed ends too if its energy has not yet been
  taken from the filter. The energy is taken 5 to 7 samples after the last
  sample of step jt + h + 1, at a sample that depends on the channel. Here jt
  is the step of the trigger sample and h = floor((k + l) / 2), as in the
  design plan, section "Energy of an event". Such an event therefore ends if
  q is at most 4 samples after that sample, and keeps its energy if q is 7 or
  more samples after it. No test may depend on a restart sample in between.
- The record of an event that ends goes out with the energy invalid flag,
  energy 0, its fraction, and the pile-up and veto flags collected up to and
  including q, and its trace is sent as usual. No energy window stays open
  after a restart. An event that keeps its energy keeps it also while its
  record waits in the link.
- The restart window begins and lasts until both k + l decimated steps and
  2L + G samples have passed. Every channel of the partition is dead during
  the window, and STATUS bit 0 reads 1.
- During the first 2L + G samples no crossing is detected. Nothing is counted
  in LOST and nothing is flagged. The comparator starts disarmed and re-arms
  once f drops below THRESHOLD - HYSTERESIS. No test may depend on whether it
  re-arms on a sample inside those 2L + G samples.
- A crossing after the first 2L + G samples and before the end of the window
  is counted in LOST. It flags nothing, because no window is open.
- Energies of events that trigger after the window count the data before the
  restart as zero.

From the release of a core reset to the end of the first 2L + G samples of the
restart that follows, no crossing is detected or counted.

The energy comes after the window has closed only for short windows, with
k + l = 2 at every D and with k + l = 3 or 4 at D = 4. For example, with
k = l = 1 and D = 8 the window of an event ends with the last sample c of
step jt + 2, and h = 1. A time load ends the event if its first TIME_PRESET
sample comes at most 9 samples after c, and leaves its energy if it comes 12
or more samples after c. With the reset values the energy is taken long
before c, and a time load ends the event if its first TIME_PRESET sample
comes at most 5 samples after c, and leaves its energy from 6 samples on.

Latencies
---------

The figures below bound the latencies that the function leaves to the
implementation. The reference model accepts any value within each bound, and
a test must not depend on where inside a bound the design sits.

.. list-table::
   :header-rows: 1
   :widths: 54 46

   * - From
     - To, and bound
   * - AWVALID and WVALID of a core-side write (clk cycle in which both
       are first high)
     - the register changes 4 to 40 clk cycles later. Because settings act
       at different depths of the channel pipeline, the new value may apply
       from a sample captured as early as 8 cycles before that cycle.
   * - ARVALID of a core-side read
     - the value read is the register's value in a cycle 0 to 40 clk cycles
       later
   * - release of the core reset
     - the first filter restart begins 0 to 4 cycles later
   * - time base load (first sample with TIME_PRESET)
     - the filter restart begins 0 to 4 cycles later. Pending events end
       exactly at the restart sample given in `Filter restart`_.
   * - trigger of an event, and the close of its energy window
     - the baseline freeze starts and ends within 2 samples of the points
       given in `Baseline value`_
   * - decision of a sample
     - LOST and DEAD include it within 10 cycles. DEAD may differ from the
       number of dead samples by up to 8 either way.
   * - trigger of an event
     - EVENTS includes it, and PILEUP a flagged record, no later than the
       cycle in which its record leaves the partition
   * - Update-DR of BIST_START, when the run is not refused
     - the core is held, with TVALID and core_ready low, within 24 clk
       cycles


Packets
=======

Both packets are whole numbers of 64-bit stream words. On the partition's
16-bit link, link word 4i + m carries bits [16m+15:16m] of stream word i, and
the last link word of a packet is marked with ``event_last``. The partition
sends 0 in the partition field, and the top inserts the partition index.

Trace packet
------------

A trace packet has 1 + TL/4 stream words.

.. list-table:: Word 0
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [47:0]
     - T of the trigger sample n
   * - [57:48]
     - TL/4, the number of sample words (at most 125, with [57:55] = 0)
   * - [59:58]
     - channel within the partition, 0 to 2
   * - [61:60]
     - partition
   * - [63:62]
     - 2'b01

Words 1 to TL/4 hold the samples n - P to n - P + TL - 1 in time order. Sample
i of the trace (i = 0 for sample n - P) lies in word 1 + i/4, bits
[16(i mod 4)+15 : 16(i mod 4)], as {2'b00, a}, the raw 14-bit ADC value.

Event record
------------

An event record has two stream words.

.. list-table:: Word 0
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [47:0]
     - T of the trigger sample n
   * - [54:48]
     - 0
   * - [55]
     - energy invalid: a restart ended the event (see `Filter restart`_),
       and the energy reads 0
   * - [56]
     - veto was high at some sample of the window
   * - [57]
     - pile-up
   * - [59:58]
     - channel within the partition, 0 to 2
   * - [61:60]
     - partition
   * - [63:62]
     - 2'b10

.. list-table:: Word 1
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [47:0]
     - energy E, 48-bit two's complement
   * - [55:48]
     - fraction: the crossing lies frac/256 of a sample period before
       sample n
   * - [63:56]
     - 0

Order
-----

On one channel the trace packet of an event comes before its record, traces
keep trigger order, and records keep trigger order. The trace of a later
event may come before the record of an earlier one. Between channels of a
partition any interleaving of whole packets is allowed, and each partition's
packets reach its queue in the order of its link. The stream serves the four
queues in round robin, one whole packet at a time: after a packet from queue
q it takes the next of q + 1, q + 2, q + 3 and q (mod 4) that holds a complete
packet. A packet is never dropped and never split.

Queues
------

Partition p writes queue p. FIFO 0 holds queues 0 and 1 and FIFO 1 holds
queues 2 and 3, 256 words each. A packet is visible to the stream only once
its last word has been written. A queue that lacks room for the next word
holds off its link (``event_ready`` low) until the stream frees room.

The FIFO stores the last word of every packet with bits [63:62] = 2'b11, and
the stream clears those two bits to 2'b00 as it sends the word with TLAST.
Both kinds of packet have at least two words, and the last word of each has
[63:62] = 2'b00 (a sample word, or word 1 of a record), so no other word can
carry the code and TDATA shows every word as the packet formats give it.

A packet that the stream has started holds its FIFO's single port for reads
until its word with TLAST has been accepted, and that FIFO takes no writes
meanwhile. While TREADY stays low on such a packet, the links of both
partitions of that FIFO are held off, even when their queues have room, and
the queues of the other FIFO go on filling until they are full.

AXI4-Stream
-----------

TDATA, TVALID and TLAST come straight from registers. TVALID rises with the
first word of a packet and stays high until the word with TLAST has been
accepted. While TVALID is high and TREADY low, TDATA and TLAST hold. There are
no gaps inside a packet, and the link controller can count on one word per
cycle for as long as it holds TREADY high. After the word with TLAST has been
accepted, TVALID is low for at least one cycle before the next packet
begins.


Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - The core enters reset at the second clk edge after the pin falls
       (releases 1.0 to 2.1: at once), and from then on TVALID is low. A
       packet cut by the reset ends without TLAST, and the
       link controller must discard it. With core_ready at 0, core-side
       AXI4-Lite accesses wait, and an accepted one ends with SLVERR unless
       the core had already completed it (see `Where requests meet`_). ID,
       VERSION, STATUS and SCRATCH stay accessible. The TAP works, and
       BIST_STATUS bit 1 reads 1.
     - core_ready is 1 from edge r + 2, with r as in `Time stamps and sample
       numbering`_. Queues are empty, settings and counters hold their reset
       values, the filters restart, and every channel refills its trace
       before it can trigger. The first packet on the stream is a whole
       packet.
   * - ``axil_rst_n``
     - All AXI4-Lite outputs are low from the pin's fall on, and the slave
       enters reset at the second axil_clk edge after it. A core-side
       transfer is handed to the core if the pin falls after the axil_clk
       edge that follows its handshake. It then completes there (a write is
       performed whole), and its response is lost. A transfer whose pin fall
       comes earlier is dropped, whatever the host's inputs do once the pin
       has fallen. The core runs on, and the stream goes on.
     - The slave's reset is released at the second axil_clk edge after the
       pin rises, so READY rises at the third edge at the earliest and the
       first handshake is at the fourth. A core-side transfer is accepted
       only once the acknowledge of any earlier one has fallen. SCRATCH is 0.
   * - ``trst_n``
     - The TAP is in Test-Logic-Reset with IDCODE selected, and test_mode
       is 0. A BIST run goes on.
     - The TAP leaves reset at the second rising tck edge after trst_n rises
       and ignores TMS until then, so an IR scan from Test-Logic-Reset starts
       at the third rising edge. The BIST status can be read as before.

A BIST run holds the core in an internal reset from its start until all five
engines are done, and the ports then behave as under rst_n, with core_ready
low. After the run the core starts again as after rst_n. Every core-side
register is back at its reset value, among them TIME_PRESET, the partition
settings, the counters and BASELINE_VALUE. The run's result is kept outside
that reset, in STATUS bits 1 and 2, bits [5:1] of each partition's STATUS and
the BIST status of the TAP. SCRATCH keeps its value.

At the end of a run STATUS bits 1 and 2 rise one clk cycle before bit 0 (bit 2
only if the run passed).


Test access
===========

The TAP follows IEEE 1149.1 with a 4-bit IR that captures 0001. After
Test-Logic-Reset the IR holds IDCODE.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Instruction
     - IR
     - Data register and action
   * - IDCODE
     - 0x1
     - 32 bits, 0x1D445001
   * - SCAN_MODE
     - 0x8
     - 1-bit bypass. test_mode is 1 while the update stage holds this
       instruction.
   * - BIST_START
     - 0x9
     - 1-bit bypass. Update-DR requests a BIST run of all 18 SRAMs.
   * - BIST_STATUS
     - 0xA
     - 20 bits, captured in Capture-DR, described below
   * - BYPASS
     - 0xF
     - 1-bit bypass, as for every other code

.. list-table:: BIST_STATUS
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [0]
     - done: all five engines have finished their last run
   * - [1]
     - the core is in reset (rst_n asserted)
   * - [2]
     - pass of FIFO 0
   * - [3]
     - pass of FIFO 1
   * - [4 + 4p]
     - pass of the history SRAM of partition p
   * - [5 + 4p + c]
     - pass of the trace SRAM of channel c of partition p (c = 0 to 2)

Bit 4 + 4p + s is SRAM s of partition p, with s = 0 for the history SRAM and
s = 1 to 3 for the trace SRAMs, the order of that partition's ``bist_fail``.
The trace SRAM of ``adc_ch07`` (channel 1 of partition 2), for example, is
bit 14. The pass bits read 0 until done is 1. A status captured while a run is
in progress therefore shows done = 0 and no pass bits, and a run with no
fault ends with 0xFFFFD. A run takes
about 10,260 clk cycles, 79 us at 130 MHz.

In releases 1.2, 2.1 and 2.2, rst_n clears done and the pass bits of
BIST_STATUS as it falls. A
Capture-DR at any rising tck edge after rst_n has fallen reads done = 0,
bit 1 = 1 and every pass bit 0 (0x00002, and 0x000002 in the derivative), also
when BIST_STATUS was selected before the reset and the last run found a fault.
Releases 1.0, 1.1 and 2.0 lag by two tck edges. A capture at the first or
second rising edge after rst_n falls still reads done = 1 and bit 1 = 0, with
every pass bit set whatever the run found. A tester of those releases
therefore captures BIST_STATUS no earlier than the third rising tck edge after
it asserts rst_n.

In test mode the core and AXI4-Lite reset synchronizers are replaced by their
pins, and the tester holds the resets inactive during shift. The TAP's reset
synchronizer is not bypassed, because test_mode is a TAP register and would
otherwise select its own clear. Shift uses clk and axil_clk at 25 MHz.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - A read and a write arrive in the same cycle
     - The slave serves them one after the other, and a read goes first
       unless the last transfer it served was a read. If both name the same
       register, a read served first returns the old value, otherwise the
       new one.
   * - A read of a register while a write to it is pending
     - Transfers are served one at a time, and each sees the register either
       before or after the whole write.
   * - A core-side access while the core is in reset or in BIST
     - READY stays low until core_ready is 1, then the access proceeds. A
       transfer on the other channel can pass it: a pending core-side read
       does not block a write, and the other way round.
   * - rst_n during an accepted core-side transfer
     - SLVERR, read data 0, unless the core completed the access no later
       than the second clk edge after rst_n fell. Such a transfer ends OKAY,
       and a read returns the value from before the reset. A write that ends
       with SLVERR may still have been performed, and the reset then clears
       the register in any case.
   * - axil_rst_n during a core-side transfer
     - The response is lost. The access is performed whole if the pin falls
       after the axil_clk edge that follows the handshake, and not at all if
       it falls before that edge. A write is never performed in part, and the
       core never sees a transfer that the host did not make, whatever the
       host's inputs do once the pin has fallen.
   * - A configuration write during a restart window
     - The write is performed. A write to a restart register starts the
       window again. Any other write takes effect as usual.
   * - COUNTER_CLEAR while the counters count
     - The counters restart from 0. A count that falls in the cycle of the
       clear is not counted.
   * - A counter read while it counts
     - The read of \*_LO returns the low half and loads the high half of the
       same value into the holding register, so the pair read with \*_HI is
       coherent even when the counter carries in between. A \*_LO read of
       another counter in between replaces the held value. PILEUP saturates.
   * - A crossing while the channel is dead
     - Counted in LOST and never recorded. It sets the pile-up flag of every
       event of the channel whose window is open.
   * - Crossings on several channels at the same sample
     - Each channel triggers on its own. Their packets may leave in any order
       of whole packets.
   * - Two partitions' packets at one FIFO
     - Each goes to its own queue. The two links take the write slots in
       turn, and neither packet is dropped, split or mixed with the other.
       The stream sends them in round-robin order.
   * - A full queue
     - The partition's link is held off until the stream frees room. The
       channels waiting for readout stay dead meanwhile, and nothing is lost.
   * - m_axis_tready held low
     - The stream holds its word. Both links of the FIFO that the packet
       comes from are held off at once, the other FIFO's queues fill until
       their links are held off too, and the channels stay dead while their
       traces wait. Pending records wait in the links and keep their slots.
       No packet is dropped, and crossings while a channel is dead count in
       LOST.
   * - ext_sync during a pulse
     - T loads TIME_PRESET and the filters of every partition restart. Each
       event that the restart ends keeps its trace and gets a record with
       energy invalid, energy 0 and the flags collected up to the restart
       sample. Its time stamps stay in the old time base. Crossings on the four
       samples before the load are dropped, no crossing is detected in the
       first 2L + G samples, and later crossings in the restart window are
       lost.
   * - TIME_PRESET written as ext_sync loads it
     - The load takes the register as it stands in that cycle. One write
       lands whole, so the load sees all of it or none of it. TIME_PRESET_LO
       and TIME_PRESET_HI are separate writes, and a load between them takes
       the new low half with the old high half.
   * - BIST_START while the core is in reset
     - Refused. The request is acknowledged without a run, and BIST_STATUS
       bit 1 shows the reset. A BIST_START whose Update-DR falls after rst_n
       has risen runs. One whose Update-DR falls less than one tck cycle
       before rst_n rises may run or be refused.
   * - BIST_START while a run is in progress
     - Ignored. The run goes on.
   * - BIST_STATUS while a run is in progress
     - done = 0 and all pass bits 0. The final status appears once done is 1.
   * - rst_n during a run
     - The run stops at the second clk edge after rst_n falls (releases 1.0
       to 2.1: at once), and done and the fail bits are cleared. The SRAM
       contents are discarded with the reset.
   * - trst_n during a run
     - The run goes on, and its status can be read once the TAP is set up
       again.
   * - An access in the first cycle after a reset
     - After axil_rst_n, the slave's reset is released at the second
       axil_clk edge after the pin rises, so READY rises at the third edge at
       the earliest and the first handshake is at the fourth. After rst_n,
       core-side addresses wait for core_ready. The TAP leaves reset at the
       second rising tck edge after trst_n rises and ignores TMS until then,
       so an IR scan from Test-Logic-Reset starts at the third rising edge.


16-channel derivative
=====================

The derivative ``moraine_dpp16`` has the function of this specification with
four channels a partition. Its top level instantiates the partition
``dpp16_partition`` four times (``u_partition0`` to ``u_partition3``) with
no parameter override, and the partition's ``CHANNELS`` defaults to 4. That
gives 16 channels and 22 SRAMs. Channel c of partition p (c = 0 to 3,
p = 0 to 3) is ADC input ``adc_ch(4p + c)``, so ``adc_ch07`` is channel 3 of
partition 1. Clocks, modes, resets, port prefixes and port budgets are those
of the 12-channel block, and every rule of the earlier chapters holds unless
the tables below change a port, register, field or bit.

Ports
-----

.. list-table:: Top-level ports that differ
   :header-rows: 1
   :widths: 30 6 8 12 44

   * - Port
     - Dir
     - Width
     - Budget
     - Description
   * - ``adc_ch00`` to ``adc_ch15``
     - in
     - 14
     - 2.7 ns
     - ADC samples on clk, unsigned offset binary. Channels 0 to 7 enter on
       the notch's left edge and channels 8 to 15 on its top edge, each edge
       with its own ADC port register instance.

The other top-level ports are those of the 12-channel block, among them the
16 scan chains on ``scan_in[15:0]``, ``scan_out[15:0]`` and ``scan_en``.

.. list-table:: Partition ports that differ
   :header-rows: 1
   :widths: 24 6 14 56

   * - Port
     - Dir
     - Width
     - Description
   * - ``adc_data``
     - in
     - 56
     - channel c in bits [14c+13:14c], straight from the top's ADC port
       register (cycle 0). Partition p gets ``adc_ch(4p)`` to
       ``adc_ch(4p + 3)``.
   * - ``bist_fail``
     - out
     - 5
     - [0] history SRAM, [1 + c] trace SRAM of channel c, sticky until the
       next ``bist_start``

Registers
---------

.. list-table:: Registers that differ
   :header-rows: 1
   :widths: 20 18 8 14 40

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0004
     - VERSION
     - RO
     - 0x00020000
     - release 2.0
   * - partition, r = 0x00
     - PART_ID
     - RO
     - 0x5004
     - 0x5000 + CHANNELS
   * - partition, r = 0x01
     - CHANNEL_ENABLE
     - RW
     - 0x000F
     - [c] lets channel c trigger, c = 0 to 3
   * - partition, r = 0x0B
     - STATUS
     - RO
     -
     - [0] restart window active, [1] bist_done, [6:2] bist_fail

ID stays 0x4D445050, and the global STATUS bit 1 is still bist_done of all
five engines. The channel registers keep their offsets at r = 0x10 + 0x10·c,
so the four channels occupy r = 0x10 to 0x4B. THRESHOLD of channel 3 of
partition 1, for example, is r = 0x41 at byte address 0x1504.

Packets
-------

The trace packet and the event record keep their formats, and the channel
field [59:58] of word 0 takes the values 0 to 3. Order, queues and stream
are as in the 12-channel block, with two 512x64 FIFOs and four queues of 256
words.

Energy after a restart
----------------------

The energy side serves the channels of a partition in turn, one sample
apart, so the fourth channel takes its energy one sample after the third. In
the derivative an energy is taken 5 to 8 samples after the last sample of
step jt + h + 1 (see `Filter restart`_). An event whose window has closed
therefore ends if q is at most 4 samples after that sample, as in the
12-channel block, and keeps its energy only if q is 8 or more samples after
it. With k = l = 1 and D = 8, for example, a time load leaves the energy if
its first TIME_PRESET sample comes 13 or more samples after c, where the
12-channel block needs 12. No test may depend on a restart sample in
between.

Test access
-----------

.. list-table:: TAP registers that differ
   :header-rows: 1
   :widths: 18 10 72

   * - Instruction
     - IR
     - Data register and action
   * - IDCODE
     - 0x1
     - 32 bits, 0x1D446001 (part number 0xD446)
   * - BIST_START
     - 0x9
     - 1-bit bypass. Update-DR requests a BIST run of all 22 SRAMs.
   * - BIST_STATUS
     - 0xA
     - 24 bits, captured in Capture-DR, described below

.. list-table:: BIST_STATUS of the derivative
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [0]
     - done: all five engines have finished their last run
   * - [1]
     - the core is in reset (rst_n asserted)
   * - [2]
     - pass of FIFO 0
   * - [3]
     - pass of FIFO 1
   * - [4 + 5p]
     - pass of the history SRAM of partition p
   * - [5 + 5p + c]
     - pass of the trace SRAM of channel c of partition p (c = 0 to 3)

Bit 4 + 5p + s is SRAM s of partition p, with s = 0 for the history SRAM and
s = 1 to 4 for the trace SRAMs, the order of that partition's ``bist_fail``.
The trace SRAM of ``adc_ch07`` is bit 13. The pass bits read 0 until done is
1, and a run with no fault ends with 0xFFFFFD. The run length follows from
the RTL. Every engine tests its SRAMs in parallel over the same 512
addresses, so a run takes about 10,260 clk cycles in the derivative, as in the
12-channel block.

A BIST run started in mid-traffic behaves at the ports as rst_n does (see
`Resets at the ports`_). A stream packet cut by the internal reset ends
without TLAST, and the link controller must discard it. A core-side
AXI4-Lite transfer that was accepted before the core left ready ends with
SLVERR and read data 0, unless the core completed the access before the run
took it out of ready. Such a transfer ends OKAY, and a read returns the value
from before the run. A write that ends with SLVERR may still have been
performed, and the run returns the register to its reset value in any case.
The first packet after the run is a whole packet.
