#!/usr/bin/env python3
"""Text bad inputs for the self-test of the check scripts."""

import argparse
import math
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CELL = re.compile(r"^(\s*[A-Za-z][A-Za-z0-9_]*_ASAP7_75t_)(R|L)(\s+\S+\s*\()", re.MULTILINE)
PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)")
FEED = re.compile(r'^(\s*)\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\],?\s*$')


def substitute(text, pattern, replacement, label):
    """Apply one edit that must match exactly once, so that a changed source never yields a silent no-op."""
    result, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
    if count != 1:
        raise SystemExit(f"make_inputs: {label} matched {count} times, expected once")
    return result


# SLVT share
def slvt(arguments):
    text = Path(arguments.netlist).read_text()
    lines = text.splitlines(keepends=True)
    logic = [index for index, line in enumerate(lines) if CELL.match(line) and not PHYSICAL.match(line)]
    wanted = math.ceil(len(logic) * arguments.share / 100)
    step = len(logic) / max(1, wanted)
    for count in range(wanted):
        index = logic[int(count * step)]
        lines[index] = CELL.sub(r"\1SL\3", lines[index], count=1)
    Path(arguments.out).write_text("".join(lines))
    print(f"make_inputs: {wanted} of {len(logic)} cells renamed to SLVT in {arguments.out}")


# RTL with a control register left out of reset
RTL_EDITS = {
    "request_ready": ("rtl/tpf_request_port.sv", r"^(\s*)ready <= 1'b0;", r"\1ready <= ready;"),
    "response_valid": ("rtl/tpf_response.sv", r"^(\s*)output_valid <= 1'b0;", r"\1output_valid <= output_valid;"),
    "syntax": ("rtl/tpf_response.sv", r"^(\s*assign rsp_valid = reset_n && output_valid);", r"\1"),
}


def rtl(arguments):
    source, pattern, replacement = RTL_EDITS[arguments.edit]
    text = substitute((ROOT / source).read_text(), pattern, replacement, f"{arguments.edit} in {source}")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / Path(source).name).write_text(text)
    print(f"make_inputs: {out / Path(source).name} ({arguments.edit})")


# Bump feeds
def sources(arguments):
    lines = Path(arguments.toml).read_text().splitlines()
    kept = []
    net = None
    dropped = False
    feeds = {}
    for line in lines:
        start = re.match(r"^sources\.(\w+)\s*=\s*\[\s*$", line)
        if start:
            net = start.group(1)
            feeds[net] = []
            dropped = arguments.edit == "no_vss" and net == "VSS"
            if not dropped:
                kept.append(line)
            continue
        if net and line.strip() == "]":
            net = None
            if dropped:
                continue
        feed = FEED.match(line) if net else None
        if feed:
            feeds[net].append(line)
            if arguments.edit == "single_far":
                continue
            if arguments.edit == "unparsed" and net == "VDD" and len(feeds[net]) % 2 == 0:
                # The same feed in valid TOML, with spaces inside the brackets and a literal string
                indent, layer, x, y = feed.groups()
                line = f"{indent}[ '{layer}', {x}, {y} ],"
            if arguments.edit == "no_vss" and net == "VSS":
                continue
            if arguments.edit == "off_strap" and net == "VDD" and len(feeds[net]) == 1:
                # The M9 straps run north to south, so 3 um east puts the feed on the VSS strap between two VDD straps
                indent, layer, x, y = feed.groups()
                line = f'{indent}["{layer}", {float(x) + 3.0:.3f}, {y}],'
                print(f"make_inputs: VDD feed at ({x}, {y}) moved to ({float(x) + 3.0:.3f}, {y})")
        kept.append(line)
    if not feeds.get("VDD") or not feeds.get("VSS"):
        raise SystemExit(f"make_inputs: {arguments.toml} has no VDD and VSS feeds")

    if arguments.edit == "single_far":
        # Each net keeps the one feed farthest from the middle of the die box.
        for net, found in feeds.items():
            def distance(line):
                _, _, x, y = FEED.match(line).groups()
                return math.hypot(float(x) - arguments.center[0], float(y) - arguments.center[1])
            farthest = max(found, key=distance)
            kept.insert(kept.index(f"sources.{net} = [") + 1, farthest)
            print(f"make_inputs: {net} fed at{farthest.strip().rstrip(',')} only")
    Path(arguments.out).write_text("\n".join(kept) + "\n")
    print(f"make_inputs: {arguments.out} ({arguments.edit})")


# Constraints with a clock-path slew limit
def sdc(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in (ROOT / "constraints").glob("*.sdc"):
        shutil.copy(path, out / path.name)
    with open(out / "tpf_func.sdc", "a") as handle:
        handle.write(f"\nset_max_transition -clock_path {arguments.clock_slew} [all_clocks]\n")
    print(f"make_inputs: {out}/tpf_func.sdc with a {arguments.clock_slew} ps clock-path slew limit")


# Chain description
def chains(arguments):
    lines = Path(arguments.tsv).read_text().splitlines()
    if arguments.edit == "parity":
        pattern = re.compile(rf"^{arguments.chain}\t-\tout\tscan_out\[{arguments.chain}\]\t-\t-\t([01])$")
        matches = [index for index, line in enumerate(lines) if pattern.match(line)]
        if len(matches) != 1:
            raise SystemExit(f"make_inputs: no single scan_out row for chain {arguments.chain}")
        index = matches[0]
        parity = 1 - int(pattern.match(lines[index]).group(1))
        lines[index] = lines[index][:-1] + str(parity)
    elif arguments.edit == "header":
        lines[0] = lines[0].replace("chain\t", "chains\t", 1)
    elif arguments.edit == "short_line":
        flops = [index for index, line in enumerate(lines) if "\tflop\t" in line]
        lines[flops[len(flops) // 2]] = "\t".join(lines[flops[len(flops) // 2]].split("\t")[:5])
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"make_inputs: {arguments.out} ({arguments.edit})")


# Netlist with a cell that has no simulation model
def unknown_cell(arguments):
    text = Path(arguments.netlist).read_text()
    text = substitute(text, r"^(\s*)AND2x2_ASAP7_75t_R(\s+scan_out_gate_0\s*\()", r"\1AND2x9_ASAP7_75t_R\2",
                      "scan_out_gate_0")
    Path(arguments.out).write_text(text)
    print(f"make_inputs: {arguments.out} with scan_out_gate_0 as AND2x9")


# Netlist whose first waiter-count flop samples an unknown, for the power-up stand-in of the reset simulation
def unknown_waiter(arguments):
    text = Path(arguments.netlist).read_text()
    text = substitute(text, r"(\\u_miss_queue\.entry_waiters\[0\]\[0\]\S*\s*\([^;]*?\.D\()[^)]*\)", r"\g<1>1'bx)",
                      "D of u_miss_queue.entry_waiters[0][0]")
    Path(arguments.out).write_text(text)
    print(f"make_inputs: {arguments.out} with D of u_miss_queue.entry_waiters[0][0] tied to 1'bx")


# Switching activity in sign-off's format, written for another netlist
def activity(arguments):
    lines = [f'set "::so::activity({port})" {{{rate} {duty}}}'
             for port, rate, duty in (("clk", "1e+09", "0.5"), ("rst_n", "0", "1"), ("in_valid", "2.5e+08", "0.3"))]
    for cell in range(arguments.cells):
        for pin in ("A", "Y"):
            lines.append(f'set "::so::activity(u_core.u_datapath.cell{cell}.{pin})" {{2e+08 0.5}}')
    lines.append(
        "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
        "[get_ports *] sta::set_power_input_port_activity] {\n"
        "    foreach object $objects {\n"
        "        set name [string map {\\\\ {} / .} [get_full_name $object]]\n"
        "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }\n"
        "    }\n"
        "}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"make_inputs: {arguments.out} with {2 * arguments.cells} pins of another netlist")


# IR script that sets each load's full power on top of the solver's own
def ir_script(arguments):
    source = "scripts/ir_drop.tcl"
    text = substitute((ROOT / source).read_text(),
                      r"(set extra_mw \[expr \{\$scale \* \$mw) - \[dict get \$load_mw\(streaming\) \$name\](\}\])",
                      r"\1\2", f"streaming share in {source}")
    Path(arguments.out).write_text(text)
    print(f"make_inputs: {arguments.out} counts every cell's streaming power twice")


# Hand-off views, each written as a file of its own, since the case folder holds links into the good hand-off
def handoff(arguments):
    source, out = Path(arguments.source), Path(arguments.out)
    text = source.read_text()
    if arguments.edit == "lef_pin":
        def moved(match):
            x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
            return f"{match.group(1)}{x0 + 1:g} {y0:g} {x1 + 1:g} {y1:g} ;"
        text = substitute(text, r"^(  PIN req_valid\n(?:(?!  END).*\n)*?\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;",
                          moved, "the first RECT of pin req_valid")
        label = "pin req_valid moved 1 um east"
    elif arguments.edit == "liberty_value":
        first = re.search(r'values\("([-\d.]+)', text)
        if not first:
            raise SystemExit(f"make_inputs: {source} has no values")
        changed = f"{float(first.group(1)) + 1:.5f}"
        text = text[:first.start(1)] + changed + text[first.end(1):]
        label = f"first value {first.group(1)} changed to {changed}"
    elif arguments.edit == "scan_si":
        rows = [line.split("\t") for line in Path(arguments.chains).read_text().splitlines()[1:]]
        flop = next((row[4] for row in rows[1:] if row[0] == str(arguments.chain)), None)
        if flop is None:
            raise SystemExit(f"make_inputs: {arguments.chains} has no chain {arguments.chain}")
        text = substitute(text, rf"^(\s*\w+\s+\\?{re.escape(flop)}\s*\([^;]*?\.SI\()[^)]*\)", r"\1selftest_open_si)",
                          f"SI of {flop}")
        label = f"SI of {flop}, the first flop of chain {arguments.chain}, renamed"
    out.unlink(missing_ok=True)
    out.write_text(text)
    print(f"make_inputs: {out} ({label})")


# Pin table: one pin moved by one M6 track (0.144 um), or a line cut short
def pins(arguments):
    text = Path(arguments.table).read_text()
    if arguments.edit == "moved":
        text = substitute(text, r"^(req_valid\tM6\t\d+\t)(\d+)(\t\d+\t)(\d+)$",
                          lambda match: f"{match[1]}{int(match[2]) + 144}{match[3]}{int(match[4]) + 144}",
                          "req_valid's pin")
    else:
        text = substitute(text, r"^(req_valid\tM6\t\d+\t\d+)\t.*$", r"\1", "req_valid's pin")
    Path(arguments.out).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("slvt")
    command.add_argument("netlist")
    command.add_argument("out")
    command.add_argument("--share", type=float, required=True, help="percent of logic cells renamed to SLVT")
    command.set_defaults(run=slvt)

    command = commands.add_parser("rtl")
    command.add_argument("edit", choices=sorted(RTL_EDITS))
    command.add_argument("out", help="folder for the edited copy")
    command.set_defaults(run=rtl)

    command = commands.add_parser("sources")
    command.add_argument("edit", choices=["single_far", "unparsed", "no_vss", "off_strap"])
    command.add_argument("toml")
    command.add_argument("out")
    command.add_argument("--center", type=float, nargs=2, default=[121.5, 81.0], metavar=("X", "Y"))
    command.set_defaults(run=sources)

    command = commands.add_parser("sdc")
    command.add_argument("out", help="folder for the constraint copies")
    command.add_argument("--clock-slew", type=float, required=True)
    command.set_defaults(run=sdc)

    command = commands.add_parser("chains")
    command.add_argument("edit", choices=["parity", "header", "short_line"])
    command.add_argument("tsv")
    command.add_argument("out")
    command.add_argument("--chain", type=int, default=5)
    command.set_defaults(run=chains)

    command = commands.add_parser("unknown_cell")
    command.add_argument("netlist")
    command.add_argument("out")
    command.set_defaults(run=unknown_cell)

    command = commands.add_parser("unknown_waiter")
    command.add_argument("netlist")
    command.add_argument("out")
    command.set_defaults(run=unknown_waiter)

    command = commands.add_parser("activity")
    command.add_argument("out")
    command.add_argument("--cells", type=int, default=200)
    command.set_defaults(run=activity)

    command = commands.add_parser("ir_script")
    command.add_argument("edit", choices=["double_count"])
    command.add_argument("out")
    command.set_defaults(run=ir_script)

    command = commands.add_parser("handoff")
    command.add_argument("edit", choices=["lef_pin", "liberty_value", "scan_si"])
    command.add_argument("source")
    command.add_argument("out")
    command.add_argument("--chains", help="tpf_scan_chains.tsv of the hand-off, for scan_si")
    command.add_argument("--chain", type=int, default=3)
    command.set_defaults(run=handoff)

    command = commands.add_parser("pins")
    command.add_argument("edit", choices=["moved", "short_line"])
    command.add_argument("table")
    command.add_argument("out")
    command.set_defaults(run=pins)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
