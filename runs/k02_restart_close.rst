k02: a filter restart just after a short energy window
======================================================

The interface specification said that an event whose energy window has closed
keeps its energy through a filter restart. The energy filter ends every event
that is not both closed and done (``flush`` in ``rtl/energy_filter.sv``, line
409), and with k + l = 2 the energy is taken after the window closes, so a
restart in between ends the event with its energy invalid. The same holds for
a time load up to 5 samples after the window's last sample, whatever the
window, because the load reaches the pending events at the decision of the
fifth sample before the first TIME_PRESET sample. We kept the RTL, since the
restart clears the accumulators the energy is read from and a settings change
would otherwise give an energy computed with mixed settings, and brought the
interface specification ("Filter restart", "Latencies", "Event record", "Where
requests meet") and the design plan ("Restart") to it. The plan's "Trace
buffer and dead time" now gives the first trigger after a readout as w + P + 4.

The rule
--------

Let c be the last sample of step jt + k + l, L the last sample of step
jt + h + 1 and i the channel's index in its partition. A restart reaches the
pending events at the restart sample q. An event keeps its energy only if
q > c and q >= L + 5 + i. The specification gives the second bound as a
window: the event ends for q <= L + 4, keeps its energy for q >= L + 7, and no
test may depend on L + 5 and L + 6. For k + l = 2, L = c at every D. For
k + l = 3 or 4, L = c - D, which puts the energy after the close only at D = 4,
on channels 1 and 2. Longer windows take the energy well before c.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Restart
     - Restart sample q
   * - ext_sync load, or any break in the time stamps
     - m - 5, with m the first sample of the new count (exact in the RTL, no
       latency)
   * - write of a filter setting or RESTART
     - r - 5, with r the sample that enters the input register as the setting
       changes. The bench's writes give q = A - 1 for a request in cycle A,
       and the specification allows A - 8 to A + 40.
   * - reset release, end of BIST
     - no event is pending

For a time load this reads: with k = l = 1 the event ends for m <= c + 9 and
keeps its energy from c + 10 + i, and with a long window it ends for
m <= c + 5 and keeps its energy from c + 6. The flags are collected up to and
including q.

The chain behind it, counted in clk edges from the capture of sample n at the
ADC port register (edge n):

* ``partition_registers.sv`` line 264 loads ``restart`` at edge r + 1 for a
  time stamp that does not follow, or with the settings for a write, and the
  decimator raises ``filter_restart`` in the same cycle (``decimator.sv`` line
  43). ``flush`` acts in that cycle on the registered ``slot_closed`` and
  ``slot_done``, while the pulse-state register holds the decision of r - 5.
* ``closing`` (line 408) sees the decision of c in the cycle after edge
  c + 6, so ``slot_closed`` is set from edge c + 7, which the flush sees for
  r >= c + 6.
* The frame of step jt + h starts after the restored sample with
  T mod D = D - 4 of step jt + h + 1 (``decimator.sv`` lines 41 and 85), the
  taps follow in frame slots 3 to 5 (``history_buffer.sv`` lines 110 to 112),
  and lane i reaches the last ring stage 9 + i cycles after the frame starts.
  ``energy_take`` (line 411) then sets ``slot_done`` at edge L + 11 + i, which
  the flush sees for r >= L + 10 + i.

A probe module that watched these registers from outside the bench (scratch
only, not committed) confirmed the offsets. In the new ``time_load`` loads,
``slot_done`` of channel 9 (i = 0) rose at edge c + 11 and of channel 11
(i = 2) at edge c + 13 for c = 11,999, with the restart at edge 12,012, so both
keep their energy at m - c = 12, and channel 7 (i = 1) took its energy at
c + 12. Channel 6 at m - c = 9 was flushed in the cycle its energy would have
been taken.

The release model
-----------------

``model/moraine_model.py`` closes a window at c - D or c + 16 depending on the
variant (lines 541 and 542), starts a time load's restart at m or m + 4 (line
318), and ends the events whose close is not before the restart edge (line
363). A restart between c - D and c + 16 therefore gives two answers, and the
generator refuses the case, so no release run put a restart there. With the
release model our new ``time_load`` stops at its first energy check, because
the late variants keep channel 6's energy::

    time_load: channel 6: no event between cycles 10700 and 11700, or one that keeps its energy

Without the energy checks it stops at the first load, where the variants
disagree on channel 3's record (``00ee00000001240f`` against an invalid
``00ee000000000000``).

The release model and the RTL also disagree on the veto flag. The model keeps
an event open until its restart at m or later, so veto on samples m - 4 to
m - 1 sets the flag in all four variants, while the RTL stops collecting at
m - 5. The load at 12,411 shows it on channel 3. A model that collects up to
the load fails there on the release RTL::

    ERROR cycle 12439: epoch 0, channel 3: unexpected record header 0x908000abcdef1235, next expected 0x918000abcdef1235

``eco/model/restart_close.patch`` ends events at the restart sample, m - 5 for
a load and the variant's restart edge for a write, and keeps an event's energy
only from L + 5 (early variants) or L + 7 (late ones), the specification's
window. The close variants stay for the flags and the baseline freeze. With the
patch the twelve release runs regenerate byte for byte (``diff -r`` against
``tests/cases``, 80 s).

Cases
-----

The new steps come after the release steps. In ``time_load`` the end moves from
9,700 to 13,811. In both runs every release packet and read comes out the same
(checked as a prefix per channel and as equal read expectations). Partition 3
runs k = l = 1 at D = 8, partition 2 the same at D = 4 and partition 1 k = 4,
l = 6 at D = 4, all with TL = 16 and P = 4.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Restart
     - Ends the event (channel, then m - c or A - c)
     - Keeps the energy (channel, then m - c or A - c)
   * - load, m = 10803
     - ch9 6, ch6 6, ch4 2
     - ch10 14, ch3 6
   * - load, m = 11206
     - ch9 7, ch6 7, ch4 3
     - ch7 15, ch3 7
   * - load, m = 11611
     - ch9 9, ch6 9, ch3 5, ch4 1
     - ch7 13, ch5 9
   * - load, m = 12011
     - ch10 4 (window open), ch7 8, ch3 4
     - ch9 12, ch11 12, ch6 12, ch8 12, ch4 8
   * - load, m = 12411
     - ch3, open window, veto on m - 4 to m - 1, veto flag clear
     -
   * - load, m = 12811
     - ch4, open window, veto on m - 5 to m - 1, veto flag set
     -
   * - POLE_ZERO write
     -
     - ch0 (D = 8), A = c + 16
   * - RESTART write
     - ch3 (D = 32), A = c - 36
     - ch4 (D = 32), A = c + 16

Channel 9 at 9 and channels 11 and 8 at 12 sit on the RTL's exact boundary for
their slot. The writes are placed where every write latency gives the same
answer, so they test the bounds of the specification, not the RTL's exact q.
``energy_checks`` in both files make the generator refuse a model that keeps
the energy of most of the events that end, among them all those of channels 6,
7 and 9.

Results, bench built with Verilator 5.046 from a hand-made copy (release
``rtl/``, ``tb/``, ``model/`` and ``tests/cases/``, with the patch applied and
the ECO cases generated), since ``make eco-source`` is not on main yet:

=====================================  ===========  ==============  =========
RTL                                    ``restart``  ``time_load``   other ten
=====================================  ===========  ==============  =========
release 1.0                            pass         pass            pass
1.0 with eco/rtl patches (0033d42)     pass         pass            pass
1.0 with flush on an open window only  pass         fail, 6 errors  not run
=====================================  ===========  ==============  =========

The last row is the interface's old rule in the RTL (``flush`` without the
``slot_done`` term). It passes every release run we tried on it (``restart``,
``time_load``, ``registers``, ``decimation``) and fails the new ``time_load``
on channels 6, 7 and 9. All twelve runs take 3.9 to 4.1 s together
(``restart`` 0.18 s for 23,264 cycles, ``time_load`` 0.10 to 0.14 s for 13,811
cycles), and the build 18 s.

Not checked
-----------

* The exact per-channel offset L + 5 + i is left open by the specification, so
  no case depends on it. It was seen only with the probe.
* k + l = 3 or 4 at D = 4, and k + l = 2 at D = 16 and 32 under a time load,
  are derived and not in a case.
* A write cannot be placed within a few samples of the boundary, because the
  specification allows 48 cycles of write latency. The RTL's q = A - 1 was
  measured only in this bench.
* The partition-level bench, netlists and the sign-off command were not run on
  the new cases, and ``make eco-source`` was not used.
* The design plan's "Event packets" still says a record goes out when the
  window has closed. With k + l = 2 it waits for the energy.
