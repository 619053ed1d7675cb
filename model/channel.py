# Channel unit model

import math

HALF_WIDTH = 95
SUBCARRIERS = 2 * HALF_WIDTH + 1
REFERENCE_SPACING = 19
REFERENCES = 11
REFERENCE_SIGNS = [+1, -1, +1, +1, -1, +1, -1, -1, +1, +1, -1]
PAYLOAD_WORDS = 45

HISTORY_BASE = 191
ROTATION_AMPLITUDE = 2047
CORDIC_ITERATIONS = 12
SYMBOL_SAMPLES = 2160
RELIABILITY_SHIFT = 3
STEEP_LOG2 = 18
REFERENCE_FLOOR = 64
SEED_RISE_LOG2 = 1
INTERPOLATION_WEIGHTS = [(256 * m + 9) // 19 for m in range(19)]


def round_half_up(value):
    return int(math.floor(value + 0.5))


def phase_table():
    # Quarter-wave sine, 513 entries of 11 bits
    return [round_half_up(ROTATION_AMPLITUDE * math.sin(math.pi * m / 1024)) for m in range(513)]


def cordic_table(frequency):
    # Angles of atan(2^-i) and of a quarter turn, in 2^-32 turn a sample per symbol or in 2^-16 turn
    scale = 2.0 ** 32 / SYMBOL_SAMPLES if frequency else 2.0 ** 16
    angles = [round_half_up(math.atan(2.0 ** -i) / (2 * math.pi) * scale) for i in range(CORDIC_ITERATIONS)]
    return angles, round_half_up(0.25 * scale)


PHASE_TABLE = phase_table()
CORDIC_FREQUENCY = cordic_table(True)
CORDIC_PHASE = cordic_table(False)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def header_word(upper, symbol):
    return (1 << 30) | (int(bool(upper)) << 29) | (symbol & 0xFFFF)


def rotate(y, angle):
    quadrant = (angle >> 9) & 3
    offset = angle & 511
    cosine = PHASE_TABLE[512 - offset]
    sine = PHASE_TABLE[offset]
    c, s = [(cosine, sine), (-sine, cosine), (-cosine, -sine), (sine, -cosine)][quadrant]
    yi, yq = y
    zi = saturate((yi * c - yq * s + 1024) >> 11, 14)
    zq = saturate((yi * s + yq * c + 1024) >> 11, 14)
    return zi, zq


def estimate(z, sign_i, sign_q):
    zi, zq = z
    ei = saturate((sign_i * zi + sign_q * zq) >> 1, 12)
    eq = saturate((sign_i * zq - sign_q * zi) >> 1, 12)
    return ei, eq


def conjugate_product(a, b):
    return a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1]


def cordic(x, y, frequency):
    angles, quarter = CORDIC_FREQUENCY if frequency else CORDIC_PHASE
    limit = 1 << 14
    while not (-limit <= x < limit and -limit <= y < limit):
        x >>= 1
        y >>= 1
    z = 0
    if x < 0:
        if y >= 0:
            x, y, z = y, -x, quarter
        else:
            x, y, z = -y, x, -quarter
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angles[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angles[i]
    return z


def rounding_shift(value, shift):
    return (value + ((1 << shift) >> 1)) >> shift


def soft_value(product, reliability, soft_scale):
    scaled = saturate(product >> (soft_scale + 4), 14)
    return max(-7, min(7, (scaled * reliability + 2048) >> 12))


def pack_store(h, reliability):
    return ((h[0] & 0xFFF) << 20) | ((h[1] & 0xFFF) << 8) | (reliability & 0xFF)


def unpack_store(word):
    return (to_signed(word >> 20, 12), to_signed(word >> 8, 12)), word & 0xFF


class ChannelUnit:
    def __init__(self, upper=False):
        self.upper = bool(upper)
        self.clear()

    def clear(self):
        self.store = [0] * 256
        self.fine_step = 0
        self.fresh = True
        self.history_valid = False
        self.seed_level = 0
        self.slot = 0

    def header_word(self, symbol):
        return header_word(self.upper, symbol)

    def angle(self, k, window_phase, window_slip, correction):
        slip_turn = ((k % 512) * (window_slip % 512)) % 512
        return (window_phase + 4 * slip_turn - correction) % 2048

    def process_symbol(self, bins, window_phase, window_slip, window_symbol, config):
        track_shift = config["track_shift"] & 15
        freq_shift = config["freq_shift"] & 15
        soft_scale = config["soft_scale"] & 15
        window_phase &= 2047
        window_slip &= 511

        # Measure the references against the stored estimates and the last symbol
        previous_slot = (self.slot - 1) & 3
        common = [0, 0]
        frequency = [0, 0]
        level = 0
        right = (0, 0)
        for r in range(REFERENCES):
            k = REFERENCE_SPACING * r - HALF_WIDTH
            z = rotate(bins[k % 512], self.angle(k, window_phase, window_slip, 0))
            sign = REFERENCE_SIGNS[r]
            raw = estimate(z, sign, sign)
            stored, _ = unpack_store(self.store[REFERENCE_SPACING * r])
            previous, _ = unpack_store(self.store[HISTORY_BASE + 4 * r + previous_slot])
            for total, other in ((common, stored), (frequency, previous)):
                re, im = conjugate_product(raw, other)
                total[0] += re
                total[1] += im
            self.store[HISTORY_BASE + 4 * r + self.slot] = pack_store(raw, 0)
            level += abs(raw[0]) + abs(raw[1])
            if r == 0:
                right = raw
        latest_slot = self.slot
        self.slot = (self.slot + 1) & 3

        # Update the frequency loop and find the common phase
        # A steep step between symbols means the stored estimates were decided off frequency,
        # so the symbol is taken fresh from its references instead.
        # References under the floor carry no sidebands. Such a symbol measures nothing,
        # leaves no history and gives only zero soft values, so the store keeps its state.
        # A store seeded from one symbol's references is seeded again by the first symbol whose
        # references are twice as strong: the seed then carried noise rather than the channel,
        # and its previous references are no history to measure the frequency against.
        strong = level >= REFERENCE_FLOOR
        fresh = self.fresh
        if strong and not fresh and level >= self.seed_level << SEED_RISE_LOG2:
            fresh = True
        elif self.history_valid and strong:
            error = cordic(frequency[0], frequency[1], True)
            self.fine_step = saturate(self.fine_step + rounding_shift(error, freq_shift), 24)
            if not -(1 << STEEP_LOG2) <= error < (1 << STEEP_LOG2):
                fresh = True
        self.history_valid = strong
        correction = 0
        if strong and not fresh:
            correction = ((cordic(common[0], common[1], False) + 16) >> 5) & 2047

        # Equalize, decide and track every subcarrier
        values = []
        left = (0, 0)
        for n in range(SUBCARRIERS):
            k = n - HALF_WIDTH
            z = rotate(bins[k % 512], self.angle(k, window_phase, window_slip, correction))
            position = n % REFERENCE_SPACING
            stored, reliability = unpack_store(self.store[n])
            if fresh:
                reliability = 255
                if position == 0:
                    left = right
                    if n // REFERENCE_SPACING < REFERENCES - 1:
                        next_raw = self.store[HISTORY_BASE + 4 * (n // REFERENCE_SPACING + 1) + latest_slot]
                        right, _ = unpack_store(next_raw)
                    h = left
                else:
                    weight = INTERPOLATION_WEIGHTS[position]
                    h = tuple(left[c] + (((right[c] - left[c]) * weight + 128) >> 8) for c in (0, 1))
            else:
                h = stored
            if not strong:
                reliability = 0

            if position == 0:
                sign = REFERENCE_SIGNS[n // REFERENCE_SPACING]
                e = estimate(z, sign, sign)
            else:
                p = conjugate_product(z, h)
                values.append(soft_value(p[0], reliability, soft_scale))
                values.append(soft_value(p[1], reliability, soft_scale))
                e = estimate(z, 1 if p[0] >= 0 else -1, 1 if p[1] >= 0 else -1)

            d = (e[0] - h[0], e[1] - h[1])
            updated = tuple(saturate(h[c] + rounding_shift(d[c], track_shift), 12) for c in (0, 1))
            hit = 2 * (abs(d[0]) + abs(d[1])) < abs(h[0]) + abs(h[1])
            reliability += ((255 if hit else 0) - reliability) >> RELIABILITY_SHIFT
            if strong:
                self.store[n] = pack_store(updated, reliability)
        if strong:
            if fresh:
                self.seed_level = level
            self.fresh = False

        words = []
        for w in range(PAYLOAD_WORDS):
            word = 0
            for j in range(8):
                word |= (values[8 * w + j] & 0xF) << (4 * j)
            words.append(word)
        return dict(words=words, fine_step=self.fine_step, header=self.header_word(window_symbol), level=level)
