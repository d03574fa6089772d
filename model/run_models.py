#!/usr/bin/env python3
# Murphi model runner

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Sizes of the two exchange scenarios
SPREAD = {}
AHEAD = {
    "Scenario": "RunAhead",
    "NodeCount": "3",
    "SlotCount": "2",
    "OutputCount": "2",
    "FragmentCount": "2",
    "GridInFlight": "true",
    "RunByConfig": "true",
}

# Each run is a model, constant overrides, the outcome it must give and the
# scenario whose covers it keeps. The overrides of a failing run put back
# the rule before a fix, so that each check is seen to fail.
RUNS = [
    ("exchange_spread", "exchange", SPREAD, "pass", "spread"),
    ("exchange_spread_fixed_pair", "exchange", {**SPREAD, "RotatingPairs": "false", "FreedAfterStage": "0"},
     "deadlock", "spread"),
    ("exchange_spread_home_by_pass", "exchange", {**SPREAD, "HomeBySlot": "false"},
     "no two pencils in stages 0 to 4 share a home pair", "spread"),
    ("exchange_spread_extra_credit", "exchange", {**SPREAD, "CreditsAfterReset": "FifoDepth + 1"},
     "credits and FIFO entries add up to the FIFO depth", "spread"),
    ("exchange_ahead", "exchange", AHEAD, "pass", "ahead"),
    ("exchange_ahead_parity_channels", "exchange", {**AHEAD, "DataChannels": "2"}, "deadlock", "ahead"),
    ("exchange_ahead_config_on_vc2", "exchange", {**AHEAD, "ConfigChannel": "2"}, "deadlock", "ahead"),
    ("exchange_ahead_config_on_vc0", "exchange", {**AHEAD, "ConfigChannel": "0"}, "pass", "ahead"),
    ("exchange_ahead_one_pass_window", "exchange", {**AHEAD, "WaitWindow": "1"}, "fragment out of range", "ahead"),
    ("exchange_ahead_freed_at_stage0", "exchange", {**AHEAD, "FreedAfterStage": "0"},
     "fragment landed in rows that still hold an unfreed pencil", "ahead"),
    ("rx_steer", "rx_steer", {}, "pass", None),
    ("rx_steer_no_in_flight_test", "rx_steer", {"DecodeBypass": "false"}, "duplicate written", None),
    ("rx_steer_mask_from_decode", "rx_steer", {"MaskAtIssue": "false"},
     "a mask bit stands only for data of its pass, written or queued", None),
    ("rx_steer_landed_at_last_bit", "rx_steer", {"LandedDelay": "0"},
     "stage 0 read a point that has not landed", None),
]

SCENARIOS = ("spread", "ahead")


def write_variant(name, model, overrides, scenario, build):
    text = (HERE / "murphi" / f"{model}.m").read_text()
    for constant, value in overrides.items():
        text, count = re.subn(rf"^(\s*{constant}:\s*)[^;]+;", rf"\g<1>{value};", text, flags=re.M)
        if count != 1:
            raise SystemExit(f"constant {constant} not found once in {model}.m")

    # Drop the covers of the other scenarios, which cannot be reached here
    for other in SCENARIOS:
        if other != scenario:
            text = re.sub(rf'^cover "{other}: .*?(?=\n\n|\Z)', "", text, flags=re.M | re.S)

    path = build / f"{name}.m"
    path.write_text(text)
    return path


def outcome(log, returncode):
    if "No error found" in log and returncode == 0:
        return "pass"
    match = re.search(r"error trace for the error:\s*\n\s*\n\s*(.+)", log)
    if match:
        found = match.group(1).strip()
        invariant = re.match(r'[Ii]nvariant "(.+)" failed', found)
        assertion = re.match(r"Assertion failed: \S+: (.+)", found)
        if invariant:
            return invariant.group(1)
        return assertion.group(1) if assertion else found
    if re.search(r'cover ".+" not hit', log):
        return "cover not hit"
    return f"no verdict (exit {returncode})"


def trace_summary(log):
    rules = re.findall(r'^Rule "(.+?)"(.*) fired\.$', log, re.M)
    return [f"{rule}{arguments}" for rule, arguments in rules]


def run(name, model, overrides, expected, scenario, build, threads, limit):
    source = write_variant(name, model, overrides, scenario, build)
    checker = build / name
    print(f"{name}: building", flush=True)
    subprocess.run(["rumur", "--quiet", "--threads", str(threads), "--deadlock-detection", "stuck",
                    "--set-capacity", "268435456", "--output", f"{checker}.c", str(source)], check=True)
    subprocess.run(["cc", "-std=c11", "-O2", "-mcx16", "-o", str(checker), f"{checker}.c", "-lpthread"],
                   check=True)

    print(f"{name}: checking", flush=True)
    started = time.monotonic()
    try:
        result = subprocess.run([str(checker)], capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        print(f"FAIL {name}: still running after {limit} s")
        return False
    seconds = time.monotonic() - started
    log = result.stdout + result.stderr
    (build / f"{name}.log").write_text(log)

    states = re.search(r"(\d+) states, (\d+) rules fired", log)
    size = f"{int(states.group(1)):,} states" if states else "no state count"
    found = outcome(log, result.returncode)
    covers = re.findall(r'cover "(.+)" (?:hit (\d+) times|not hit)', log)

    good = found == expected
    label = "pass" if good else "FAIL"
    print(f"{label} {name}: {found} ({size}, {seconds:.0f} s), expected {expected}")
    if expected == "pass":
        for text, count in covers:
            print(f"     cover \"{text}\" hit {count or 0} times")
    else:
        steps = trace_summary(log)
        if steps:
            print(f"     trace of {len(steps)} steps, ending " + "; ".join(steps[-3:]))
    return good


def main():
    parser = argparse.ArgumentParser(description="Build and run the exchange models.")
    parser.add_argument("--build", type=Path, default=HERE.parent / "build" / "model")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--limit", type=int, default=300, help="seconds allowed for one run")
    parser.add_argument("--only", default="", help="run only the runs whose name matches this expression")
    arguments = parser.parse_args()
    arguments.build.mkdir(parents=True, exist_ok=True)

    selected = [entry for entry in RUNS if re.search(arguments.only, entry[0])]
    if not selected:
        print(f"FAIL: no run matches {arguments.only!r}")
        return 1

    passed = failed = 0
    for name, model, overrides, expected, scenario in selected:
        if run(name, model, overrides, expected, scenario, arguments.build, arguments.threads, arguments.limit):
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
