#!/usr/bin/env python3
"""Unit test of cp_correlator against model/correlator.py."""

import argparse
import os
import pathlib
import random
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.append(str(ROOT / "model"))

import correlator  # noqa: E402

PDK_CELLS = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SOURCES = [
    "tb/unit/cp_correlator_tb.sv",
    "rtl/cp_correlator.sv",
    "rtl/correlator_multiplier.sv",
    "rtl/correlator_delay_line.sv",
    "rtl/clock_gate.sv",
]
BODY = 512
PREFIX = 28
SYMBOL = BODY + PREFIX
DEFAULTS = dict(shift_lower=451, shift_upper=451, acq_average_log2=1, track_average_log2=3, acq_threshold=0x40,
                window_advance=4, canceller_step=4, track_shift=2, freq_shift=2, soft_scale=2)
EVENT_KEYS = ("window_write", "window_position", "window_first", "window_last", "symbol_end", "acquired",
              "window_phase_lower", "window_phase_upper", "window_slip", "window_symbol", "peak_position",
              "drops", "repeats", "symbol_number")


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


class Sample:
    """One narrow sample of both sidebands with the settings the testbench applies with it."""

    def __init__(self, lower, upper, lower_old, upper_old, phase, decode, config, restart=0, gap=440):
        self.lower = lower
        self.upper = upper
        self.lower_old = lower_old
        self.upper_old = upper_old
        self.phase = phase
        self.decode = decode
        self.config = config
        self.restart = restart
        self.gap = gap

    def line(self):
        c = self.config
        return [self.lower.real, self.lower.imag, self.lower_old.real, self.lower_old.imag, self.phase[0],
                self.upper.real, self.upper.imag, self.upper_old.real, self.upper_old.imag, self.phase[1],
                int(self.decode), self.restart, c["acq_average_log2"], c["track_average_log2"],
                c["acq_threshold"], c["window_advance"], self.gap]

    def dicts(self):
        lower = dict(narrow_i=self.lower.real, narrow_q=self.lower.imag, old_i=self.lower_old.real,
                     old_q=self.lower_old.imag, phase=self.phase[0])
        upper = dict(narrow_i=self.upper.real, narrow_q=self.upper.imag, old_i=self.upper_old.real,
                     old_q=self.upper_old.imag, phase=self.phase[1])
        return lower, upper


class Complex:
    def __init__(self, real, imag):
        self.real = int(real)
        self.imag = int(imag)


def build(build_dir):
    cells = [PDK_CELLS / "primitives.v", PDK_CELLS / "sky130_fd_sc_hd.v"]
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "-j", "3", "--top-module", "cp_correlator_tb",
               "-Mdir", str(build_dir / "obj")] + [str(ROOT / name) for name in SOURCES] + [str(cell) for cell in cells]
    print("building the testbench")
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        raise SystemExit("build failed")
    return build_dir / "obj" / "Vcp_correlator_tb"


def run(binary, build_dir, name, samples):
    stimulus = build_dir / f"{name}.stimulus"
    results = build_dir / f"{name}.results"
    with open(stimulus, "w") as handle:
        for sample in samples:
            handle.write(" ".join(str(value) for value in sample.line()) + "\n")
    print(f"case {name}: {len(samples)} narrow samples")
    result = subprocess.run([str(binary), f"+stimulus={stimulus}", f"+results={results}"],
                            capture_output=True, text=True)
    for text in result.stdout.splitlines():
        if text.startswith("tb:") or "rror" in text:
            print(f"  {text}")
    if result.returncode != 0 or "%Error" in result.stdout or "%Error" in result.stderr:
        print(result.stderr[-2000:])
        return None
    return [[int(field) for field in text.split()] for text in results.read_text().splitlines()]


def expected(samples):
    model = correlator.PrefixCorrelator()
    outputs = []
    for sample in samples:
        lower, upper = sample.dicts()
        outputs.append(model.process(lower, upper, sample.decode, sample.config))
        if sample.restart:
            model.restart()
    return outputs


def compare(name, samples, observed, tally):
    if observed is None:
        tally.check(False, f"{name}: simulation failed")
        return None
    model = expected(samples)
    tally.check(len(observed) == len(model), f"{name}: {len(observed)} results for {len(model)} samples")
    for index, (row, want) in enumerate(zip(observed, model)):
        got = dict(zip(EVENT_KEYS, row))
        ended = got["symbol_end"] != 0
        tally.check(got["symbol_end"] <= 4, f"{name} sample {index}: symbol_end {got['symbol_end']} cycles late")
        got["symbol_end"] = ended
        if not got["window_write"]:
            got["window_position"] = 0
        mismatched = [key for key in EVENT_KEYS if int(got[key]) != int(want[key])]
        tally.check(not mismatched, f"{name} sample {index}: " + ", ".join(
            f"{key} {int(got[key])} model {int(want[key])}" for key in mismatched))
    print(f"  compared {len(observed)} narrow samples")
    return model


def ofdm_symbol(generator, chirp=False):
    bins = np.arange(-95, 96)
    if chirp:
        values = np.exp(-1j * np.pi * 7 * (bins + 95) * (bins + 96) / 191)
    else:
        values = (generator.choice([-1, 1], len(bins)) + 1j * generator.choice([-1, 1], len(bins)))
    spectrum = np.zeros(BODY, complex)
    spectrum[bins % BODY] = values
    body = np.fft.ifft(spectrum)
    return np.concatenate([body[-PREFIX:], body])


def quantize(signal, rms):
    return integers(signal * rms / np.sqrt(np.mean(np.abs(signal) ** 2)))


def integers(signal):
    real = np.clip(np.round(signal.real), -32768, 32767).astype(int)
    imag = np.clip(np.round(signal.imag), -32768, 32767).astype(int)
    return [Complex(a, b) for a, b in zip(real, imag)]


def assemble(lower, upper, decode, config, restarts=None, gaps=None):
    zero = Complex(0, 0)
    samples = []
    for index in range(len(lower)):
        old_lower = lower[index - BODY] if index >= BODY else zero
        old_upper = upper[index - BODY] if index >= BODY else zero
        phase = ((index * 7) & 0x7FF, (index * 13 + 5) & 0x7FF)
        samples.append(Sample(lower[index], upper[index], old_lower, old_upper, phase, decode(index),
                              config(index), restarts.get(index, 0) if restarts else 0,
                              gaps(index) if gaps else 440))
    return samples


def check_boundary(binary, build_dir, tally):
    # Repeated symbols on both sidebands after an unaligned lead-in; two symbols are averaged
    generator = np.random.default_rng(3)
    lead = 317
    symbols = 6
    lower = np.concatenate([ofdm_symbol(generator, chirp=True)[-lead:]] + [ofdm_symbol(generator, chirp=True)] * symbols)
    upper = np.conj(lower)
    config = dict(DEFAULTS)
    samples = assemble(quantize(lower, 1600), quantize(upper, 1600), lambda index: True, lambda index: config)
    observed = run(binary, build_dir, "boundary", samples)
    model = compare("boundary", samples, observed, tally)
    if observed is None:
        return
    boundaries = {lead + SYMBOL * k - 1 for k in range(symbols + 1)}
    acquired_at = next((index for index, row in enumerate(observed) if row[5]), None)
    tally.check(acquired_at is not None, "boundary: never acquired")
    if acquired_at is None:
        return
    ends = [index for index, row in enumerate(observed) if row[4] and index >= acquired_at]
    print(f"  acquired from sample {acquired_at}, symbol ends after it at {ends}")
    print(f"  generator symbol boundaries at {sorted(boundaries)}")
    tally.check(bool(ends) and all(end in boundaries for end in ends),
                "boundary: symbol ends after acquisition are off the generator's boundaries")
    free_grid_count = (lead - 1) % SYMBOL
    first_decision = next(row[10] for row in observed if row[10] != 0)
    tally.check(first_decision == free_grid_count,
                f"boundary: averaged peak at count {first_decision}, boundary at free-running count {free_grid_count}")
    windows = [index for index, row in enumerate(observed) if row[2]]
    tally.check(all((index - lead) % SYMBOL == PREFIX - config["window_advance"] for index in windows),
                "boundary: window_first is not at position 28 - A of the generator's symbols")
    tally.check(model is not None and len(windows) >= 2, "boundary: fewer than two windows")


def drift_signal(generator, symbols, snr_db, events):
    """Random symbols with single samples added (+1) or removed (-1) after the listed symbols."""
    lower_parts = []
    upper_parts = []
    boundaries = []
    position = 0
    for index in range(symbols):
        lower_symbol = ofdm_symbol(generator)
        upper_symbol = ofdm_symbol(generator)
        change = events.get(index, 0)
        if change < 0:
            lower_symbol = lower_symbol[1:]
            upper_symbol = upper_symbol[1:]
        elif change > 0:
            lower_symbol = np.concatenate([lower_symbol[:1], lower_symbol])
            upper_symbol = np.concatenate([upper_symbol[:1], upper_symbol])
        lower_parts.append(lower_symbol)
        upper_parts.append(upper_symbol)
        position += len(lower_symbol)
        boundaries.append(position - 1)
    lower = np.concatenate(lower_parts)
    upper = np.concatenate(upper_parts)
    noise = 10 ** (-snr_db / 20) / np.sqrt(2)
    lower = lower / np.sqrt(np.mean(np.abs(lower) ** 2)) + noise * (generator.standard_normal(len(lower))
                                                                       + 1j * generator.standard_normal(len(lower)))
    upper = upper / np.sqrt(np.mean(np.abs(upper) ** 2)) + noise * (generator.standard_normal(len(upper))
                                                                       + 1j * generator.standard_normal(len(upper)))
    return lower, upper, boundaries


def check_tracking(binary, build_dir, tally):
    # Drift both ways, then ten silent symbols, with restarts in and between bursts
    generator = np.random.default_rng(11)
    events = {6: -1, 7: -1, 12: 1, 13: 1, 14: 1}
    lower, upper, _ = drift_signal(generator, 34, 15.0, events)
    fade = np.ones(len(lower))
    fade[SYMBOL * 20:SYMBOL * 30] = 0.0
    noise = (generator.standard_normal((2, len(lower))) + 1j * generator.standard_normal((2, len(lower)))) * 0.05
    lower = (lower + noise[0]) * fade
    upper = (upper + noise[1]) * fade
    restarts = {SYMBOL * 4 + 100: 3, SYMBOL * 16 + 17: 200}

    def config(index):
        settings = dict(DEFAULTS)
        settings["track_average_log2"] = 0 if index < SYMBOL * 10 else 1
        settings["window_advance"] = (index // SYMBOL) % 16
        settings["acq_threshold"] = 0x40 if index < SYMBOL * 30 else 0x90
        return settings

    def decode(index):
        return (index // 700) % 5 != 0

    def gaps(index):
        return 432 + (index * 7919) % 40

    samples = assemble(quantize(lower, 1600), quantize(upper, 1600), decode, config, restarts, gaps)
    observed = run(binary, build_dir, "tracking", samples)
    model = compare("tracking", samples, observed, tally)
    if model is None:
        return
    drops = model[-1]["drops"]
    repeats = model[-1]["repeats"]
    losses = sum(1 for before, after in zip(model, model[1:]) if before["acquired"] and not after["acquired"])
    acquisitions = sum(1 for before, after in zip(model, model[1:]) if not before["acquired"] and after["acquired"])
    print(f"  {acquisitions} acquisitions, {losses} losses, {drops} drops, {repeats} repeats")
    tally.check(drops >= 1 and repeats >= 1, "tracking: expected at least one drop and one repeat")
    tally.check(losses >= 3 and acquisitions >= 3, "tracking: expected losses after both restarts and in the silence")


def check_clock(binary, build_dir, tally):
    # Clock offset of 700 ppm each way: one sample lost or gained about every 2.6 symbols, with
    # the sidebands' prefix products turned 2 rad apart in opposite directions
    generator = np.random.default_rng(17)
    offset = 700e-6
    symbols = 40
    half = symbols // 2
    events = {}
    for index in range(symbols):
        if int((index + 1) * SYMBOL * offset) > int(index * SYMBOL * offset):
            events[index] = -1 if index < half else 1
    lower, upper, boundaries = drift_signal(generator, symbols, 20.0, events)
    turn = 2 * np.pi * 451 * offset / BODY
    sign = np.where(np.arange(len(lower)) < boundaries[half - 1], 1.0, -1.0)
    angle = np.cumsum(turn * sign)
    lower = lower * np.exp(-1j * angle)
    upper = upper * np.exp(1j * angle)

    def config(index):
        return dict(DEFAULTS, track_average_log2=1)

    samples = assemble(quantize(lower, 1600), quantize(upper, 1600), lambda index: True, config)
    observed = run(binary, build_dir, "clock", samples)
    model = compare("clock", samples, observed, tally)
    if model is None:
        return
    acquired_at = next((index for index, row in enumerate(model) if row["acquired"]), None)
    tally.check(acquired_at is not None, "clock: never acquired")
    if acquired_at is None:
        return
    losses = sum(1 for row in model[acquired_at:] if not row["acquired"])
    ends = [index for index, row in enumerate(model) if row["symbol_end"] and index > acquired_at]
    errors = [min((end - boundary for boundary in boundaries), key=abs) for end in ends]
    drops = model[-1]["drops"]
    repeats = model[-1]["repeats"]
    expected = sum(1 for change in events.values() if change < 0), sum(1 for change in events.values() if change > 0)
    print(f"  acquired from sample {acquired_at}, {drops} drops and {repeats} repeats for {expected[0]} and "
          f"{expected[1]} samples lost and gained, symbol end errors {errors}")
    tally.check(losses == 0, f"clock: acquisition lost in {losses} samples")
    tally.check(all(abs(error) <= 2 for error in errors), "clock: a symbol end lies more than 2 samples from its boundary")
    tally.check(drops >= expected[0] - 2 and repeats >= expected[1] - 2, "clock: slips do not follow the clock")


def symbol_stream(generator, lead, symbols, cut=None):
    """Random symbols at 1600 rms after a lead-in, with narrow samples removed at cut = (index, count)."""
    parts = [ofdm_symbol(generator) for _ in range(symbols + 1)]
    stream = np.concatenate(parts)[SYMBOL - lead:]
    stream = stream * 1600 / np.sqrt(np.mean(np.abs(stream) ** 2))
    boundaries = [lead - 1 + SYMBOL * k for k in range(symbols)]
    if cut:
        start, count = cut
        stream = np.concatenate([stream[:start], stream[start + count:]])
        boundaries = [end if end < start else end - count for end in boundaries if not start <= end < start + count]
    return stream, boundaries


def acquisitions(model):
    return [index for index in range(1, len(model)) if model[index]["acquired"] and not model[index - 1]["acquired"]]


def check_jump(binary, build_dir, tally):
    # The period's first peak at count 50, then 100 samples lost after it, so the next peak lies at count 490
    generator = np.random.default_rng(23)
    lower, boundaries = symbol_stream(generator, 51, 8, cut=(800, 100))
    upper, _ = symbol_stream(generator, 51, 8, cut=(800, 100))
    config = dict(DEFAULTS)
    samples = assemble(integers(lower), integers(upper), lambda index: False, lambda index: config)
    model = compare("jump", samples, run(binary, build_dir, "jump", samples), tally)
    if model is None:
        return
    acquired_at = acquisitions(model)
    after = [end for end in boundaries if end > 800]
    position = model[-1]["peak_position"]
    print(f"  acquired at {acquired_at}, averaged peak at count {position}, "
          f"boundaries after the cut at counts {sorted({end % SYMBOL for end in after})}")
    tally.check(bool(acquired_at), "jump: never acquired")
    tally.check(abs(correlator.wrap_offset(position - after[0] % SYMBOL)) <= 1,
                f"jump: averaged peak at count {position}, prefix after the cut ends at count {after[0] % SYMBOL}")
    ends = [index for index, row in enumerate(model) if row["symbol_end"] and acquired_at and index > acquired_at[0]]
    tally.check(bool(ends) and all(min(abs(end - boundary) for boundary in after) <= 1 for end in ends),
                f"jump: symbol ends {ends} off the boundaries {after}")


def check_jump_decode(binary, build_dir, tally):
    # Acquired and decoding, then 100 samples lost: the far peaks count as failing and a new search follows
    generator = np.random.default_rng(29)
    cut = SYMBOL * 6 + 200
    lower, boundaries = symbol_stream(generator, 317, 26, cut=(cut, 100))
    upper, _ = symbol_stream(generator, 317, 26, cut=(cut, 100))
    config = dict(DEFAULTS, track_average_log2=1)
    samples = assemble(integers(lower), integers(upper), lambda index: True, lambda index: config)
    model = compare("jump_decode", samples, run(binary, build_dir, "jump_decode", samples), tally)
    if model is None:
        return
    ends = [index for index, row in enumerate(model) if row["symbol_end"] and index > cut]
    lost = next((number for number, end in enumerate(ends) if not model[end + 1]["acquired"]), None)
    acquired_at = [index for index in acquisitions(model) if index > cut]
    after = [end for end in boundaries if end > cut]
    late = [index for index, row in enumerate(model) if row["symbol_end"] and acquired_at and index > acquired_at[0]]
    print(f"  acquisition lost at the symbol end {lost} after the cut, acquired again at {acquired_at}, "
          f"{model[-1]['drops']} drops and {model[-1]['repeats']} repeats")
    tally.check(lost is not None and lost <= 9, f"jump_decode: acquisition kept for {lost} symbol ends after the cut")
    tally.check(bool(acquired_at) and bool(late) and all(min(abs(end - boundary) for boundary in after) <= 1
                                                         for end in late),
                f"jump_decode: symbol ends {late} after the new acquisition off the boundaries")


def check_noise(binary, build_dir, tally):
    # Acquired and decoding, then both sidebands fall to noise of 45 LSB rms in each part for 14 symbols
    generator = np.random.default_rng(31)
    fade = (SYMBOL * 6 + 317, SYMBOL * 20 + 317)
    streams = []
    for _ in range(2):
        stream, boundaries = symbol_stream(generator, 317, 24)
        noise = 45 * (generator.standard_normal(fade[1] - fade[0]) + 1j * generator.standard_normal(fade[1] - fade[0]))
        stream[fade[0]:fade[1]] = noise
        streams.append(stream)
    samples = assemble(integers(streams[0]), integers(streams[1]), lambda index: True, lambda index: DEFAULTS)
    model = compare("noise", samples, run(binary, build_dir, "noise", samples), tally)
    if model is None:
        return
    ends = [index for index, row in enumerate(model) if row["symbol_end"] and fade[0] <= index < fade[1]]
    held = [number for number, end in enumerate(ends) if model[end + 1]["acquired"]]
    print(f"  {len(ends)} symbol ends in the noise, acquired after {len(held)} of them")
    tally.check(model[fade[0]]["acquired"], "noise: not acquired when the noise starts")
    tally.check(len(held) <= 8 and held == list(range(len(held))),
                f"noise: acquired after the noise's symbol ends {held}")


def check_random(binary, build_dir, tally, count):
    # Full-scale random samples, random settings and restarts
    generator = random.Random(5)

    def value():
        return Complex(generator.choice([-32768, 32767, generator.randrange(-32768, 32768)]),
                       generator.choice([-32768, 32767, generator.randrange(-32768, 32768)]))

    samples = []
    config = dict(DEFAULTS)
    for index in range(count):
        if index % 300 == 0:
            config = dict(DEFAULTS, acq_average_log2=generator.randrange(8), track_average_log2=generator.randrange(8),
                          acq_threshold=generator.randrange(256), window_advance=generator.randrange(16))
        restart = generator.choice([0] * 400 + [1, 5, 28, 100])
        samples.append(Sample(value(), value(), value(), value(),
                              (generator.randrange(2048), generator.randrange(2048)),
                              generator.random() < 0.8, config, restart, 432 + generator.randrange(20)))
    compare("random", samples, run(binary, build_dir, "random", samples), tally)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "unit" / "correlator"))
    parser.add_argument("--samples", type=int, default=6000)
    args = parser.parse_args()
    build_dir = pathlib.Path(args.build)
    build_dir.mkdir(parents=True, exist_ok=True)
    tally = Tally()

    binary = build(build_dir)
    check_boundary(binary, build_dir, tally)
    check_tracking(binary, build_dir, tally)
    check_clock(binary, build_dir, tally)
    check_jump(binary, build_dir, tally)
    check_jump_decode(binary, build_dir, tally)
    check_noise(binary, build_dir, tally)
    check_random(binary, build_dir, tally, args.samples)

    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
