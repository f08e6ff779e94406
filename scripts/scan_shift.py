#!/usr/bin/env python3
"""Scan shift simulation of the tpf netlist: every chain, at its described length, inversion and lockups."""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
MACRO_MODELS = ["tb/tpf_sram_fault_pkg.sv", "sim/fakeram7_256x34.sv", "sim/fakeram7_256x32.sv",
                "sim/fakeregfile_128x64.sv"]
CHAINS = 16
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\))?", re.MULTILINE)


def read_chains(path):
    """Length and scan_in to scan_out inversion of each chain, None where it reaches no scan_out."""
    lengths = [0] * CHAINS
    parities = [None] * CHAINS
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["chain", "position", "kind"]:
            raise ValueError(f"{path} is not a chain description")
        for line in handle:
            chain, _, kind, instance, _, _, parity = line.rstrip("\n").split("\t")
            if not chain.isdigit() or int(chain) >= CHAINS:
                continue
            if kind == "flop":
                lengths[int(chain)] += 1
            elif kind == "out" and instance == f"scan_out[{chain}]":
                parities[int(chain)] = int(parity)
    return lengths, parities


def prepare_netlist(source, target, model_files):
    """All threshold voltages share the RVT models. Cells without a model and without pins (taps, fill) get an
    empty module, and any other cell without a model stops the run."""
    text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", Path(source).read_text())
    defined = set()
    for path in model_files:
        defined.update(MODULE.findall(Path(path).read_text()))
    defined.update(MODULE.findall(text))
    empty = {}
    for cell, no_pins in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        if cell not in defined:
            empty[cell] = empty.get(cell, True) and bool(no_pins)
    missing = sorted(cell for cell, no_pins in empty.items() if not no_pins)
    if missing:
        raise ValueError(f"no simulation model for {', '.join(missing)}")
    stubs = "".join(f"module {cell}();\nendmodule\n" for cell in sorted(empty))
    Path(target).write_text(text + "\n" + stubs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist written from the placed or final database")
    parser.add_argument("description", help="scan_chains.tsv of the same database")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Inputs
    model_files = [KIT / name for name in KIT_FILES] + [ROOT / "tests/cases/scan_shift/cells.v"] + \
        [ROOT / name for name in MACRO_MODELS]
    try:
        lengths, parities = read_chains(arguments.description)
        prepare_netlist(arguments.netlist, out / "netlist.v", model_files)
    except (OSError, ValueError) as error:
        print(f"FAIL scan shift: cannot read the input ({error})")
        print("0 passed, 1 failed")
        return 1

    # Stimulus
    # A random load checks every bit at the chain's length and inversion. A constant load with one flipped bit
    # in the middle of each chain then shows that single bits move through it.
    longest = max(lengths)
    pattern_cycles = longest + 40
    cycles = pattern_cycles + 2 * longest + 20
    generator = random.Random(arguments.seed)
    streams = []
    flips = []
    for chain in range(CHAINS):
        stream = [generator.randint(0, 1) for _ in range(pattern_cycles)] + [0] * (cycles - pattern_cycles)
        flip = pattern_cycles + lengths[chain] // 2
        stream[flip] = 1
        streams.append(stream)
        flips.append(flip)
    with open(out / "stimulus.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")

    # Simulation
    observed_file = out / "observed.txt"
    observed_file.unlink(missing_ok=True)
    compile_command = ["iverilog", "-g2012", "-o", str(out / "scan_shift.vvp"), "-s", "scan_shift_tb",
                       *map(str, model_files), str(out / "netlist.v"), str(ROOT / "tests/cases/scan_shift/scan_shift_tb.sv")]
    run_command = ["vvp", "-n", str(out / "scan_shift.vvp"), f"+cycles={cycles}",
                   f"+stimulus={out / 'stimulus.mem'}", f"+observed={observed_file}"]
    for command, log in ((compile_command, "compile.log"), (run_command, "run.log")):
        with open(out / log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            print(f"FAIL scan shift: {command[0]} exited with {result.returncode} (log {out / log})")
            print("0 passed, 1 failed")
            return 1
    observed = observed_file.read_text().split() if observed_file.exists() else []
    if len(observed) != cycles:
        print(f"FAIL scan shift: {len(observed)} of {cycles} cycles observed (log {out / 'run.log'})")
        print("0 passed, 1 failed")
        return 1

    # Checks
    # The bit set before rising edge t leaves scan_out after edge t + length - 1, inverted by the chain's parity.
    passed = 0
    failed = 0
    for chain in range(CHAINS):
        length = lengths[chain]
        parity = parities[chain]
        column = [word[CHAINS - 1 - chain] for word in observed]
        for test in ("pattern", "flip"):
            problems = []
            if parity is None or length == 0:
                problems.append("the chain does not reach its scan_out")
            elif test == "pattern":
                if length > 1 and column[length - 2] in "01":
                    problems.append(f"known value at cycle {length - 2}, before the chain is full")
                for cycle in range(length - 1, pattern_cycles):
                    expected = str(streams[chain][cycle - length + 1] ^ parity)
                    if column[cycle] != expected:
                        problems.append(f"cycle {cycle} read {column[cycle]}, expected {expected}")
            else:
                for cycle in range(pattern_cycles + length - 1, cycles):
                    expected = str(streams[chain][cycle - length + 1] ^ parity)
                    if column[cycle] != expected:
                        problems.append(f"cycle {cycle} read {column[cycle]}, expected {expected}")
                seen = column[flips[chain] + length - 1]
                if seen != str(1 ^ parity):
                    problems.append(f"flipped bit not seen at cycle {flips[chain] + length - 1}")
            if problems:
                failed += 1
                print(f"FAIL chain {chain} {test} (length {length}): {len(problems)} problems, first: {problems[0]}")
            else:
                passed += 1
                print(f"PASS chain {chain} {test} (length {length}, parity {parity})")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
