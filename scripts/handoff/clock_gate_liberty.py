#!/usr/bin/env python3
"""Copies of the kit's sequential Liberty whose clock-gate clock arcs carry no when condition."""

import argparse
import pathlib
import re
import sys

CONDITION = re.compile(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("libraries", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    # The kit's ICG cells put the condition on the falling CLK to GCLK arc. OpenSTA then stops the clock at a gate
    # whose SE is held high by case analysis, which leaves every flop behind a clock gate unclocked in shift and
    # capture. Sign-off drops the condition from that arc, and so do we, leaving the pulse-width and power groups
    # as they are.
    for library in arguments.libraries:
        lines = library.read_text().splitlines(keepends=True)
        kept = []
        dropped = 0
        for line in lines:
            previous = next((text for text in reversed(kept) if text.strip()), "")
            if CONDITION.match(line) and previous.strip() == "timing_type : combinational_fall;":
                dropped += 1
                continue
            kept.append(line)
        gates = sum(1 for line in lines if re.match(r"^\s*cell \(ICG", line))
        if gates == 0 or dropped != gates:
            print(f"FAIL clock_gate_liberty: {library.name} has {gates} clock gates and {dropped} conditions dropped")
            return 1
        (arguments.out / library.name).write_text("".join(kept))
        print(f"clock_gate_liberty: {library.name}, {dropped} clock-gate conditions dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
