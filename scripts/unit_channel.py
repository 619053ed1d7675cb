#!/usr/bin/env python3
# Channel unit test against the bit-exact model

import argparse
import cmath
import math
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import channel

SOURCES = [
    "tb/unit/channel_unit_tb.sv",
    "rtl/channel_unit.sv",
    "rtl/channel_tracker.sv",
    "rtl/channel_rotator.sv",
    "rtl/channel_angle.sv",
    "rtl/channel_dot.sv",
    "rtl/channel_multiplier.sv",
    "rtl/channel_phase_rom.sv",
    "rtl/sram_256x32.sv",
    "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
]

DEFAULT_CONFIG = dict(track_shift=2, freq_shift=2, soft_scale=2)

# Each case: symbols, amplitude, SNR (None for noiseless), multipath taps as (delay in
# samples of the 512-point window, gain), offset in subcarriers, symbols between slips,
# bin latency, ready mode (0 always, 1 random, 2 mostly low, 3 low for 300 cycles after the
# last bin), configuration, symbols to abort (with the cycle after bins_ready), symbols
# preceded by a clear, symbols whose next window starts 700 cycles after bins_ready
# without waiting for the packet, symbols without sidebands, whose bins carry only a
# few LSB of leakage, symbols whose bins carry only noise of a given rms, and phase
# jumps in turns that start at the given symbols.
CASES = [
    dict(name="flat_clean", symbols=6, amplitude=150, snr=None, taps=((0, 1.0),), offset=0.0,
         slip_every=0, latency=3, ready=0, config=DEFAULT_CONFIG, seed=1, check_bits=True),
    dict(name="flat_small", symbols=4, amplitude=72, snr=None, taps=((0, 1.0),), offset=0.0,
         slip_every=0, latency=2, ready=0, config=DEFAULT_CONFIG, seed=2, check_bits=True),
    dict(name="fading_offset_slips", symbols=14, amplitude=200, snr=16.0,
         taps=((0, 1.0), (3, 0.5j), (7, -0.3)), offset=0.2, slip_every=4, latency=5, ready=0,
         config=DEFAULT_CONFIG, seed=3, check_bits=False),
    dict(name="backpressure", symbols=8, amplitude=120, snr=14.0, taps=((0, 0.8), (5, 0.6)),
         offset=-0.1, slip_every=3, latency=4, ready=1,
         config=dict(track_shift=3, freq_shift=1, soft_scale=5), seed=4, check_bits=False),
    dict(name="long_stall", symbols=3, amplitude=250, snr=20.0, taps=((0, 1.0),), offset=0.05,
         slip_every=0, latency=7, ready=2, config=dict(track_shift=1, freq_shift=3, soft_scale=4),
         seed=5, check_bits=False),
    dict(name="abort_and_clear", symbols=6, amplitude=180, snr=18.0, taps=((0, 1.0), (2, 0.4)),
         offset=0.1, slip_every=2, latency=3, ready=1, config=DEFAULT_CONFIG, seed=6,
         check_bits=False, aborts={2: 150, 4: 380}, clears={3, 5}),
    dict(name="abort_early", symbols=4, amplitude=160, snr=25.0, taps=((0, 1.0),), offset=0.0,
         slip_every=0, latency=3, ready=2, config=DEFAULT_CONFIG, seed=9, check_bits=False,
         aborts={1: 60, 2: 300}, clears={2, 3}),
    dict(name="overlap", symbols=5, amplitude=140, snr=20.0, taps=((0, 1.0), (4, 0.5)), offset=0.15,
         slip_every=0, latency=3, ready=3, config=DEFAULT_CONFIG, seed=10, check_bits=False,
         overlaps={0, 1, 2, 3}),
    dict(name="saturation", symbols=5, amplitude=1500, snr=3.0, taps=((0, 1.0), (9, 0.9)),
         offset=0.45, slip_every=1, latency=1, ready=0,
         config=dict(track_shift=0, freq_shift=0, soft_scale=0), seed=7, check_bits=False),
    dict(name="random_bins", symbols=4, amplitude=None, snr=None, taps=((0, 1.0),), offset=0.0,
         slip_every=1, latency=6, ready=1, config=dict(track_shift=15, freq_shift=15, soft_scale=15),
         seed=8, check_bits=False),
    dict(name="first_weak", symbols=6, amplitude=150, snr=None, taps=((0, 1.0),), offset=0.0,
         slip_every=0, latency=3, ready=0, config=DEFAULT_CONFIG, seed=31, check_bits=True, weak={0}),
    dict(name="weak_middle", symbols=7, amplitude=150, snr=None, taps=((0, 1.0),), offset=0.0,
         slip_every=0, latency=3, ready=0, config=DEFAULT_CONFIG, seed=22, check_bits=True, weak={3}),
    dict(name="first_noise", symbols=6, amplitude=150, snr=None, taps=((0, 1.0),), offset=0.0,
         slip_every=0, latency=3, ready=0, config=DEFAULT_CONFIG, seed=17, check_bits=True, noise={0: 16}),
    dict(name="steep_noise", symbols=7, amplitude=150, snr=None, taps=((0, 1.0),), offset=0.1,
         slip_every=0, latency=3, ready=0, config=DEFAULT_CONFIG, seed=13, check_bits=True, noise={3: 16}),
    dict(name="steep_weak", symbols=8, amplitude=150, snr=None, taps=((0, 1.0),), offset=0.0,
         slip_every=0, latency=3, ready=0, config=DEFAULT_CONFIG, seed=37, check_bits=True,
         jumps={2: 0.25}, weak={3}),
]

LEAKAGE_RMS = 1.5


def make_symbols(case):
    rng = random.Random(case["seed"])
    unit = channel.ChannelUnit(True)
    slip = 0
    phase = 0.0
    records = []
    expected = []
    aborts = case.get("aborts", {})
    clears = case.get("clears", set())
    for s in range(case["symbols"]):
        if s in clears:
            unit.clear()
        if case["slip_every"] and s and s % case["slip_every"] == 0:
            slip = (slip + rng.choice([-1, 1])) % 512
        phase += 2 * math.pi * case.get("jumps", {}).get(s, 0.0)
        window_phase = rng.randrange(2048)
        bits = [rng.randrange(2) for _ in range(360)]
        bins = [(0, 0)] * 512
        if case["amplitude"] is None:
            bins = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(512)]
        else:
            amplitude = case["amplitude"]
            data = 0
            rms = LEAKAGE_RMS
            if s in case.get("weak", set()):
                amplitude = 0
            if s in case.get("noise", {}):
                amplitude = 0
                rms = case["noise"][s]
            for n in range(channel.SUBCARRIERS):
                k = n - channel.HALF_WIDTH
                if n % channel.REFERENCE_SPACING == 0:
                    x = amplitude * channel.REFERENCE_SIGNS[n // channel.REFERENCE_SPACING] * (1 + 1j)
                else:
                    x = amplitude * ((1 - 2 * bits[2 * data]) + 1j * (1 - 2 * bits[2 * data + 1]))
                    data += 1
                gain = sum(g * cmath.exp(-2j * math.pi * k * delay / 512) for delay, g in case["taps"])
                theta = (window_phase + 4 * ((k % 512) * slip % 512)) % 2048
                y = gain * x * cmath.exp(1j * phase) * cmath.exp(-2j * math.pi * theta / 2048)
                if case["snr"] is not None:
                    sigma = amplitude / 10 ** (case["snr"] / 20)
                    y += sigma * complex(rng.gauss(0, 1), rng.gauss(0, 1))
                if not amplitude:
                    y = rms * complex(rng.gauss(0, 1), rng.gauss(0, 1))
                bins[k % 512] = tuple(max(-32768, min(32767, int(round(v)))) for v in (y.real, y.imag))
        config = case["config"]
        symbol_number = (1000 + 7 * s) & 0xFFFF
        flags = (1 if s in clears else 0) | (2 if s in aborts else 0) | (aborts.get(s, 0) << 16)
        flags |= 4 if s in case.get("overlaps", set()) else 0
        records.append(dict(flags=flags, phase=window_phase, slip=slip, symbol=symbol_number,
                            config=config, bins=bins))
        if s in aborts:
            # The model has no notion of an abort, so the case clears before the next symbol
            state = (list(unit.store), unit.fine_step, unit.fresh, unit.history_valid, unit.slot)
            result = unit.process_symbol(bins, window_phase, slip, symbol_number, config)
            unit.store, unit.fine_step, unit.fresh, unit.history_valid, unit.slot = state
            expected.append(dict(header=unit.header_word(symbol_number), words=result["words"],
                                 fine_step=None, bits=bits, abort=True))
        else:
            result = unit.process_symbol(bins, window_phase, slip, symbol_number, config)
            expected.append(dict(header=result["header"], words=result["words"],
                                 fine_step=result["fine_step"], bits=bits, abort=False))
        # Turn the next symbol by the residual offset that the splitter would leave
        residual = case["offset"] / 2048 - unit.fine_step * 2.0 ** -32
        phase += 2 * math.pi * 2160 * residual
    return records, expected


def write_case(path, case, records):
    words = [len(records), case["latency"], case["ready"], case["seed"]]
    for record in records:
        config = record["config"]
        words += [record["flags"], record["phase"], record["slip"], record["symbol"],
                  config["track_shift"] | (config["freq_shift"] << 4) | (config["soft_scale"] << 8)]
        words += [((i & 0xFFFF) << 16) | (q & 0xFFFF) for i, q in record["bins"]]
    with open(path, "w") as handle:
        handle.write("\n".join("%08x" % w for w in words) + "\n")


def build(folder):
    binary = os.path.join(folder, "obj", "channel_tb")
    sources = [os.path.join(ROOT, name) for name in SOURCES]
    if os.path.exists(binary) and all(os.path.getmtime(s) < os.path.getmtime(binary) for s in sources):
        print("simulator build is up to date")
        return binary
    print("building the testbench with Verilator")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "channel_unit_tb", "-Mdir", os.path.join(folder, "obj"),
               "-o", "channel_tb"] + sources
    run = subprocess.run(command, capture_output=True, text=True)
    if run.returncode != 0:
        print(run.stdout + run.stderr)
        raise SystemExit("testbench build failed")
    return binary


def parse(path):
    # Packets end with their last word or an abort, and may finish after their symbol's record
    symbols = []
    packets = []
    words = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "W":
                words.append(int(fields[1], 16))
            elif fields[0] in ("E", "A"):
                packets.append(dict(words=words, ended=fields[0] == "E", abort=fields[0] == "A"))
                words = []
            elif fields[0] == "F":
                symbols.append(dict(fine_step=channel.to_signed(int(fields[1], 16), 24)))
            elif fields[0] == "T":
                symbols[-1]["cycles"] = int(fields[1])
                symbols[-1]["fine_cycles"] = int(fields[2])
    for symbol, packet in zip(symbols, packets):
        symbol.update(packet)
    for symbol in symbols[len(packets):]:
        symbol.update(words=[], ended=False, abort=False)
    return symbols


def soft_values(words):
    return [channel.to_signed(w >> (4 * j), 4) for w in words for j in range(8)]


def check(case, expected, results, wrong):
    problems = []
    if len(results) != len(expected):
        return ["%d symbols reported, %d expected" % (len(results), len(expected))]
    for s, (want, got) in enumerate(zip(expected, results)):
        packet = [want["header"]] + list(want["words"])
        if wrong and s == 1:
            packet[5] ^= 0x1
        if want["abort"]:
            if not got["abort"]:
                problems.append("symbol %d: no abort" % s)
            if got["words"] != packet[:len(got["words"])] or len(got["words"]) >= len(packet):
                problems.append("symbol %d: words before the abort differ" % s)
            continue
        if got["abort"]:
            problems.append("symbol %d: unexpected abort" % s)
        if got["words"] != packet:
            first = next((i for i, (a, b) in enumerate(zip(got["words"], packet)) if a != b), None)
            problems.append("symbol %d: %d words, first difference at word %s" % (s, len(got["words"]), first))
        if got["fine_step"] != want["fine_step"]:
            problems.append("symbol %d: fine_step %d, expected %d" % (s, got["fine_step"], want["fine_step"]))
        if got["fine_cycles"] > 200:
            problems.append("symbol %d: fine_step settled after %d cycles" % (s, got["fine_cycles"]))
        if s in case.get("noise", {}):
            continue
        if case["check_bits"] and s in case.get("weak", set()):
            nonzero = sum(1 for v in soft_values(want["words"]) if v)
            if nonzero:
                problems.append("symbol %d: no sidebands, %d soft values not 0" % (s, nonzero))
        elif case["check_bits"]:
            values = soft_values(want["words"])
            errors = sum(1 for v, b in zip(values, want["bits"]) if (v > 0) == bool(b) or v == 0)
            weak = sum(1 for v in values if abs(v) < 5)
            if errors or weak:
                problems.append("symbol %d: %d hard-decision errors, %d values under 5" % (s, errors, weak))
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", "channel"))
    parser.add_argument("--case", action="append", help="run only these cases")
    parser.add_argument("--wrong", action="store_true", help="corrupt one expected word to show a failure")
    arguments = parser.parse_args()

    os.makedirs(os.path.join(arguments.build, "cases"), exist_ok=True)
    binary = build(arguments.build)
    passed = 0
    failed = 0
    for case in CASES:
        if arguments.case and case["name"] not in arguments.case:
            continue
        print("case %s: generating %d symbols" % (case["name"], case["symbols"]))
        records, expected = make_symbols(case)
        case_path = os.path.join(arguments.build, "cases", case["name"] + ".hex")
        output_path = os.path.join(arguments.build, "cases", case["name"] + ".out")
        write_case(case_path, case, records)
        run = subprocess.run([binary, "+case=" + case_path, "+out=" + output_path],
                             capture_output=True, text=True)
        if "TESTBENCH DONE" not in run.stdout:
            problems = [line for line in run.stdout.splitlines() if "ERROR" in line] or ["simulation failed"]
        else:
            problems = check(case, expected, parse(output_path), arguments.wrong)
        if problems:
            failed += 1
            print("case %s: FAIL" % case["name"])
            for problem in problems[:10]:
                print("  " + problem)
        else:
            passed += 1
            results = parse(output_path)
            cycles = [r["cycles"] for r in results if r["ended"]]
            fine = [r["fine_cycles"] for r in results if r["ended"]]
            print("case %s: PASS (longest symbol %d cycles, fine_step settled by %d cycles)"
                  % (case["name"], max(cycles), max(fine)))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
