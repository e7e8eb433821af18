# ============================================================================
# stimulus.py : transmitter, channel and sample spacing for test vectors
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

QPSK   = 0
QAM16  = 1
QAM64  = 2
QAM256 = 3

MODULATION_NAMES = {QPSK: "QPSK", QAM16: "16-QAM", QAM64: "64-QAM", QAM256: "256-QAM"}

PULSE_SPAN  = 16
SAMPLE_MAX  = 32767
SAMPLE_MIN  = -32768


def axis_levels(modulation):
    """Slicer decision levels of one axis, lowest first."""
    order_bits = modulation + 1
    levels     = 1 << order_bits
    return np.array([(2 * index + 1 - levels) << (14 - order_bits) for index in range(levels)])


def symbol_power(modulation):
    levels = axis_levels(modulation)
    return 2.0 * float(np.mean(levels.astype(float) ** 2))


def raised_cosine(t, rolloff):
    t           = np.asarray(t, dtype=float)
    x           = 2.0 * rolloff * t
    singular    = np.abs(np.abs(x) - 1.0) < 1e-9
    denominator = np.where(singular, 1.0, 1.0 - x * x)
    value       = np.sinc(t) * np.cos(np.pi * rolloff * t) / denominator
    limit       = np.pi / 4.0 * np.sinc(1.0 / (2.0 * rolloff))
    value       = np.where(singular, limit, value)
    return np.where(np.abs(t) <= PULSE_SPAN, value, 0.0)


@dataclass
class Link:
    """One transmitter and channel, rendered at two samples a symbol.

    timing_phase is the position of the symbol centres between two samples at
    the start of the stream (0 = on a sample, 0.5 = half way). Symbol 0 is
    centred on sample 1 + timing_phase, which is where the timing loop places
    its first on-time interpolant. ppm > 0 is a transmitter symbol clock that
    runs faster than the sampling. carrier_offset is in cycles a symbol, and
    snr_db is the mean symbol power over the noise power of one sample.
    Echoes are (delay in symbols, complex gain) added to the direct path.
    A noise burst (first sample, samples, SNR in dB) replaces the noise over
    its samples, and an impulse (sample, complex value) replaces one sample.
    """

    modulation:      int
    symbols:         int
    seed:            int
    rolloff:         float = 0.35
    timing_phase:    float = 0.5
    ppm:             float = 0.0
    carrier_offset:  float = 0.0
    carrier_phase:   float = 0.0
    echoes:          list  = field(default_factory=list)
    snr_db:          float = 40.0
    gain:            float = 1.0
    point_weights:   list  = None
    noise_bursts:    list  = field(default_factory=list)
    impulses:        list  = field(default_factory=list)

    def data(self):
        """Transmitted decision levels (complex) and their point indices."""
        rng    = np.random.default_rng(self.seed)
        levels = axis_levels(self.modulation)
        count  = len(levels)
        if self.point_weights is None:
            points = rng.integers(0, count * count, self.symbols)
        else:
            weights = np.asarray(self.point_weights, dtype=float)
            points  = rng.choice(count * count, self.symbols, p=weights / weights.sum())
        index_i = points % count
        index_q = points // count
        return levels[index_i] + 1j * levels[index_q], points

    def sample_times(self, samples):
        """Sample instants in transmitter symbol periods."""
        k = np.arange(samples, dtype=float)
        return (k - 1.0 - self.timing_phase) * 0.5 * (1.0 + self.ppm * 1e-6)

    def waveform(self, times, values):
        signal = np.zeros(len(times), dtype=complex)
        paths  = [(0.0, 1.0)] + list(self.echoes)
        for delay, path_gain in paths:
            t    = times - delay
            base = np.floor(t).astype(int)
            for offset in range(-PULSE_SPAN, PULSE_SPAN + 1):
                j     = base + offset
                valid = (j >= 0) & (j < len(values))
                pulse = raised_cosine(t - j, self.rolloff)
                signal += np.where(valid, path_gain * values[np.clip(j, 0, len(values) - 1)] * pulse, 0.0)
        return signal

    def noise_sigma(self, snr_db):
        return np.sqrt(symbol_power(self.modulation) / 10.0 ** (snr_db / 10.0) / 2.0)

    def render(self):
        """Quantized I and Q samples (int arrays) and the count of clipped values."""
        samples   = 2 * self.symbols
        values, _ = self.data()
        times     = self.sample_times(samples)
        signal    = self.waveform(times, values)

        # carrier offset and phase
        k       = np.arange(samples, dtype=float)
        signal *= np.exp(1j * (np.pi * self.carrier_offset * k + self.carrier_phase))

        # noise
        rng    = np.random.default_rng(self.seed + 1000003)
        sigma  = np.full(samples, self.noise_sigma(self.snr_db))
        for first, count, snr_db in self.noise_bursts:
            sigma[first:first + count] = self.noise_sigma(snr_db)
        signal += sigma * (rng.standard_normal(samples) + 1j * rng.standard_normal(samples))
        for sample, value in self.impulses:
            signal[sample] = value

        # 16-bit quantization
        signal *= self.gain
        i_values = np.rint(signal.real)
        q_values = np.rint(signal.imag)
        clipped  = int(np.sum((i_values > SAMPLE_MAX) | (i_values < SAMPLE_MIN)))
        clipped += int(np.sum((q_values > SAMPLE_MAX) | (q_values < SAMPLE_MIN)))
        i_values = np.clip(i_values, SAMPLE_MIN, SAMPLE_MAX).astype(int)
        q_values = np.clip(q_values, SAMPLE_MIN, SAMPLE_MAX).astype(int)
        return i_values, q_values, clipped


# ----------------------------------------------------------------------------
# sample spacing
# ----------------------------------------------------------------------------

def constant_spacing(samples, gap=4):
    return [gap] * samples


def segment_spacing(segments):
    """segments: (number of samples, gap) pairs in order."""
    gaps = []
    for count, gap in segments:
        gaps += [gap] * count
    return gaps


def random_spacing(samples, seed, low=4, high=9, pause_rate=0.01, pause_high=40):
    """Uniform gaps in [low, high) with occasional longer pauses."""
    rng    = np.random.default_rng(seed)
    gaps   = rng.integers(low, high, samples)
    pauses = rng.random(samples) < pause_rate
    gaps   = np.where(pauses, rng.integers(high, pause_high, samples), gaps)
    return [int(gap) for gap in gaps]


def burst_spacing(samples, burst_ends, idle, gap=4):
    """Full-rate bursts; the sample after each index in burst_ends waits idle cycles."""
    gaps = [gap] * samples
    for end in burst_ends:
        if end + 1 < samples:
            gaps[end + 1] = idle
    return gaps


@dataclass
class Stream:
    """Sample lines of one channel's samples file, in order."""

    gaps:    list
    i:       list
    q:       list

    def __len__(self):
        return len(self.gaps)

    def cycles(self):
        """Valid cycle of each line, counted from the stream start."""
        return list(np.cumsum(self.gaps)) if self.gaps else []


def make_stream(i_values, q_values, gaps, overruns=(), seed=0):
    """Stream of rendered samples; after each sample index in overruns an extra
    sample follows 3 cycles later (dropped by the channel) and the next real
    sample keeps its own valid cycle."""
    rng     = np.random.default_rng(seed + 7)
    extra   = set(overruns)
    stream  = Stream([], [], [])
    carry   = 0
    for k in range(len(gaps)):
        stream.gaps.append(gaps[k] - carry)
        stream.i.append(int(i_values[k]))
        stream.q.append(int(q_values[k]))
        carry = 0
        if k in extra:
            if k + 1 < len(gaps) and gaps[k + 1] < 4:
                raise ValueError("an overrun needs a gap of 4 or more after it")
            stream.gaps.append(3)
            stream.i.append(int(rng.integers(SAMPLE_MIN, SAMPLE_MAX + 1)))
            stream.q.append(int(rng.integers(SAMPLE_MIN, SAMPLE_MAX + 1)))
            carry = 3
    return stream


def empty_stream():
    return Stream([], [], [])
