#!/usr/bin/env python3
"""Lints the energy side, then runs its testbench on random stimulus and checks each log with the model.

Usage: run.py [--seeds N] [--short-seeds N] [--cycles N] [--out DIR] [--config CHANNELS:LAG ...]
"""

import argparse
import os
import random
import subprocess
import sys

from energy_reference import check

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
MODELS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
SOURCES = [
    "tests/unit/energy/energy_tb.sv",
    "rtl/decimator.sv",
    "rtl/history_buffer.sv",
    "rtl/energy_filter.sv",
    "rtl/sram_512x64.sv",
]

# The partition feeds x = a - OFFSET, so a lane sample stays within 16383 of zero.
FULL_SCALE = 16383


def random_settings(rng, short=False):
    code = rng.randrange(4)
    kind = rng.random()
    if kind < 0.1 or short:
        k = 1
        l = rng.randint(1, 3)
    elif kind < 0.55:
        k = rng.randint(1, 12)
        l = rng.randint(k, k + 24)
    elif kind < 0.85:
        k = rng.randint(1, 64)
        l = rng.randint(k, min(511 - k, k + 160))
    else:
        k = rng.choice([1, 2, rng.randint(1, 255), 255])
        l = rng.choice([k, 511 - k, rng.randint(k, 511 - k)])
    if code == 3 and k + l > 120 and rng.random() < 0.7:
        code = rng.randrange(3)
    pole_zero = rng.choice([0, 65535, rng.randrange(65536), rng.randrange(4096)])
    return {"code": code, "rise": k, "gap": l, "pole_zero": pole_zero}


def generate(seed, cycles, channels, short=False):
    """Stimulus rows; short selects windows of k + l <= 4 and frequent restarts near their energy.

    Samples stay within the front end's range, clipping where pulses pile up, except in rare bursts
    over the whole 15-bit input, some held at either extreme so that the widest lane sums are reached.
    """
    rng = random.Random(seed)
    time = rng.randrange(1 << 20)
    settings = random_settings(rng, short)
    next_restart = rng.randint(4000, 20000)
    pulses = [[] for _ in range(4)]
    last_crossing = [-100] * 4
    veto = False
    stall = 0
    wild = 0
    wild_level = None
    rows = []

    final = {"code": rng.randrange(3), "rise": rng.randint(1, 8), "gap": 0, "pole_zero": rng.randrange(65536)}
    final["gap"] = rng.randint(final["rise"], final["rise"] + 16)
    drain = (final["rise"] + final["gap"] + 8) * (4 << final["code"]) + 200
    quiet_from = cycles - drain

    for t in range(cycles):
        restart = t == 0
        if t == next_restart and t < quiet_from - 2000:
            kind = rng.random()
            if kind < 0.5:
                settings = random_settings(rng, short)
                restart = True
            elif kind < 0.6:
                restart = True
            elif kind < 0.8:
                time = rng.randrange(1 << 20)
            else:
                settings = random_settings(rng, short)
                restart = True
                time = rng.randrange(1 << 20) if rng.random() < 0.5 else time
            next_restart = t + (rng.randint(300, 3000) if short else rng.randint(3000, 25000))
        if t == quiet_from - 2000:
            settings = final
            restart = True

        samples = []
        crossing = 0
        request = 0
        for c in range(4):
            if rng.random() < 1 / 700:
                height = rng.choice([300, 2000, 12000, FULL_SCALE, rng.randint(50, FULL_SCALE)])
                if rng.random() < 0.1:
                    height = -height
                pulses[c].append([t, height, rng.randint(50, 3000)])
            value = rng.randint(-25, 25)
            for pulse in pulses[c]:
                age = t - pulse[0]
                rise = min(1.0, (age + 1) / 4)
                value += int(pulse[1] * rise * (0.5 ** (age / pulse[2])))
            pulses[c] = [p for p in pulses[c] if t - p[0] < 20 * p[2]]
            if wild:
                value = rng.randint(-16384, 16383) if wild_level is None else wild_level
            else:
                value = max(-FULL_SCALE, min(FULL_SCALE, value))
            samples.append(value)
            near = any(t - p[0] == 3 for p in pulses[c])
            if t < quiet_from and t - last_crossing[c] >= 5 and (near or rng.random() < 1 / 900):
                crossing |= 1 << c
                last_crossing[c] = t
                if rng.random() < 0.85:
                    request |= 1 << c
                    # A restart just after the window of a short filter, while its energy is still on the way
                    window = settings["rise"] + settings["gap"]
                    if window <= 4 and rng.random() < (0.7 if short else 0.2):
                        soon = t + window * (4 << settings["code"]) + rng.randint(0, 16)
                        if t + 20 < next_restart and soon < quiet_from - 2000:
                            next_restart = max(soon, t + 4)
        if wild:
            wild -= 1
        elif rng.random() < 1 / 30000:
            wild = rng.randint(200, 1500)
            wild_level = rng.choice([None, 16383, -16384])

        if veto and rng.random() < 1 / 150:
            veto = False
        elif not veto and rng.random() < 1 / 4000:
            veto = True
        if stall:
            stall -= 1
            ready = t >= quiet_from
        else:
            if rng.random() < 1 / 6000:
                stall = rng.randint(200, 6000)
            ready = rng.random() < 0.8 or t >= quiet_from

        rows.append({
            "samples": samples, "time": time % 32, "restart": restart, "crossing": crossing,
            "request": request, "veto": veto and t < quiet_from, "ready": ready, **settings,
        })
        time += 1
    return rows


def write_stimulus(rows, path):
    with open(path, "w") as handle:
        for row in rows:
            word = 0
            for c, sample in enumerate(row["samples"]):
                word |= (sample & 0xFFFF) << (16 * c)
            word |= row["time"] << 64
            word |= int(row["restart"]) << 69
            word |= row["code"] << 70
            word |= row["rise"] << 72
            word |= row["gap"] << 80
            word |= row["pole_zero"] << 89
            word |= row["crossing"] << 105
            word |= row["request"] << 109
            word |= int(row["veto"]) << 113
            word |= int(row["ready"]) << 114
            handle.write(f"{word:032x}\n")


def lint(channels):
    kit = [os.path.join(MODELS, "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
           os.path.join(MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    checks = [("decimator", ["rtl/decimator.sv"], True),
              ("history_buffer", ["rtl/history_buffer.sv", "rtl/sram_512x64.sv"], False),
              ("energy_filter", ["rtl/energy_filter.sv"], True)]
    failed = 0
    for top, files, sized in checks:
        for count in (channels if sized else [None]):
            command = ["verilator", "--lint-only", "-Wall", "+define+FUNCTIONAL", "--top-module", top,
                       os.path.join(HERE, "lint.vlt"), *[os.path.join(ROOT, f) for f in files], *kit]
            if count is not None:
                command.append(f"-GCHANNELS={count}")
            run = subprocess.run(command, capture_output=True, text=True)
            name = top if count is None else f"{top} CHANNELS={count}"
            if run.returncode != 0:
                failed += 1
                print(f"FAIL lint {name}")
                print(run.stderr[-3000:])
            else:
                print(f"PASS lint {name}")
    return failed


def build(out, channels, lag):
    folder = os.path.join(out, f"obj_c{channels}_l{lag}")
    command = [
        "verilator", "--binary", "--timing", "--assert", "-j", "2", "--build-jobs", "2",
        "--x-initial", "unique", "--x-assign", "unique", "+define+FUNCTIONAL",
        f"-GCHANNELS={channels}", f"-GLAG={lag}", "--top-module", "energy_tb", "-Mdir", folder,
        *[os.path.join(ROOT, s) for s in SOURCES],
        os.path.join(MODELS, "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
        os.path.join(MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    ]
    with open(folder + ".build.log", "w") as log:
        subprocess.run(command, check=True, stdout=log, stderr=subprocess.STDOUT)
    return os.path.join(folder, "Venergy_tb")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=120000)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "energy"))
    parser.add_argument("--config", nargs="*", default=["3:3", "3:2", "4:3", "2:0"])
    parser.add_argument("--short-seeds", type=int, default=2)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    failures = lint([2, 3, 4])
    for config in args.config:
        channels, lag = (int(x) for x in config.split(":"))
        binary = build(args.out, channels, lag)
        plan = [(seed, False) for seed in range(args.first_seed, args.first_seed + args.seeds)]
        plan += [(seed, True) for seed in range(args.first_seed, args.first_seed + args.short_seeds)]
        for seed, short in plan:
            rows = generate(seed * 7919 + channels * 31 + lag + 5000 * short, args.cycles, channels, short)
            name = f"c{channels}_l{lag}_s{seed}{'_short' if short else ''}"
            stimulus = os.path.join(args.out, f"stimulus_{name}.hex")
            log = os.path.join(args.out, f"log_{name}.txt")
            write_stimulus(rows, stimulus)
            run = subprocess.run(
                [binary, f"+stimulus={stimulus}", f"+log={log}", f"+cycles={len(rows)}",
                 "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                capture_output=True, text=True)
            report = {}
            errors = [] if run.returncode == 0 and "DONE" in run.stdout else [run.stdout[-2000:] + run.stderr[-2000:]]
            if not errors:
                errors = check(rows, log, lag, channels, report)
            status = "PASS" if not errors else "FAIL"
            print(f"{status} channels {channels} lag {lag} seed {seed}{' short' if short else ''}: {report}")
            for line in errors[:20]:
                print("   ", line)
            failures += bool(errors)
    print("PASS" if failures == 0 else f"FAIL {failures} runs")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
