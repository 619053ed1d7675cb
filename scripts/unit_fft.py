#!/usr/bin/env python3
"""FFT engine unit test"""

import argparse
import math
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fft  # noqa: E402

RTL = ["rtl/fft_engine.sv", "rtl/fft_butterfly.sv", "rtl/fft_multiplier.sv",
       "rtl/fft_twiddle_rom.sv", "rtl/sram_256x32.sv"]
MACRO_MODEL = "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"
BENCH = "tb/unit/fft_engine_tb.sv"
GATE = ["rtl/clock_gate.sv"]
# Each setting: name, parameters, more sources and the number of cases that must pass. The shared
# engine of FFT_ENGINES = 1 pairs each window with the next as the upper window, read from a buffer,
# and runs the R6 assertions.
SETTINGS = [
    ("dedicated", [], lambda cases: cases + 1),
    ("shared", ["-GSHARED=1", "--assert"], lambda cases: cases + 2),
]
BUFFER = ["rtl/sram_512x32.sv", "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
CELL_MODELS = ["-DFUNCTIONAL", "-DUNIT_DELAY=", os.path.join(CELLS, "primitives.v"),
               os.path.join(CELLS, "sky130_fd_sc_hd.v")]


def tone(amplitude, index, phase=0.0):
    return [(round(amplitude * math.cos(2 * math.pi * index * n / 512 + phase)),
             round(amplitude * math.sin(2 * math.pi * index * n / 512 + phase)))
            for n in range(512)]


def impulse(position, value):
    samples = [(0, 0)] * 512
    samples[position] = value
    return samples


def corner_window():
    """Return a full-scale window that drives a stage-0 product past 16 bits."""
    generator = random.Random(7)
    samples = [(generator.choice((-32768, 32767)), generator.choice((-32768, 32767)))
               for _ in range(512)]
    for offset, (i, q) in enumerate([(1, 1), (-1, 1), (-1, -1), (1, -1)]):
        samples[64 + 128 * offset] = (32767 * i, 32767 * q)
    return samples


def make_cases(seed):
    generator = random.Random(seed)

    def noise(limit):
        return [(generator.randint(-limit - 1, limit), generator.randint(-limit - 1, limit))
                for _ in range(512)]

    cases = [
        ("random_full_0", noise(32767)),
        ("random_full_1", noise(32767)),
        ("tone_37", tone(30000, 37, 0.3)),
        ("random_low", noise(600)),
        ("tone_minus_95", tone(20000, -95, 1.1)),
        ("tone_256", tone(32767, 256)),
        ("tone_1", tone(23170, 1, 0.7)),
        ("impulse_0", impulse(0, (32767, -32768))),
        ("impulse_1", impulse(1, (-32768, 32767))),
        ("impulse_511", impulse(511, (12345, -2345))),
        ("dc_negative", [(-32768, -32768)] * 512),
        ("corner", corner_window()),
        ("random_full_2", noise(32767)),
    ]
    tones = [tone(3000, k, generator.uniform(0, 6.3)) for k in (-95, -76, 0, 19, 95)]
    cases.append(("tones_mixed", [(sum(t[n][0] for t in tones), sum(t[n][1] for t in tones))
                                  for n in range(512)]))
    return cases


def word(value):
    i, q = value
    return f"{i & 0xffff:04x}{q & 0xffff:04x}"


def write_vectors(folder, cases):
    os.makedirs(folder, exist_ok=True)
    names = []
    for name, samples in cases:
        bins = fft.fft_engine(samples)
        with open(os.path.join(folder, name + ".in"), "w") as handle:
            handle.write("\n".join(word(v) for v in samples) + "\n")
        with open(os.path.join(folder, name + ".out"), "w") as handle:
            handle.write("\n".join(word(v) for v in bins) + "\n")
        names.append(name)
    with open(os.path.join(folder, "cases.txt"), "w") as handle:
        handle.write("\n".join(names) + "\n")


def run(command, log):
    print("$ " + " ".join(command), flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            sys.stdout.write(handle.read()[-4000:])
        sys.exit(f"failed, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", "fft"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--setting", choices=[setting[0] for setting in SETTINGS],
                        help="run one setting of the engine only")
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    # Lint the engine, with the memory wrapper and macro model waived
    print("lint", flush=True)
    waivers = os.path.join(build, "lint.vlt")
    with open(waivers, "w") as handle:
        handle.write("`verilator_config\n")
        handle.write('lint_off -rule MULTIDRIVEN -file "*/rtl/sram_256x32.sv"\n')
        handle.write('lint_off -file "*/tb/models/*"\n')
    run(["verilator", "--lint-only", "-Wall", "--timing", "--timescale", "1ns/1ps",
         "--top-module", "fft_engine", waivers, *[os.path.join(ROOT, f) for f in RTL],
         os.path.join(ROOT, MACRO_MODEL)], os.path.join(build, "lint.log"))
    # and as the one engine that serves both sidebands
    run(["verilator", "--lint-only", "-Wall", "--timing", "--timescale", "1ns/1ps", "-GSHARED=1",
         "--top-module", "fft_engine", waivers, *[os.path.join(ROOT, f) for f in RTL],
         os.path.join(ROOT, MACRO_MODEL)], os.path.join(build, "lint_shared.log"))

    # Write the vectors from the model
    vectors = os.path.join(build, "vectors")
    cases = make_cases(args.seed)
    print(f"writing {len(cases)} cases to {vectors}", flush=True)
    write_vectors(vectors, cases)

    # Build and run the bench for each setting
    failures = 0
    for setting, parameters, expected in SETTINGS:
        if args.setting not in (None, setting):
            continue
        print(f"building the bench, {setting}", flush=True)
        objects = os.path.join(build, "obj" if setting == "dedicated" else f"obj_{setting}")
        run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
             "-Wno-lint", "-Wno-style", *parameters, "--top-module", "fft_engine_tb", "-Mdir", objects,
             "-o", "fft_engine_tb", BENCH, *RTL, *BUFFER, *GATE, MACRO_MODEL, *CELL_MODELS],
            os.path.join(build, f"build_{setting}.log"))

        print(f"running, {setting}", flush=True)
        process = subprocess.Popen([os.path.join(objects, "fft_engine_tb"), f"+vectors={vectors}",
                                    f"+verilator+seed+{args.seed}"], cwd=build,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        summary = None
        assertion = False
        for line in process.stdout:
            sys.stdout.write(line)
            sys.stdout.flush()
            assertion = assertion or "%Error" in line or "Assertion failed" in line
            match = re.match(r"(\d+) passed, (\d+) failed", line)
            if match:
                summary = (int(match.group(1)), int(match.group(2)))
        status = process.wait()
        count = expected(len(cases))
        if summary is None or summary[1] != 0 or summary[0] != count or status != 0 or assertion:
            print(f"{setting}: FAIL, {summary or 'no summary'} of {count} cases, exit {status}", flush=True)
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
