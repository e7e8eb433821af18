#!/usr/bin/env python3
# =============================================================================
# gen_equalizer.py - vectors for the equalizer unit testbench
# =============================================================================

import argparse
import math
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from equalizer import Equalizer, saturate  # noqa: E402

KIND_INTERP = 1
KIND_TAP = 2
KIND_CHECK = 3

OP_SAVE = 0
OP_RESTORE = 1
OP_RESET = 2

STREAM_START = 12
TAP_GAP = 60


# -----------------------------------------------------------------------------
# Interpolant timing
# -----------------------------------------------------------------------------

def interpolant_times(count, rng, spacing, delta_of_symbol):
    """Cycle, on-time flag and stuffed flag of each interpolant.

    Samples (windows) arrive `spacing(rng)` cycles apart. The timing NCO steps
    as in the timing recovery: both steps after the interpolants of one symbol
    use one delta, and the two interpolants of one window leave one cycle apart.
    """
    windows = [STREAM_START]
    frac = 0
    window = 0
    second = False
    events = []
    advances = []
    for n in range(count):
        ontime = n % 2 == 0
        while len(windows) <= window + 3:
            windows.append(windows[-1] + spacing(rng))
        time = windows[window] + (1 if second else 0)
        events.append([time, ontime, False])
        delta = delta_of_symbol(n // 2)
        total = frac + (1 << 24) - delta
        advance = total >> 24
        frac = total & 0xFFFFFF
        if advance == 0 and second:
            raise RuntimeError("three interpolants in one window")
        advances.append(advance)
        second = advance == 0
        window += advance
    for n in range(1, count - 1, 2):
        events[n][2] = advances[n - 1] + advances[n] == 1
    for n in range(3, count - 1, 2):
        if events[n][2] and events[n - 2][2]:
            raise RuntimeError("two stuffed symbols in a row")
    return events


def constant_spacing(value):
    return lambda rng: value


def random_spacing(low, high):
    return lambda rng: rng.randint(low, high)


def random_walk_delta(rng, low, high, step):
    values = [(low + high) // 2]

    def delta(n):
        while len(values) <= n:
            values.append(max(low, min(high, values[-1] + rng.randint(-step, step))))
        return values[n]
    return delta


# -----------------------------------------------------------------------------
# Signals
# -----------------------------------------------------------------------------

def constellation(order):
    side = int(math.isqrt(order))
    levels = [2 * j + 1 - side for j in range(side)]
    return [complex(a, b) for a in levels for b in levels], side


def channel_samples(rng, symbols, order, taps, amplitude, noise):
    points, side = constellation(order)
    scale = amplitude / (side - 1)
    data = [rng.choice(points) for _ in range(symbols)]
    upsampled = []
    for value in data:
        upsampled.append(value)
        upsampled.append(0)
    out = []
    for j in range(len(upsampled)):
        value = 0
        for d, h in enumerate(taps):
            if j - d >= 0:
                value += h * upsampled[j - d]
        value = value * scale + complex(rng.gauss(0, noise), rng.gauss(0, noise))
        out.append((saturate(round(value.real), 16), saturate(round(value.imag), 16)))
    return out, scale, side


def slicer(y_i, y_q, scale, side):
    def level(v):
        index = round((v / scale + side - 1) / 2)
        index = max(0, min(side - 1, index))
        return (2 * index + 1 - side) * scale
    d_i = level(y_i)
    d_q = level(y_q)
    return saturate(round(d_i - y_i), 16), saturate(round(d_q - y_q), 16), (d_i - y_i) ** 2 + (d_q - y_q) ** 2


# -----------------------------------------------------------------------------
# Case writer
# -----------------------------------------------------------------------------

class Case:
    def __init__(self, name, taps, mu_shift=16, adapt=True, error_delay=7, check_hold=False, seed=1):
        self.name = name
        self.taps = taps
        self.mu_shift = mu_shift
        self.adapt = adapt
        self.error_delay = error_delay
        self.check_hold = check_hold
        self.rng = random.Random(seed)
        self.model = Equalizer(taps=taps, mu_shift=mu_shift, adapt=adapt)
        self.store = {a: self.rng.getrandbits(32) for a in range(256)}
        self.store_init = dict(self.store)
        self.summary = ""
        self.stimulus = []
        self.expected = []
        self.errors = []
        self.store_expect = []
        self.squared = []
        self.last_time = 0

    def command(self, kind, gap, flags=0, bank=0, i=0, q=0):
        self.stimulus.append((kind << 60) | (gap << 44) | (flags << 40) | (bank << 32)
                             | ((i & 0xFFFF) << 16) | (q & 0xFFFF))

    def stream(self, events, samples, errors_from, overrun_rate=0.0, scale=None, side=None):
        """errors_from is 'slicer' or 'random'."""
        for (time, ontime, stuffed), (i, q) in zip(events, samples):
            overrun = ontime and self.rng.random() < overrun_rate
            gap = time - self.last_time if self.last_time else time
            self.last_time = time
            flags = int(ontime) | (int(stuffed) << 1) | (int(overrun) << 2)
            self.command(KIND_INTERP, gap, flags, 0, i, q)
            out = self.model.push({"i": i, "q": q, "ontime": ontime, "next_stuffed": stuffed, "overrun": overrun})
            if out is None:
                continue
            self.expected.append((int(out["overrun"]) << 32) | ((out["i"] & 0xFFFF) << 16) | (out["q"] & 0xFFFF))
            if errors_from == "slicer":
                e_i, e_q, squared = slicer(out["i"], out["q"], scale, side)
                self.squared.append(squared)
            else:
                e_i = self.rng.randint(-32768, 32767)
                e_q = self.rng.randint(-32768, 32767)
            self.errors.append(((e_i & 0xFFFF) << 16) | (e_q & 0xFFFF))
            self.model.error(e_i, e_q)

    def fill_bank(self, bank):
        """Writes a plausible tap set (small taps around a centre of 1.0) into the store."""
        for k in range(self.taps):
            upper = self.rng.randint(-1500, 1500)
            lower = self.rng.randint(-1500, 1500)
            if k == self.model.center:
                upper += 0x4000
            word = ((upper & 0xFFFF) << 16) | (lower & 0xFFFF)
            self.store[Equalizer.address(bank, k)] = word
            self.store_init[Equalizer.address(bank, k)] = word

    def fill_words(self, bank, words):
        for k, word in enumerate(words):
            self.store[Equalizer.address(bank, k)] = word
            self.store_init[Equalizer.address(bank, k)] = word

    def tap(self, operation, bank):
        self.command(KIND_TAP, TAP_GAP, operation, bank)
        if operation == OP_SAVE:
            for k, word in enumerate(self.model.save(bank)):
                self.store[Equalizer.address(bank, k)] = word
        elif operation == OP_RESTORE:
            words = [self.store[Equalizer.address(bank, k)] for k in range(self.taps)]
            self.model.restore(bank, words)
        else:
            self.model.reset()
        self.last_time = 0

    def check(self, bank):
        self.command(KIND_CHECK, 4, 0, bank)
        for k in range(self.taps):
            self.store_expect.append(self.store[Equalizer.address(bank, k)])

    def resume(self, events):
        """Shifts the times of a further stream so it follows the last command."""
        base = events[0][0]
        return [[t - base + TAP_GAP, o, s] for t, o, s in events]

    def write(self, folder):
        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)

        def dump(name, values, digits):
            with open(os.path.join(path, name), "w") as f:
                for v in values:
                    f.write(f"{v:0{digits}x}\n")
        self.command(0, 1)
        dump("stimulus.hex", self.stimulus, 16)
        dump("expected.hex", self.expected or [0], 9)
        dump("errors.hex", self.errors or [0], 8)
        dump("store_init.hex", [self.store_init[a] for a in range(256)], 8)
        dump("store_expect.hex", self.store_expect or [0], 8)
        meta = [len(self.stimulus), len(self.expected), len(self.errors), len(self.store_expect),
                self.error_delay, int(self.adapt), self.mu_shift, int(self.check_hold)]
        dump("meta.hex", meta + [0] * (16 - len(meta)), 8)
        with open(os.path.join(path, "taps"), "w") as f:
            f.write(f"{self.taps}\n")


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

MULTIPATH = [0.08, 0.0, 1.0, 0.45 - 0.3j, -0.2 + 0.1j, 0.15j, 0.1]
MILD = [0.0, 0.0, 1.0, 0.25 - 0.15j, -0.1, 0.05j]


def open_eye(case, order, scale, part):
    """Modulation error ratio over the first and last parts of a run, in dB."""
    points, _ = constellation(order)
    power = sum(abs(p) ** 2 for p in points) / len(points) * scale ** 2
    head = sum(case.squared[:part]) / part
    tail = sum(case.squared[-part:]) / part
    return 10 * math.log10(power / max(head, 1e-9)), 10 * math.log10(power / max(tail, 1e-9))


def build_cases(symbols):
    cases = []

    case = Case("nominal_qpsk_multipath", 24, mu_shift=14, error_delay=7, seed=11)
    events = interpolant_times(2 * symbols, case.rng, constant_spacing(4), lambda n: 0)
    samples, scale, side = channel_samples(case.rng, symbols, 4, MULTIPATH, 7000, 150)
    case.stream(events, samples, "slicer", overrun_rate=0.02, scale=scale, side=side)
    case.tap(OP_SAVE, 2)
    case.check(2)
    head, tail = open_eye(case, 4, scale, 150)
    if tail < head + 10 or tail < 20:
        raise RuntimeError(f"LMS did not open the eye: MER {head:.1f} dB to {tail:.1f} dB")
    case.summary = f"MER {head:.1f} dB to {tail:.1f} dB"
    cases.append(case)

    case = Case("stuffed_qam16", 24, mu_shift=15, error_delay=9, seed=12)
    walk = random_walk_delta(case.rng, 1 << 20, 3 << 20, 1 << 17)
    events = interpolant_times(2 * symbols, case.rng, constant_spacing(4), walk)
    samples, scale, side = channel_samples(case.rng, symbols, 16, MILD, 8000, 100)
    case.stream(events, samples, "slicer", overrun_rate=0.02, scale=scale, side=side)
    case.tap(OP_SAVE, 0)
    case.check(0)
    head, tail = open_eye(case, 16, scale, 150)
    case.summary = f"{sum(e[2] for e in events)} stuffed symbols, MER {head:.1f} dB to {tail:.1f} dB"
    cases.append(case)

    # Stuffed and plain symbols alternate at the shortest spacing, with the
    # error at its latest: the tightest schedule the conditions allow.
    case = Case("tight_stuffing", 24, mu_shift=14, error_delay=9, seed=19)
    events = interpolant_times(2 * symbols, case.rng, constant_spacing(4), lambda n: (1 << 22) - (1 << 14))
    samples, scale, side = channel_samples(case.rng, symbols, 4, MULTIPATH, 6000, 150)
    case.stream(events, samples, "slicer", scale=scale, side=side)
    case.tap(OP_SAVE, 6)
    case.check(6)
    case.summary = f"{sum(e[2] for e in events)} stuffed symbols"
    cases.append(case)

    case = Case("slow_random_errors", 24, mu_shift=12, error_delay=3, seed=13)
    events = interpolant_times(2 * symbols, case.rng, random_spacing(4, 6), lambda n: -(1 << 21))
    samples = [(case.rng.randint(-20000, 20000), case.rng.randint(-20000, 20000)) for _ in events]
    case.stream(events, samples, "random")
    case.tap(OP_SAVE, 7)
    case.check(7)
    cases.append(case)

    case = Case("random_spacing", 24, mu_shift=13, error_delay=1, seed=14)
    walk = random_walk_delta(case.rng, -(1 << 21), 1 << 21, 1 << 18)
    events = interpolant_times(2 * symbols, case.rng, random_spacing(4, 8), walk)
    samples, scale, side = channel_samples(case.rng, symbols, 4, MULTIPATH, 6000, 200)
    case.stream(events, samples, "slicer", overrun_rate=0.05, scale=scale, side=side)
    case.tap(OP_SAVE, 3)
    case.check(3)
    case.summary = f"{sum(e[2] for e in events)} stuffed symbols"
    cases.append(case)

    case = Case("saturation", 24, mu_shift=1, error_delay=5, seed=15)
    events = interpolant_times(2 * (symbols // 2), case.rng, random_spacing(4, 5), lambda n: 1 << 20)
    samples = [(case.rng.choice([-32768, 32767, case.rng.randint(-32768, 32767)]),
                case.rng.choice([-32768, 32767, case.rng.randint(-32768, 32767)])) for _ in events]
    case.stream(events, samples, "random")
    case.tap(OP_SAVE, 1)
    case.check(1)
    cases.append(case)

    case = Case("frozen_restored", 24, adapt=False, error_delay=6, check_hold=True, seed=16)
    case.fill_bank(4)
    case.tap(OP_RESTORE, 4)
    events = case.resume(interpolant_times(2 * (symbols // 2), case.rng, random_spacing(4, 6), lambda n: 1 << 21))
    samples = [(case.rng.randint(-30000, 30000), case.rng.randint(-30000, 30000)) for _ in events]
    case.stream(events, samples, "random")
    case.tap(OP_SAVE, 5)
    case.check(5)
    cases.append(case)

    # A tap of one half against odd data puts many sums exactly half way
    # between two outputs, so the rounding constant is seen.
    case = Case("rounding_ties", 24, adapt=False, error_delay=4, check_hold=True, seed=18)
    centre = case.model.center
    words = [0] * 24
    words[centre] = 0x4000 << 16
    words[centre + 1] = 0x2000 << 16
    case.fill_words(3, words)
    case.tap(OP_RESTORE, 3)
    events = case.resume(interpolant_times(symbols, case.rng, random_spacing(4, 5), lambda n: 0))
    samples = [(case.rng.randint(-3000, 3000) | 1, case.rng.randint(-3000, 3000) | 1) for _ in events]
    case.stream(events, samples, "random")
    cases.append(case)

    case = Case("restore_then_reset", 24, mu_shift=14, error_delay=8, seed=17)
    case.fill_bank(1)
    part = symbols // 3
    events = interpolant_times(2 * part, case.rng, constant_spacing(4), lambda n: 1 << 21)
    samples, scale, side = channel_samples(case.rng, part, 4, MULTIPATH, 7000, 150)
    case.stream(events, samples, "slicer", scale=scale, side=side)
    case.tap(OP_SAVE, 6)
    case.check(6)
    case.tap(OP_RESTORE, 1)
    events = case.resume(interpolant_times(2 * part, case.rng, random_spacing(4, 7), lambda n: -(1 << 20)))
    samples, scale, side = channel_samples(case.rng, part, 4, MULTIPATH, 7000, 150)
    case.stream(events, samples, "slicer", scale=scale, side=side)
    case.tap(OP_RESET, 0)
    case.tap(OP_SAVE, 2)
    case.check(2)
    events = case.resume(interpolant_times(2 * part, case.rng, constant_spacing(4), lambda n: 1 << 21))
    samples, scale, side = channel_samples(case.rng, part, 4, MULTIPATH, 7000, 150)
    case.stream(events, samples, "slicer", scale=scale, side=side)
    case.tap(OP_RESTORE, 6)
    case.tap(OP_SAVE, 7)
    case.check(7)
    cases.append(case)

    for taps, seed in ((10, 21), (26, 22), (28, 23)):
        case = Case(f"taps{taps}", taps, mu_shift=14, error_delay=9, seed=seed)
        walk = random_walk_delta(case.rng, -(1 << 21), 1 << 21, 1 << 19)
        events = interpolant_times(2 * symbols, case.rng, random_spacing(4, 5), walk)
        samples, scale, side = channel_samples(case.rng, symbols, 4, MULTIPATH, 6000, 150)
        case.stream(events, samples, "slicer", overrun_rate=0.02, scale=scale, side=side)
        case.tap(OP_SAVE, 4)
        case.check(4)
        case.tap(OP_RESET, 0)
        case.tap(OP_SAVE, 5)
        case.check(5)
        cases.append(case)

    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--symbols", type=int, default=1200)
    args = parser.parse_args()
    for case in build_cases(args.symbols):
        case.write(args.folder)
        print(f"{case.name}: taps {case.taps}, {len(case.expected)} symbols {case.summary}".rstrip())


if __name__ == "__main__":
    main()
