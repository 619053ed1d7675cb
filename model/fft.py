"""FFT engine model"""

import math
import random
import sys

POINTS = 512
RADIX4_STAGES = 4
TWIDDLE_SCALE = 1 << 14
TWIDDLE_ENTRIES = 128


def twiddle_table():
    """Return the ROM contents: -exp(-j 2 pi e / 512) for e = 0..127, scaled by 2^14."""
    table = []
    for index in range(TWIDDLE_ENTRIES):
        angle = 2.0 * math.pi * index / POINTS
        real = -math.floor(TWIDDLE_SCALE * math.cos(angle) + 0.5)
        imag = math.floor(TWIDDLE_SCALE * math.sin(angle) + 0.5)
        table.append((real, imag))
    return table


TWIDDLES = twiddle_table()


def digit_reverse(index):
    """Return the bank address that holds natural bin index."""
    return (((index & 3) << 7) | (((index >> 2) & 3) << 5)
            | (((index >> 4) & 3) << 3) | (((index >> 6) & 3) << 1)
            | ((index >> 8) & 1))


def bank_of(address):
    """Return (bank, word) of a 9-bit address."""
    return bin(address).count("1") & 1, address >> 1


def operand_address(stage, butterfly, operand):
    """Return the address of one operand (0..3) of a butterfly (0..127) in a stage (0..4)."""
    if stage == RADIX4_STAGES:
        return (butterfly << 2) | operand
    position = 7 - 2 * stage
    low = butterfly & ((1 << position) - 1)
    high = butterfly >> position
    return (high << (position + 2)) | (operand << position) | low


def twiddle_exponent(stage, butterfly, operand):
    """Return e of the twiddle exp(-j 2 pi e / 512) applied to an output."""
    if stage == RADIX4_STAGES:
        return 0
    return ((butterfly << (2 * stage)) & 127) * operand


def saturate(value):
    return max(-32768, min(32767, value))


def rotate(value, turns):
    """Multiply by (-j)^turns."""
    real, imag = value
    if turns == 1:
        return imag, -real
    if turns == 2:
        return -real, -imag
    if turns == 3:
        return -imag, real
    return real, imag


def twiddle_multiply(value, exponent):
    """Multiply by exp(-j 2 pi e / 512), divide by 4, round half up and saturate."""
    real, imag = rotate(value, ((exponent >> 7) + 2) & 3)
    twiddle_real, twiddle_imag = TWIDDLES[exponent & 127]
    half = 1 << 15
    product_real = real * twiddle_real - imag * twiddle_imag + half
    product_imag = real * twiddle_imag + imag * twiddle_real + half
    return saturate(product_real >> 16), saturate(product_imag >> 16)


def butterfly_outputs(operands, stage, butterfly):
    """Return the four outputs of one butterfly as the datapath computes them."""
    x0, x1, x2, x3 = operands
    radix2 = stage == RADIX4_STAGES
    if radix2:
        pairs = (x0, x1, x2, x3)
    else:
        pairs = (x0, x2, x1, x3)
    a = (pairs[0][0] + pairs[1][0], pairs[0][1] + pairs[1][1])
    b = (pairs[0][0] - pairs[1][0], pairs[0][1] - pairs[1][1])
    c = (pairs[2][0] + pairs[3][0], pairs[2][1] + pairs[3][1])
    d = (pairs[2][0] - pairs[3][0], pairs[2][1] - pairs[3][1])

    if radix2:
        sums = [(2 * v[0], 2 * v[1]) for v in (a, b, c, d)]
    else:
        sums = [(a[0] + c[0], a[1] + c[1]),
                (b[0] + d[1], b[1] - d[0]),
                (a[0] - c[0], a[1] - c[1]),
                (b[0] - d[1], b[1] + d[0])]

    outputs = [((sums[0][0] + 2) >> 2, (sums[0][1] + 2) >> 2)]
    for operand in range(1, 4):
        exponent = twiddle_exponent(stage, butterfly, operand)
        outputs.append(twiddle_multiply(sums[operand], exponent))
    return outputs


def fft_engine(samples):
    """Transform 512 (i, q) window samples into 512 (i, q) bins by natural index."""
    memory = [(int(i), int(q)) for i, q in samples]
    if len(memory) != POINTS:
        raise ValueError("a window holds 512 samples")

    for stage in range(RADIX4_STAGES + 1):
        for butterfly in range(POINTS // 4):
            addresses = [operand_address(stage, butterfly, m) for m in range(4)]
            operands = [memory[address] for address in addresses]
            outputs = butterfly_outputs(operands, stage, butterfly)
            for address, value in zip(addresses, outputs):
                memory[address] = value

    return [memory[digit_reverse(k)] for k in range(POINTS)]


def float_reference(samples):
    """Return (1/512) DFT of the samples as complex numbers."""
    values = [complex(i, q) for i, q in samples]
    bins = []
    for k in range(POINTS):
        total = 0j
        for n, value in enumerate(values):
            total += value * complex(math.cos(2 * math.pi * n * k / POINTS),
                                     -math.sin(2 * math.pi * n * k / POINTS))
        bins.append(total / POINTS)
    return bins


def accuracy(samples):
    """Return (rms error, peak error) in LSB against the float transform."""
    exact = float_reference(samples)
    fixed = fft_engine(samples)
    errors = [abs(complex(*f) - e) for f, e in zip(fixed, exact)]
    rms = math.sqrt(sum(e * e for e in errors) / POINTS)
    return rms, max(errors)


def main():
    generator = random.Random(1)

    # Check random full-scale windows
    for trial in range(3):
        samples = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767))
                   for _ in range(POINTS)]
        rms, peak = accuracy(samples)
        print(f"random {trial}: rms error {rms:.3f} LSB, peak {peak:.3f} LSB")
        if peak > 4.0:
            print("FAIL: error above 4 LSB")
            return 1

    # Check a tone of amplitude 1000 at bin 37
    samples = [(round(1000 * math.cos(2 * math.pi * 37 * n / POINTS)),
                round(1000 * math.sin(2 * math.pi * 37 * n / POINTS))) for n in range(POINTS)]
    bins = fft_engine(samples)
    rms, peak = accuracy(samples)
    print(f"tone at 37: bin {bins[37]}, rms error {rms:.3f} LSB, peak {peak:.3f} LSB")
    if abs(bins[37][0] - 1000) > 2 or abs(bins[37][1]) > 2 or peak > 4.0:
        print("FAIL: tone")
        return 1

    # Check a unit impulse
    samples = [(0, 0)] * POINTS
    samples[0] = (32767, -32768)
    bins = fft_engine(samples)
    if any(abs(i - 64) > 1 or abs(q + 64) > 1 for i, q in bins):
        print("FAIL: impulse")
        return 1
    print("impulse: flat within 1 LSB of (64, -64)")
    print("model accuracy check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
