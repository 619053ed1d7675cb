"""Sideband splitter model, bit-exact with rtl/sideband_splitter.sv at sample level."""

import math

TABLE_SIZE = 256
TABLE_AMPLITUDE = 2047
SINE_TABLE = [round(TABLE_AMPLITUDE * math.sin(2 * math.pi * (index + 0.5) / (4 * TABLE_SIZE)))
              for index in range(TABLE_SIZE)]

# Decimation filter taps from scripts/gen_splitter_tables.py, DC sum 2^16 (gain 2 after the 2^-15 scaling)
FIR_TAPS = [108, 666, 1837, 3591, 5628, 7503, 8803, 9264, 8803, 7503, 5628, 3591, 1837, 666, 108]

BUFFER_WORDS = 512


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def mixer_weights(angle):
    """Cosine and sine of a 10-bit angle, as the RTL builds them from the quarter-wave table."""
    quadrant = angle >> 8
    first = SINE_TABLE[angle & 0xFF]
    second = SINE_TABLE[255 - (angle & 0xFF)]
    if quadrant == 0:
        return second, first
    if quadrant == 1:
        return -first, second
    if quadrant == 2:
        return -second, -first
    return first, -second


class SidebandSplitter:
    def __init__(self, upper):
        self.upper = bool(upper)
        self.phase = 0
        self.whole_phase = 0
        self.fine_step = 0
        self.sample_count = 0
        self.history = [(0, 0)] * len(FIR_TAPS)
        self.buffer = [(0, 0)] * BUFFER_WORDS
        self.written = 0

    def set_fine_step(self, value):
        self.fine_step = wrap(value, 24)

    def process(self, i, q, shift):
        shift &= 0x7FF
        angle = self.phase >> 22
        whole_phase = self.whole_phase

        # Advance both accumulators with the shift and fine step held now
        signed_shift = shift if self.upper else -shift
        self.phase = (self.phase + (signed_shift << 21) + self.fine_step) & 0xFFFFFFFF
        self.whole_phase = (self.whole_phase + signed_shift) & 0x7FF

        # Mix down, keeping 17 bits after rounding
        cosine, sine = mixer_weights(angle)
        mixed_i = (i * cosine + q * sine + 1024) >> 11
        mixed_q = (q * cosine - i * sine + 1024) >> 11
        self.history = [(mixed_i, mixed_q)] + self.history[:-1]

        position = self.sample_count & 3
        self.sample_count += 1
        if position != 3:
            return None

        # Filter and decimate
        sum_i = sum(tap * sample[0] for tap, sample in zip(FIR_TAPS, self.history))
        sum_q = sum(tap * sample[1] for tap, sample in zip(FIR_TAPS, self.history))
        narrow_i = saturate((sum_i + (1 << 14)) >> 15, 16)
        narrow_q = saturate((sum_q + (1 << 14)) >> 15, 16)

        # Read the sample 512 earlier, then overwrite it
        address = self.written % BUFFER_WORDS
        old_i, old_q = self.buffer[address] if self.written >= BUFFER_WORDS else (0, 0)
        self.buffer[address] = (narrow_i, narrow_q)
        self.written += 1

        return dict(narrow_i=narrow_i, narrow_q=narrow_q, old_i=old_i, old_q=old_q, phase=whole_phase)
