#!/usr/bin/env python3
"""Design files of a speed grade or other variant

Writes designs/fft_engine_VARIANT.json and designs/masvingo_fft_VARIANT.json
from the released design files with clk_core at the variant's period. The
variant's top reads the released sources with ECO 1 applied, in the copy that
make writes to build/masvingo_fft_VARIANT/src.

    designs/grade.py 1100 0.909           write both files of speed grade 1100
    designs/grade.py spare 1.0            write both files of release 1.3
    designs/grade.py 1100 0.909 --check   fail if either differs
"""

import argparse
import json
import sys


def with_period(design, period_ns):
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1:
        sys.exit("grade: the design has no single clk_core clock")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    return design


def moved(path, source_dir):
    return f"{source_dir}/{path}" if path.startswith(("rtl/", "tb/")) else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("variant")
    parser.add_argument("period_ns", type=float)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    # Engine: the released sources and bench
    engine = with_period(json.load(open("designs/fft_engine.json")), args.period_ns)

    # Top: the patched copy of the sources and bench
    top = with_period(json.load(open("design.json")), args.period_ns)
    source_dir = f"build/masvingo_fft_{args.variant}/src"
    top["files"] = [moved(path, source_dir) for path in top["files"]]
    top["bench"]["files"] = [moved(path, source_dir) for path in top["bench"]["files"]]

    status = 0
    for name, design in ((f"designs/fft_engine_{args.variant}.json", engine),
                         (f"designs/masvingo_fft_{args.variant}.json", top)):
        text = json.dumps(design, indent=2) + "\n"
        if args.check:
            try:
                same = open(name).read() == text
            except FileNotFoundError:
                same = False
            print(f"grade: {name} {'matches' if same else 'DIFFERS from'} the released design file")
            status |= not same
        else:
            open(name, "w").write(text)
            print(f"grade: wrote {name}")
    sys.exit(status)


if __name__ == "__main__":
    main()
