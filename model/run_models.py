#!/usr/bin/env python3
# Murphi model runner

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent

# Each run is a model, constant overrides and the outcome it must give. The
# overrides put back the rule before a fix, so each check is seen to fail.
RUNS = [
    ("exchange", {}, "pass"),
    ("exchange", {"WaitWindow": "1"}, "fragment outside the landing window"),
    ("exchange", {"ChannelCount": "1"}, "deadlock"),
    ("exchange", {"GridInFlight": "true"}, "deadlock"),
    ("rx_steer", {}, "pass"),
    ("rx_steer", {"DecodeBypass": "false"}, "duplicate written"),
]


def variant_name(model, overrides):
    suffix = "".join(f"_{name}{value}" for name, value in sorted(overrides.items()))
    return model + suffix


def write_variant(model, overrides, build):
    text = (HERE / "murphi" / f"{model}.m").read_text()
    for name, value in overrides.items():
        text, count = re.subn(rf"^(\s*{name}:\s*)[^;]+;", rf"\g<1>{value};", text, flags=re.M)
        if count != 1:
            raise SystemExit(f"constant {name} not found once in {model}.m")
    path = build / f"{variant_name(model, overrides)}.m"
    path.write_text(text)
    return path


def outcome(log, returncode):
    if "No error found" in log and returncode == 0:
        return "pass"
    if re.search(r"^\s*deadlock", log, re.M):
        return "deadlock"
    match = re.search(r"Assertion failed: \S+ (.+)$", log, re.M) or re.search(r"^\s*Error: (.+)$", log, re.M)
    if match:
        return match.group(1).strip()
    match = re.search(r"error trace for the error:\s*\n\s*\n\s*(.+)", log)
    if match:
        return match.group(1).strip()
    return f"no verdict (exit {returncode})"


def run(model, overrides, expected, build, threads, limit):
    name = variant_name(model, overrides)
    source = write_variant(model, overrides, build)
    checker = build / name
    subprocess.run(["rumur", "--quiet", "--threads", str(threads), "--deadlock-detection", "stuck",
                    "--set-capacity", "268435456", "--output", f"{checker}.c", str(source)], check=True)
    subprocess.run(["cc", "-std=c11", "-O2", "-mcx16", "-o", str(checker), f"{checker}.c", "-lpthread"],
                   check=True)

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
    covers = re.findall(r'cover "(.+)" hit (\d+) times', log)
    missed = [text for text, count in covers if int(count) == 0]

    good = found == expected and not (expected == "pass" and missed)
    label = "pass" if good else "FAIL"
    print(f"{label} {name}: {found} ({size}, {seconds:.0f} s), expected {expected}")
    for text, count in covers:
        print(f"     cover \"{text}\" hit {count} times")
    return good


def main():
    parser = argparse.ArgumentParser(description="Build and run the exchange models.")
    parser.add_argument("--build", type=Path, default=HERE.parent / "build" / "model")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--limit", type=int, default=300, help="seconds allowed for one run")
    arguments = parser.parse_args()
    arguments.build.mkdir(parents=True, exist_ok=True)

    passed = failed = 0
    for model, overrides, expected in RUNS:
        if run(model, overrides, expected, arguments.build, arguments.threads, arguments.limit):
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
