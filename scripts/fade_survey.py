#!/usr/bin/env python3
# Fade survey on the model

import argparse
import json
import os
import shutil
import sys
import tempfile
from multiprocessing import Pool

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

AVERAGING = 0x31


def noise_for(seed, low, high):
    return low + (seed * 37) % (high - low + 1)


def run_one(job):
    model, seed, rms, fade, symbols = job
    sys.path.insert(0, model)
    import make_cases

    # The hybrid signal of the specification, with noise in each of I and Q
    case = dict(name="survey", symbols=symbols, seed=seed, averaging=AVERAGING, fade=fade,
                host_amplitude=make_cases.HYBRID_HOST, sideband_db=make_cases.HYBRID_SIDEBAND_DB, noise_rms=rms)
    built = make_cases.build(case)
    packets = [(r["sent"], r["sideband"], len(r["errors"])) for r in make_cases.hard_errors(built) if r["checked"]]

    # Reference levels of the windows with and without sidebands
    levels = {True: [], False: []}
    for packet in built["model"].packets:
        sent = built["symbols"][packet["window"]]["sent"]
        if sent is not None and packet["level"] is not None:
            levels[sent["faded"]].append(packet["level"])
    return seed, rms, packets, levels


def main():
    parser = argparse.ArgumentParser(description="count sign errors after a fade in noise, seed by seed")
    parser.add_argument("--fade", default="3,1", help="first transmitted symbol and length, or none")
    parser.add_argument("--symbols", type=int, default=12)
    parser.add_argument("--seeds", type=int, default=48, help="seeds from 100 on")
    parser.add_argument("--noise", default="150,300", help="lowest and highest noise rms")
    parser.add_argument("--channel", help="channel model to use in place of model/channel.py")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--json", help="write every packet's count here")
    arguments = parser.parse_args()

    fade = None if arguments.fade == "none" else tuple(float(v) for v in arguments.fade.split(","))
    low, high = (int(v) for v in arguments.noise.split(","))

    # Copy the model so that another channel model can stand in
    scratch = tempfile.mkdtemp(prefix="fade_survey_")
    model = os.path.join(scratch, "model")
    shutil.copytree(os.path.join(ROOT, "model"), model, ignore=shutil.ignore_patterns("__pycache__"))
    if arguments.channel:
        shutil.copyfile(arguments.channel, os.path.join(model, "channel.py"))

    jobs = [(model, seed, noise_for(seed, low, high), fade, arguments.symbols)
            for seed in range(100, 100 + arguments.seeds)]
    results = []
    faded_levels = []
    clear_levels = []
    with Pool(arguments.jobs, maxtasksperchild=1) as pool:
        for seed, rms, packets, levels in pool.imap(run_one, jobs):
            faded_levels += levels[True]
            clear_levels += levels[False]
            errors = [count for _, _, count in packets]
            last = packets[-2:]
            print("seed %d, noise %d: %d packets judged, worst %d errors, last symbol %s"
                  % (seed, rms, len(packets), max(errors, default=0), [count for _, _, count in last]), flush=True)
            results.append(dict(seed=seed, noise=rms, packets=packets))
    shutil.rmtree(scratch)

    # Runs with any error, and runs whose last symbol is still wrong
    failing = [r for r in results if any(count for _, _, count in r["packets"])]
    held = [r for r in results if r["packets"] and any(count for _, _, count in r["packets"][-2:])]
    print("fade %s: %d of %d runs with errors, %d still wrong on the last symbol"
          % (arguments.fade, len(failing), len(results), len(held)))
    for name, values in (("faded", faded_levels), ("with sidebands", clear_levels)):
        if values:
            print("reference level L of windows %s: %d to %d" % (name, min(values), max(values)))
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(results, handle)
    if not results or any(not r["packets"] for r in results):
        print("FAIL: a run judged no packet")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
