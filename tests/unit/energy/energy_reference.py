"""Reference model of the energy side, from the specification's formulas, and the log checker."""

from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1

# Energy of step j of channel c is taken in cycle L_j + D + ENERGY_DELAY + c (L_j = last sample of step j).
# A restart in cycle r finishes, as invalid, every event whose window has not closed or whose energy has not
# been taken before cycle r.
ENERGY_DELAY = 7


def wrap(value, mask):
    value &= mask
    top = (mask + 1) >> 1
    return value - (mask + 1) if value & top else value


def lane16(value):
    if not -32768 <= value <= 32767:
        raise ValueError(f"lane value {value} does not fit 16 bits")
    return value


@dataclass
class Epoch:
    restart: int
    end: int
    decimation: int
    rise: int
    gap: int
    pole_zero: int
    first: int = None
    s: list = field(default_factory=list)
    extreme: int = 0

    def last_cycle(self, step):
        return self.first + step * self.decimation + self.decimation - 1


@dataclass
class Event:
    channel: int
    created: int
    closes: int = 0
    taken: int = 0
    flushed: int = None
    energy: int = 0
    pileup: bool = False
    veto: bool = False
    invalid: bool = False


def restart_cycles(stim):
    cycles = []
    for t, row in enumerate(stim):
        jump = t > 0 and row["time"] != (stim[t - 1]["time"] + 1) % 32
        if row["restart"] or jump or t == 0:
            cycles.append(t)
    return cycles


def build_epochs(stim, channels):
    starts = restart_cycles(stim)
    epochs = []
    for i, r in enumerate(starts):
        end = starts[i + 1] if i + 1 < len(starts) else len(stim)
        row = stim[r]
        epoch = Epoch(r, end, 4 << row["code"], row["rise"], row["gap"], row["pole_zero"])
        for t in range(r, end):
            if stim[t]["time"] % epoch.decimation == 0:
                epoch.first = t
                break
        if epoch.first is not None:
            epoch.s = trapezoid(stim, epoch, channels)
        epochs.append(epoch)
    return epochs


def trapezoid(stim, epoch, channels):
    d_len = epoch.decimation
    shift = d_len.bit_length() - 2
    k, l, m = epoch.rise, epoch.gap, epoch.pole_zero
    values = [[] for _ in range(channels)]
    s_steps = [[] for _ in range(channels)]
    p = [0] * channels
    s = [0] * channels
    step = 0
    while epoch.last_cycle(step) < epoch.end:
        start = epoch.first + step * d_len
        for c in range(channels):
            total = sum(stim[t]["samples"][c] for t in range(start, start + d_len))
            v = lane16((total + (1 << (shift - 1))) >> shift)
            epoch.extreme = max(epoch.extreme, abs(v))
            values[c].append(v)

            def back(n):
                return values[c][step - n] if step - n >= 0 else 0

            d = back(0) - back(k) - back(l) + back(k + l)
            p[c] = wrap(p[c] + d, MASK32)
            s[c] = wrap(s[c] + p[c] + m * d, MASK48)
            s_steps[c].append(s[c])
        step += 1
    return s_steps


def epoch_at(epochs, t):
    """Epoch whose step count the filter shows in cycle t (a restart in cycle r counts from r + 1)."""
    found = None
    for epoch in epochs:
        if epoch.restart < t:
            found = epoch
    return found


def model_events(stim, log_accepts, epochs, lag, channels):
    events = [[] for _ in range(channels)]
    restarts = [e.restart for e in epochs]
    for t, mask in log_accepts:
        for c in range(channels):
            if not mask >> c & 1:
                continue
            event = Event(c, t)
            epoch = epoch_at(epochs, t)
            later = [r for r in restarts if r > t]
            flush = later[0] if later else None
            if t in restarts:
                event.flushed = t
                event.closes = t
                event.invalid = True
            else:
                sample = t - lag
                if epoch.first is None or sample < epoch.first:
                    raise AssertionError(f"event at cycle {t} accepted before the first step")
                d_len = epoch.decimation
                trigger_step = (sample - epoch.first) // d_len
                window = epoch.rise + epoch.gap
                half = window // 2
                if trigger_step < window:
                    raise AssertionError(f"event at cycle {t} accepted in the restart window")
                event.closes = epoch.last_cycle(trigger_step + window) + lag
                taken = epoch.last_cycle(trigger_step + half) + d_len + ENERGY_DELAY + c
                event.taken = taken
                if flush is not None and (flush <= event.closes or flush <= taken):
                    event.flushed = flush
                    event.invalid = True
                else:
                    series = epoch.s[c]
                    event.energy = wrap(series[trigger_step + half] - series[trigger_step - 2], MASK48)
            events[c].append(event)
    return events


def mark_windows(stim, events, lag, channels):
    horizon = len(stim)
    for c in range(channels):
        for i, event in enumerate(events[c]):
            last = event.closes if event.flushed is None else min(event.closes, event.flushed)
            for u in range(event.created, min(last, horizon - 1) + 1):
                if u - lag < 0:
                    continue
                row = stim[u - lag]
                if u > event.created and row["crossing"] >> c & 1:
                    event.pileup = True
                if row["veto"]:
                    event.veto = True
            for earlier in events[c][:i]:
                earlier_last = earlier.closes if earlier.flushed is None else min(earlier.closes, earlier.flushed)
                if earlier.created < event.created <= earlier_last:
                    event.pileup = True


def read_log(path, channels):
    accepts, status, results = [], {}, [[] for _ in range(channels)]
    with open(path) as handle:
        for line in handle:
            part = line.split()
            if part[0] == "A":
                accepts.append((int(part[1]), int(part[2], 16)))
            elif part[0] == "S":
                status[int(part[1])] = (int(part[2], 16), int(part[3]), int(part[4], 16))
            elif part[0] == "R":
                c = int(part[2])
                results[c].append((int(part[1]), wrap(int(part[3], 16), MASK48), bool(int(part[4])),
                                   bool(int(part[5])), bool(int(part[6]))))
    return accepts, status, results


def check(stim, log_path, lag, channels, report):
    epochs = build_epochs(stim, channels)
    accepts, status, results = read_log(log_path, channels)
    try:
        events = model_events(stim, accepts, epochs, lag, channels)
    except AssertionError as error:
        return [str(error)]
    mark_windows(stim, events, lag, channels)
    errors = []

    # Results in trigger order per channel
    handshakes = [[] for _ in range(channels)]
    for c in range(channels):
        if len(results[c]) != len(events[c]):
            errors.append(f"channel {c}: {len(events[c])} events but {len(results[c])} results")
        for event, result in zip(events[c], results[c]):
            cycle, energy, pileup, veto, invalid = result
            handshakes[c].append(cycle)
            want = (event.energy, event.pileup, event.veto, event.invalid)
            got = (energy, pileup, veto, invalid)
            if want != got:
                errors.append(f"channel {c} event of cycle {event.created}: expected {want}, got {got} (cycle {cycle})")

    # Status outputs
    restarts = {e.restart for e in epochs}
    horizon = len(stim)
    for t in range(1, horizon):
        if t not in status:
            continue
        open_mask, filling, full_mask = status[t]
        epoch = epoch_at(epochs, t)
        window = epoch.rise + epoch.gap
        entering = t + 1 - lag
        if t in restarts or epoch.first is None or entering < epoch.first:
            want_filling = 1
        else:
            want_filling = int((entering - epoch.first) // epoch.decimation < window)
        if filling != want_filling:
            errors.append(f"cycle {t}: filling {filling}, expected {want_filling}")
        for c in range(channels):
            want_open = any(ev.created <= t < ev.closes and (ev.flushed is None or t < ev.flushed) for ev in events[c])
            if bool(open_mask >> c & 1) != want_open:
                errors.append(f"cycle {t}: window_open[{c}] {open_mask >> c & 1}, expected {int(want_open)}")
            pending = 0
            for i, ev in enumerate(events[c]):
                done = handshakes[c][i] if i < len(handshakes[c]) else None
                if ev.created + 1 <= t and (done is None or t <= done):
                    pending += 1
            if bool(full_mask >> c & 1) != (pending >= 2):
                errors.append(f"cycle {t}: pending_full[{c}] {full_mask >> c & 1}, pending {pending}")
        if len(errors) > 40:
            break

    total = sum(len(e) for e in events)
    report["events"] = total
    report["invalid"] = sum(ev.invalid for evs in events for ev in evs)
    report["pileup"] = sum(ev.pileup for evs in events for ev in evs)
    report["veto"] = sum(ev.veto for evs in events for ev in evs)
    report["epochs"] = len(epochs)
    report["largest lane"] = max(e.extreme for e in epochs)
    report["most steps"] = max(len(e.s[0]) for e in epochs if e.s)
    report["longest window"] = max(e.rise + e.gap for e in epochs)
    latencies = []
    for c in range(channels):
        for ev, hs in zip(events[c], handshakes[c]):
            if ev.flushed is None:
                latencies.append(hs - max(ev.closes, ev.taken))
    report["latency"] = (min(latencies), max(latencies)) if latencies else None
    return errors
