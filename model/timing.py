# ============================================================================
# timing.py : sample input rule and timing recovery, bit exact
# ============================================================================

SAMPLE_SPACING = 4
INDEX_MASK     = (1 << 24) - 1

FRACTION_BITS  = 24
FRACTION_ONE   = 1 << FRACTION_BITS
FRACTION_MASK  = FRACTION_ONE - 1

TED_SHIFT      = 14
TED_MAX        = (1 << 17) - 1
TED_MIN        = -(1 << 17)

PROPORTIONAL_SHIFT = 12
INTEGRAL_SHIFT     = 20
INTEGRATOR_SCALE   = 8
INTEGRATOR_LIMIT   = (1 << 28) - 1
DELTA_LIMIT        = (1 << 20) - 1


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat16(value):
    return clamp(value, -32768, 32767)


def powers(mu):
    """Unsigned Q0.16 powers of mu, truncated as the hardware does."""
    mu2 = (mu * mu) >> 16
    mu3 = (mu2 * mu) >> 16
    return mu2, mu3


def interpolate(window, mu):
    """Keys cubic (a = -1/2) between window[1] (mu = 0) and window[2]."""
    x0, x1, x2, x3 = window
    w0 = 2 * x1
    w1 = x2 - x0
    w2 = 2 * x0 - 5 * x1 + 4 * x2 - x3
    w3 = -x0 + 3 * x1 - 3 * x2 + x3
    mu2, mu3 = powers(mu)
    return sat16((w0 * 65536 + w1 * mu + w2 * mu2 + w3 * mu3 + 65536) >> 17)


class SampleInput:
    """Spacing rule of the input unit, with the cycle counted at the pins.

    A sample is taken when arm is set in its cycle. It is accepted when at
    least SAMPLE_SPACING cycles have passed since the previous accepted
    sample; otherwise it is dropped and the next accepted sample carries the
    overrun flag. An arm rise clears the index, the spacing history, the
    pending flag and the sticky status.
    """

    def __init__(self):
        self.arm_rise()

    def arm_rise(self):
        self.last           = None
        self.index          = 0
        self.pending        = False
        self.overrun_sticky = False

    def offer(self, cycle):
        """A valid sample at the pins in an armed cycle: (index, overrun) or None."""
        if self.last is not None and cycle - self.last < SAMPLE_SPACING:
            self.pending        = True
            self.overrun_sticky = True
            return None
        overrun      = self.pending
        self.pending = False
        self.last    = cycle
        index        = self.index
        self.index   = (self.index + 1) & INDEX_MASK
        return index, overrun


class TimingRecovery:
    """Farrow interpolator, Gardner detector, PI loop filter and timing NCO."""

    def __init__(self, kp=6, ki=12):
        self.kp = kp
        self.ki = ki

        self.window_i = [0, 0, 0, 0]
        self.window_q = [0, 0, 0, 0]
        self.filled   = 0

        # timing NCO
        self.fraction       = 0
        self.wait           = 0
        self.ontime_next    = True
        self.symbol_delta   = 0
        self.ontime_advance = 0

        # Gardner detector and loop filter
        self.previous_i   = 0
        self.previous_q   = 0
        self.mid_i        = 0
        self.mid_q        = 0
        self.integrator   = 0
        self.loop_outputs = [0, 0]
        self.overrun      = False

        # statistics, and the mu of each interpolant of the last push
        self.delta    = 0
        self.stuffed  = 0
        self.skipped  = 0
        self.last_mus = []

    def loop_filter(self, ted_s):
        proportional    = (ted_s << PROPORTIONAL_SHIFT) >> self.kp
        increment       = (ted_s << INTEGRAL_SHIFT) >> self.ki
        self.integrator = clamp(self.integrator - increment, -INTEGRATOR_LIMIT, INTEGRATOR_LIMIT)
        output          = (self.integrator >> INTEGRATOR_SCALE) - proportional
        return clamp(output, -DELTA_LIMIT, DELTA_LIMIT)

    def push(self, i, q, overrun, sample_index):
        """One accepted sample; returns the interpolants of its window in order."""
        self.window_i = self.window_i[1:] + [i]
        self.window_q = self.window_q[1:] + [q]
        self.overrun  = self.overrun or bool(overrun)
        self.last_mus = []

        if self.filled < 4:
            self.filled += 1
            if self.filled < 4:
                return []
        if self.wait > 0:
            self.wait    -= 1
            self.skipped += 1
            return []

        results = []
        while True:
            mu = self.fraction >> 8
            y_i = interpolate(self.window_i, mu)
            y_q = interpolate(self.window_q, mu)
            ontime = self.ontime_next
            self.last_mus.append(mu)

            # steps after the interpolants of symbol k use the loop output of symbol k-2
            if ontime:
                self.symbol_delta = self.loop_outputs.pop(0)
            accumulator   = self.fraction + FRACTION_ONE - self.symbol_delta
            advance       = accumulator >> FRACTION_BITS
            self.fraction = accumulator & FRACTION_MASK

            if ontime:
                ted = (self.mid_i * (self.previous_i - y_i) +
                       self.mid_q * (self.previous_q - y_q))
                ted_s = clamp(ted >> TED_SHIFT, TED_MIN, TED_MAX)
                self.delta = self.loop_filter(ted_s)
                self.loop_outputs.append(self.delta)
                self.previous_i     = y_i
                self.previous_q     = y_q
                self.ontime_advance = advance
                results.append(dict(i=y_i, q=y_q, ontime=True, next_stuffed=False,
                                    overrun=self.overrun, sample_index=sample_index))
                self.overrun = False
            else:
                stuffed = self.ontime_advance + advance == 1
                self.stuffed += stuffed
                self.mid_i = y_i
                self.mid_q = y_q
                results.append(dict(i=y_i, q=y_q, ontime=False, next_stuffed=stuffed,
                                    overrun=False, sample_index=sample_index))

            self.ontime_next = not ontime
            if advance > 0:
                self.wait = advance - 1
                return results
