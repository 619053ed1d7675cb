"""Host canceller model"""

import math

SAMPLE_RATE = 744187.5
TAPS = 21
DELAY_SAMPLES = (TAPS - 1) // 2
PASS_EDGE_HZ = 55000.0
STOP_EDGE_HZ = 125000.0
COEFFICIENT_BITS = 15

CORDIC_STEPS = 16
CORDIC_WIDTH = 20
ANGLE_BITS = 18
PSI_BITS = 24
WEIGHT_BITS = 28
WEIGHT_FRACTION = 12
UNIT_SHIFT = 14
ACCUMULATOR_BITS = 33


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[r]) + [vector[r]] for r in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(size):
            if r != column:
                factor = rows[r][column] / rows[column][column]
                for c in range(column, size + 1):
                    rows[r][c] -= factor * rows[column][c]
    return [rows[r][size] / rows[r][r] for r in range(size)]


def design_filter():
    # Least squares on a grid, equal weight in both bands, no weight between
    half = DELAY_SAMPLES
    grid = 2000
    gram = [[0.0] * (half + 1) for _ in range(half + 1)]
    target = [0.0] * (half + 1)
    for point in range(grid):
        frequency = 0.5 * point / (grid - 1)
        hertz = frequency * SAMPLE_RATE
        if hertz <= PASS_EDGE_HZ:
            desired = 1.0
        elif hertz >= STOP_EDGE_HZ:
            desired = 0.0
        else:
            continue
        basis = [1.0] + [2.0 * math.cos(2.0 * math.pi * frequency * k) for k in range(1, half + 1)]
        for r in range(half + 1):
            target[r] += basis[r] * desired
            for c in range(half + 1):
                gram[r][c] += basis[r] * basis[c]
    centre_out = solve(gram, target)
    total = centre_out[0] + 2.0 * sum(centre_out[1:])

    # Quantize to Q15 and put the rounding error on the centre tap for unit gain at DC
    scale = 1 << COEFFICIENT_BITS
    outer = [int(round(centre_out[half - k] / total * scale)) for k in range(half)]
    centre = scale - 2 * sum(outer)
    return outer + [centre]


def design_arctangent():
    return [int(round(math.atan(2.0 ** -i) / (2.0 * math.pi) * (1 << ANGLE_BITS))) for i in range(CORDIC_STEPS)]


def cordic_gain():
    gain = 1.0
    for i in range(CORDIC_STEPS):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    return gain


FILTER_COEFFICIENTS = design_filter()
ARCTANGENT = design_arctangent()
ROTATION_START = int(round((1 << (UNIT_SHIFT + 2)) / cordic_gain()))


def cordic(x, y, angle, rotate):
    half_turn = 1 << (ANGLE_BITS - 1)
    quarter_turn = 1 << (ANGLE_BITS - 2)

    # Fold into the right half plane
    if rotate:
        if angle >= quarter_turn or angle < -quarter_turn:
            x = -x
            y = -y
            angle = wrap(angle - half_turn, ANGLE_BITS)
    elif x < 0:
        x = -x
        y = -y
        angle = wrap(angle + half_turn, ANGLE_BITS)

    # Run the micro-rotations
    for i in range(CORDIC_STEPS):
        if rotate:
            up = angle >= 0
        else:
            up = y < 0
        if up:
            x, y = x - (y >> i), y + (x >> i)
            angle = wrap(angle - ARCTANGENT[i], ANGLE_BITS)
        else:
            x, y = x + (y >> i), y - (x >> i)
            angle = wrap(angle + ARCTANGENT[i], ANGLE_BITS)
        x = wrap(x, CORDIC_WIDTH)
        y = wrap(y, CORDIC_WIDTH)
    return x, y, angle


class HostCanceller:
    """Bit-exact model of host_canceller at sample level.

    process() takes the raw sample n and the delayed sample n - DELAY_SAMPLES,
    which the hardware reads from the bypass delay line in sample_select, and
    returns the residual of sample n - DELAY_SAMPLES.
    """

    LATENCY = 64
    LATENCY_CYCLES = 64
    DELAY_SAMPLES = DELAY_SAMPLES

    def __init__(self):
        self.clear()

    def clear(self):
        self.frequency_line = [0] * TAPS
        self.phase_previous = 0
        self.psi = 0
        self.weight_i = 0
        self.weight_q = 0
        self.residual_i = 0
        self.residual_q = 0

    def process(self, i, q, step_shift, delayed_i, delayed_q):
        # Measure the phase
        _, _, angle = cordic(i << 2, q << 2, 0, False)
        phase = wrap((angle + 2) >> 2, 16)
        frequency = wrap(phase - self.phase_previous, 16)
        self.phase_previous = phase
        self.frequency_line = [frequency] + self.frequency_line[:-1]

        # Filter the frequency
        accumulator = 0
        for k in range(DELAY_SAMPLES + 1):
            pair = self.frequency_line[k]
            if k < DELAY_SAMPLES:
                pair += self.frequency_line[TAPS - 1 - k]
            accumulator += pair * FILTER_COEFFICIENTS[k]
        accumulator = wrap(accumulator, ACCUMULATOR_BITS)

        # Integrate and regenerate the unit host
        self.psi = wrap(self.psi + ((accumulator + 64) >> 7), PSI_BITS)
        x, y, _ = cordic(ROTATION_START, 0, self.psi >> (PSI_BITS - ANGLE_BITS), True)
        unit_i = (x + 2) >> 2
        unit_q = (y + 2) >> 2

        # Subtract the weighted host
        weight_i = self.weight_i >> WEIGHT_FRACTION
        weight_q = self.weight_q >> WEIGHT_FRACTION
        rounding = 1 << (UNIT_SHIFT - 1)
        sum_i = (delayed_i << UNIT_SHIFT) + rounding - weight_i * unit_i + weight_q * unit_q
        sum_q = (delayed_q << UNIT_SHIFT) + rounding - weight_i * unit_q - weight_q * unit_i
        self.residual_i = saturate(sum_i >> UNIT_SHIFT, 16)
        self.residual_q = saturate(sum_q >> UNIT_SHIFT, 16)

        # Update the weight
        shift = step_shift + 2
        error_i = self.residual_i * unit_i + self.residual_q * unit_q
        error_q = self.residual_q * unit_i - self.residual_i * unit_q
        self.weight_i = saturate(self.weight_i + (error_i >> shift), WEIGHT_BITS)
        self.weight_q = saturate(self.weight_q + (error_q >> shift), WEIGHT_BITS)
        return self.residual_i, self.residual_q
