"""Bit-exact reference model of the Moraine-DPP pulse processor."""

import copy
from array import array
from fractions import Fraction

PARTITIONS = 4
CHANNELS_PER_PARTITION = 3
CHANNELS = PARTITIONS * CHANNELS_PER_PARTITION
ADC_MAX = 16383

SHAPE_LENGTH = 2048
SHAPE_NAMES = ("detector", "fast", "spike", "plateau", "preamp")

# Preamplifier decay of 50 us at 130 MHz. Its table does not reach zero, so it is made long
# enough for a run of about 24,000 cycles.
PREAMP_DECAY = 6500
PREAMP_LENGTH = 24576

MASK48 = (1 << 48) - 1

# Latency bounds that the specification leaves to the implementation, in clk cycles.
# Every stimulus is modelled at both ends of each bound and must give the same
# packets, so that no expected result depends on where the design sits inside one.
# A write counts from the cycle its address is first offered; it may reach a sample
# captured a few cycles earlier, because settings act deep in the channel pipeline.
WRITE_LATENCY = (-8, 40)
READ_LATENCY = (0, 40)
RESET_START = (0, 4)
SYNC_RESTART = (0, 4)
FREEZE_ALIGN = (-2, 2)
CLOSE_LATE = 16
BIST_CUT = (20, 400)
SYNC_DROPPED = 4
REARM_EARLY = -2
PENDING_SLACK = 600
COUNTER_LAG = 10
DEAD_SLACK = 8


# Pulse shapes

def _decay(value, rate):
    # At least one unit per sample, so that every tail reaches zero well inside its table.
    return max(value - max((value * rate + 32768) >> 16, 1), 0)


def _exponential_ratio(decay, bits):
    ratio = Fraction(0)
    term = Fraction(1)
    for order in range(1, 10):
        ratio += term
        term *= Fraction(-1, decay * order)
    return round(ratio * (1 << bits))


def build_shapes():
    """Pulse tables in units of 1/32768 of the amplitude, integer arithmetic only."""
    detector = [32767 * (t + 1) // 8 for t in range(8)]
    value = 32767
    while len(detector) < SHAPE_LENGTH:
        value = _decay(value, 218)
        detector.append(value)

    fast = [32767]
    value = 32767
    while len(fast) < SHAPE_LENGTH:
        value = _decay(value, 1638)
        fast.append(value)

    spike = [32767] + [0] * (SHAPE_LENGTH - 1)

    plateau = [32767] * 256
    value = 32767
    while len(plateau) < SHAPE_LENGTH:
        value = _decay(value, 1311)
        plateau.append(value)

    # The level keeps 32 fraction bits, so that the table follows exp(-t / PREAMP_DECAY) to
    # within its rounding over the whole length.
    preamp = [32767 * (t + 1) // 8 for t in range(8)]
    ratio = _exponential_ratio(PREAMP_DECAY, 48)
    level = 32767 << 32
    while len(preamp) < PREAMP_LENGTH:
        level = (level * ratio + (1 << 47)) >> 48
        preamp.append((level + (1 << 31)) >> 32)

    return [detector, fast, spike, plateau, preamp]


SHAPES = build_shapes()


def adc_waveform(base, pulses, length):
    """ADC codes of one channel for edges 0 .. length-1 of a section."""
    total = [base] * length
    for start, amplitude, shape in pulses:
        table = SHAPES[shape]
        if table[-1] and start + len(table) < length:
            raise StimulusError(f"a {SHAPE_NAMES[shape]} pulse at cycle {start} runs out of its table "
                                f"before the section ends")
        for edge in range(max(start, 0), min(start + len(table), length)):
            total[edge] += (amplitude * table[edge - start]) >> 15
    return [0 if value < 0 else ADC_MAX if value > ADC_MAX else value for value in total]


# Register map

GLOBAL_REGISTERS = {
    "ID": 0x0000, "VERSION": 0x0004, "STATUS": 0x0008,
    "TIME_LO": 0x0010, "TIME_HI": 0x0014,
    "TIME_PRESET_LO": 0x0018, "TIME_PRESET_HI": 0x001C,
    "FIFO_LEVEL01": 0x0020, "FIFO_LEVEL23": 0x0024, "SCRATCH": 0x0028,
}
AXIL_SIDE_REGISTERS = {"ID", "VERSION", "STATUS", "SCRATCH"}

PARTITION_REGISTERS = {
    "PART_ID": 0x00, "CHANNEL_ENABLE": 0x01, "FAST_FILTER": 0x02, "DECIMATION": 0x03,
    "ENERGY_RISE": 0x04, "ENERGY_GAP": 0x05, "POLE_ZERO": 0x06, "TRACE_LENGTH": 0x07,
    "PRETRIGGER": 0x08, "BASELINE": 0x09, "RESTART": 0x0A, "STATUS": 0x0B,
}
CHANNEL_REGISTERS = {
    "OFFSET": 0x10, "THRESHOLD": 0x11, "HYSTERESIS": 0x12, "BASELINE_VALUE": 0x13,
    "EVENTS_LO": 0x14, "EVENTS_HI": 0x15, "LOST_LO": 0x16, "LOST_HI": 0x17,
    "PILEUP": 0x18, "DEAD_LO": 0x19, "DEAD_HI": 0x1A, "COUNTER_CLEAR": 0x1B,
}
RESTART_REGISTERS = {"FAST_FILTER", "DECIMATION", "ENERGY_RISE", "ENERGY_GAP", "POLE_ZERO", "RESTART"}

PARTITION_DEFAULTS = {
    "CHANNEL_ENABLE": 0x7, "FAST_FILTER": 0x24, "DECIMATION": 1, "ENERGY_RISE": 32,
    "ENERGY_GAP": 48, "POLE_ZERO": 0, "TRACE_LENGTH": 256, "PRETRIGGER": 64, "BASELINE": 8,
}
CHANNEL_DEFAULTS = {"OFFSET": 8192, "THRESHOLD": 200, "HYSTERESIS": 50}


def partition_address(partition, index):
    return 0x1000 + partition * 0x400 + 4 * index


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def stored_value(name, value):
    """Register contents after a write, with the clamping rules of the register map."""
    if name == "CHANNEL_ENABLE":
        return value & 0x7
    if name == "FAST_FILTER":
        return clamp(value & 7, 2, 6) | clamp((value >> 4) & 7, 0, 4) << 4
    if name == "DECIMATION":
        return value & 3
    if name == "ENERGY_RISE":
        return max(1, value & 0xFF)
    if name in ("ENERGY_GAP", "PRETRIGGER"):
        return value & 0x1FF
    if name == "TRACE_LENGTH":
        return clamp(value & 0x1FC, 8, 500)
    if name == "BASELINE":
        return clamp(value & 0xF, 4, 12)
    if name == "OFFSET":
        return value & 0x3FFF
    if name == "TIME_PRESET_LO":
        return value & 0xFFFFFFFF
    return value & 0xFFFF


def read_value(name, registers):
    """What a read returns: ENERGY_GAP and PRETRIGGER keep the written value and read back the one in use."""
    if name == "ENERGY_GAP":
        rise = registers["ENERGY_RISE"]
        return clamp(registers[name], rise, 511 - rise)
    if name == "PRETRIGGER":
        return min(registers[name], registers["TRACE_LENGTH"] - 4)
    return registers[name]


class Settings:
    """Effective settings of one channel, taken from its partition's registers."""

    def __init__(self, part, chan):
        self.length = part["FAST_FILTER"] & 7
        self.gap = (part["FAST_FILTER"] >> 4) & 7
        self.decimation = 4 << part["DECIMATION"]
        self.decimation_shift = 1 + part["DECIMATION"]
        self.rise = part["ENERGY_RISE"]
        self.flat = clamp(part["ENERGY_GAP"], self.rise, 511 - self.rise)
        self.pole_zero = part["POLE_ZERO"]
        self.trace_length = part["TRACE_LENGTH"]
        self.pretrigger = min(part["PRETRIGGER"], self.trace_length - 4)
        self.baseline_shift = part["BASELINE"]
        self.offset = chan["OFFSET"]
        self.threshold = chan["THRESHOLD"]
        self.hysteresis = chan["HYSTERESIS"]


_SETTLE = {}


def settle_budget(shift):
    """Samples the baseline restorer needs to reach its fixed point from the worst start."""
    if shift not in _SETTLE:
        worst = 0
        for target, start in ((16383, -16384), (-16384, 16383)):
            accumulator = start << shift
            steps = 0
            while (accumulator >> shift) != target:
                accumulator += target - (accumulator >> shift)
                steps += 1
            worst = max(worst, steps)
        _SETTLE[shift] = worst + 16
    return _SETTLE[shift]


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class StimulusError(Exception):
    pass


class Variant:
    """One choice of every latency that the specification leaves to the implementation."""

    def __init__(self, name, write_latency, reset_start, sync_restart, freeze_align,
                 rearm_extra, close_late, restart_late, release_extra, mask_rearm):
        self.name = name
        self.write_latency = write_latency
        self.reset_start = reset_start
        self.sync_restart = sync_restart
        self.freeze_align = freeze_align
        self.rearm_extra = rearm_extra
        self.close_late = close_late
        self.restart_late = restart_late
        self.release_extra = release_extra
        self.mask_rearm = mask_rearm


def standard_variants(rearm_slack, pending_slack=PENDING_SLACK):
    low = (WRITE_LATENCY[0], RESET_START[0], SYNC_RESTART[0], FREEZE_ALIGN[0])
    high = (WRITE_LATENCY[1], RESET_START[1], SYNC_RESTART[1], FREEZE_ALIGN[1])
    return [
        Variant("early", *low, REARM_EARLY, False, False, 0, True),
        Variant("late", *high, rearm_slack, True, True, pending_slack, False),
        Variant("mixed_a", *low, rearm_slack, False, True, pending_slack, False),
        Variant("mixed_b", *high, REARM_EARLY, True, False, 0, True),
    ]


class Timeline:
    """Everything about one section of a run that is common to all channels."""

    def __init__(self, length):
        self.length = length
        self.reset = bytearray(length)
        self.time = [0] * length
        self.time_known = bytearray(length)
        self.veto = bytearray(length)
        self.processing_start = []
        self.syncs = []
        self.writes = []
        self.pulses = [[] for _ in range(CHANNELS)]
        self.base = [8192] * CHANNELS
        self.held_links = []

    def samples(self, channel):
        return adc_waveform(self.base[channel], sorted(self.pulses[channel]), self.length)


class Event:
    def __init__(self):
        self.pileup = False
        self.veto = False
        self.invalid = False
        self.energy = None


class ChannelModel:
    """Sample-by-sample behaviour of one channel under one latency variant."""

    def __init__(self, timeline, channel, variant, samples, fork_slack=None):
        self.timeline = timeline
        self.channel = channel
        self.partition = channel // CHANNELS_PER_PARTITION
        self.local = channel % CHANNELS_PER_PARTITION
        self.variant = variant
        self.fork_slack = fork_slack
        self.samples = samples
        self.events = []
        self.lost_edges = []
        self.disabled_lost = []
        self.disturbances = []
        self.restarts = []
        self.clears = []
        self.dead = array("i", bytes(4 * timeline.length))
        self.disabled_dead = array("i", bytes(4 * timeline.length))
        self.baseline = array("i", bytes(4 * timeline.length))
        self.choices = []
        self.pending_fork = None
        self.deferred = []
        self._schedule()
        self._reset_state()

    def _schedule(self):
        self.writes_at = {}
        for write in self.timeline.writes:
            if write["partition"] != self.partition:
                continue
            if write.get("channel") is not None and write["channel"] != self.local:
                continue
            self.writes_at.setdefault(write["cycle"] + self.variant.write_latency, []).append(write)
        self.restart_at = {}
        for edge in self.timeline.processing_start:
            self.restart_at[edge + self.variant.reset_start] = "reset"
        self.dropped = set()
        for edge in self.timeline.syncs:
            self.restart_at[edge + self.variant.sync_restart] = "sync"
            self.dropped.update(range(edge - SYNC_DROPPED, edge))

    def _reset_state(self):
        self.part = dict(PARTITION_DEFAULTS)
        self.chan = dict(CHANNEL_DEFAULTS)
        self.settings = Settings(self.part, self.chan)
        self.running = False
        self.line = [0] * 16
        self.raw_line = [0] * 16
        self.fast_previous = 0
        self.comparator_armed = True
        self.accumulator = 0
        self.window_end = 0
        self.mask_end = 0
        self.rearm_edge = 0
        self.rearm_low = 0
        self.open_events = []
        self.pending = []
        self.step_values = []
        self.step_index = None
        self.step_sum = 0
        self.running_p = 0
        self.running_s = 0
        self.s_by_step = {}
        self.awaiting_energy = []

    # Filter restart

    def _restart(self, edge, reason):
        s = self.settings
        time = self.timeline.time[edge]
        self.line = [0] * 16
        self.fast_previous = 0
        self.step_values = []
        self.running_p = 0
        self.running_s = 0
        self.s_by_step = {}
        self.step_index = None
        self.step_sum = 0
        first_step = time // s.decimation

        # Pending events end here with what they have collected, and their slots free once the
        # records are out.
        for event in self.open_events:
            if event.close >= edge:
                event.invalid = True
                event.close = edge - 1
                event.release = self._release(edge)
        self.open_events = []
        self.awaiting_energy = []

        self.comparator_armed = False
        self.mask_end = edge + 2 * s.length + s.gap
        filled = (first_step + s.rise + s.flat) * s.decimation - time
        if self.variant.restart_late:
            filled += s.decimation + 8
        else:
            filled -= s.decimation
        self.window_end = edge + max(filled, 2 * s.length + s.gap)
        self.restarts.append((edge, self.window_end, reason))

    # Main loop

    def run(self, start=0):
        """Runs to the end of the section, or returns the edge after a fork point."""
        timeline = self.timeline
        for edge in range(start, timeline.length):
            previous_dead = self.dead[edge - 1] if edge else 0
            previous_disabled = self.disabled_dead[edge - 1] if edge else 0
            reason = self.restart_at.get(edge)
            if timeline.reset[edge] or (not self.running and reason is None):
                if timeline.reset[edge] and self.running:
                    self._reset_state()
                # A write issued after this edge belongs after the release, because the core
                # takes no write while it is in reset.
                self.deferred += [write for write in self.writes_at.get(edge, ()) if write["cycle"] > edge]
                self.dead[edge] = previous_dead
                self.disabled_dead[edge] = previous_disabled
                continue
            writes = self.writes_at.get(edge, [])
            if not self.running:
                self.running = True
                self.clears.append(edge)
                self.disturbances.append(edge)
                self.rearm_edge = edge + self.settings.pretrigger + 4
                writes = self.deferred + writes
                self.deferred = []
            for write in writes:
                reason = self._apply_write(write, edge) or reason
            if reason:
                self._restart(edge, reason)
            self._sample(edge, previous_dead, previous_disabled)
            if self.pending_fork is not None:
                return edge + 1
        return None

    def _apply_write(self, write, edge):
        name = write["name"]
        if name == "COUNTER_CLEAR":
            if write["value"] & 1:
                self.clears.append(edge)
            return None
        if name == "RESTART":
            return "write"
        if name in self.part:
            self.part[name] = stored_value(name, write["value"])
        elif name in self.chan:
            self.chan[name] = stored_value(name, write["value"])
        else:
            return None
        self.settings = Settings(self.part, self.chan)
        if name in ("OFFSET", "BASELINE"):
            self.disturbances.append(edge)
        return "write" if name in RESTART_REGISTERS else None

    def _sample(self, edge, previous_dead, previous_disabled):
        timeline = self.timeline
        s = self.settings
        time = timeline.time[edge]
        sample = self.samples[edge]
        veto = timeline.veto[edge]

        # fast trapezoid and comparator
        line = self.line
        line.insert(0, sample)
        line.pop()
        self.raw_line.insert(0, sample)
        self.raw_line.pop()
        fast = sum(line[0:s.length]) - sum(line[s.length + s.gap:2 * s.length + s.gap])
        previous = self.fast_previous
        masked = edge < self.mask_end
        crossing = self.comparator_armed and fast >= s.threshold and previous < s.threshold and not masked
        if crossing:
            self.comparator_armed = False
        elif fast < s.threshold - s.hysteresis and (self.variant.mask_rearm or not masked):
            self.comparator_armed = True
        self.fast_previous = fast

        # A crossing on one of the four samples before a time load is dropped without a count or a
        # flag. It still disarms the comparator, which the restart after the load disarms anyway.
        if edge in self.dropped:
            crossing = False

        # energy windows of pending events
        self.open_events = [event for event in self.open_events if event.close >= edge]
        self.pending = [event for event in self.pending if event.release >= edge]
        if veto:
            for event in self.open_events:
                event.veto = True

        # pulse-state decision
        enabled = (self.part["CHANNEL_ENABLE"] >> self.local) & 1
        armed = (not veto and edge >= self.window_end and len(self.pending) < 2
                 and timeline.time_known[edge])
        trace_ready = edge >= self.rearm_edge
        if crossing and armed and enabled and not trace_ready and self.fork_slack is not None \
                and edge >= self.rearm_low:
            # Where the re-arm cycle decides, both outcomes go on from this sample.
            other = copy.deepcopy(self, {id(self.timeline): self.timeline, id(self.samples): self.samples})
            other.choices = self.choices + [(edge, "lost")]
            other.rearm_low = edge + 1
            other._decide(edge, crossing, False, enabled, fast, previous, previous_dead, previous_disabled)
            self.choices = self.choices + [(edge, "recorded")]
            self.rearm_edge = edge
            trace_ready = True
            self.pending_fork = other
        self._decide(edge, crossing, armed and trace_ready, enabled, fast, previous, previous_dead,
                     previous_disabled)

    def _decide(self, edge, crossing, armed, enabled, fast, previous, previous_dead, previous_disabled):
        timeline = self.timeline
        s = self.settings
        time = timeline.time[edge]
        sample = self.samples[edge]
        if crossing:
            if armed and enabled:
                self._trigger(edge, fast, previous)
            else:
                if armed:
                    self.disabled_lost.append(edge)
                self.lost_edges.append(edge)
                for event in self.open_events:
                    event.pileup = True
        self.dead[edge] = previous_dead + (0 if armed and enabled else 1)
        self.disabled_dead[edge] = previous_disabled + (1 if armed and not enabled else 0)

        # baseline restorer
        decision = edge - 4 + self.variant.freeze_align
        frozen = False
        for event in self.events[-3:]:
            if event.edge <= decision <= event.close:
                frozen = True
        baseline = self.accumulator >> s.baseline_shift
        # A restart forces the fast filter's operands to 0 but leaves the restorer's input alone.
        tap = self.raw_line[s.length + s.gap + 5] - s.offset
        if not frozen:
            # Only an input that differs from the quiet level can move the fixed point; the
            # recovery afterwards is covered by the settling budget.
            if tap != self.timeline.base[self.channel] - s.offset:
                self.disturbances.append(edge)
            self.accumulator += tap - baseline
        self.baseline[edge] = baseline

        # decimator and energy filter
        step = time // s.decimation
        if self.step_index != step:
            self.step_index = step
            self.step_sum = 0
        self.step_sum += sample - s.offset
        if time % s.decimation == s.decimation - 1:
            shift = s.decimation_shift
            self._energy_step(step, (self.step_sum + (1 << (shift - 1))) >> shift)

    def _trigger(self, edge, fast, previous):
        timeline = self.timeline
        s = self.settings
        event = Event()
        event.edge = edge
        event.time = timeline.time[edge]
        event.settings = s
        event.step = event.time // s.decimation
        event.fraction = 0 if fast == s.threshold else (256 * (fast - s.threshold)) // (fast - previous)
        close = edge + (event.step + s.rise + s.flat) * s.decimation + s.decimation - 1 - event.time
        event.close = close + CLOSE_LATE if self.variant.close_late else close - s.decimation
        event.release = self._release(event.close)
        for other in self.open_events:
            other.pileup = True
            event.pileup = True
        first = edge - s.pretrigger
        last = first + s.trace_length - 1
        if first < 0 or last >= timeline.length:
            raise StimulusError(f"channel {self.channel}: trace at cycle {edge} runs off the section")
        # A trace is the run of samples captured around the trigger, so it may straddle a time load.
        # A reset inside it stops the capture and leaves its contents undefined.
        if any(timeline.reset[first:last + 1]):
            raise StimulusError(f"channel {self.channel}: trace at cycle {edge} crosses a reset")
        event.samples = self.samples[first:last + 1]
        event.complete = last
        self.events.append(event)
        self.open_events.append(event)
        self.pending.append(event)
        self.awaiting_energy.append(event)
        # The trace completes TL - P samples after the trigger, its readout needs at least TL
        # reads, and P + 4 fresh samples follow, of which the decision sees four ahead.
        earliest = edge + 2 * s.trace_length
        self.rearm_low = earliest + REARM_EARLY
        if self.fork_slack is not None:
            self.rearm_edge = earliest + self.fork_slack
        else:
            self.rearm_edge = earliest + self.variant.rearm_extra

    def _release(self, close):
        """Cycle in which a record that is ready at close has left the partition."""
        for partition, first, last in self.timeline.held_links:
            if partition == self.partition and first <= close < last:
                close = last
        return close + self.variant.release_extra

    def _energy_step(self, step, value):
        s = self.settings
        values = self.step_values
        values.append(value)
        index = len(values) - 1

        def delayed(delay):
            return values[index - delay] if index >= delay else 0

        difference = value - delayed(s.rise) - delayed(s.flat) + delayed(s.rise + s.flat)
        self.running_p = wrap_signed(self.running_p + difference, 32)
        self.running_s = wrap_signed(self.running_s + self.running_p + s.pole_zero * difference, 48)
        self.s_by_step[step] = self.running_s
        remaining = []
        for event in self.awaiting_energy:
            peak = event.step + (event.settings.rise + event.settings.flat) // 2
            if step == peak:
                before = self.s_by_step.get(event.step - 2, 0)
                event.energy = wrap_signed(self.running_s - before, 48) & MASK48
            elif step < peak:
                remaining.append(event)
        self.awaiting_energy = remaining

    def baseline_settled(self, first, last):
        budget = settle_budget(self.settings.baseline_shift)
        return not any(first - budget <= edge <= last for edge in self.disturbances)

    # Counters

    def counter(self, name, edge):
        """Counter value at an edge, since the last clear; name ends in _min for the lower reading."""
        cleared = max([clear for clear in self.clears if clear <= edge], default=None)
        if cleared is None:
            return 0
        if name in ("dead", "dead_min"):
            value = self.dead[edge] - (self.dead[cleared - 1] if cleared else 0)
            if name == "dead_min":
                value -= self.disabled_dead[edge] - (self.disabled_dead[cleared - 1] if cleared else 0)
            return value
        if name in ("lost", "lost_min"):
            value = sum(1 for lost in self.lost_edges if cleared <= lost <= edge)
            if name == "lost_min":
                value -= sum(1 for lost in self.disabled_lost if cleared <= lost <= edge)
            return value
        if name == "events":
            return sum(1 for event in self.events if cleared <= event.edge <= edge)
        if name == "events_min":
            return sum(1 for event in self.events if cleared <= event.edge and event.release <= edge)
        if name == "pileup":
            return sum(1 for event in self.events if cleared <= event.edge <= edge and event.pileup)
        if name == "pileup_min":
            return sum(1 for event in self.events
                       if cleared <= event.edge and event.release <= edge and event.pileup)
        raise KeyError(name)

    def restart_active(self, edge):
        return any(start <= edge < end for start, end, _ in self.restarts)


def filter_history(values, settings):
    """s[j] of the energy filter over a list of lane values, without wrap-around."""
    s = settings
    running_p = 0
    running_s = 0
    history = []
    for index, value in enumerate(values):
        def delayed(delay):
            return values[index - delay] if index >= delay else 0

        difference = value - delayed(s.rise) - delayed(s.flat) + delayed(s.rise + s.flat)
        running_p += difference
        running_s += running_p + s.pole_zero * difference
        history.append(running_s)
    return history


def step_energy(settings):
    """Energy that a step of one count in the samples, starting in the trigger step, adds."""
    s = settings
    lane = (s.decimation + (1 << (s.decimation_shift - 1))) >> s.decimation_shift
    span = s.rise + s.flat
    trigger = span + 2
    history = filter_history([0] * trigger + [lane] * span, s)
    return history[trigger + span // 2] - history[trigger - 2]


def run_channel(timeline, channel, variant, samples, fork_slack=None):
    """All outcomes of one channel under one variant (more than one only where forks are allowed)."""
    finished = []
    pending = [(ChannelModel(timeline, channel, variant, samples, fork_slack), 0)]
    while pending:
        model, start = pending.pop()
        resume = model.run(start)
        if resume is None:
            finished.append(model)
            continue
        other = model.pending_fork
        model.pending_fork = None
        other.pending_fork = None
        pending.append((model, resume))
        pending.append((other, resume))
        if len(pending) + len(finished) > 400:
            raise StimulusError(f"channel {channel}: too many alternatives")
    return finished


# Packets

def trace_packet(partition, channel, event):
    s = event.settings
    header = (event.time & MASK48) | (s.trace_length // 4) << 48 | channel << 58 | partition << 60 | 1 << 62
    words = [header]
    for index in range(0, s.trace_length, 4):
        word = 0
        for lane in range(4):
            word |= event.samples[index + lane] << (16 * lane)
        words.append(word)
    return tuple(words)


def record_packet(partition, channel, event):
    header = ((event.time & MASK48) | int(event.invalid) << 55 | int(event.veto) << 56
              | int(event.pileup) << 57 | channel << 58 | partition << 60 | 2 << 62)
    energy = 0 if event.invalid or event.energy is None else event.energy
    return (header, energy | event.fraction << 48)
