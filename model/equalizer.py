# =============================================================================
# equalizer.py - bit-exact model of the LMS equalizer
# =============================================================================

LMS_DELAY = 3
TAP_ONE = 1 << 22
TAP_SHIFT = 6
ROUND = 1 << 15


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class Equalizer:
    """T/2-spaced complex LMS equalizer, one interpolant at a time."""

    def __init__(self, taps=24, mu_shift=16, adapt=True):
        if taps % 2 or not 10 <= taps <= 28:
            raise ValueError("taps must be even, 10 to 28")
        self.taps = taps
        self.mu_shift = mu_shift
        self.adapt = adapt
        self.center = 2 * (taps // 4)
        self.line = [(0, 0)] * (taps + 2 * LMS_DELAY + 1)
        self.errors = {}
        self.error_count = 0
        self.symbols = 0
        self.reset()

    # taps

    def reset(self):
        self.tap_i = [0] * self.taps
        self.tap_q = [0] * self.taps
        self.tap_i[self.center] = TAP_ONE

    @staticmethod
    def address(bank, k):
        return bank * 32 + k

    def save(self, bank):
        words = []
        for k in range(self.taps):
            upper = (self.tap_i[k] >> 8) & 0xFFFF
            lower = (self.tap_q[k] >> 8) & 0xFFFF
            words.append((upper << 16) | lower)
        return words

    def restore(self, bank, words):
        for k in range(self.taps):
            self.tap_i[k] = signed16(words[k] >> 16) << 8
            self.tap_q[k] = signed16(words[k]) << 8

    # stream

    def error(self, e_i, e_q):
        self.errors[self.error_count] = (e_i, e_q)
        self.error_count += 1

    def push(self, interp):
        self.line = [(interp["i"], interp["q"])] + self.line[:-1]
        if interp["ontime"]:
            self.symbols += 1
            return self._filter(bool(interp.get("overrun", False)))
        slot = self.symbols - 1
        if slot < 0:
            return None
        if self.adapt and not interp.get("next_stuffed", False):
            self._update(slot)
        self.errors.pop(slot - LMS_DELAY, None)
        return None

    def _filter(self, overrun):
        sum_i = 0
        sum_q = 0
        for k in range(self.taps):
            x_i, x_q = self.line[k]
            c_i = self.tap_i[k] >> TAP_SHIFT
            c_q = self.tap_q[k] >> TAP_SHIFT
            sum_i += x_i * c_i - x_q * c_q
            sum_q += x_i * c_q + x_q * c_i
        return {
            "i": saturate((sum_i + ROUND) >> 16, 16),
            "q": saturate((sum_q + ROUND) >> 16, 16),
            "overrun": overrun,
        }

    def _update(self, slot):
        index = slot - LMS_DELAY
        if index < 0:
            e_i, e_q = 0, 0
        elif index in self.errors:
            e_i, e_q = self.errors[index]
        else:
            raise RuntimeError(f"error of symbol {index} missing at its update slot")
        for k in range(self.taps):
            x_i, x_q = self.line[k + 2 * LMS_DELAY + 1]
            step_i = (e_i * x_i + e_q * x_q) >> self.mu_shift
            step_q = (e_q * x_i - e_i * x_q) >> self.mu_shift
            self.tap_i[k] = saturate(self.tap_i[k] + step_i, 24)
            self.tap_q[k] = saturate(self.tap_q[k] + step_q, 24)
