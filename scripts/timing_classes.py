#!/usr/bin/env python3
"""Group the failing setup endpoints of a report_checks listing by start and end unit.

    timing_classes.py PATHS.rpt [--csv OUT.csv]

PATHS.rpt is written by scripts/timing_classes.tcl: one path for each failing endpoint, with input pins and fanout.
A unit is the first level of a register's or macro's hierarchical name (gen_*[n] loops keep their second level, with
the index as *), and a port's edge of the L by the port budgets of constraints/tpf_common.sdc. For each class the
table gives the worst slack, the number of endpoints, and on the worst path its logic depth (cells from the launch
register's output to the endpoint), its data path delay (launch clock pin to endpoint) and the share of that delay on
wires (the delays on the input-pin lines). Exits 1 on a report that it can't read in full.
"""
import argparse
import re
import sys
from collections import defaultdict

PORT_EDGES = [
    ("west ports", ("req_", "rsp_")),
    ("south ports", ("walk_",)),
    ("notch ports", ("inv_",)),
    ("ring ports", ("ring_",)),
    ("TAP ports", ("tap_",)),
    ("test ports", ("scan_", "test_mode")),
    ("reset ports", ("core_rst_n",)),
]


def unit(name):
    if "." not in name and "/" not in name:
        for edge, prefixes in PORT_EDGES:
            if name.startswith(prefixes):
                return edge
        return "port " + name
    parts = name.split("/")[0].split(".")
    first = re.sub(r"\[\d+\]", "[*]", parts[0])
    if first.startswith("gen_") and len(parts) > 2:
        return first + "." + parts[1]
    if len(parts) == 1:
        return "top-level cell"
    return first


def parse(text):
    paths = []
    blocks = text.split("Startpoint: ")[1:]
    for block in blocks:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end_line = next((line for line in lines if line.startswith("Endpoint: ")), None)
        slack_line = next((line for line in lines if line.strip().endswith(("slack (VIOLATED)", "slack (MET)"))), None)
        if end_line is None or slack_line is None:
            raise ValueError(f"path from {start}: no endpoint or slack line")
        end = end_line.split()[1]
        slack = float(slack_line.split()[0])
        # Data path: from the first pin line (the launch point) to "data arrival time"
        rows = []
        for line in lines:
            if "data arrival time" in line:
                break
            match = re.match(r"^\s*(\d+)?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)", line)
            if match:
                rows.append((match.group(1) is not None, float(match.group(2)), float(match.group(3)), match.group(5)))
        if not rows:
            raise ValueError(f"path from {start} to {end}: no pin lines")
        launch_time = rows[0][2]
        arrival = rows[-1][2]
        cells = [row for row in rows if row[0]]
        # The launch register's output (or a port's first line) is not a logic level
        depth = max(len(cells) - 1, 0) if "/" in rows[0][3] else len(cells)
        wire = sum(row[1] for row in rows[1:] if not row[0])
        paths.append({"start": start, "end": end, "slack": slack, "depth": depth,
                      "delay": arrival - launch_time, "wire": wire})
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--csv")
    args = parser.parse_args()
    try:
        text = open(args.report).read()
    except OSError as error:
        sys.exit(f"timing_classes: {error}")
    if "Startpoint: " not in text and "No paths found" not in text:
        print(f"timing_classes: {args.report} holds no path and no 'No paths found' line", file=sys.stderr)
        return 1
    try:
        paths = parse(text)
    except ValueError as error:
        print(f"timing_classes: {args.report}: {error}", file=sys.stderr)
        return 1
    classes = defaultdict(list)
    for path in paths:
        classes[(unit(path["start"]), unit(path["end"]))].append(path)
    rows = []
    for (start, end), members in classes.items():
        worst = min(members, key=lambda path: path["slack"])
        rows.append((worst["slack"], len(members), start, end, worst))
    rows.sort(key=lambda row: row[0])
    print(f"{len(paths)} failing endpoints in {len(rows)} classes")
    header = f"{'worst ps':>9} {'ends':>5} {'depth':>5} {'path ps':>8} {'wire %':>6}  start unit -> end unit (worst endpoint)"
    print(header)
    for slack, count, start, end, worst in rows:
        share = 100.0 * worst["wire"] / worst["delay"] if worst["delay"] > 0 else 0.0
        print(f"{slack:9.1f} {count:5d} {worst['depth']:5d} {worst['delay']:8.1f} {share:6.1f}  {start} -> {end} ({worst['end']})")
    if args.csv:
        with open(args.csv, "w") as out:
            out.write("worst_slack_ps,endpoints,depth,path_ps,wire_share,start_unit,end_unit,worst_start,worst_end\n")
            for slack, count, start, end, worst in rows:
                share = worst["wire"] / worst["delay"] if worst["delay"] > 0 else 0.0
                out.write(f"{slack},{count},{worst['depth']},{worst['delay']:.1f},{share:.3f},{start},{end},"
                          f"{worst['start']},{worst['end']}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
