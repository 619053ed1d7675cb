#!/usr/bin/env python3
"""Unit test of host_canceller and sample_select against the models."""

import argparse
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from canceller import DELAY_SAMPLES, SAMPLE_RATE, HostCanceller  # noqa: E402
from sample_select import SampleSelect  # noqa: E402

HOST_AMPLITUDE = 12000.0
PEAK_DEVIATION_HZ = 75000.0
SIDEBAND_DB = -23.0
NOISE_DB = -60.0
CLEAR_WAIT = 128
CLEAR_CYCLES = 4
LATENCY = 64
SETTLE_SAMPLES = 300
MINIMUM_DEPTH_DB = 20.0
MINIMUM_SIDEBAND_SNR_DB = 20.0

RTL = [
    "rtl/clock_gate.sv",
    "rtl/canceller_coefficients.sv",
    "rtl/canceller_cordic_table.sv",
    "rtl/canceller_cordic.sv",
    "rtl/canceller_multiplier.sv",
    "rtl/canceller_frequency_line.sv",
    "rtl/host_canceller.sv",
    "rtl/sample_select.sv",
]
BENCH = "tb/unit/host_canceller_tb.sv"
CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")


def fm_host(count, rng):
    # Build a stereo multiplex: mono tones, pilot and a DSB-SC difference channel
    time = np.arange(count) / SAMPLE_RATE
    mono = 0.6 * np.sin(2 * np.pi * 1000 * time) + 0.4 * np.sin(2 * np.pi * 4700 * time + 1.0)
    difference = 0.5 * np.sin(2 * np.pi * 2900 * time) + 0.5 * np.sin(2 * np.pi * 11000 * time)
    pilot = np.sin(2 * np.pi * 19000 * time)
    multiplex = 0.45 * mono + 0.1 * pilot + 0.45 * difference * np.sin(2 * np.pi * 38000 * time)
    multiplex /= np.max(np.abs(multiplex))
    phase = 2 * np.pi * np.cumsum(PEAK_DEVIATION_HZ * multiplex / SAMPLE_RATE) + rng.uniform(0, 2 * np.pi)
    return np.exp(1j * phase)


def sidebands(count, rng):
    # Shape white noise into 129 to 199 kHz on both sides of the carrier
    noise = rng.standard_normal(count) + 1j * rng.standard_normal(count)
    frequency = np.fft.fftfreq(count, 1.0 / SAMPLE_RATE)
    spectrum = np.fft.fft(noise)
    inside = (np.abs(frequency) >= 129e3) & (np.abs(frequency) <= 199e3)
    spectrum[~inside] = 0
    signal = np.fft.ifft(spectrum)
    return signal / np.sqrt(np.mean(np.abs(signal) ** 2))


def band_power(signal):
    frequency = np.fft.fftfreq(len(signal), 1.0 / SAMPLE_RATE)
    spectrum = np.fft.fft(signal)
    inside = (np.abs(frequency) >= 129e3) & (np.abs(frequency) <= 199e3)
    spectrum[~inside] = 0
    return np.mean(np.abs(np.fft.ifft(spectrum)) ** 2)


def quantize(signal):
    values = np.round(signal)
    return np.clip(values.real, -32768, 32767).astype(int), np.clip(values.imag, -32768, 32767).astype(int)


class Segment:
    def __init__(self, name, count, change, lead, host, sideband, shifts, spacings, rng):
        self.name = name
        self.count = count
        self.change = change
        self.lead = lead
        self.host = host
        self.sideband = sideband
        self.shifts = shifts
        self.spacings = spacings
        self.first = 0
        self.rng = rng


def build_stimulus(rng):
    # Each segment: name, samples, decode change before its first sample and
    # the cycles from that change to the sample, host and sideband levels
    plan = [
        ("bypass after reset", 40, 0, 0, 1.0, 1.0, [4], [110]),
        ("clean host", 2500, 1, 40, 1.0, 0.0, [4], [110, 109, 111, 108]),
        ("step sizes", 500, 0, 0, 1.0, 0.0, [0, 1, 3, 8, 15], [110]),
        ("leave decode, last sample cut by clear", 30, 2, 80, 1.0, 1.0, [4], [110]),
        ("host with sidebands", 2500, 1, 7, 1.0, 1.0, [4], [110, 111]),
        ("leave decode, last sample completes", 20, 2, 30, 1.0, 1.0, [4], [108, 110]),
        ("full scale", 600, 1, 100, 2.7, 3.0, [0, 2, 4], [110]),
        ("bypass at the end", 30, 2, 55, 1.0, 1.0, [4], [110]),
    ]
    total = sum(entry[1] for entry in plan)
    host = fm_host(total, rng)
    sideband = sidebands(total, rng)
    noise = (rng.standard_normal(total) + 1j * rng.standard_normal(total)) / np.sqrt(2)

    rows = []
    segments = []
    host_part = np.zeros(total, complex)
    sideband_part = np.zeros(total, complex)
    start = 0
    for name, count, change, lead, host_level, sideband_level, shifts, spacings in plan:
        segment = Segment(name, count, change, lead, host_level, sideband_level, shifts, spacings, rng)
        segment.first = start
        span = slice(start, start + count)
        host_part[span] = HOST_AMPLITUDE * host_level * host[span]
        if host_level > 1.0:
            # Turn the host over halfway to drive the residual into saturation
            host_part[start + count // 2:start + count] *= -1
        sideband_part[span] = HOST_AMPLITUDE * sideband_level * 10 ** (SIDEBAND_DB / 20) * sideband[span]
        for index in range(count):
            spacing = spacings[index % len(spacings)]
            shift = shifts[(index * len(shifts)) // count]
            if index == 0 and change:
                rows.append([spacing, change, spacing - 1 - lead, shift])
            else:
                rows.append([spacing, 0, 0, shift])
        segments.append(segment)
        start += count

    composite = host_part + sideband_part + HOST_AMPLITUDE * 10 ** (NOISE_DB / 20) * noise
    sample_i, sample_q = quantize(composite)
    for index, row in enumerate(rows):
        row.extend([int(sample_i[index]), int(sample_q[index])])
    return rows, segments, host_part, sideband_part


def run_models(rows):
    # Follow the bench's decode and gate timing cycle by cycle
    canceller = HostCanceller()
    select = SampleSelect()
    decode = False
    gate_on = False
    fall_cycle = None
    cycle = 0
    splits = []
    cancels = []
    decodes = []
    for spacing, change, offset, shift, value_i, value_q in rows:
        change_cycle = cycle + 1 + offset
        cycle += spacing
        if change == 1:
            decode = True
            gate_on = True
            fall_cycle = None
        elif change == 2:
            decode = False
            fall_cycle = change_cycle
        if fall_cycle is not None and cycle >= fall_cycle + CLEAR_WAIT + CLEAR_CYCLES:
            gate_on = False
        if fall_cycle is not None:
            for boundary in (CLEAR_WAIT - LATENCY, CLEAR_WAIT, CLEAR_WAIT + CLEAR_CYCLES):
                if abs(cycle - (fall_cycle + boundary)) <= 3:
                    raise ValueError("sample %d lands on a clear boundary" % len(splits))
        completes = gate_on and (fall_cycle is None or cycle + LATENCY <= fall_cycle + CLEAR_WAIT)
        output = select.process(value_i, value_q, gate_on, decode, canceller, shift)
        splits.append(output)
        decodes.append(decode)
        if completes:
            cancels.append((len(splits) - 1, canceller.residual_i, canceller.residual_q))
    return splits, cancels, decodes


def build_bench(build):
    os.makedirs(build, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-DFUNCTIONAL", "-DUNIT_DELAY=",
        "--top-module", "host_canceller_tb",
        "-Mdir", os.path.join(build, "obj"),
        "-o", "host_canceller_tb",
        os.path.join(CELLS, "primitives.v"),
        os.path.join(CELLS, "sky130_fd_sc_hd.v"),
    ] + [os.path.join(ROOT, name) for name in RTL] + [os.path.join(ROOT, BENCH)]
    print("building the bench in %s" % build, flush=True)
    with open(os.path.join(build, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("bench build failed, see %s" % os.path.join(build, "build.log"))
        return None
    return os.path.join(build, "obj", "host_canceller_tb")


def run_bench(binary, vectors, build):
    print("running the bench", flush=True)
    log_path = os.path.join(build, "run.log")
    with open(log_path, "w") as log:
        process = subprocess.Popen([binary, "+vectors=" + vectors], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        lines = []
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(("PROGRESS", "ERROR", "DONE", "BENCH")):
                print("  bench: " + line.rstrip("\n"), flush=True)
        process.wait()
    return lines


def depth_db(reference, error):
    return 10 * np.log10(np.mean(np.abs(reference) ** 2) / np.mean(np.abs(error) ** 2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", "canceller"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    passed = 0
    failed = 0

    def check(name, condition, detail=""):
        nonlocal passed, failed
        if condition:
            passed += 1
        else:
            failed += 1
        print("%s %s %s" % ("PASS" if condition else "FAIL", name, detail), flush=True)

    rng = np.random.default_rng(arguments.seed)
    print("generating stimulus, seed %d" % arguments.seed, flush=True)
    rows, segments, host, sideband = build_stimulus(rng)
    vectors = os.path.join(arguments.build, "canceller_vectors.txt")
    os.makedirs(arguments.build, exist_ok=True)
    with open(vectors, "w") as handle:
        for row in rows:
            handle.write(" ".join(str(value) for value in row) + "\n")
    print("wrote %d samples to %s" % (len(rows), vectors), flush=True)

    print("running the models", flush=True)
    expected_splits, expected_cancels, decodes = run_models(rows)

    binary = build_bench(arguments.build)
    if binary is None:
        check("bench build", False)
        print("%d passed, %d failed" % (passed, failed))
        return 1
    lines = run_bench(binary, vectors, arguments.build)
    split_lines = [line.split() for line in lines if line.startswith("SPLIT")]
    splits = [(int(words[2]), int(words[3])) for words in split_lines]
    sources = [words[4] == "1" for words in split_lines]
    cancels = [tuple(int(word) for word in line.split()[2:4]) for line in lines if line.startswith("CANCEL")]
    check("bench timing and watchdog", any(line == "BENCH PASS" for line in lines),
          "(split and cancel 64 cycles after sample_valid, splits at least 108 apart)")

    # Compare with the models segment by segment
    check("split count", len(splits) == len(expected_splits), "%d of %d" % (len(splits), len(expected_splits)))
    check("cancel count", len(cancels) == len(expected_cancels), "%d of %d" % (len(cancels), len(expected_cancels)))
    cancel_by_sample = {}
    for position, (sample, value_i, value_q) in enumerate(expected_cancels):
        if position < len(cancels):
            cancel_by_sample[sample] = (cancels[position] == (value_i, value_q))
    for segment in segments:
        span = range(segment.first, segment.first + segment.count)
        split_mismatch = [n for n in span if n >= len(splits) or splits[n] != expected_splits[n]]
        cancel_mismatch = [n for n in span if n in cancel_by_sample and not cancel_by_sample[n]]
        detail = "(%d split and %d cancel mismatches" % (len(split_mismatch), len(cancel_mismatch))
        if split_mismatch:
            detail += ", first at sample %d" % split_mismatch[0]
        check("bit-exact: " + segment.name, not split_mismatch and not cancel_mismatch, detail + ")")

    # Check the select rule from the decode levels alone, because the first
    # residual after a clear equals the delayed sample and hides the switch
    raw = [(row[4], row[5]) for row in rows]
    wrong = []
    for n in range(len(splits)):
        delayed = raw[n - DELAY_SAMPLES] if n >= DELAY_SAMPLES else (0, 0)
        use_canceller = decodes[n] and n > 0 and decodes[n - 1]
        if sources[n] != use_canceller:
            wrong.append(n)
        elif not use_canceller and splits[n] != delayed:
            wrong.append(n)
    check("select rule", not wrong, "(%d samples on the wrong source)" % len(wrong))

    # Measure the cancellation in floating point from the bench output
    output = np.array([complex(value_i, value_q) for value_i, value_q in splits])
    for name, with_sidebands in (("clean host", False), ("host with sidebands", True)):
        segment = next(entry for entry in segments if entry.name == name)
        first = segment.first + SETTLE_SAMPLES
        last = segment.first + segment.count
        if last > len(output):
            check("depth: " + name, False, "(no output)")
            continue
        residual = output[first:last]
        source = slice(first - DELAY_SAMPLES, last - DELAY_SAMPLES)
        error = residual - sideband[source]
        depth = depth_db(host[source], error)
        check("depth: " + name, depth >= MINIMUM_DEPTH_DB,
              "(host suppression %.1f dB, limit %.1f dB)" % (depth, MINIMUM_DEPTH_DB))
        if with_sidebands:
            snr = 10 * np.log10(band_power(sideband[source]) / band_power(error))
            check("sideband damage: " + name, snr >= MINIMUM_SIDEBAND_SNR_DB,
                  "(sideband to error in 129-199 kHz %.1f dB, limit %.1f dB)" % (snr, MINIMUM_SIDEBAND_SNR_DB))

    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
