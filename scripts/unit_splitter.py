#!/usr/bin/env python3
"""Unit test of sideband_splitter against model/splitter.py."""

import argparse
import cmath
import math
import os
import pathlib
import random
import re
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "scripts"))

import gen_splitter_tables  # noqa: E402
import splitter  # noqa: E402

PDK_CELLS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SOURCES = [
    "tb/unit/sideband_splitter_tb.sv",
    "rtl/sideband_splitter.sv",
    "rtl/splitter_multiplier.sv",
    "rtl/splitter_round.sv",
    "rtl/splitter_sine_table.sv",
    "rtl/splitter_coefficients.sv",
    "rtl/sram_512x32.sv",
    "rtl/clock_gate.sv",
    "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
]
SYMBOL = 2160
PREFIX = 112
NARROW_SYMBOL = 540

# Windows held by the holding splitter of each case: read by the engine, given up (one of them
# after an early exit of the read)
HOLDS = {}


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            if self.failed <= 20:
                print(f"  FAIL {message}")


def build(build_dir):
    cells = [PDK_CELLS / "primitives.v", PDK_CELLS / "sky130_fd_sc_hd.v"]
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "-j", "4", "--top-module", "sideband_splitter_tb",
               "-Mdir", str(build_dir / "obj")] + [str(ROOT / name) for name in SOURCES] + [str(cell) for cell in cells]
    print("building the testbench")
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        raise SystemExit("build failed")
    return build_dir / "obj" / "Vsideband_splitter_tb"


def run(binary, build_dir, name, lines):
    stimulus = build_dir / f"{name}.stimulus"
    results = build_dir / f"{name}.results"
    with open(stimulus, "w") as handle:
        for line in lines:
            handle.write(" ".join(str(value) for value in line) + "\n")
    print(f"case {name}: {len(lines)} input samples")
    result = subprocess.run([str(binary), f"+stimulus={stimulus}", f"+results={results}"],
                            capture_output=True, text=True)
    for text in result.stdout.splitlines():
        if text.startswith("tb:") or "rror" in text:
            print(f"  {text}")
    if result.returncode != 0 or "%Error" in result.stdout or "%Error" in result.stderr:
        print(result.stderr[-2000:])
        return None
    done = re.search(r"^tb: done, \d+ narrow samples, (\d+) errors$", result.stdout, re.M)
    holds = re.search(r"^tb: holds read (\d+), given up (\d+)$", result.stdout, re.M)
    if not done or not holds or int(done.group(1)) != 0:
        print(f"  the bench reports {done.group(1) if done else 'no count of'} errors")
        return None
    HOLDS[name] = (int(holds.group(1)), int(holds.group(2)))
    return [[int(field) for field in text.split()] for text in results.read_text().splitlines()]


def expected(lines):
    lower = splitter.SidebandSplitter(False)
    upper = splitter.SidebandSplitter(True)
    outputs = []
    for i, q, shift_lower, shift_upper, _gap, first, fine_lower, fine_upper in lines:
        low = lower.process(i, q, shift_lower)
        high = upper.process(i, q, shift_upper)
        if low is None:
            continue
        outputs.append((low, high))
        if first:
            lower.set_fine_step(fine_lower)
            upper.set_fine_step(fine_upper)
    return outputs


def compare(name, lines, observed, tally):
    if observed is None:
        tally.check(False, f"{name}: simulation failed")
        return
    model = expected(lines)
    tally.check(len(observed) == len(model), f"{name}: {len(observed)} narrow samples, model gives {len(model)}")
    keys = ("narrow_i", "narrow_q", "old_i", "old_q", "phase")
    for index, (row, (low, high)) in enumerate(zip(observed, model)):
        delay = row[0]
        tally.check(1 <= delay <= 40, f"{name} narrow {index}: narrow_valid {delay} cycles after split_valid")
        want = [low[key] for key in keys] + [high[key] for key in keys]
        tally.check(row[1:] == want, f"{name} narrow {index}: got {row[1:]}, model {want}")
    print(f"  compared {len(observed)} narrow samples")


def random_case(generator, count):
    lines = []
    shift_lower = shift_upper = 451
    fine_lower = fine_upper = 0
    for index in range(count):
        if index % 97 == 0:
            shift_lower = generator.randrange(2048)
            shift_upper = generator.choice([451, generator.randrange(2048)])
        first = 1 if (index % 4 == 3 and generator.random() < 0.2) else 0
        if first:
            fine_lower = generator.randrange(-(1 << 23), 1 << 23)
            fine_upper = generator.choice([-(1 << 23), (1 << 23) - 1, generator.randrange(-4000, 4000)])
        i = generator.choice([-32768, 32767, generator.randrange(-32768, 32768)])
        q = generator.choice([-32768, 32767, generator.randrange(-32768, 32768)])
        gap = generator.choice([108, 109, 110, 111, generator.randrange(108, 200)])
        lines.append((i, q, shift_lower, shift_upper, gap, first, fine_lower & 0xFFFFFF, fine_upper & 0xFFFFFF))
    return lines


def tone_case(bins, amplitude, count):
    lines = []
    for n in range(count):
        value = amplitude * cmath.exp(2j * math.pi * bins * n / 2048)
        lines.append((round(value.real), round(value.imag), 451, 451, 110, 0, 0, 0))
    return lines


def filter_gain(bins):
    response = sum(tap * cmath.exp(-2j * math.pi * bins * k / 2048) for k, tap in enumerate(splitter.FIR_TAPS))
    return abs(response) / 65536 * 2


def check_tones(binary, build_dir, tally):
    amplitude = 6000
    for offset in (0, 40, 95, 300, 500):
        for side, sign in (("upper", 1), ("lower", -1)):
            lines = tone_case(sign * (451 + offset), amplitude, 1200)
            observed = run(binary, build_dir, f"tone_{side}_{offset}", lines)
            compare(f"tone_{side}_{offset}", lines, observed, tally)
            if observed is None:
                continue
            column = 6 if side == "upper" else 1
            settled = observed[10:]
            level = sum(math.hypot(row[column], row[column + 1]) for row in settled) / len(settled)
            want = amplitude * filter_gain(offset)
            tally.check(abs(level - want) <= 0.01 * amplitude * 2 + 2,
                        f"tone {side} +{offset} bins: level {level:.1f}, filter gives {want:.1f}")
            print(f"  tone {side} +{offset} bins: level {level:.1f}, expected {want:.1f}")


def prefix_case(symbols, start):
    """Repeated OFDM symbols on both sidebands, each subcarrier carrying a Zadoff-Chu phase."""
    k = np.arange(-95, 96)
    sequence = np.exp(-1j * np.pi * 7 * (k + 95) * (k + 96) / 191)
    spectrum = np.zeros(2048, complex)
    spectrum[(451 + k) % 2048] = sequence
    spectrum[(-451 + k) % 2048] = np.conj(sequence)
    body = np.fft.ifft(spectrum)
    symbol = np.concatenate([body[-PREFIX:], body])
    signal = np.concatenate([np.zeros(start, complex)] + [symbol] * symbols + [np.zeros(64, complex)])
    signal *= 1500 / np.sqrt(np.mean(np.abs(signal[start:]) ** 2))
    return [(int(round(value.real)), int(round(value.imag)), 451, 451, 110, 0, 0, 0) for value in signal]


def check_prefix_peak(binary, build_dir, tally):
    # Start one sample in, so that each symbol's last input sample is the filter centre of a narrow sample
    start = 1
    lines = prefix_case(5, start)
    observed = run(binary, build_dir, "prefix_peak", lines)
    compare("prefix_peak", lines, observed, tally)
    if observed is None:
        return
    products = np.array([complex(row[1], row[2]) * complex(row[3], -row[4])
                         + complex(row[6], row[7]) * complex(row[8], -row[9]) for row in observed])
    sums = np.abs(np.convolve(products, np.ones(28))[:len(products)])
    for symbol in range(1, 5):
        last_input = start + SYMBOL * (symbol + 1) - 1
        boundary = (last_input + 4) // 4
        low = boundary - NARROW_SYMBOL // 2
        peak = low + int(np.argmax(sums[low:boundary + NARROW_SYMBOL // 2]))
        tally.check(peak == boundary, f"symbol {symbol}: prefix peak at narrow sample {peak}, boundary {boundary}")
        print(f"  symbol {symbol}: prefix peak at narrow sample {peak}, symbol boundary at {boundary}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "unit" / "splitter"))
    parser.add_argument("--samples", type=int, default=8400)
    args = parser.parse_args()
    build_dir = pathlib.Path(args.build)
    build_dir.mkdir(parents=True, exist_ok=True)
    tally = Tally()

    print("checking the generated tables")
    for path, text in gen_splitter_tables.outputs(ROOT / "rtl").items():
        tally.check(path.read_text() == text, f"{path.name} differs from its generator")
    tally.check(gen_splitter_tables.fir_taps() == splitter.FIR_TAPS, "model taps differ from the generator")
    tally.check(gen_splitter_tables.sine_table() == splitter.SINE_TABLE, "model sine table differs from the generator")

    binary = build(build_dir)

    lines = random_case(random.Random(1), args.samples)
    compare("random", lines, run(binary, build_dir, "random", lines), tally)

    check_tones(binary, build_dir, tally)
    check_prefix_peak(binary, build_dir, tally)

    # The holding splitter of the one-engine derivative held and released its windows
    for name in ("random", "prefix_peak"):
        tally.check(HOLDS.get(name) == (2, 2), f"{name}: holding splitter windows read and given up "
                                               f"{HOLDS.get(name)}, expected (2, 2)")
        print(f"  {name}: holding splitter windows read and given up: {HOLDS.get(name)}")

    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
