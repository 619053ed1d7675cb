#!/usr/bin/env python3
# Model self-test against the transmitted bits

import os
import sys

MODEL_FOLDER = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MODEL_FOLDER)

import generator
import make_cases

HIGH_SNR_DB = 30
EDGE_K = 64

# Window advances above the reset value, written while the receiver searches
ADVANCE_CASES = [dict(name="advance_%d" % advance, symbols=5, seed=13 + advance, snr_db=40, setup=[(0x05, advance)])
                 for advance in (0, 12, 13, 14, 15)]

# One transmitted symbol without sidebands, on the first decoded window and later in decode, and
# on the first decoded window of the hybrid signal in noise
FADE_CASES = [dict(name="fade_first_window", symbols=7, seed=1, snr_db=None, fade=(3, 1), faded_window=0),
              dict(name="fade_in_decode", symbols=8, seed=1, snr_db=None, fade=(5, 1), faded_window=2),
              dict(name="fade_first_window_noise", symbols=7, seed=142, averaging=0x31, fade=(3, 1), faded_window=0,
                   host_amplitude=make_cases.HYBRID_HOST, sideband_db=make_cases.HYBRID_SIDEBAND_DB, noise_rms=200)]


def subcarrier(value_index):
    return generator.DATA_INDICES[value_index // 2]


def check_case(case, failures):
    print("case %s: running the model" % case["name"], flush=True)
    built = make_cases.build(case)
    results = make_cases.hard_errors(built)
    allowance = case.get("allowance", 0)
    high_snr = case.get("snr_db") is None or case["snr_db"] >= HIGH_SNR_DB
    limit = 0 if high_snr else allowance

    # Check every checked packet
    checked = [r for r in results if r["checked"]]
    for result in results:
        print("  symbol %3d %s (sent %2d) %-9s %3d errors"
              % (result["symbol"], "upper" if result["sideband"] else "lower", result["sent"],
                 "checked" if result["checked"] else "unchecked", len(result["errors"])))
        if result["checked"] and len(result["errors"]) > limit:
            failures.append("%s: symbol %d has %d errors, limit %d"
                            % (case["name"], result["symbol"], len(result["errors"]), limit))
    if not checked:
        failures.append("%s: no checked symbol" % case["name"])
    return built, results


def main():
    cases = {case["name"]: case for case in make_cases.CASES}
    failures = []
    built = {}
    results = {}
    for name, case in cases.items():
        if case.get("snr_db") is not None and case["snr_db"] < HIGH_SNR_DB and "clock_ppm" not in case:
            continue
        built[name], results[name] = check_case(case, failures)

    # Check the edge subcarriers after each slip
    directions = {}
    for name in ("drift_plus", "drift_minus"):
        first = built[name]["symbols"][0]["slip"] if built[name]["symbols"] else 0
        after = [r for r in results[name] if r["checked"] and r["slip"] != first]
        if not after:
            failures.append("%s: no checked symbol after a slip" % name)
            continue
        change = (after[0]["slip"] - first) % 512
        directions[name] = 1 if change < 256 else -1
        high_snr = cases[name]["snr_db"] >= HIGH_SNR_DB
        for result in after:
            edge = [v for v in result["errors"] if abs(subcarrier(v)) >= EDGE_K]
            print("  %s symbol %d after a slip: %d errors at |k| >= %d" % (name, result["symbol"], len(edge), EDGE_K))
            if high_snr and edge:
                failures.append("%s: symbol %d has %d errors at |k| >= %d after a slip"
                                % (name, result["symbol"], len(edge), EDGE_K))
    if len(directions) == 2 and directions["drift_plus"] == directions["drift_minus"]:
        failures.append("drift_plus and drift_minus slip the same way")

    # Check every sign at the window advances
    for case in ADVANCE_CASES:
        check_case(case, failures)

    # Check every sign around a symbol without sidebands
    for case in FADE_CASES:
        faded, _ = check_case(case, failures)
        sent = [entry["sent"] for entry in faded["symbols"]]
        window = case["faded_window"]
        if len(sent) <= window + 2 or not sent[window] or not sent[window]["faded"]:
            failures.append("%s: decoded window %d does not hold the faded symbol" % (case["name"], window))

    # Check four symbols of the noiseless flat channel
    flat = [r for r in results["config_status"] if r["checked"]]
    if len({r["symbol"] for r in flat}) < 4:
        failures.append("config_status: fewer than four checked symbols")

    # Check the settled frequency loop
    if len({r["symbol"] for r in results["offset"] if r["checked"]}) < 2:
        failures.append("offset: fewer than two checked symbols after the loop settles")

    for failure in failures:
        print("FAIL: " + failure)
    print("self-test %s" % ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
