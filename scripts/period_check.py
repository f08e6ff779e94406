#!/usr/bin/env python3
"""No other product's core clock period in a product's constraints and settings.

    period_check.py --period-ps 1111 --forbid-ps 1205 FILE...

Each file is read whole. A file fails when it holds the forbidden period as a number, in ps (1205, 1205.0) or in ns
(1.205). A constraints file (.sdc), which must be one that the flow wrote with every value evaluated, fails too
unless it creates core_clk at the product's period. A missing or empty file fails.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--period-ps", type=int, required=True)
    parser.add_argument("--forbid-ps", type=int, required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    forbidden = re.compile(rf"(?<![\d.])({args.forbid_ps}(\.0+)?|{args.forbid_ps / 1000:g})(?![\d.])")
    clock = re.compile(rf"create_clock\s+-name\s+core_clk\s+-period\s+{args.period_ps}(\.0+)?\s")
    failed = 0
    for name in args.files:
        try:
            text = open(name).read()
        except OSError as error:
            print(f"FAIL period_check: {error}")
            failed += 1
            continue
        if not text.strip():
            print(f"FAIL period_check: {name} is empty")
            failed += 1
            continue
        for number, line in enumerate(text.splitlines(), 1):
            if forbidden.search(line):
                print(f"FAIL period_check: {name}:{number}: {line.strip()[:100]}")
                failed += 1
        if name.endswith(".sdc") and not clock.search(text):
            print(f"FAIL period_check: {name} creates no core_clk of {args.period_ps} ps")
            failed += 1
    if failed:
        print(f"FAIL period_check: {failed} problems in {len(args.files)} files")
        return 1
    print(f"PASS period_check: {len(args.files)} files hold no {args.forbid_ps} ps period, and every constraints file "
          f"creates core_clk at {args.period_ps} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
