=======================
Moraine-DPP design plan
=======================

Moraine-DPP is the pulse processor of a germanium digitizer in IHP SG13G2. It
handles 12 channels at 130 MHz, which is also the ADC sample clock, and takes
one 14-bit sample per channel per cycle from the ADC bank that sits in the
notch of its outline. For each pulse it gives a time stamp with a sub-sample
fraction, an energy from a trapezoidal filter with pole-zero correction,
pile-up and veto flags, and a raw trace. Records and traces leave on a 64-bit
AXI4-Stream port, and an AXI4-Lite port holds the settings.

The block has two levels. The top level ``moraine_dpp`` holds the ADC port
registers, the time base, the two event FIFOs, the stream output, the AXI4-Lite
register file and the test logic. It instantiates the hardened partition
``dpp_partition`` four times (``u_partition0`` to ``u_partition3``), and each
partition serves ``CHANNELS`` = 3 channels. ADC input ``adc_ch(3p + c)`` is
channel c of partition p, so partition 0 takes ``adc_ch00`` to ``adc_ch02``
and partition 3 takes ``adc_ch09`` to ``adc_ch11``. The plan started from
four channels a partition, and trial synthesis showed that four do not fit
the outline (see `Area and channel count`_).

The ports and registers, with the packet formats bit by bit, are specified in
the interface specification (``doc/interface.rst``). This plan gives the
function, the structure and the budgets behind them.


Channel pipeline
================

Each channel runs the same pipeline at the full clock rate. Cycle 0 is the
ADC port register at the top level, and a sample moves one cycle further at
each clock edge.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Cycle
     - Place
     - Operation
   * - 0
     - top
     - ADC port register (14-bit unsigned sample a[n])
   * - 1
     - partition
     - partition input register, after one cycle of transport across the top
   * - 2
     - channel
     - offset removal x = a - OFFSET (15-bit signed), raw a enters the fast
       line, the far difference of the fast trapezoid is formed
   * - 3
     - channel
     - x[n] to the decimator, whole fast difference, threshold comparison on
       f[n] while it is summed
   * - 4
     - channel
     - fast sum f[n]
   * - 5
     - channel
     - trigger candidate register
   * - 6
     - channel
     - pulse-state register (the one per-sample decision)

The pulse-state register of cycle 6 is the only place where a sample is
declared the start of a pulse. The baseline restorer, the pile-up logic and the
dead-time counter all read this register and nothing else, which keeps the
three loops in agreement about which samples belong to a pulse. From the ADC
port register to that decision takes six cycles.

The offset-removed sample x[n] goes to the decimator in cycle 3. The crossing
of the same sample leaves the pulse-state register in cycle 6, three cycles
later, and the energy side relies on that fixed offset.

Fast trapezoid
--------------

The fast trapezoid works on the raw 14-bit samples, because the offset cancels
in its differences:

.. math::

   f[n] = f[n-1] + (a[n] - a[n-L]) - (a[n-L-G] - a[n-2L-G])

L is 2 to 6 and G is 0 to 4 (register FAST_FILTER). The deepest tap is
therefore a[n-16], and the line holds 16 samples of 14 bits in flip-flops. For
a step of height A the output rises over L samples to L·A, stays there for G
samples and falls back over L samples. Each of the two sums in f covers L
samples of at most 16,383, which bounds \|f\| by 6 × 16,383 = 98,298, and 18
signed bits hold it. The sum is exact integer arithmetic and cannot drift.

A trigger needs the channel to be armed (pulse state), the comparator to be
armed, and f[n] >= THRESHOLD while f[n-1] < THRESHOLD. The comparator disarms
at a crossing and re-arms when f drops below THRESHOLD - HYSTERESIS, which is
computed as a signed value. With the reset values (THRESHOLD 200, HYSTERESIS
50) a pulse that triggers must bring f below 150 before the next crossing
counts. A crossing while the channel is not armed, or at a sample with veto,
is lost. It is counted in LOST and flags pile-up, but it is not recorded.

The sub-sample fraction places the crossing between samples n-1 and n by
linear interpolation:

.. math::

   \mathit{frac} = \left\lfloor 256 \cdot \frac{f[n] - \mathrm{THRESHOLD}}{f[n] - f[n-1]} \right\rfloor

The crossing lies frac/256 of a sample period before sample n. Because f[n-1]
< THRESHOLD <= f[n], the numerator is smaller than the denominator and both
are positive. The denominator is the fast difference of sample n, which is at
most 2 × 16,383, and both operands fit in 15 bits. One sequential divider per
partition (``time_interpolator``) forms the eight quotient bits for each
trigger. It works off the decision path and only has to finish before the
event's record is assembled.

Baseline restorer
-----------------

The restorer keeps a running average of x taken from the fast line at depth
L + G + 5, that is x_d[n] = a[n - (L + G + 5)] - OFFSET:

.. math::

   b \leftarrow b + x_d[n] - (b \gg s), \qquad \mathit{baseline} = b \gg s

s is BLR_SHIFT (4 to 12, register BASELINE), and the shifts are arithmetic.
On a constant input the average moves towards x with a time constant of about
2^s samples and stops once the baseline equals x exactly. The accumulator then
lies between x · 2^s and x · 2^s + 2^s - 1, which needs 27 signed bits at
s = 12. It is cleared by the core reset only, not by a filter restart, because
a settled baseline stays valid across a change of the filter settings.

A write of BLR_SHIFT keeps b, so the baseline jumps to b >> s for the new s and
settles again from there. We bound that settling as follows. If b lies below
x · 2^s, call its deficit D = x · 2^s - b. Each sample then lowers D by
x - (b >> s), which is the ceiling of D / 2^s and so at least D / 2^s. After n
samples D is at most D_0 · (1 - 2^-s)^n, which is below D_0 · e^(-n / 2^s). The
baseline is within 1 LSB of x once D is at most 2^s, and a jump of E LSB starts
with D_0 at most E · 2^s, so 2^s · ln E samples are enough. From there D falls
by at least 1 a sample and reaches 0 within 2^s more, where the baseline equals
x. From above, the step is the floor of D / 2^s instead, and the same argument
applied to D - 2^s + 1 gives the same two bounds. The interface specification
states them (section "Baseline value"). Over shifts 4 to 12 and inputs across
the 15-bit range the exact counts never exceed the bounds. The first comes
within 4% of its bound, and the second meets its bound for a jump of 1 LSB. For
x = 100 and s going from 8 to 12 the baseline reads 6 at once and 99 after
16,887 samples, against a bound of 18,610, and it reaches 100 after 20,983
samples, against 22,706. The remainder that b held below 2^8 moves these counts
by at most 3 samples. The law is monotonic in b, so the reference model bounds
a reading in that time by running it from both extreme remainders.

The host reads the baseline as BASELINE_VALUE and trims OFFSET with it. Once
OFFSET has been raised by the value read, the average settles near 0, and a
later reading away from 0 shows that the ADC's baseline has drifted. The
energy filter sees an OFFSET write as a step in x, so OFFSET is trimmed
between measurements. The average itself has no part in the energy, which
needs no baseline subtraction (see `Baseline and decay tails`_).

While a pulse is in progress the average is frozen, so that it gives the
level under the pulses rather than their mean. The freeze starts with the
decision at cycle 6 and lasts until the energy window of that event has closed
(see `Energy filter`_), and a later event in the window extends it. Between
windows the average does take in what is left of long decay tails. With the
reset settings (D = 8, k + l = 80) a window closes 4.9 us after its trigger,
so with a 50 us preamplifier and pulses every 20 us most of each tail falls
outside the freeze, and BASELINE_VALUE reads above the true level. We
therefore trim OFFSET at a low count rate.

The deep tap keeps the leading edge out of the average. The decision for sample
n reaches the restorer four cycles after sample n entered the line, and by then
the sample about to enter the average is n - L - G - 1, which the freeze keeps
out. A pulse that crosses the threshold within L + G + 1 samples of its start
therefore does not enter the average. For example, with L = 4 and G = 2 the
last sample to enter the average before a trigger at n is n - 8. The end of
the freeze lags in the same way. If c is the last sample of step jt + k + l,
the last sample kept out of the average is c - L - G - 1.


Partition
=========

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Contents
   * - ``channel_front_end`` (one per channel)
     - input register, raw fast line, fast trapezoid, comparator, offset
       removal for the energy side
   * - ``baseline_restorer`` (one per channel)
     - frozen running average of x, read as BASELINE_VALUE
   * - ``pulse_inspector`` (one per channel)
     - pulse-state register with the arming rule, EVENTS, LOST, PILEUP and
       DEAD counters
   * - ``trace_buffer`` (one per channel)
     - control of one two-port 512x16 trace SRAM through ``sram_512x16_2p``
   * - ``decimator``
     - sums of D offset-removed samples per channel, one 64-bit word per
       step
   * - ``history_buffer``
     - scheduler of the 512x64 history SRAM through ``sram_512x64``
   * - ``energy_filter``
     - shared recursive trapezoid with pole-zero correction, energy sampling,
       pending events
   * - ``time_interpolator``
     - shared divider for the sub-sample fraction
   * - ``event_builder``
     - trace packets and event records onto the partition event link
   * - ``partition_registers``
     - configuration bus slave, settings, the counter holding register, time
       stamp check and filter restart
   * - ``memory_bist``
     - March C- engine for the four SRAMs of the partition

The units fall into a channel side (front end, restorer, inspector, trace
buffer, interpolator, event builder, registers) and an energy side (decimator,
history buffer, energy filter). They meet in ``dpp_partition`` through the
signals below.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Signal
     - Direction
     - Meaning
   * - ``restart``
     - to energy
     - one-cycle pulse that starts a filter restart
   * - ``decimation_code[1:0]``, ``rise[7:0]``, ``gap[8:0]``,
       ``pole_zero[15:0]``
     - to energy
     - settings D, k, l and M, stable except in the cycle of a restart
   * - ``energy_lanes[16*CHANNELS-1:0]``, ``restored_time[4:0]``
     - to energy
     - x[n] of all channels in cycle 3, sign-extended to 16 bits, and the low
       bits of T(n)
   * - ``crossing``, ``accepted``, ``crossing_time[4:0]``,
       ``crossing_veto``
     - to energy
     - a crossing of sample n (recorded or lost), whether it is a recorded
       trigger, the low bits of T(n) and the veto at n, in cycle 6, three
       cycles after ``energy_lanes`` of the same sample
   * - ``window_open[CHANNELS-1:0]``
     - to channel
     - an energy window of a pending event is open (freeze, pile-up)
   * - ``pending_full[CHANNELS-1:0]``
     - to channel
     - two events of the channel are pending
   * - ``filling``
     - to channel
     - the restart window is active
   * - ``result_valid``, ``result_channel``, ``result_energy[47:0]``,
       ``result_pileup``, ``result_veto``, ``result_invalid``,
       ``result_ready``
     - to channel
     - energy results with a valid and ready handshake, in trigger order per
       channel

The event builder keeps the fraction of each pending event in trigger order
and pairs each result with the oldest entry of its channel. It raises
``result_ready`` once the record's last word has left the partition
(``event_valid`` and ``event_ready`` on the word with ``event_last``), and that
frees the event's slot on both sides.


Decimation and history
======================

The energy filter runs on decimated samples. All channels of a partition share
one decimation factor D (4, 8, 16 or 32) and one phase. Step j covers the
samples whose time stamps lie in [jD, jD + D - 1], and a step ends at a sample
with T mod D = D - 1. Each lane value is the rounded sum of the
offset-removed samples of the step:

.. math::

   v_c[j] = \left(\sum x + 2^{\log_2 D - 2}\right) \gg (\log_2 D - 1)

The lane therefore holds twice the mean of x. Since a and OFFSET are both
14-bit unsigned, x lies within ±16,383. A sum of 32 samples then reaches
524,256 in size and needs 20 signed bits, and stored unshifted it would wrap a
16-bit lane as soon as the mean of the step passed 1,024. After the shift the
extremes are

.. math::

   \left\lfloor \frac{\pm 16{,}383 \cdot D + D/4}{D/2} \right\rfloor
   = 32{,}766 \ \text{and}\ -32{,}766

at every D, so each lane fits 16 signed bits and needs no saturation.

The lanes of all channels form one 64-bit word per step (channel c in bits
[16c+15:16c], and lane 3, which has no channel, always 0), which is written to
the 512x64 history SRAM at address j mod 512. The energy filter needs v[j],
v[j-k], v[j-l] and v[j-k-l] for each channel. v[j] comes straight from the
decimator, and the three delayed words are read back from the SRAM. Since one
word holds all channels, each step costs one write and three reads whatever the
number of channels.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Slot of the frame
     - Access
     - Address
   * - 0
     - read v[j-k]
     - (j - k) mod 512
   * - 1
     - read v[j-l]
     - (j - l) mod 512
   * - 2
     - read v[j-k-l]
     - (j - k - l) mod 512
   * - 3
     - write v[j]
     - j mod 512

The single port does one access per cycle, and the four accesses of a step form
a frame of four consecutive cycles. A step lasts D >= 4 cycles, which always
leaves room for the frame, and at D = 4 the frames follow each other without a
gap. The reads only need words written in earlier steps, because k >= 1. The
write of step j replaces v[j - 512], and the longest delay is therefore 511
steps, which is why k + l <= 511. At D = 32 that is 126 us. A delayed word
whose delay has not yet filled since the last restart is shown as 0. The read
data pass straight from the macro into the wrapper's output register, and the
energy filter takes them from there. k is ENERGY_RISE (1 to 255) and l is
ENERGY_GAP (k to 511 - k).


Energy filter
=============

One energy datapath serves the three channels of the partition in a fixed
four-cycle rotation, in which the fourth slot is idle. For each channel and
step it evaluates:

.. math::

   d[j] &= v[j] - v[j-k] - v[j-l] + v[j-k-l] \\
   p[j] &= p[j-1] + d[j] \\
   s[j] &= s[j-1] + p[j] + M \cdot d[j]

M is POLE_ZERO (16-bit unsigned). All values are exact integers, and nothing is
rounded inside the loop. The difference d needs 18 signed bits, p is kept in 32
bits (\|p\| is at most 2 × 255 × 32,766, which needs 25), M·d needs 34 bits,
and s is a 48-bit register that wraps around. Since the energy is a difference
of two values of s (below), the wrap-around does no harm as long as the true
energy fits in 48 signed bits, and the largest possible one, about 255 × 65,535
× 32,767 = 5.5 · 10^11, is far below 2^47. Exactness matters because p and s
are recursive, and a rounding error of one count per step would add up without
bound. For the same reason the pole-zero term is scaled up by M rather than the
product shifted down.

The differences d of all channels are formed from the decimator's word and
the three delayed words as they arrive from the SRAM. The accumulators then
circulate in a ring of four register stages, one channel per stage, which
turns by one stage every cycle. The fourth stage carries no channel, and its
difference is held at 0. p is updated on the way into the second
stage, and the low and high halves of s on the way into the third and fourth,
which splits the 48-bit addition over two cycles. A channel comes back to the
first stage every four cycles, and its state is updated on the turn in which
its difference for the new step is ready. The ring is the rotation, and it
needs no bypass, because no channel's value is needed again before it has
gone all the way round.

For a step input, p is a trapezoid that rises over k steps, stays flat from
step k to step l and falls back to its old level at step k + l. For an
exponential preamplifier pulse with the right M, s has the same shape, with a
height of about k · M times the pulse height.

Energy of an event
------------------

An event whose trigger sample n lies in step jt gets the energy

.. math::

   E = s[jt + h] - s[jt - 2], \qquad h = \lfloor (k + l) / 2 \rfloor

in 48-bit two's complement. s[jt + h] lies in the middle of the flat top, which
leaves (l - k)/2 steps of margin on both sides for the uncertainty of where in
its step the pulse began. The energy window of the event closes at step
jt + k + l, when s has returned to its level before the pulse.

The earlier sample is subtracted because s carries everything that happened
before the pulse: the level left by the restart window, the part of earlier
pulses' tails that the pole-zero term did not cancel, and the wrap-around of
the register. s[jt - 2] is the last value that holds none of this pulse. The
pulse begins before its trigger sample, since the fast trapezoid needs a few
samples to cross the threshold, and when n falls early in step jt the
leading edge can already be in step jt - 1. Step jt - 2 ends at least D + 1
samples before n.

For example, with D = 8, k = 32 and l = 48, a trigger in step jt = 1,000
gives E = s[1,040] - s[998], and the window closes at step 1,080, 640 samples
(4.9 us) after the trigger.

Baseline and decay tails
------------------------

The decimator sums x, from which only OFFSET has been taken, and the energy
needs no baseline subtraction. A constant level under the pulses cancels in
the four taps of d, so once the history has filled it never reaches p or s.
A decay tail is cancelled by the pole-zero term. In z-transform terms the
filter is

.. math::

   S(z) = \frac{(1 - z^{-k})(1 - z^{-l})\,(1 + M - M z^{-1})}{(1 - z^{-1})^2}\, V(z)

For a lane that decays by a factor q per step, V(z) has the pole
1/(1 - q z^{-1}). With M = q/(1 - q) the last factor of the numerator is
(1 + M)(1 - q z^{-1}), which removes that pole. A pulse that steps up and
then decays makes s a trapezoid of height (1 + M) · k times its lane height,
and the trapezoid is back at its old level k + l steps after the pulse began,
however much of the tail is still to come. The tails of all earlier pulses add
up linearly, and each leaves s constant once its own window has passed.
E = s[jt + h] - s[jt - 2] then takes that constant out, together with the
level of the last restart. The pulse tables of the bench decay with
τ = 6,500 samples (50 us), and at D = 8 the matched M is
q/(1 - q) ≈ τ/D - 1/2 = 812.

The restorer's baseline would spoil this if it were subtracted ahead of the
filter. Before a trigger it follows the tail of the previous pulse, and in the
window it holds still while the tail goes on decaying. The subtracted sequence
is then neither constant nor a decay that M matches, and the filter takes its
changes for signal. The bench run ``tail_train`` (commit 4bf2dfd) showed this
on eight pulses 20 us apart on a 50 us decay, with D = 8, k = 40, l = 80 and
M = 812. With the baseline taken off x before the sum, the energies after the
first pulse of each train read 3.3% to 9.5% low at BLR_SHIFT 5 and up to 5.8%
high at BLR_SHIFT 12, against a one-count tolerance of 0.042% to 0.070%. With
x summed, the reference model's energies for the run stay within 86 ppm of the
first pulse (commit f895322).

Pile-up, freeze and pending events
----------------------------------

An event is flagged as pile-up when another crossing, recorded or lost, occurs
between its trigger sample and the end of its window, or when its own trigger
falls inside the window of an earlier event. Both events get the flag. The
flag "veto seen" is set when veto is high at any sample of the window. The
baseline stays frozen while any window of the channel is open
(``window_open``).

Each channel holds up to two pending events. For each of them the energy side
keeps s[jt - 2] (later replaced by the energy), the step at which the window
closes, and the flags. The event builder keeps the fraction, and the 48-bit
time stamp waits in spare words of the channel's trace SRAM (see `Trace buffer
and dead time`_). Each value of s passes the last ring stage once, and an event
takes s[jt - 2] and s[jt + h] there as its channel passes. An event is pending
from its trigger until the last word of its record has left the partition on
the event link. A channel re-arms only while fewer than two events are pending,
in addition to the trace rule of the next section. Without the second set, a
channel that re-arms before its previous window closes would overwrite the
waiting event.

In the sustained workload (events every 2,600 cycles on each channel) a third
event needs the first one's slot. Nothing is lost as long as the record of an
event has left within 5,200 cycles of its trigger. Between packets the event
builder sends a waiting record ahead of any trace, so a record waits at most
for the trace packet in progress. In the aligned burst of `Throughput`_ that is
260 link words at about 1.5 cycles each, or 400 cycles, and the window must
therefore close within about 4,800 cycles (an estimate). It ends at most (k + l
+ 1) · D samples after the trigger, plus a few tens of cycles of pipeline. All
legal filters meet this at D = 4 and D = 8. At D = 16 the limit is k + l <=
296, and at D = 32 it is k + l <= 147.

Restart
-------

The history SRAM holds stale words after power-up and after BIST, and a change
of L, G, D, k, l or M alters the taps or coefficients under a running
recursion. Each of these would leave a permanent offset in an accumulator. The
pole-zero coefficient is included because s contains M · p. With a constant M
that term vanishes whenever p returns to zero, but if M changes from 800 to
810 while p = 500,000, s keeps (800 - 810) × 500,000 = -5,000,000 after the
pulse, and the later energies read low by that amount divided by the pulse
gain.

The partition therefore restarts its filters on reset release, at the end of a
BIST run, when the top loads TIME_PRESET on ext_sync, on any write to
FAST_FILTER, DECIMATION, ENERGY_RISE, ENERGY_GAP or POLE_ZERO, and on a write
to RESTART. A write counts even if it leaves the value unchanged. A restart
does the following:

- f, p and s are cleared, together with the decimator's sums.
- A delayed operand (a[n-m] in the fast trapezoid, v[j-m] in the energy
  filter) reads as 0 until m samples or steps have entered since the restart.
  The data before the restart thus count as zero.
- An event ends if its energy window is still open at the restart sample q
  (below), even if its energy has already been taken. An event whose window
  has closed ends too if its energy has not yet been taken from the filter.
  The record of an event that ends goes out with the energy invalid flag,
  energy 0, its fraction, and the pile-up and veto flags collected up to and
  including q. No energy window stays open after a restart, and the baseline
  freeze of those events ends with them.
- The restart window begins. It lasts until k + l steps and 2L + G samples
  have passed. The channels are dead for the whole window, and STATUS bit 0 is
  set.
- During the first 2L + G samples the fast trapezoid is still filling and
  means nothing, so no crossing is detected. Nothing is counted as lost and
  nothing is flagged. The comparator starts disarmed and re-arms by the usual
  rule, once f drops below THRESHOLD - HYSTERESIS.
- A real crossing later in the window, while the energy side still fills, is
  counted as lost. It flags nothing, because no window is open.

A time load reaches the partition as a break in the time stamps, while the
four samples before the first one with TIME_PRESET are still between the
input register and the decision. Their crossings are dropped, without an event
or a count, because no time stamp would belong to them. A trigger takes its
time stamp in its decision cycle, from the time stamp register less four, so
the sample just ahead of those four is still stamped in the old base.

The restart register loads at the edge at which sample r enters the partition
input register. r is the first sample with TIME_PRESET after a time load, and
after a write it is the sample that enters as the setting changes. The energy
side acts on the restart in the next cycle, while the pulse-state register
holds the decision of sample r - 5, and that sample is the restart sample q.
A window closes in the cycle after the decision of its last sample c, so it
has closed by the restart if q > c. The energy is read from the last ring
stage as the channel passes it after the frame of step jt + h, and that frame
runs while step jt + h + 1 ends (see `Decimation and history`_). Channel i of
the partition has taken its energy if q is at least 5 + i samples after the
last sample of step jt + h + 1. For k + l = 2 at every D, and for k + l = 3 or
4 at D = 4, this comes after c. Such an event still ends when the restart
falls between c and its energy. The restart clears s before the energy can be
read from it, and after a settings change the energy would mix the old and the
new settings. With k = l = 1 at D = 8, for example, a time load whose first
TIME_PRESET sample comes 6 samples after c ends the event, while with the reset
settings it leaves the energy.

A restart during a restart window starts the window again. Take L = 4, G = 2,
D = 8, k = 32 and l = 48 as an example. After a write to ENERGY_GAP the
comparator is blind for 10 samples, and crossings after that are lost until
k + l = 80 steps (640 samples) have passed.


Trace buffer and dead time
==========================

Each channel writes its raw samples ({2'b00, a[n]}) into a two-port 512x16 SRAM
on every cycle, circularly over words 0 to 503, on port A. A trigger at sample
n captures samples n - P to n - P + TL - 1, where TL is TRACE_LENGTH (8 to 500,
a multiple of 4) and P is PRETRIGGER (0 to TL - 4). Writing stops after the
last sample of the trace, and the trace stays intact however long its readout
waits. The event builder reads it out on port B, one sample per cycle, and
writing resumes when the readout has finished.

The channel re-arms when P + 4 fresh samples have been written after the
writing resumed, fewer than two events are pending and no restart window is
active. If writing resumes with sample w, the first sample that can trigger
is w + P + 4, the one after those P + 4 samples, so its pre-trigger samples
from w + 4 onward are fresh with four to spare. The same rule holds after
reset, and the first trigger after reset also needs P + 4 samples. The
fresh samples go on counting while the channel is armed, so that a larger P
written then keeps the channel dead until enough samples are fresh for it.
The decision takes TL and P with it, and a TRACE_LENGTH or PRETRIGGER write
after the decision does not reach its trace. The decision for sample m is
made in the cycle in which sample m + 4 is written, and the limits follow
from that lag. A trace must end no earlier than sample
n + 3, which gives P <= TL - 4, and the samples written up to the decision
must not wrap onto the trace. With up to four samples written past the end of
a trace, TL <= 500 fills the 504-word ring exactly.

The eight words above the ring hold two time stamp slots of three words per
channel, one for each pending event. While the write port is idle after a
trace is complete, the trace buffer writes its event's time stamp into a
free slot, and the event builder reads it back through its sample read-ahead
when it sends the record. Keeping the stamps there instead of in flops saves
about 130 flops per partition, and a record starts three cycles later.

A sample counts as dead when the channel is not armed: while a trace waits
for its readout or refills, while two events are pending, while veto is high,
during a restart window, while the channel is disabled, and for the few cycles
in which the shared divider works on the channel's last fraction. DEAD
counts the dead samples, and the live time of a run is its length in samples
minus DEAD. A slow readout therefore costs dead time but no data.


Event packets
=============

An event leaves its partition as two packets on the 16-bit event link. The
trace packet (one header word and TL/4 words of samples, in 64-bit stream
words) goes out as soon as the trace is complete. The event record (two
stream words with time stamp, fraction, energy and flags) goes out when the
energy window has closed. The trace readout therefore does not wait for the
energy filter, however long the filter is. On one channel the trace of an
event precedes its record, traces keep trigger order, and records keep
trigger order. Packets of different channels may interleave in any order of
whole packets.

The link carries one 16-bit word per cycle with valid, last and ready, because
the trace SRAM's read port gives one sample per cycle. A trace packet of
TL = 256 is 65 stream words or 260 link words, and a record is 8 link words.
The bit layout of both packets is given in the interface specification.


Top level
=========

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Contents
   * - ``adc_capture`` (two)
     - ADC port registers, one instance for each notch edge (channels 0 to 5
       and 6 to 11)
   * - ``time_base``
     - 48-bit time stamp with ext_sync load, registered ext_veto
   * - ``event_merge`` (two)
     - packs two partition links into 64-bit words, inserts the partition
       index, grants the FIFO write slots
   * - ``event_fifo`` (two)
     - one 512x64 SRAM through ``sram_512x64`` with the queues of two
       partitions, 256 words each, and their pointers
   * - ``stream_output``
     - AXI4-Stream master, packet-level round robin over the four queues
   * - ``axil_slave``
     - AXI4-Lite slave in the axil_clk domain, ID, VERSION, STATUS and SCRATCH
   * - ``register_file``
     - core-side global registers and the configuration bus master (clk)
   * - ``jtag_tap``
     - IEEE 1149.1 TAP with BYPASS, IDCODE, SCAN_MODE, BIST_START and
       BIST_STATUS
   * - ``test_control``
     - test_mode, the BIST start request into clk, the BIST status, the hold
       of the top core during BIST
   * - ``memory_bist``
     - March C- engine for the two FIFO SRAMs
   * - ``reset_synchronizer`` (three)
     - one for each reset pin

The time base and the ADC port registers launch on the same clock edge, and a
sample and its time stamp reach the partition ports in the same cycle without
any extra delay register.

FIFO 0 holds the queues of partitions 0 and 1, FIFO 1 those of partitions 2
and 3, with address bit 8 selecting the partition. A packet becomes visible to
the stream only when its last word has been written (commit). When a queue is
full its link is held off until the stream frees room, and no packet is
dropped. The stream reads whole packets, one word per cycle, with TVALID held
from the first word to TLAST, and picks the next queue in round robin
starting after the last one served. The single port of a FIFO SRAM is
reserved for the stream from the cycle before its first read to the end of
the packet, and writes to that SRAM wait meanwhile. A packet stalled by
m_axis_tready therefore holds off the links of both partitions of its FIFO,
while the other FIFO's queues go on filling.

The stream drives the port from an output register. Behind it a two-word
buffer and the FIFO's own read register hold the words on their way, and
reads are issued on credit so that these places always have room for every
word already read. That covers the three-cycle read loop of the SRAM at full
rate and under any pattern of m_axis_tready, and m_axis_tready reaches only
the enable of the output register. After the word with TLAST the stream picks
the next queue, starts its read and waits for the first word, so TVALID stays
low for five cycles between packets.

The stream finds the end of a packet without decoding headers. The merge stores
the last word of each packet with bits [63:62] = 2'b11, a code that no packet
word carries there, and the stream clears the two bits again as it sends that
word with TLAST. This relies on two properties of the packets. The last word of
both kinds has [63:62] = 2'b00 (a sample word, or word 1 of a record), and
every packet has at least two words, so a header is never last.

The AXI4-Lite slave hands each core-side access to the register file through
a four-phase request and acknowledge, two axil_clk edges after the handshake
(see `Resets`_). Because axil_clk is divided from clk and
its edges coincide with every other clk edge, these paths are timed as
synchronous and need no synchronizers.


Throughput
==========

The sustained workload is 50,000 events/s on each of the 12 channels with a
256-sample trace and P = 64. Each event is 65 + 2 = 67 stream words or 268
link words. The loads it puts on the shared paths are these:

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Path
     - Load
     - Share of 130 M/s
   * - AXI4-Stream port
     - 12 × 50,000 × 67 = 40.2 M words/s
     - 31%
   * - same, with the five idle cycles after each packet
     - 12 × 50,000 × (70 + 7) = 46.2 M cycles/s
     - 36%
   * - partition link (three channels)
     - 3 × 50,000 × 268 = 40.2 M link words/s
     - 31%
   * - FIFO SRAM port (six channels)
     - 20.1 M writes and 20.1 M reads per second, and 3 M cycles of read
       reservation between packets
     - 33%

The hardest case is all 12 channels triggering in the same cycle. Their traces
are complete TL - P = 192 cycles after the trigger, and each link must then
send three trace packets and three records. The first trace packet of each
link takes 260 cycles plus about four cycles of SRAM latency, because no FIFO
is being read yet. After that the stream reads packets, and a link is held
off while the stream holds its FIFO, which is 70 cycles for each 65-word
packet. If each link delivers r stream words per cycle, the stream reads 4r,
each FIFO is held for 2r × 70/65 of the time, and a link moves one link word
(a quarter stream word) per cycle only while its FIFO is free:

.. math::

   r = \tfrac{1}{4} \left(1 - 2r \cdot \tfrac{70}{65}\right)
   \quad \Rightarrow \quad r = 0.163

So each remaining link word costs 1.54 cycles. The rest of a link's load is
two trace packets and, counted in case the records come early, three records,
2 × 260 + 3 × 8 = 544 link words, which take 837 cycles. With two more cycles
for the link registers, the last trace readout ends about
192 + 264 + 837 + 2 = 1,295 cycles after the trigger. With P + 4 = 68 fresh
samples and a cycle to resume writing, the last channel re-arms at about
1,365 cycles. That is inside the 2,600 cycles between events, with 1,235
cycles (47%) of margin, for any energy filter that meets the pending-event
limit above. These figures are estimates, and ``+test=workload`` checks the
outcome (no lost event at 50,000 events/s on every channel). With random
arrivals some dead time is unavoidable, and the DEAD counters account for it.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 28 8 18 46

   * - Macro
     - Count
     - Where
     - Use
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1 each
     - partition
     - decimation history, one write and three reads per step
   * - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 3 each
     - partition
     - raw trace of one channel, written on port A every cycle, read on port B
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 2
     - top
     - event FIFOs, two queues of 256 words each

With three channels a partition there are 4 × 4 + 2 = 18 SRAMs. Each sits
behind a wrapper (``sram_512x64``, ``sram_512x16_2p``) that registers the
functional enable, write, address and data before the macro and takes the
macro's output straight into a register. A request presented to the wrapper in
cycle t gives read data in cycle t + 3, and the read data hold until the next
read completes. The wrappers tie A_DLY and B_DLY to 1 and write full words
only. The BIST port of each macro is driven from the BIST engine's registers.
The kit's LEF views give 784.48 × 191.34 um (0.1501 mm²) for the 512x64 macro
and 402.61 × 219.77 um (0.0885 mm²) for the 512x16 macro, so a partition holds
0.4155 mm² of SRAM and the top 0.3002 mm².

The macros set the clock. Their clock-to-output time at the slow corner
(1.08 V, 125 C) is about 6.45 ns, or 6.75 ns with the 5% late derate. With
0.23 ns of setup uncertainty and about 0.3 ns of capture setup, only
7.69 - 0.23 - 6.75 - 0.30 = 0.41 ns remain for wire and skew. Each macro
output therefore goes straight into a register placed at the macro pins, and
each SRAM clock pin, functional and BIST, is clocked 0.3 to 0.5 ns early by
design. The input side has almost a whole period of slack and can give up
that much. The leads of the routed layouts are given in `Clock
distribution`_.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Clock
     - Source
     - Func, capture, bist
     - Shift
   * - ``clk``
     - port ``clk``, also the ADC sample clock
     - 7.6923 ns
     - 40 ns
   * - ``axil_clk``
     - port ``axil_clk``, generated divide-by-2 of clk, with its rising edges
       on every other rising edge of clk
     - 15.3846 ns
     - 40 ns
   * - ``tck``
     - port ``tck``, asynchronous
     - 50 ns
     - 50 ns

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps. The skew
of axil_clk against clk at the ports is an integration requirement and is
added to the inter-clock uncertainty. The top balances the axil_clk tree to
the insertion delay of the clk tree, and the synchronous crossings then need
few hold buffers. Crossings from and to tck use two-flop synchronizers, except
test_mode.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - test_mode
     - scan_en
     - Use
   * - func
     - 0
     - 0
     - normal operation at 130 MHz
   * - shift
     - 1
     - 1
     - scan shift, clk and axil_clk at 25 MHz from the tester
   * - capture
     - 1
     - 0
     - scan capture at the functional clock rates
   * - bist
     - 0
     - 0
     - BIST engines running at 130 MHz

Resets
------

There are three reset pins, all active low and asynchronous to every clock.
Each has a ``reset_synchronizer`` in its clock domain with two outputs. One
asserts with the pin and releases after two clock edges, and the other is a
plain two-flop copy that asserts and releases on clock edges, both at the
same release edge. A register that feeds the other domain of the clk and
axil_clk pair must change only on a clock edge, which the other domain's
timing covers, whereas a clear arriving next to a capturing edge would be
timed by nothing. The same holds for every register that such a register
reads, or it may capture a clear half done. The core and the AXI4-Lite slave
therefore take the synchronous copy throughout, and enter reset together at
the second edge after the pin falls. The copy that asserts with the pin is
left with two jobs: the AXI4-Lite outputs go low with the pin, through a
register that it clears, and the TAP's status synchronizers of done and of
the core reset are cleared by it, so that BIST_STATUS never shows a pass
after rst_n. Releases 1.0 to 2.1 cleared the core and the slave's handshake
registers with the copy that asserts with the pin, which the reset-crossing
check (scripts/check_reset_crossings.py) finds in their netlists. In test mode the outputs of the
core and AXI4-Lite synchronizers are replaced by their pins, and the tester
holds the resets inactive during shift. Each of these bypasses is one kit mux
cell in a ``reset_bypass`` wrapper. Written as a plain select, it was built by
synthesis with an extra term that ANDs the pin with the synchronizer's last
stage, and the crossing check then saw the pin reach the core registers in
functional mode. With the single cell and test_mode held low, the pin reaches
them only through the synchronizer, and the check shows it by structure. The
TAP's synchronizer is never
bypassed. test_mode is itself a TAP register, so a bypass would let it select
its own clear, and the tck flops are not scanned anyway.

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 26

   * - Reset
     - What it clears alone
     - Minimum
     - Why that suffices
   * - ``rst_n``
     - The core in clk: time base, partitions (filters, traces, counters,
       settings, BIST engines), event merge, FIFO queues, stream output and
       the core side of the register bridge. core_ready falls. The AXI4-Lite
       side, SCRATCH and the TAP are untouched.
     - 16 clk cycles
     - The core asserts its reset on the second edge, and core_ready
       falls with it. It then stays low for at least 14 cycles, long enough for the
       axil_clk registers to see it 7 times and end a pending core-side
       transfer with SLVERR.
   * - ``axil_rst_n``
     - The AXI4-Lite slave, SCRATCH and the bridge request. The core keeps
       running, and a core-side access already passed to it completes there.
     - 8 axil_clk cycles
     - The request falls two axil_clk edges after the pin. A core-side access
       completes in at most three axil_clk cycles, and the acknowledge has
       fallen well before the slave leaves reset.
   * - ``trst_n``
     - The TAP: Test-Logic-Reset, IR = IDCODE, test_mode = 0, and the BIST
       start request. A BIST run goes on.
     - 4 tck cycles
     - Two cycles for the release synchronizer. The start request is a level
       that trst_n can only clear, which the clk side sees within three clk
       cycles.

Any reset may assert at any time, alone or together with the others. A core
reset (rst_n, or the internal reset of a BIST run) is seen at the ports as
specified in the interface specification. After rst_n the partitions restart
their filters, the FIFOs are empty, and core_ready rises one cycle after the
synchronized release.

A reset of the AXI4-Lite side cannot cut a configuration write in half or
launch one that the host never made. The AXI protocol lets a master in reset
drop its VALIDs and change its address and data at once, so a host whose
master shares axil_rst_n changes the slave's inputs at no fixed time against
axil_clk, while the slave still takes handshakes until its reset asserts. The
edge that takes a core-side transfer therefore loads only the slave's
staging registers. At the next edge a launch register samples outputs_on,
which the pin's copy clears at once, and one edge later the bridge registers
and the request load from the staging registers. A transfer taken after the
pin fell finds outputs_on low for a whole cycle and goes no further, and one
taken before goes on whole. The launch register is the only place where the
pin's asynchronous copy reaches the bridge, and it has a whole axil_clk cycle
to settle before anything reads it. The bridge registers have no reset, and
the register file's strobes are cleared on a clk edge. The AXI4-Lite inputs
are the only ports whose protocol lets them change at a reset and that steer
a register crossing into clk. The reset-crossing check fails any register
that feeds another domain and reads one of them through gates alone, and a
timing simulation of the slave sweeps the fall across the handshake
(scripts/check_bridge_race.py).


Area and channel count
======================

The outline may not exceed 7 mm², and it is the closest budget of the design.
A scan flop (``sg13g2_sdfrbpq_1``) is 63.5 um², against 7.3 um² for a
two-input NAND, so every flop must serve the function. The partition is sized
from its synthesized netlist. Its core holds the cells, counted with their
flops at scan-flop size, and the SRAMs at 62% utilization, and the top's
square then fixes its shape (see `Floorplan`_). The top's own regions are
what the square leaves less the routing channels of the spine and the strip,
and they are sized to start at 62%.

Four channels
-------------

Trial synthesis of the four-channel RTL (run s01, commit 870e3b6) gave the
figures in the first column of the table below. The
partition's core came to (503,923 + 504,029) um² / 0.62 = 1.626 mm². With the
width fixed at 1,260 um by three trace SRAMs in a row, the placed partition
was 1,260 × 1,304.1 um (p04), and the top run on its abstract (t03) came to a
9.23 mm² outline. Sized on the square instead, the same netlist gives a
1,378.56 × 1,194.48 um partition and 7.86 mm² (p05 record).

We then asked how much smaller the partition would have to be. With the
geometry of `Floorplan`_ (spine share as in p05), a four-channel partition
fits 7 mm² only if it holds at most 0.385 mm² of cells with scan flops. That
is 119,000 um² or 24% less than s01, the area of about 1,870 scan flops, or
42% of the partition's flops. Cutting flops cannot reach that. The two cuts we
found were already in s01: the time stamps of pending events kept in spare
words of the trace SRAMs rather than in flops (about 160 flops), and one
counter holding register for the partition rather than one per counter (176
flops). The next
candidate, fast lines made of plain flops in scan segments of their own, would
save about 13,000 um² (4 × 224 flops at 14.5 um² each), under 3%. The rest of
the flops hold state that the function needs: the fast lines, the pending
events, the settings and the counters.

Three channels
--------------

Three channels a partition give 12 channels and 4 × 4 + 2 = 18 SRAMs. The top
has the ports ``adc_ch00`` to ``adc_ch11``, channels 0 to 5 enter on the
notch's left edge and channels 6 to 11 on its top edge. The second column
below is the synthesis of that RTL (s02, commit b9235fb), and the layout runs
on it put the outline at 6.65 mm² (p06 and t05, commit ff57f3c). Routed,
it is 6.67 mm² (p07 and t06).

.. list-table:: Partition at four and three channels
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Four channels
     - Three channels
   * - Run, commit
     - s01, 870e3b6
     - s02, b9235fb
   * - Cells
     - 27,897
     - 22,741
   * - Flops
     - 4,468
     - 3,590
   * - Cell area
     - 438,815 um²
     - 357,415 um²
   * - Cell area with scan flops
     - 503,923 um²
     - 409,881 um²
   * - SRAMs
     - 5, 504,029 um²
     - 4, 415,547 um²
   * - Core at 62%
     - 1.626 mm²
     - 1.331 mm²
   * - Partition, placed
     - 1,260 × 1,304.1 um (p04)
     - 1,248.48 × 1,081.08 um (p06)
   * - Outline
     - 9.23 mm² (t03)
     - 6.65 mm² (t05)

The top's own netlist is small beside that. It has 5,372 cells and 1,369
flops, with 103,039 um² of cells (122,911 um² with scan flops) and two FIFO
SRAMs of 300,205 um² (s02). Its regions are set by the square rather than by
its cells (see `The square`_).

Three channels leave room to grow. With the top as it is, the partition's
cells may grow to 0.458 mm² with scan flops before the outline reaches 7 mm²,
12% more than s02 (derived with the floorplan script's geometry, not run).
The 16-channel derivative goes back to four channels for a larger outline
(see `Derivative: 16 channels`_).

Flop budget
-----------

The tables count the flops of each unit in the s02 netlist. They are counts,
not estimates. The RTL has changed in detail since s02, and the synthesis
report of each new run replaces them. Since the energy side sums x, for
example, the restorer has lost its 16-bit restored-sample register, and the
front end has gained a 15-bit register for x, per channel.

.. list-table:: Partition flops (s02)
   :header-rows: 1
   :widths: 28 10 62

   * - Unit
     - Flops
     - Main registers
   * - ``channel_front_end`` × 3
     - 870
     - fast line 16 × 14, input register 14, differences 15 + 16, f 18,
       comparator 3, per channel
   * - ``baseline_restorer`` × 3
     - 129
     - accumulator 27, restored sample 16, per channel
   * - ``pulse_inspector`` × 3
     - 348
     - EVENTS, LOST and DEAD 32 each, PILEUP 16, pulse state 4, per channel
   * - ``trace_buffer`` × 3
     - 216
     - trigger time stamp 48, write pointer 9, count 9, state and slots 6,
       per channel
   * - ``sram_512x16_2p`` × 3
     - 156
     - request registers 36, read data 16, per channel
   * - ``decimator``
     - 129
     - lane sums 3 × 21, step word 48, step index 9, phase 5, flags 4
   * - ``history_buffer``
     - 147
     - wrapper registers 139, frame slots 5, fill flags 3
   * - ``energy_filter``
     - 911
     - pending events 381 (values 6 × 48, closing steps 6 × 9, flags and
       heads 39), ring p 4 × 32 and s 4 × 48, differences 72, pole-zero
       products 63, result 54, sequencing 21
   * - ``time_interpolator``
     - 114
     - operands 3 × 30, quotient 8, sequencing 16
   * - ``event_builder``
     - 183
     - pending fractions 6 × 8, read-ahead buffer 4 × 17, link register 18,
       packet and read-ahead state 49
   * - ``partition_registers``
     - 348
     - bus 26, partition settings 75, channel settings 3 × 46, time stamp,
       restart and capture length 76, read data 17, counter holding register
       16
   * - ``memory_bist``
     - 32
     - sequence 15, request 3, compare 8, fail 4, hold and done 2
   * - partition top
     - 7
     - veto pipeline 6, core reset release 1
   * - **Total**
     - **3,590**
     -

.. list-table:: Top-level flops (s02)
   :header-rows: 1
   :widths: 28 10 62

   * - Unit
     - Flops
     - Main registers
   * - ``adc_capture`` × 2
     - 168
     - 12 × 14 port registers
   * - ``time_base``
     - 53
     - T 48, ext_sync and its edge 2, veto 1, carries 2
   * - ``event_merge`` × 2
     - 212
     - assembly 2 × 48, packet position 2 × 2, header flags 2, ready 2,
       write select and priority 2, per instance
   * - ``event_fifo`` × 2
     - 402
     - wrapper registers 139, queue pointers 6 × 9, read address 8, per
       instance
   * - ``stream_output``
     - 204
     - output register 66, buffer 2 × 64, packet and credit state 10
   * - ``axil_slave``
     - 123
     - handshakes 5, responses 36, SCRATCH 32, bridge request, address, data
       and strobes 49, arbitration 1
   * - ``register_file``
     - 108
     - TIME_PRESET 48, TIME_HI 16, bridge answer 35, strobes 6, status 3
   * - ``jtag_tap``
     - 46
     - state 4, instruction 4, IR shift 4, test_mode 1, data shift 32, tdo 1
   * - ``test_control``
     - 13
     - start request and acknowledge 7, hold 1, done 1, status
       synchronizers 4
   * - ``memory_bist``
     - 29
     - as in the partition, with two fail bits
   * - reset synchronizers
     - 10
     - four each for rst_n and axil_rst_n, two for trst_n
   * - top
     - 1
     - hold of the top core during BIST
   * - **Total**
     - **1,369**
     -


Floorplan
=========

::

   y=S  +----------------+------+----------------+
        | top region     |      |                |   readout and control
        | FIFO 1, FIFO 0 |  s   |    P3 (R0)     |   pins on the top edge
   test | AXI, TAP       |  p   |                |
   pins +----------------+  i   +----------------+
   left |                |  n   |                |
   edge |    P2 (MY)     |  e   |    P0 (R0)     |
        |                |      |                |
        +----------------+      +----------------+
        |                |      | ADC strip 6-11 |
        |    P1 (MY)     |      +----------------+
        |                | ADC> |     notch      |   ADC bank
   y=0  +----------------+------+----------------+
                      ADC 0-5 enter the spine

The outline is a square with its lower-right corner notched for the ADC bank.
The partitions stand in two columns on either side of a vertical spine of the
top level. Each partition has its interface on its west edge. The right column
is placed R0 and the left column MY, which turns all four interfaces towards
the spine. The spine carries the ADC transport, the time stamp, the
configuration bus, the event links and all top-level repeaters. P3 is farthest
from the notch, and its ADC bus runs the length of the spine, about 2.7 mm of
repeated wire or 1.4 ns, well inside its one cycle of transport.

Partition
---------

Inside a partition the SRAMs lie in two rows along the north and south edges,
so that the pin edges of all macros face the logic in the middle. The north
row holds the history SRAM at its west end and one trace SRAM at its east end
(R0, pins down). The south row holds the other two trace SRAMs, spread evenly
(MX, pins up). The north row is the wider, 784.48 + 12 + 402.61 = 1,199.09 um
with the 6 um halos, and sets the narrowest core that the SRAMs allow. The
172 signal pins lie on the west edge between the rows, with clk at the middle,
the configuration bus, the event link and the test controls towards the north,
and the samples and time stamp towards the south.

Top region, strip and spine
---------------------------

The top region at the upper left holds the two FIFO SRAMs, stacked with their
pin edges facing each other across a channel of logic that holds the wrappers'
registers. The channel is sized for its wires rather than its cells. The 140
functional nets of each SRAM leave it at its end on Metal3 and Metal5, and with
80% of those tracks they need 280 × 0.42 / (2 × 0.8) = 73.5 um, which is 20
rows (75.6 um), while the registers alone would need 40 um. With the 10 um
halos the top region is at least 10 + 2 × 191.34 + 2 × 10 + 75.6 = 488.28 um
tall. The router plans with only half of Metal3 and 85% of Metal5, though, so
the lower SRAM stands one row above partition 2, whose facing edge has no
pins, and the channel takes the rest of the 491.40 um region, 103.50 um. Next
to the SRAMs lie the stream, AXI4-Lite and TAP logic, and a column along the
left edge carries the test pins' wires down to that logic.

A strip of top-level rows, 11 rows (41.6 um) tall, runs between P0 and the
notch's top edge and holds the port registers of channels 6 to 11. The port
registers of channels 0 to 5 sit in a column of the spine along the notch's
left edge. Each partition keeps a 10 um halo, which makes the channels between
partitions 20 um wide. They carry no logic.

The spine must carry the signal pins of the two partitions above its busiest
cut, 2 × 172 wires, on Metal2 and Metal4 at a 0.48 um pitch. At first we let
these through wires take 60% of the tracks, but the placed top of t04
overflowed its global route at that cut by a quarter, because the time stamp
bus, the ADC transport and their repair buffers come on top. With 45% the
spine is 2 × 172 × 0.48 / (2 × 0.45) = 183.5 um, which the site grid makes
183.84 um (t05).

The spine and the strip are sized for their wires, not for cells, so most of
their area is a routing channel closed to placement by a soft blockage. The
clock tree and repair may still put buffers there, as in any routing channel,
but the netlist's own cells stay out. Cells keep a column of rows 4.8 um wide
along each partition's spine edge, for repeaters, the clock trunk and the
antenna diodes at the partition pins, and the strip keeps its three rows next
to the notch for the port registers. The upper end of the spine stays open
beside the top region, whose logic shares it, and the floorplan script opens
it a row at a time until the own regions hold the top's cells and the FIFO
SRAMs at 62%. For the netlist of commit 95012e0 the opening is 196.56 um tall.

The square
----------

The outline is a square, and its side S is fixed twice over. Across the die
it is two partition widths W and the spine w. Up the left column it is two
partition heights H, the channel c between P1 and P2, the two core margins of
3.78 um and the top region:

.. math::

   S = 2W + w = 2H + c + 2 \cdot 3.78 + H_\mathrm{top}

The spine, the channel and the top region are each held to the least that
their contents need, and the partition takes the shape that makes the two
sides equal. The figures are those of the o10 build (commit 1392373).

.. list-table:: Terms of the square (o10)
   :header-rows: 1
   :widths: 20 22 58

   * - Term
     - Size
     - Set by
   * - spine w
     - 183.84 um
     - 2 × 172 partition signal pins on Metal2 and Metal4 at 0.48 um, with
       45% of the tracks, 2 × 172 × 0.48 / (2 × 0.45) = 183.47 um, rounded
       up to the 0.48 um site
   * - channel c
     - 20 um
     - the 10 um halos of the partitions on either side, within the 30 um
       that the specification allows
   * - top region H_top
     - 488.28 um at least
     - the FIFO stack, 10 + 2 × 191.34 + 2 × 10 + 75.6 um
   * - partition core
     - 1.3255 mm²
     - cells with scan flops (406,291 um²) and the four SRAMs
       (415,547 um²) at 62%
   * - partition margins
     - 5.76 um across, 7.56 um up
     - the partition's own core margins

With the least top region the equation gives
W - H = (20 + 7.56 + 488.28 - 183.84) / 2 = 166.0 um. A core of W - 5.76 by
H - 7.56 that holds A = 1.3255 mm² then needs

.. math::

   (W - 5.76)(W - 166.0 - 7.56) = A \quad \Rightarrow \quad W = 1{,}244.0\ \mathrm{um}

The floorplan script does the same search on the site and row grids. It
starts from the narrowest core that holds the SRAM rows, 1,199.09 um or
1,205.28 um with the margins, and widens the partition a site at a time until
the top region holds the FIFO stack. At 1,205.28 um the core would need 293
rows, and the left column would leave only 334 um for the top region. The
search stops at 1,245.12 × 1,077.30 um (283 rows), which sets the square:

- across, S = 2 × 1,245.12 + 183.84 = 2,674.08 um, and up, 2,676.24 um,
  rounded up to 708 rows;
- up the left column, 3.78 + 1,077.30 + 22.68 + 1,077.30 + 491.40 + 3.78 =
  2,676.24 um. The channel grows from 20 to 22.68 um so that P2 starts on a
  row, and the top region takes the 3.12 um left over.

The right column has P3 against the top margin at y = 1,595.16 um and P0 one
channel (22.68 um) below it at 495.18 um. The notch is one partition wide,
and its height is what is left under P0 after the halo, the strip of 11 rows
(41.58 um) and a core margin, 495.18 - 10 - 41.58 - 3.78 = 439.82 um, or
438.48 um rounded down to 116 rows. The outline is

.. math::

   2{,}674.08 \times 2{,}676.24 - 1{,}245.12 \times 438.48\ \mathrm{um^2} = 6.61\ \mathrm{mm^2}

under the 7 mm² limit, and the four partitions take 5.3655 mm² (81%) of it.

.. list-table:: Outlines of the runs
   :header-rows: 1
   :widths: 30 20 12 12 14 12

   * - Case
     - Partition (um)
     - Spine (um)
     - Side (um)
     - Notch (um)
     - Outline
   * - four channels, width fixed by three trace SRAMs in a row (p04, t03)
     - 1,260 × 1,304.1
     - 606.24
     - 3,126.24
     -
     - 9.23 mm²
   * - four channels on the square, 60% spine share (s01 netlist, p05
       record)
     - 1,378.56 × 1,194.48
     - 149.76
     - 2,906.88
     - 1,378.56 × 438.48
     - 7.86 mm²
   * - three channels, 60% spine share (p05, t04)
     - 1,260.00 × 1,069.74
     - 137.76
     - 2,657.76
     -
     - 6.52 mm²
   * - three channels, 45% spine share (p06, t05)
     - 1,248.48 × 1,081.08
     - 183.84
     - 2,680.80
     - 1,248.48 × 438.48
     - 6.65 mm²
   * - three channels, routed (p07 at 197d7a9, t06 at 376877a)
     - 1,251.84 × 1,081.08
     - 183.84
     - 2,687.52
     - 1,251.84 × 442.26
     - 6.67 mm²
   * - three channels, signed off (o10 at 1392373)
     - 1,245.12 × 1,077.30
     - 183.84
     - 2,674.08
     - 1,245.12 × 438.48
     - 6.61 mm²

A partition taller than the square allows makes the left column longer than
the width, and the top then has to widen the spine, which stays almost empty.
In t01 to t03 that spine was 572 to 606 um wide. Sizing the partition's width
from the square keeps the spine at its routing width. The floorplan's
dimensions are derived again from each synthesized netlist before placement,
and p07's netlist gave a partition 3.36 um wider than s02's. The routed die
of t06 is 2,687.52 × 2,687.58 um.

The partition's core starts at 62% and ends at 65.0% in the routed p07, once
the clock tree, the port and repair buffers and the hold buffers are in
(453,012 um² of cells without fill). The top's outline is set by the
partitions and the FIFO stack, not by its cells. The top region is a
partition wide and has the least height that holds the FIFO stack, and the
spine and the strip are at their routing widths. The top's 62% starting
utilization is therefore counted over its own regions, which leave out the
routing channels of the spine and the strip. Over all of its area outside the
partitions and the notch, 6.6105 - 5.3655 = 1.2450 mm², the top is about a
third full. That area divides as follows in the o10 floorplan.

.. list-table:: The top's area outside the partitions and the notch (o10)
   :header-rows: 1
   :widths: 64 18 18

   * - Part
     - Area
     - Share
   * - own regions (top region with the spine opening, spine columns, strip
       rows, ADC column)
     - 0.6821 mm²
     - 54.8%
   * - routing channels of the spine and the strip
     - 0.4177 mm²
     - 33.5%
   * - partition halos and the channels between partitions
     - 0.1346 mm²
     - 10.8%
   * - core margin rows
     - 0.0107 mm²
     - 0.9%

The cells below are read from the o10 databases without fill and are counted
together with the two FIFO SRAMs (300,205 um²).

.. list-table:: The top's utilization (o10)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cells
     - Cell area
     - Own regions
     - All outside the partitions
   * - floorplan netlist, flops at scan size
     - 122,643 um²
     - 62.0%
     - 34.0%
   * - placed database (4_place)
     - 142,962 um²
     -
     - 35.6%
   * - final database (8_final)
     - 148,971 um²
     -
     - 36.1%

The placed and final cells are given over the whole area only, because the
clock tree, repair and the antenna diodes also put cells in the routing
channels. The die does not shrink, since its size is set by the partitions.

We tried the channels first as hard blockages (t07). The clock tree builder
then had nowhere near the partitions' clock pins to put its buffers, and
legalization moved them up to 1.7 mm away. The register arrivals spread over
0.45 ns instead of 0.23 ns, partition 1 was clocked 0.30 ns late, and hold
repair took 5.6% of the cell area against the 2% budget. Soft blockages (t08)
leave the channels to the tree and repair buffers, and timing and hold came
back to the figures without channels. With columns of 11 um the top region
held 68.2% of its area when placed, over the 68% that the floorplan check
allows, because the logic that had spread into the spine was now packed next
to the FIFO SRAMs. Narrow columns with the spine's upper end open beside the
top region (t09) gave the top region 65.1%, and the global route of t09 had
50 gcell edges over their derated tracks against 273 without channels.

In t09, 29 cells of the netlist (767 um², mostly the TAP's data register
beside the partitions' BIST status pins) were placed in the channels, and 37
(849 um²) once routed, beside 369 cells that repair, the clock tree, scan and
the antenna diodes added there.
The floorplan check holds the placed partition between 60% and 68%, and each
of the top's regions (the top region with the spine opening, the spine
columns, the strip rows and the ADC column) to 68% at most, with no lower
limit.

Pins
----

The readout and control pins (AXI4-Stream, AXI4-Lite, clk, axil_clk, rst_n,
axil_rst_n, ext_sync and ext_veto, 187 pins) are on the top edge, over the top
region and the spine. The 38 test pins (JTAG, scan_in, scan_out and scan_en)
are on the top region's stretch of the left edge. The ADC inputs enter on the
two inner edges of the notch, channels 0 to 5 on its left edge and channels 6
to 11 on its top edge, 84 pins on each.


Clock distribution
==================

The clk pin sits on the top edge at the spine. A trunk runs down the spine,
with a branch to each partition's clk pin at the middle of its west edge. The
top tree is balanced to the partitions' insertion delay as their Liberty views
give it, and a path from a top register to a partition register sees the same
latency at both ends. The axil_clk tree is balanced to the clk tree. The
SRAM clock pins are clocked early, as described in `Memories`_, through an
early branch of each level's tree. The tck tree is small and stays in the top
region.

The tree builder balances each clock on its own, and in the first routing of
the top (t06) the axil_clk tree came out 1.34 ns ahead of the clk tree, whose
depth the partitions set. The first hold repair then put in 392 buffers. The
flow now places buffers ahead of the axil_clk tree, one at a time, until the
mean arrival of its registers is within half a buffer of clk's (13
``sg13g2_buf_4`` in t06). The ADC port registers are clocked 0.2 ns ahead of
the mean. Their inputs change right at the mean clock arrival, and with the
5% derates on the tree they would otherwise miss hold at the fast corner.

.. list-table:: Clocks of the routed layouts, slow corner unless noted
   :header-rows: 1
   :widths: 28 16 28 28

   * - Figure
     - Aim
     - Partition (p07, 197d7a9)
     - Top (t06, 376877a)
   * - SRAM clock pins ahead of the registers' mean
     - 0.3 to 0.5 ns
     - 0.390 to 0.408 ns, all 14 pins
     - 0.379 ns, both FIFO SRAMs
   * - Register arrival
     - balanced
     - all within 35 ps (24 ps fast)
     - each partition's registers within 54 ps of the top's mean (35 ps
       fast)
   * - axil_clk against clk
     - balanced
     -
     - registers 34 ps ahead (47 ps fast)
   * - Hold buffers, share of cell area
     - under 2%
     - 1,642 um² (0.36%)
     - 1,744 um² (1.17%)

The figures come from the final layouts with their extracted wires read back
into the timer. The top's are timed through the partition's views.


Power
=====

The supply enters at five taps per rail from the chip grid, three on the top
edge and two on the left edge. The top level owns TopMetal2, which runs as
horizontal straps over the whole die and joins the partitions' TopMetal1
supply pins. The top also has its own TopMetal1 straps in the spine, the top
region and the strip, and Metal5 straps over the FIFO SRAMs alone. A partition
has Metal1 rails, Metal5 horizontal straps that cross the SRAMs' Metal4 supply
pins, and TopMetal1 vertical straps as its supply pins. At both levels the
rails reach TopMetal1 through via stacks two cuts wide, which leave most of
the Metal2 to Metal5 tracks under a strap to the signals. TopMetal2 lines
keep 5 um apart where one is wider than 5 um and they run side by side for
more than 50 um (TM2.bR), in straps and rings alike.

Static IR drop must stay within 2% per rail at 1.25 times the workload power.
Static drop scales with current, which makes that 1.6% at the workload power
that sign-off simulates. The drops of the two levels add, and the budget is
split into 1.0% for the top and 0.6% for each partition, or 12 mV and 7.2 mV
at 1.2 V.

An estimate of the workload power from the kit's Liberty data gave about
0.17 W at 1.2 V, or 0.14 A, when the plan still had 16 channels. The trace
SRAMs, written on every cycle at 23.5 pJ, took about 49 mW of it, the other
SRAM accesses about 31 mW, and the flops and clock tree most of the rest.
With 12 channels the trace SRAMs take 37 mW and the design has a fifth fewer
flops, so we kept 0.17 W as an upper bound until sign-off measured the
workload. Sign-off then gave 40.6 mW for each partition (run o03) and 177 mW
for the whole block (run o06). The signed-off layout of o10 draws 42.3 mW in
each partition and 183.9 mW in all, and its drops are given under `Supply
taps`_.

The TopMetal2 straps are 20 um wide and run the full width of the die, VDD
and VSS alternating every 32 um. Each rail has a strap every 64 um, which
covers 62.5% of the layer, under its 70% density limit, and the 12 um gaps
keep TM2.bR. We check them first on the case of a die fed evenly along one
edge, with the current spread evenly. For straps of width w at a pitch p per
rail, the drop at the far edge is

.. math::

   \Delta V = R_\square \cdot \frac{p}{w} \cdot J \cdot \frac{S^2}{2}
   = 0.0145\ \Omega \cdot 3.2 \cdot 20\ \mathrm{mA/mm^2} \cdot \frac{(2.68\ \mathrm{mm})^2}{2}
   = 3.3\ \mathrm{mV}

which would leave 8.7 mV of the top's 12 mV for the taps, the TopMetal1
straps that carry the top-edge taps down, and the via stacks. The real supply
comes through ten taps, though, and the grid analysis of t02 gives a larger
drop. With every partition drawing 100 mW as a scale, the worst point (P0,
farthest from every tap) dropped 2.85% on VDD, and the top's 1.0% then holds
only while each partition draws less than about 35 mW. That analysis was made
on the wider die of t01 to t03, and the signed-off layout does far better
(see `Supply taps`_).

Inside a partition the TopMetal1 straps (2.2 um wide, every 75.6 um) cross a
TopMetal2 strap of their rail every 64 um, and the Metal1 rails between two
TopMetal1 straps drop 0.307 Ω/um × 0.13 uA/um × (75.6 um)² / 8 = 0.03 mV. The
partition's 0.6% goes mainly to via stacks and the SRAM supply pins. All
figures in this section rest on the power estimate. Sign-off measures the
static drop of each level at the activity of the workload run.

Supply taps
-----------

.. list-table:: Supply taps of the t12 layout (pin centres in um)
   :header-rows: 1
   :widths: 12 16 36 36

   * - Edge
     - Layer
     - VDD
     - VSS
   * - top
     - TopMetal1
     - (430, 2,664.21), (1,350, 2,670.28)
     - (450, 2,669.25), (1,330, 2,672.17)
   * - top
     - TopMetal2
     - (2,230, 2,645.51)
     - (2,262, 2,661.51)
   * - left
     - TopMetal2
     - (2.5, 561.78), (2.5, 1,649.78)
     - (2.5, 529.78), (2.5, 1,617.78)

The requirement puts the taps on the top and left edges, and each tap is the
end of one of the top's own straps where it meets the die edge. That decides
where a tap can go.

- The TopMetal2 straps run across the whole die and end at the left edge, so
  a left-edge tap is the last 5 um of a strap. Each rail has its two there on
  the strap nearest the middle of P1 and of P2.
- Each rail has three taps on the top edge, at a sixth, a half and five
  sixths of the die's 2,674.08 um. The TopMetal2 straps run parallel to that
  edge, so over the top region and the spine a tap comes down on the rail's
  nearest vertical TopMetal1 strap (5 um wide, every 40 um).
- Over P3 the partition owns TopMetal1, so the third pair is drawn in
  TopMetal2, 20 um wide like the straps. The outermost strap there, 24.46 um
  below the edge, is a VSS strap, and the VSS tap runs from it up to the
  edge. The VDD tap runs up from the VDD strap below through a 44 um gap cut
  in the VSS strap, which keeps 12 um to VSS metal on either side, and the
  one VSS via to P3 in that gap is left out. The VDD tap keeps to the 40 um
  grid of the VDD TopMetal1 straps, and the VSS tap lies 32 um to its right.

The signal pins play no part in this. The readout and control pins on the top
edge are on Metal2 and the test pins on the left edge on Metal3, while the
taps are on TopMetal1 and TopMetal2, so pins and taps share the edges without
touching.

Up to o10 the three top-edge taps sat only over the top region and the spine,
between x = 230 and 1,210 um, and the right column was fed across the die.
The top's worst drop lay at P0 and the strip under it, up to 2.7 mm of
TopMetal2 from the left-edge taps and 2.2 mm below the top-edge ones. In o10
the top dropped 0.750% on VDD (9.0 mV, at a clock buffer in the strip) and
0.583% on VSS. Run t12 spread the taps over the whole width as above.

.. list-table:: Static drop of the top before and after the spread
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - o10 taps
     - Spread (t12)
   * - top, worst on VDD
     - 0.750%
     - 0.693%
   * - top, worst on VSS
     - 0.583%
     - 0.534%
   * - top at P0's pins, VDD
     - 0.739%
     - 0.679%
   * - top at P3's pins, VDD
     - 0.603%
     - 0.426%
   * - both levels at the workload's power
     - 0.82%
     - 0.76%
   * - both levels at 1.25 times it
     - 1.03%
     - 0.95%

The spread helps P3 most (0.18 points) and P0 by 0.06 points, since P0 is
still fed across the die, and the partition's 0.085% does not change. Moving
a top-edge tap changes the top's placement (moving one TopMetal1 pair by a
single strap, 40 um, was enough), so the spread comes with a new placement
and route, and the top has to be signed off again on that layout.

The release layout (o12) has both the spread and the narrower via stacks of
t11, which cost some drop in return for routing tracks. There the partition
drops 0.146% and the top 0.733% (0.671% at P0's pins), 0.818% summed at the
workload's power and 1.022% at 1.25 times it.


Test
====

Scan
----

All flip-flops are scan flops, except the TAP and the other tck-domain flops,
and the flops that drive resets or test controls. That leaves 66 plain flops at
the top (the TAP and its synchronizers, the reset synchronizers, the BIST
request synchronizer and the hold of the top core) and one in the partition
(the BIST hold register), as counted in p05 and t04.
test_mode comes straight from the TAP's instruction update stage. It only
changes while the tester is not shifting. Its crossing into clk is therefore
static and carries no synchronizer, which would otherwise shift pattern bits
into test_mode.

The flow swaps the flops for scan flops after the floorplan and stitches the
chains by location after global placement, in serpentine order over
horizontal bands, so that consecutive flops are neighbours. The partition has
four chains of its own, from its ``scan_in[j]`` to its ``scan_out[j]``,
balanced to within one flop. The top splits its own flops into sixteen
segments, clk flops first and then axil_clk flops. Each of the 16 chains
then runs through its partition first and through the top afterwards. The
top's RTL connects ``scan_in[4p + j]`` to ``scan_in[j]`` of partition p, so
chain i enters chain (i mod 4) of partition (i div 4) straight from its pin.
It leaves that partition into a lockup latch at the top, runs through the top
segment nearest to it, and ends at ``scan_out[i]``. One top segment passes
from clk to axil_clk flops and has a second latch. The top therefore holds 17
lockup latches and the partition none. Keeping the partition's scan inputs on
the top's pins lets the top be proved against its RTL with the partition as a
black box.

.. list-table:: Chains as stitched in p05 and t04 (b9235fb)
   :header-rows: 1
   :widths: 40 60

   * - Part
     - Flops
   * - partition chain
     - 897 or 898
   * - top segment
     - 81 or 82
   * - whole chain
     - 978 to 980, and one or two lockup latches
   * - shift of one pattern at 25 MHz
     - 39.2 us

The chains differ by at most two flops, well inside the 5% limit. A lockup
latch is clocked by the launching side's clock and is transparent while that
clock is low. For the latch behind a partition that is the net on the
partition's clk pin. The data then reach the next flop half a cycle after the
launching edge, which gives shift half a cycle of hold margin across separate
clock trees, whatever the skew between them. No chain ends on a
synchronizer's first stage.

Memory BIST
-----------

One ``memory_bist`` engine serves each level, with its macros as parameters:
one 1P and three 2P macros in a partition, two 1P macros at the top. All
five engines start together on one ``bist_start`` pulse and run this
sequence:

1. Assert the internal core reset, which holds functional MEN low.
2. Wait two idle cycles, raise BIST_EN and wait two more.
3. Run March C- over all macros in parallel, first with a solid and then
   with a checkerboard background. Its six elements are w0 in either
   direction, r0 w1 and r1 w0 upwards, r0 w1 and r1 w0 downwards, and r0 in
   either direction. 2P macros are written on port A and read on port B.
4. Hold BIST_MEN low for two idle cycles, drop BIST_EN and wait two more.
5. Release the internal reset and set done.

A run takes 2 × 10 × 512 = 10,240 operations plus the idle cycles, about
79 us at 130 MHz. Each read is compared with the expected word when it reaches
the wrapper's output register, two edges after the engine's request, and a
mismatch sets that macro's sticky fail bit. The idle cycles keep the macros'
rule that no access may happen in the cycle before or after a change of
BIST_EN, and each wrapper asserts that rule. The status (done and fail bits)
lies outside the internal reset and is cleared only by the next start and by
rst_n. trst_n does not abort a run.

On exit the core starts again as after rst_n, with empty queues and restarted
filters. The top core, and with it core_ready, stays in reset until all five
engines are done. A partition finishes no earlier than the top, and if the
top core came up first, an AXI4-Lite
read of a partition register would be accepted while the partition's bus
slave was still in reset, and would not be answered.

Test access port
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Instruction
     - Code
     - Data register and action
   * - IDCODE
     - 0x1
     - 32 bits, 0x1D445001. Selected after Test-Logic-Reset.
   * - SCAN_MODE
     - 0x8
     - 1-bit bypass. test_mode is 1 while the update stage holds SCAN_MODE.
   * - BIST_START
     - 0x9
     - 1-bit bypass. Update-DR requests a BIST run.
   * - BIST_STATUS
     - 0xA
     - 20 bits: [0] done (all engines), [1] core in reset, [19:2] pass bit
       per SRAM
   * - BYPASS
     - 0xF
     - 1-bit bypass, as are all other codes.

The IR is 4 bits and captures 0001. The BIST start crosses into clk as a
request level with an acknowledge. A toggle would not do, because trst_n,
which clears the tck side, would flip it and start a run. The clk side
refuses the request while the core is in reset, both while rst_n is low and
for a request still high when rst_n is released. The tck side ends a
request at a rising edge of the acknowledge, or once the acknowledge has
stayed high for four tck cycles, which is a refusal. The acknowledge that
the core reset leaves high for a few cycles after rst_n rises therefore
does not take a request made just then. The pass bits, the meaning
of the status while a run is in progress and the bit order are given in the
interface specification.


Derivative: 16 channels
=======================

The requirements ask for 16 channels and 22 SRAMs. Releases 1.0 and 1.1
have 12 channels and 18 SRAMs, because four channels a partition overran the
specification's 7 mm² outline (see `Area and channel count`_). The
derivative ``moraine_dpp16`` is the 16-channel block for a product whose
outline can be larger. It has release 1.1's function with four channels a
partition, ``dpp16_partition`` placed four times (``u_partition0`` to
``u_partition3``) with ``CHANNELS`` defaulting to 4. No unit is redesigned,
and no requirement is eased. The 12-channel block stays the one that fits
7 mm², and the derivative's outline is a listed miss of its own. Its ports
and registers are given in the interface specification ("16-channel
derivative").

.. list-table:: What the derivative changes
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Releases 1.0 and 1.1
     - Derivative
   * - levels
     - ``moraine_dpp``, ``dpp_partition``
     - ``moraine_dpp16``, ``dpp16_partition``
   * - channels a partition, channels, SRAMs
     - 3, 12, 18
     - 4, 16, 22
   * - ADC channels on each notch edge
     - 6 (84 pins)
     - 8 (112 pins)
   * - partition signal pins
     - 172
     - 187 (``adc_data`` 56 bits, ``bist_fail`` 5)
   * - BIST_STATUS
     - 20 bits, 18 pass bits
     - 24 bits, 22 pass bits
   * - IDCODE, VERSION, PART_ID
     - 0x1D445001, 0x00010000, 0x5003
     - 0x1D446001, 0x00020000, 0x5004
   * - spine, strip
     - 183.84 um, 11 rows
     - 206.40 um, 17 rows
   * - static IR share, partition and top
     - 0.6% and 1.0%
     - 0.4% and 1.2%
   * - scan chain
     - 993 to 1,014 flops
     - 1,236 to 1,238 flops (run d02)
   * - outline
     - 6.61 mm²
     - 8.11 mm² (run d02)

The partition keeps the units of release 1.1, with one more of each unit
that serves a single channel. The fourth lane of the history word and the
fourth stage of the energy filter's ring, which stay 0 and idle at three
channels, carry channel 3. The top has two ``adc_capture`` instances of
eight channels each, one for each notch edge.

Sources
-------

The derivative is kept as patches, so the released files stay as they are.
``make dpp16-source`` copies release 1.1's sources (build/eco/source, the
1.0 files with the ECO's patches) to build/dpp16/source, renames
rtl/dpp_partition.sv, rtl/moraine_dpp.sv and tb/moraine_dpp_tb.sv to
rtl/dpp16_partition.sv, rtl/moraine_dpp16.sv and tb/moraine_dpp16_tb.sv,
and then applies the patches in dpp16/ in sorted order without fuzz. A
patch is therefore written against the renamed paths
(``diff -u a/rtl/dpp16_partition.sv b/rtl/dpp16_partition.sv``), and one
that no longer applies stops the build. The derivative's bench cases are
copied into the copy's tests/cases.

The derivative's RTL is frozen with the patches in dpp16/rtl as they were
written at commit c6decc0. Its first full pass (run d02) closed both levels
without an RTL change, and later changes to the derivative are to its bench,
model, cases, settings and documents only.

Size
----

The derivative has about 130,000 cells, with sign-off's ceilings of 54,000
cells for the partition and 44,000 for the top, and both levels start at
62% utilization. The only four-channel synthesis so far, s01, gave 4,468
flops and 503,923 um² of cells with scan flops in the partition (`Four
channels`_). The derivative's own synthesis (run d01) gives 4,612
flops and 513,455 um² of cells with scan flops in the partition, and 1,428
flops at the top, and its unit counts replace the tables of `Flop budget`_
for the derivative.

Spine and strip
---------------

The 12-channel spine is sized for 2 × 172 = 344 wires on Metal2 and Metal4
at 45% of the tracks, and the released layouts route it with no global-route
overflow (t11). We keep that share and add the wires that the derivative
brings to the busiest cut. Each partition gains 15 pins, the 14 bits of its
fourth ADC channel and one ``bist_fail`` bit. Counted by partition pins, as
the 12-channel sizing counts them, the ADC buses come up the spine from the
notch (the left-edge channels from the ADC column, the top-edge ones from
the strip's west end), and every other partition pin runs up to the top
region. A horizontal cut is therefore crossed by the other pins of the
partitions whose pins lie below it and by the ADC buses of those whose pins
lie above it.

.. list-table:: Wires added at each cut of the spine
   :header-rows: 1
   :widths: 28 46 26

   * - Cut
     - Wires that cross it
     - Added at 16 channels
   * - between P1's and P0's pins
     - P1's other pins, the ADC buses of P0, P2 and P3
     - 1 + 3 × 14 = 43
   * - between P0's and P2's pins
     - the other pins of P1 and P0, the ADC buses of P2 and P3
     - 2 + 2 × 14 = 30
   * - between P2's and P3's pins
     - the other pins of P1, P0 and P2, the ADC bus of P3
     - 3 + 14 = 17
   * - above P3's pins
     - the other pins of all four
     - 4

The increases hold whether the shared time stamp and configuration buses
are counted once or at every partition, because only the ADC buses and
``bist_fail`` grow. The cut between P1's and P0's pins gains the most, so
the spine becomes

.. math::

   (344 + 43) \cdot 0.48\ \mathrm{um} / (2 \cdot 0.45) = 206.40\ \mathrm{um}

which lies on the site grid and is 22.56 um wider than the 12-channel spine.
The floorplan script's rule, twice the partition's signal pins, covers only
the 30 wires of the cut between P0's and P2's pins and would give
2 × 187 × 0.48 / (2 × 0.45) = 199.47 um, so the derivative's floorplan is
given the 387 wires instead.

The strip holds the port registers of the notch's top edge in its three rows
next to the notch, and above them the wires from those registers towards the
spine. At the strip's west end all of them turn north into the spine, and
along the strip they run on Metal3 and Metal5 at a 0.42 um pitch. The
12-channel strip of 11 rows (41.58 um) carries 84 such wires on
84 × 0.42 / (2 × 41.58) = 42% of its tracks. The derivative's 112 wires
would take 59% of the tracks of a 40 um strip. At 45% they need
112 × 0.42 / (2 × 0.45) = 52.27 um, and we leave the three register rows to
the registers' own wiring, which makes the strip 52.27 + 3 × 3.78 =
63.61 um, or 17 rows (64.26 um). The ADC column beside the notch's left
edge holds 112 port registers instead of 84 and widens from 21.60 um to
about 30 um at 62%.

Outline
-------

Four channels a partition gave 7.86 mm² on the square at 62% starting
utilization (s01 netlist, p05 record), 12% over 7 mm². That figure had the
spine at 60% of its tracks (149.76 um) and the 11-row strip. With the
206.40 um spine and the 17-row strip, the equations of `The square`_ give the
same netlist a partition of about 1,362 × 1,206 um and an outline of about
8.0 mm², 15% over, without the site and row grid, which added 0.03 mm² in
p05 (estimate, not run). The floorplan of run d02 sets the partition die at
1,369.44 × 1,213.38 um (1.6617 mm²), the top's bounding box at
2,945.28 × 2,948.40 um (8.6839 mm²) and the outline at 8.1145 mm², 16% over
7 mm². The partition comes out 7 um wider and 7 um taller than the estimate,
on the site and row grids and the 319 rows that its core needs. These figures
become the derivative's outline goals.

Workload
--------

The derivative carries 50,000 events/s with a 256-sample trace on each of
its 16 channels, with no event lost. The stream then carries
16 × 50,000 × 67 = 53.6 M words/s, 41% of the clock, or 47% with the idle
cycles after each packet, and each partition link carries
4 × 50,000 × 268 = 53.6 M link words/s (41%). Each FIFO SRAM port serves
eight channels, 26.8 M writes, 26.8 M reads and 4 M cycles of read
reservation per second, 44%. In the aligned burst of `Throughput`_ each link
sends four trace packets and four records. The remaining link words after
the first packet, 3 × 260 + 4 × 8 = 812, take 1,250 cycles at 1.54 cycles
each, so the last trace readout ends about 192 + 264 + 1,250 + 2 = 1,708
cycles after the trigger and the last channel re-arms at about 1,777
cycles, with 823 cycles (32%) to spare against 2,600. These are estimates,
and the derivative's workload case checks them.

Power
-----

The static drop budget stays 1.6% at the workload power (2% at 1.25 times
it), split now as 0.4% for the partition and 1.2% for the top. Release 1.1
measured 0.146% in the partition and 0.741% at the top. A partition with
four channels draws about a third more current, and the top carries all
four partitions' current through its grid. For a square fed along its
edges the drop follows the total current rather than the die size, so the
derivative should drop about 0.146% × 4/3 = 0.2% in the partition and
0.741% × 4/3 = 1.0% at the top. The top's old 1.0% share would then be
used up, while the partition's 0.6% is far from it. The two estimates sum
to 1.2% at the workload power and 1.5% at 1.25 times it. Sign-off's IR
check judges each level against its share, and the IR sum script judges
the total. The derivative's sign-off (run d03) measured 0.175% in the
partition and 0.750% at the top, at 50.63 mW a partition and 219.33 mW in
all, and the sum at the worst placement is 0.903% (1.129% at 1.25 times the
power), so the estimates above held with room.

Clocks and hold buffers
-----------------------

The top's hold cells took 1.82% of its cell area in 1.1 (241 cells,
2,722 um²) against 2%. In the 1.1 netlist of the release run, 202 of them
sit before the FIFO SRAMs' inputs and 34 before the register file's
registers, and none on the ADC path. The port registers are clocked ahead of
the mean so that the ADC inputs meet hold at the pins (see `Clock
distribution`_), and the transport from there into the partitions met hold
with the wire's own delay. The derivative has a third more of that transport
(224 port registers instead of 168) and the same two FIFO SRAMs. The share
therefore holds as long as the ADC path still needs no hold cells, and two
rules keep it so. The port registers are placed at the notch edges, in the
strip's register rows and the ADC column, so that every transport wire runs
from the notch to its partition. The clock branches towards the partitions
keep their latency balanced to the partitions' insertion delay, so that no
partition input register is clocked later than the transport covers. The
hold-buffer check of each level judges the result against 2%.

The derivative met that on the ADC path, and the FIFO SRAMs' inputs decided
the share. Their hold need falls as the SRAMs' clock lead grows, and with the
tree at 0.32 ns of lead the top's hold cells rose to 2.04% of its cell area
(run d02). The derivative asks for 0.45 ns of lead, which the top reaches at
0.489 ns, and its hold cells take 1.03% (the partition's 0.42%).

Test
----

Each of the 16 chains runs through one partition chain and one top segment,
as in `Scan`_. The partition's flops grow by about a quarter, as from s02 to
s01, and the top gains 56 port registers, so a chain holds about 1,250
flops and shifts one pattern in about 50 us at 25 MHz. The 17 lockup
latches stay. The layout's chains hold 1,236 to 1,238 flops (run d02).

A BIST run covers all 22 SRAMs. The partition's engine serves one 1P and
four 2P macros, and BIST_STATUS has 24 bits with 22 pass bits, one for each
SRAM in the order of the interface specification.

A BIST run started in mid-traffic is a core reset at the ports, as rst_n is.
The internal reset drops TVALID before the handshake of the word in flight,
so the packet ends without TLAST and the link controller discards it. A
core-side AXI4-Lite transfer that was accepted before core_ready fell ends
with SLVERR, because the bridge's rule for rst_n covers the BIST reset as
well, unless the core completed the access before the run took it out of
ready. Such a transfer ends OKAY, and a read returns the value from before
the run. The first packet after the run is whole. The rule holds for
releases 1.0 and 1.1 too, and the derivative's bench starts a run in
mid-traffic to check it.

Spare cells
-----------

Release 2.0 places spare cells in both levels, so that a later functional
fix can be made in the metal and via layers alone. The spares sit in groups
on a grid, and every row site where logic can stand has a group within
200 um (Manhattan distance).

The distance follows from the wire that a fix adds. A fix joins a spare by
two legs, one from the driving gate to the spare and one from the spare to
the load, each as long as the distance to the group. The routed partition
has 0.172 fF of wire capacitance per um (460.9 pF on 2,682,636 um of wire,
run d05's flow extraction), and sign-off's slow corner takes it 1.12 times,
with fill adding about 5%, so we count 0.20 fF/um. An x1 gate at the slow
corner (``sg13g2_inv_1``) adds 4.3 ps for each fF of load, so a 200 um leg
costs 0.17 ns and both legs 0.35 ns, 4.5% of the 7.692 ns period. That is
the most we want a fix to spend on wire, since both levels close with 0.3
to 0.8 ns of setup slack (run d05). Where a fix lies on a tighter path, the group's
``sg13g2_inv_4`` and ``sg13g2_buf_2`` drive a leg at 1.1 and 2.2 ps/fF.

A full group follows the gate mix of release 1.1's patch, whose 1,228 cells
were mostly inverters (17%), NAND2 and NOR2 (20%), AND-OR and OR-AND gates
(AOI21, OAI21, AOI22, 32% with their larger forms), XOR and XNOR (6%) and
registers with reset (5%). A light group serves the narrow columns and rows
of the top, where a fix is a gate or a register on a wire that passes
through.

.. list-table:: Spare groups
   :header-rows: 1
   :widths: 20 56 24

   * - Group
     - Cells
     - Area
   * - full
     - 2 ``inv_1``, ``inv_4``, ``buf_2``, 2 ``nand2_1``, 2 ``nor2_1``,
       ``a21oi_1``, ``o21ai_1``, ``a22oi_1``, ``xor2_1``, ``mux2_1``,
       2 ``dfrbpq_1``, and 5 ``tielo``
     - 15 cells, 255.8 um²
   * - light
     - ``inv_1``, ``buf_2``, ``nand2_1``, ``nor2_1``, ``a21oi_1``,
       ``dfrbpq_1``, and 2 ``tielo``
     - 6 cells, 101.6 um²

Every input is tied low through a ``sg13g2_tielo`` of its group, one tie
for at most eight inputs of whole cells, and every output is left open. The
registers have clock, data and reset tied low, so they hold 0, stay out of
the clock tree and join no scan chain. A fix cuts the inputs it needs from
the tie net and routes them to the logic, so each spare keeps its own tie
wire. Spare cells are named ``spare_gNN_K`` and their ties
``spare_gNN_tie_K``.

scripts/spares.py lays the grid from the floorplan. It takes each region
where the level's logic stands, cuts it into tiles whose width and height add
up to at most 400 um, and puts a group at the free row site nearest each
tile's centre, so that the whole tile lies within 200 um. Blocked rows, the
SRAMs and the partitions are no part of any region. It then samples every
free row site at 10 um and adds a group wherever a site is still farther
than 200 um from one. The partition's region is its core, tiled at 195 x
201 um. The top has full groups in the region beside the FIFO SRAMs and the
logic channel between them, tiled at 196 x 164 um, and light groups in the
spine's two cell columns, in the ADC column and in the strip's rows. Those
are 4.8 to 40 um wide and take tiles of 206 to 368 um along their length.

.. list-table:: Spares of each level (run d05)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dpp16_partition``
     - ``moraine_dpp16``
   * - groups
     - 37 full
     - 15 full, 21 light
   * - spare cells and tie cells
     - 555 and 185
     - 351 and 117
   * - area
     - 9,466 um²
     - 5,971 um²
   * - farthest row site from a group (plan)
     - 186.9 um
     - 185.2 um
   * - share of the logic's cell area
     - 1.68% (562,705 um² of logic)
     - 3.88% (153,834 um² of logic)
   * - utilization (cells and macros over the core), with and without
     - 65.45% and 64.87%
     - 82.05% and 81.98%

The partition's spares take 1.7% of its logic's cell area, in the usual
range of 1 to 2%. The top's take 3.9%, because its logic stands
in long, narrow regions. The spine is 2,941 um tall, and its two cell
columns alone need 15 groups to keep every site within 200 um, while the
spine and the ADC column hold only 1,360 cells (run d04). We keep the distance and give those groups the light mix
rather than space the grid wider there.

.. figure:: images/moraine_dpp16_spares.png
   :width: 60%

   Spare groups of the top (rings) on its placed cells, run d05. The
   partition's are in images/dpp16_partition_spares.png.

The spares are placed by flow/common/spares.tcl in the placement stage,
after global placement and the scan stitch and before repair and detailed
placement, which legalises them. Gates and ties are dont_touch, so repair
keeps them as they are. The registers are left free, since the tree
builder stops on a dont_touch register, and their tied clock keeps them out
of the tree. A group that starts inside a fence of the top joins it. Every
figure of cells, cell area, utilization and hold cells is given with and
without the spares, and the hold-cell share is judged against the logic
without them. scripts/spare_list.py writes each level's spare-cell list from
the filled layout for the hand-off, and fails if a spare is missing, has an
input off its tie or drives anything.
