# ============================================================================
# carrier.py : bit-exact model of the carrier loop
# ============================================================================

import math

TABLE_SIZE = 1024
COS_TABLE  = [round(32767 * math.cos(2 * math.pi * k / TABLE_SIZE)) for k in range(TABLE_SIZE)]
SIN_TABLE  = [round(32767 * math.sin(2 * math.pi * k / TABLE_SIZE)) for k in range(TABLE_SIZE)]

KP_DEFAULT        = 6
KI_DEFAULT        = 12
PROPORTIONAL_BASE = 4
INTEGRAL_BASE     = 4
FRACTION_BITS     = 8
INTEGRATOR_BITS   = 24


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low  = -(1 << (bits - 1))
    return max(low, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def rotate(a_r, a_i, cos_value, sin_value):
    """(a_r + j a_i) * (cos - j sin), rounded to s16."""
    r = saturate((a_r * cos_value + a_i * sin_value + 16384) >> 15, 16)
    i = saturate((a_i * cos_value - a_r * sin_value + 16384) >> 15, 16)
    return r, i


def slice_axis(z, order_bits):
    levels = 1 << order_bits
    index  = clamp((z + 16384) >> (15 - order_bits), 0, levels - 1)
    level  = 2 * index + 1 - levels
    return index, level << (14 - order_bits)


class CarrierLoop:

    def __init__(self, mod=3, kp=KP_DEFAULT, ki=KI_DEFAULT):
        self.mod = mod
        self.kp  = kp
        self.ki  = ki
        self.reset()

    def reset(self):
        self.phase_fifo = [0, 0]
        self.theta      = 0
        self.integrator = 0

    def push(self, y_i, y_q, overrun):
        # derotation by the phase of symbol n-2
        theta      = self.phase_fifo.pop(0)
        cos_value  = COS_TABLE[theta >> 6]
        sin_value  = SIN_TABLE[theta >> 6]
        z_i, z_q   = rotate(y_i, y_q, cos_value, sin_value)

        # slicer
        order_bits     = self.mod + 1
        index_i, d_i   = slice_axis(z_i, order_bits)
        index_q, d_q   = slice_axis(z_q, order_bits)
        point          = (index_q << 4) | index_i

        # phase detector and loop filter
        detector        = z_q * d_i - z_i * d_q
        proportional    = detector >> (self.kp + PROPORTIONAL_BASE)
        increment       = detector >> (self.ki + INTEGRAL_BASE)
        self.integrator = saturate(self.integrator + increment, INTEGRATOR_BITS)
        frequency       = ((proportional + self.integrator) >> FRACTION_BITS) & 0xFFFF

        # NCO
        self.theta = (self.theta + frequency) & 0xFFFF
        self.phase_fifo.append(self.theta)

        # LMS error rotated back to the equalizer frame
        e_i, e_q = rotate(d_i - z_i, d_q - z_q, cos_value, -sin_value)

        return {
            "z_i":     z_i,
            "z_q":     z_q,
            "d_i":     d_i,
            "d_q":     d_q,
            "point":   point,
            "overrun": 1 if overrun else 0,
            "e_i":     e_i,
            "e_q":     e_q,
        }
