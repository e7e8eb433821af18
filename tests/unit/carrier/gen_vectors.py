#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : symbol streams and expected outputs for the carrier test
# ============================================================================

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import carrier
import measure

# Stimulus records are 96 bits: op [95:92] and the gap in cycles since the
# previous record [87:80]. A symbol carries I [31:16], Q [15:0], overrun [32]
# and an arm rise with its measurement [33]. A configuration carries mod
# [81:80], kp [79:76], ki [75:72], the average limit [71:56], the magnitude
# limit [54:40], the region mask [39:24] and the burst length [23:16]. A table
# write carries the address [31:24] and the entry [15:0].
OP_END    = 0
OP_SYMBOL = 1
OP_CONFIG = 2
OP_RESET  = 3
OP_ARM    = 4
OP_TABLE  = 5

DRAIN_GAP = 20


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def clip16(value):
    return max(-32768, min(32767, int(round(value))))


class Stream:

    def __init__(self, seed):
        self.random       = random.Random(seed)
        self.stimulus     = []
        self.symbols      = []
        self.measurements = []
        self.loop         = carrier.CarrierLoop()
        self.limit_table  = [0] * 256
        self.meter        = measure.Measure(self.limit_table)
        self.last_gap     = DRAIN_GAP
        self.coverage     = set()

    # stimulus records
    def record(self, op, gap, payload):
        self.stimulus.append((op << 92) | (gap << 80) | payload)

    def reset(self):
        self.record(OP_RESET, DRAIN_GAP, 0)
        self.loop.reset()
        self.meter = measure.Measure(self.limit_table, self.meter.avg_limit, self.meter.mag_limit,
                                     self.meter.region_mask, self.meter.burst_len)
        self.last_gap = DRAIN_GAP

    def arm(self):
        self.record(OP_ARM, DRAIN_GAP, 0)
        self.meter.arm()
        self.last_gap = DRAIN_GAP

    def configure(self, mod, kp, ki, avg_limit=0xFFFF, mag_limit=0x7FFF, region_mask=0, burst_len=0):
        payload = (mod << 80) | (kp << 76) | (ki << 72) | (avg_limit << 56) | (mag_limit << 40) \
                | (region_mask << 24) | (burst_len << 16)
        self.record(OP_CONFIG, DRAIN_GAP, payload)
        self.loop.mod, self.loop.kp, self.loop.ki = mod, kp, ki
        self.meter.avg_limit   = avg_limit
        self.meter.mag_limit   = mag_limit
        self.meter.region_mask = region_mask
        self.meter.burst_len   = burst_len
        self.last_gap = DRAIN_GAP

    def write_table(self, table):
        for address, value in enumerate(table):
            self.record(OP_TABLE, DRAIN_GAP if address == 0 else 1, (address << 24) | value)
            self.limit_table[address] = value
        self.meter.limit_table = list(self.limit_table)
        self.last_gap = DRAIN_GAP

    def symbol(self, gap, y_i, y_q, overrun, arm_with_output=False):
        if gap < 4 or gap + self.last_gap < 10:
            raise ValueError("symbol spacing outside the unit's range")
        self.last_gap = gap
        payload = (int(arm_with_output) << 33) | (int(overrun) << 32) | (to_unsigned(y_i, 16) << 16) | to_unsigned(y_q, 16)
        self.record(OP_SYMBOL, gap, payload)
        if arm_with_output:
            self.meter.arm()
        out = self.loop.push(y_i, y_q, overrun)
        result = self.meter.push(out)
        self.symbols.append(out)
        self.measurements.append(result)
        self.note_coverage(out, result)
        return out

    def note_coverage(self, out, result):
        for bit in range(6):
            if result["cause"] >> bit & 1:
                self.coverage.add(f"cause bit {bit}")
        if abs(out["z_i"]) >= 32767 or abs(out["z_q"]) >= 32767:
            self.coverage.add("derotated value saturated")
        if abs(self.loop.integrator) >= (1 << 23) - 1:
            self.coverage.add("integrator saturated")
        if result["word"] >> 16 == 0xFFFF:
            self.coverage.add("error power clamped")

    # spacing patterns
    def spacing(self, pattern):
        if pattern == "random":
            while True:
                gap = self.random.randint(4, 16)
                if gap + self.last_gap >= 10:
                    return gap
        if self.random.random() < 0.02 and self.last_gap >= 8:
            return 4
        if self.last_gap == 4:
            return max(pattern, 8)
        return pattern

    def constellation_stream(self, count, mod, frequency, snr_db, pattern, phase=0.0, overrun_rate=0.01,
                             gain=1.0):
        order_bits = mod + 1
        levels     = 1 << order_bits
        step       = 1 << (14 - order_bits)
        power      = 2 * (levels * levels - 1) / 3 * step * step
        sigma      = math.sqrt(power / 10 ** (snr_db / 10) / 2)
        sent       = []
        for n in range(count):
            index_i = self.random.randrange(levels)
            index_q = self.random.randrange(levels)
            a_i     = (2 * index_i + 1 - levels) * step * gain
            a_q     = (2 * index_q + 1 - levels) * step * gain
            angle   = 2 * math.pi * frequency * n + phase
            y_i     = a_i * math.cos(angle) - a_q * math.sin(angle) + self.random.gauss(0, sigma)
            y_q     = a_i * math.sin(angle) + a_q * math.cos(angle) + self.random.gauss(0, sigma)
            overrun = self.random.random() < overrun_rate
            out     = self.symbol(self.spacing(pattern), clip16(y_i), clip16(y_q), overrun)
            sent.append(((index_q << 4) | index_i, out["point"]))
        return sent

    def raw_stream(self, count, pattern):
        for n in range(count):
            y_i = self.random.randint(-32768, 32767)
            y_q = self.random.randint(-32768, 32767)
            self.symbol(self.spacing(pattern), y_i, y_q, self.random.random() < 0.05)


def random_table(rng, tight_fraction):
    table = []
    for _ in range(256):
        limit  = rng.randint(0, 12) if rng.random() < tight_fraction else rng.randint(200, 4095)
        region = rng.randrange(16)
        table.append((region << 12) | limit)
    return table


def lock_check(sent, settle):
    """Decision errors of the 256-QAM tracking run after the settling time."""
    wrong = sum(1 for expected, decided in sent[settle:] if expected != decided)
    return wrong, len(sent) - settle


def build(seed):
    stream = Stream(seed)
    rng    = stream.random

    stream.reset()
    stream.write_table(random_table(rng, 0.5))

    # 256-QAM tracking 1e-4 cycles per symbol at the default gains
    stream.configure(3, carrier.KP_DEFAULT, carrier.KI_DEFAULT, avg_limit=90, mag_limit=15000,
                     region_mask=0x00F0, burst_len=3)
    stream.arm()
    sent = stream.constellation_stream(1200, 3, 1e-4, 33, 8, phase=math.radians(2))
    wrong, total = lock_check(sent, 300)

    # QPSK, 16-QAM and 64-QAM at other offsets and spacings
    stream.configure(0, 5, 11, avg_limit=400, mag_limit=9000, region_mask=0x0F00, burst_len=2)
    stream.arm()
    stream.constellation_stream(500, 0, -3e-4, 20, 10)
    stream.configure(1, 6, 12, avg_limit=200, mag_limit=14000, region_mask=0x1001, burst_len=4)
    stream.constellation_stream(500, 1, 2e-4, 26, 12)
    stream.write_table(random_table(rng, 0.3))
    stream.configure(2, 7, 13, avg_limit=120, mag_limit=14500, region_mask=0x8421, burst_len=1)
    stream.arm()
    stream.constellation_stream(500, 2, -1e-4, 29, "random")

    # arm rise in the cycle of a measured symbol
    stream.configure(3, 6, 12, avg_limit=90, mag_limit=15000, region_mask=0x00F0, burst_len=3)
    for n in range(40):
        stream.symbol(stream.spacing(8), rng.randint(-16000, 16000), rng.randint(-16000, 16000), 0,
                      arm_with_output=(n == 20))

    # full-scale input, extreme gains and saturation
    stream.configure(3, 0, 0, avg_limit=0x8000, mag_limit=0x7FFF, region_mask=0xFFFF, burst_len=255)
    stream.raw_stream(300, "random")
    stream.configure(0, 0, 1, avg_limit=0xFFFF, mag_limit=0x7000, region_mask=0x0000, burst_len=0)
    stream.raw_stream(300, "random")
    stream.configure(1, 15, 15, avg_limit=0xFFFF, mag_limit=0, region_mask=0x0000, burst_len=0)
    stream.raw_stream(100, 4 + 4)
    stream.configure(0, 2, 3, avg_limit=0x0100, mag_limit=0x4000, region_mask=0x5555, burst_len=2)
    stream.constellation_stream(300, 0, 3e-3, 15, "random", gain=2.5)

    # reset in the middle, then 256-QAM with random spacing
    stream.reset()
    stream.configure(3, 6, 12, avg_limit=100, mag_limit=15500, region_mask=0x0003, burst_len=5)
    stream.arm()
    stream.constellation_stream(600, 3, -1e-4, 31, "random")
    stream.configure(2, 6, 12, avg_limit=100, mag_limit=15500, region_mask=0x0003, burst_len=5)
    stream.constellation_stream(400, 2, 1e-4, 28, 9)

    stream.record(OP_END, DRAIN_GAP, 0)
    return stream, wrong, total


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the carrier unit test vectors.")
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=2)
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)

    stream, wrong, total = build(arguments.seed)

    symbol_lines = []
    error_lines  = []
    measure_lines = []
    for out, result in zip(stream.symbols, stream.measurements):
        symbol_lines.append((to_unsigned(out["z_i"], 16) << 64) | (to_unsigned(out["z_q"], 16) << 48)
                            | (to_unsigned(out["d_i"], 16) << 32) | (to_unsigned(out["d_q"], 16) << 16)
                            | (out["point"] << 8) | out["overrun"])
        error_lines.append((to_unsigned(out["e_i"], 16) << 16) | to_unsigned(out["e_q"], 16))
        measure_lines.append((result["cause"] << 64) | (result["index"] << 32) | result["word"])

    write_lines(os.path.join(arguments.output, "stimulus.hex"), stream.stimulus, 24)
    write_lines(os.path.join(arguments.output, "expect_symbol.hex"), symbol_lines, 20)
    write_lines(os.path.join(arguments.output, "expect_error.hex"), error_lines, 8)
    write_lines(os.path.join(arguments.output, "expect_measure.hex"), measure_lines, 18)
    write_lines(os.path.join(arguments.output, "counts.hex"), [len(stream.stimulus), len(symbol_lines)], 8)

    failed = 0
    needed = [f"cause bit {bit}" for bit in range(6)] + ["derotated value saturated", "integrator saturated",
                                                         "error power clamped"]
    missing = [item for item in needed if item not in stream.coverage]
    if missing:
        print("gen_vectors: stream does not reach " + ", ".join(missing))
        failed += 1
    print(f"gen_vectors: {len(symbol_lines)} symbols, 256-QAM decision errors after symbol 300: {wrong} of {total}")
    if wrong > total // 100:
        print("gen_vectors: the loop does not hold lock at the default gains")
        failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
