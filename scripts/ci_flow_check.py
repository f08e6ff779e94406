#!/usr/bin/env python3
"""Check the placed design in every mode, and the flow's logs, for what CI must not let through.

With --constraints-only, a synthesized database is held to its constraints alone (every mode's names read, and
check_setup in func), and no flow log is read. --config names the product's flow settings (flow/tpf_830.mk, or
flow/tpf_900.mk for the 900 MHz grade), which set its period.
"""

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

MODES = ["func", "shift", "capture", "mbist"]

# The reset ports are bounded by set_max_delay alone and have no input delay.
ASYNCHRONOUS_INPUTS = {"core_rst_n", "ring_rst_n", "tap_trst_n"}
MISSING_INPUT_DELAY = re.compile(r"^Warning: There (?:is|are) \d+ input ports? missing set_input_delay")

# Lines that fail the check, as OpenROAD and OpenSTA print them
PROBLEMS = [
    (re.compile(r"^ci_flow_check: FAIL (.*)"), "{0}"),
    (re.compile(r"^Warning: There (?:is|are) (.*)"), "check_setup: {0}"),
    (re.compile(r"^\[WARNING STA-\d+\] (.*(?:'[^']*' not found|no valid objects).*)"), "constraint matches nothing: {0}"),
    (re.compile(r"^\[ERROR (.*)"), "error: {0}"),
]


def run_mode(root, odb, mode, log_dir, config, constraints_only):
    """Run the Tcl check for one mode under the flow's environment and return its output."""
    command = [
        "make", "--no-print-directory", "-C", os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
        f"DESIGN_CONFIG={root}/{config}", "run",
        f"RUN_SCRIPT={root}/scripts/ci_flow_check.tcl", f"RUN_LOG_NAME_STEM=ci_{mode}", "NUM_CORES=1",
        f"CI_MODE={mode}", f"CI_ODB={odb}", f"CI_CONSTRAINTS_ONLY={1 if constraints_only else 0}",
    ]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (log_dir / f"ci_flow_check_{mode}.log").write_text(result.stdout)
    return result.returncode, result.stdout


def problems_in(text, limit=20):
    found = []
    lines = text.splitlines()
    for number, line in enumerate(lines):
        if MISSING_INPUT_DELAY.match(line):
            # check_setup -verbose lists the ports indented below; the flow's own logs give only the count
            names = []
            for item in lines[number + 1:]:
                if not item.startswith("  "):
                    break
                names.append(item.strip())
            found += [f"input {name} has no set_input_delay" for name in names if name not in ASYNCHRONOUS_INPUTS]
            continue
        for pattern, template in PROBLEMS:
            match = pattern.match(line)
            if match:
                found.append(template.format(match.group(1)))
                break
    return found[:limit], len(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="placed database")
    parser.add_argument("--logs", help="the flow's log folder, whose floorplan and placement logs are read")
    parser.add_argument("--config", default="flow/tpf_830.mk", help="the product's flow settings")
    parser.add_argument("--constraints-only", action="store_true",
                        help="a synthesized database: constraints alone, no flow logs")
    parser.add_argument("--out", required=True, help="folder for this check's own logs")
    args = parser.parse_args()

    root = pathlib.Path(__file__).resolve().parent.parent
    odb = pathlib.Path(args.odb).resolve()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = 0

    if not odb.is_file():
        print(f"ci_flow_check: FAIL {odb} does not exist")
        return 1

    # Flow logs
    if args.constraints_only:
        logs = []
        print("ci_flow_check: constraints only, no flow logs read")
    elif args.logs is None:
        print("ci_flow_check: FAIL --logs is needed unless --constraints-only is given")
        return 1
    else:
        logs = sorted(pathlib.Path(args.logs).glob("[23]_*.log"))
        if not logs:
            print(f"ci_flow_check: FAIL no floorplan or placement logs in {args.logs}")
            failures += 1
    for log in logs:
        listed, count = problems_in(log.read_text(errors="replace"))
        for item in listed:
            print(f"ci_flow_check: FAIL {log.name}: {item}")
        failures += count

    # Modes
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(MODES)) as pool:
        runs = {mode: pool.submit(run_mode, root, odb, mode, out, args.config, args.constraints_only) for mode in MODES}
    for mode in MODES:
        code, text = runs[mode].result()
        listed, count = problems_in(text)
        for item in listed:
            print(f"ci_flow_check: FAIL {mode}: {item}")
        if count > len(listed):
            print(f"ci_flow_check: FAIL {mode}: {count - len(listed)} more, see {out}/ci_flow_check_{mode}.log")
        if "ci_flow_check: DONE" not in text:
            print(f"ci_flow_check: FAIL {mode}: the check did not finish (exit {code})")
            count += 1
        failures += count

    print(f"ci_flow_check: {failures} problems")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
