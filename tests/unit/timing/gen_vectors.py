#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : sample streams and expected outputs for the timing test
# ============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import stimulus
import timing

OP_END    = 0
OP_SAMPLE = 1
OP_ARM    = 2
OP_GAIN   = 3

LOCK_LIMIT       = 300
LOCK_WINDOW      = 16
LOCK_ERROR       = 0.06
GAIN_PAUSE       = 24
ARM_PAUSE        = 100
DISARMED_START   = 50
DISARMED_SAMPLES = 30


# ----------------------------------------------------------------------------
# cases
# ----------------------------------------------------------------------------

# name, modulation, ppm, timing phase, symbols, spacing, checks
CASES = [
    ("qpsk_0ppm_gap4",         stimulus.QPSK,   0,      0.30, 3000,  "4",      "lock"),
    ("qam16_plus100_gap4",     stimulus.QAM16,  100,    0.60, 11000, "4",      "lock stuffed"),
    ("qam16_minus100_gap5",    stimulus.QAM16,  -100,   0.10, 11000, "5",      "lock skipped"),
    ("qpsk_plus100_gap6",      stimulus.QPSK,   100,    0.85, 11000, "6",      "lock stuffed"),
    ("qam256_minus100_random", stimulus.QAM256, -100,   0.45, 11000, "random", "lock skipped"),
    ("qpsk_boundary_gap4",     stimulus.QPSK,   0,      0.00, 3000,  "4",      "lock"),
    ("qpsk_plus2pct_gap4",     stimulus.QPSK,   20000,  0.50, 3000,  "4",      "stuffed"),
    ("qam16_minus2pct_gap4",   stimulus.QAM16,  -20000, 0.20, 3000,  "4",      "skipped"),
    ("qam16_overrun_arm",      stimulus.QAM16,  0,      0.70, 2500,  "events", ""),
]


def spacing(kind, count, seed):
    if kind == "random":
        return stimulus.random_spacing(count, seed)
    if kind == "events":
        return stimulus.random_spacing(count, seed, low=1, high=9, pause_rate=0.002)
    return [int(kind)] * count


class Case:

    def __init__(self, name, modulation, ppm, phase, symbols, spacing_kind, checks, seed):
        self.name       = name
        self.ppm        = ppm
        self.phase      = phase
        self.checks     = checks.split()
        self.lines      = []
        self.samples    = []
        self.interps    = []
        self.errors     = []
        self.model      = timing.TimingRecovery()
        self.input      = timing.SampleInput()
        self.cycle      = 0
        self.arm        = False
        self.arm_writes = []

        link = stimulus.Link(modulation=modulation, symbols=symbols, seed=seed,
                             timing_phase=phase, ppm=ppm, snr_db=40.0)
        self.i_values, self.q_values, _ = link.render()
        self.gaps = spacing(spacing_kind, len(self.i_values), seed + 11)
        self.events = spacing_kind == "events"

    # the arm register takes effect in the cycle after its write
    def write_arm(self, gap, level):
        self.cycle += gap
        self.lines.append((OP_ARM, gap, 0, int(level)))
        self.arm_writes.append((self.cycle + 1, level))

    def write_gain(self, gap, kp, ki):
        self.cycle += gap
        self.lines.append((OP_GAIN, gap, 0, kp | ki << 8))
        self.model.kp = kp
        self.model.ki = ki

    def sample(self, gap, position, i=None, q=None):
        self.cycle += gap
        line = len(self.lines)
        if i is None:
            i = int(self.i_values[position])
            q = int(self.q_values[position])
        self.lines.append((OP_SAMPLE, gap, i & 0xFFFF, q & 0xFFFF))

        while self.arm_writes and self.arm_writes[0][0] <= self.cycle:
            level = self.arm_writes.pop(0)[1]
            if level and not self.arm:
                self.input.arm_rise()
            self.arm = level
        if not self.arm:
            return
        accepted = self.input.offer(self.cycle)
        if accepted is None:
            return
        index, overrun = accepted
        self.samples.append((overrun, index, line, i, q))
        interps = self.model.push(i, q, overrun, index)
        for interp, mu in zip(interps, self.model.last_mus):
            self.interps.append((interp, line))
            if interp["ontime"] and not self.events:
                here = position - 2 + mu / 65536.0
                symbol = (here - 1.0 - self.phase) * 0.5 * (1.0 + self.ppm * 1e-6)
                self.errors.append(symbol - round(symbol))

    def build(self):
        rng = np.random.default_rng(len(self.name))
        self.write_arm(2, True)
        disarm_at = {len(self.gaps) // 3, len(self.gaps) // 2}
        # the gains of 0 and 2 drive the delta and integrator limits
        gain_at   = {len(self.gaps) // 4: (7, 13), 5 * len(self.gaps) // 8: (0, 2),
                     3 * len(self.gaps) // 4: (6, 12)}
        for position, gap in enumerate(self.gaps):
            line_gap = gap if position else 3
            if self.events and position in gain_at:
                self.write_gain(GAIN_PAUSE, *gain_at[position])
            if self.events and position in disarm_at:
                # The long pause closes the gates while disarmed samples arrive,
                # so the port register holds one of them when the gate opens
                # again. The short pause keeps the gates open.
                self.write_arm(1, False)
                if position == min(disarm_at):
                    for count in range(DISARMED_SAMPLES):
                        gap = 1 if count else DISARMED_START
                        self.sample(gap, position, int(rng.integers(-32768, 32768)),
                                    int(rng.integers(-32768, 32768)))
                    self.write_arm(ARM_PAUSE, True)
                else:
                    self.write_arm(6, True)
                line_gap = int(rng.integers(1, 4))
            self.sample(line_gap, position)
        self.write_arm(8, False)

    def lock_symbol(self):
        if len(self.errors) < LOCK_WINDOW:
            return None
        mean = np.convolve(np.array(self.errors), np.ones(LOCK_WINDOW) / LOCK_WINDOW, mode="valid")
        outside = np.nonzero(np.abs(mean) > LOCK_ERROR)[0]
        return 0 if len(outside) == 0 else int(outside[-1]) + LOCK_WINDOW

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "stimulus.hex"), "w") as out:
            for op, gap, a, b in self.lines:
                out.write("%01x%03x%04x%04x\n" % (op, gap, a, b))
            out.write("%012x\n" % 0)
        with open(os.path.join(folder, "samples.hex"), "w") as out:
            for overrun, index, line, i, q in self.samples:
                out.write("%01x%06x%06x%04x%04x\n" % (int(overrun), index, line, i & 0xFFFF, q & 0xFFFF))
        with open(os.path.join(folder, "interpolants.hex"), "w") as out:
            for interp, line in self.interps:
                flags = interp["ontime"] << 2 | interp["next_stuffed"] << 1 | interp["overrun"]
                out.write("%01x%06x%06x%04x%04x\n" % (flags, interp["sample_index"], line,
                                                      interp["i"] & 0xFFFF, interp["q"] & 0xFFFF))
        meta = [len(self.lines), len(self.samples), len(self.interps),
                self.model.delta & 0xFFFFFFFF, self.model.integrator & 0xFFFFFFFF,
                self.model.stuffed, self.model.skipped, int(self.input.overrun_sticky)]
        with open(os.path.join(folder, "meta.hex"), "w") as out:
            for value in meta:
                out.write("%08x\n" % value)


# ----------------------------------------------------------------------------
# main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    names  = []
    for seed, (name, modulation, ppm, phase, symbols, spacing_kind, checks) in enumerate(CASES):
        case = Case(name, modulation, ppm, phase, symbols, spacing_kind, checks, seed + 1)
        case.build()
        case.write(os.path.join(arguments.output, name))
        names.append(name)

        lock  = case.lock_symbol() if "lock" in case.checks else None
        drops = sum(1 for sample in case.samples if sample[0])
        print("gen_vectors: %-24s %6d samples %6d interpolants, lock %-12s final delta %8d, "
              "integrator/256 %8d, stuffed %3d, skipped %3d, overruns %d" %
              (name, len(case.samples), len(case.interps), "-" if lock is None else "%d symbols" % lock,
               case.model.delta, case.model.integrator >> 8, case.model.stuffed, case.model.skipped, drops))

        results = []
        if "lock" in case.checks:
            results.append(("lock within %d symbols" % LOCK_LIMIT, lock is not None and lock <= LOCK_LIMIT))
        if "stuffed" in case.checks:
            results.append(("stuffed symbols", case.model.stuffed > 0))
        if "skipped" in case.checks:
            results.append(("skipped samples", case.model.skipped > 0))
        if case.events:
            results.append(("overruns", drops > 0))
        for label, good in results:
            if good:
                passed += 1
            else:
                failed += 1
                print("gen_vectors: %s: no %s" % (name, label))

    with open(os.path.join(arguments.output, "cases.txt"), "w") as out:
        out.write("\n".join(names) + "\n")
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
