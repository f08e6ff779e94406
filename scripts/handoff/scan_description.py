#!/usr/bin/env python3
"""Scan chains of the routed netlist, traced from its scan_in ports, for the hand-off."""

import argparse
import pathlib
import re
import sys
from collections import defaultdict

SCRIPT = "scripts/handoff/scan_description.py"
CHAINS = 16
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({NAME})\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(rf"\.(\w+)\s*\(\s*({NAME}(?:\s*\[\d+\])?|\d+'b[01])?\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+?)\s*;\s*$", re.S)
ASSIGN = re.compile(rf"^\s*assign\s+({NAME}(?:\s*\[\d+\])?)\s*=\s*({NAME}(?:\s*\[\d+\])?|\d+'b[01])\s*;\s*$", re.S)


class Problem(Exception):
    pass


def plain(name):
    """Net or instance name without Verilog escaping, as the database and the SDC spell it."""
    name = re.sub(r"\s+", "", name)
    return name[1:] if name.startswith("\\") else name


def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        cell = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                cell = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and cell:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and cell and pin:
                directions[cell][pin] = words[1]
    if not directions:
        raise Problem("no cell pins found in the LEF files")
    return directions


class Netlist:
    def __init__(self, path, directions):
        text = pathlib.Path(path).read_text()
        body = re.search(r"\bmodule\s+tpf\b(.*?)\bendmodule\b", text, re.S)
        if not body:
            raise Problem(f"{path}: no module tpf")
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        aliases = {}
        for statement in body.group(1).split(";")[1:]:
            statement = statement.strip() + ";"
            if statement.startswith(("wire", "supply")) or statement == ";":
                continue
            match = DECLARATION.match(statement)
            if match:
                direction, high, low, names = match.groups()
                for name in names.split(","):
                    name = plain(name)
                    if high is None:
                        self.ports[name] = direction
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            self.ports[f"{name}[{bit}]"] = direction
                continue
            match = ASSIGN.match(statement)
            if match:
                aliases[plain(match.group(1))] = plain(match.group(2))
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise Problem(f"{path}: cannot read the statement {statement[:80]!r}")
            cell, instance, connections = match.group(1), plain(match.group(2)), match.group(3)
            if cell not in directions:
                raise Problem(f"{path}: cell {cell} of {instance} is in no LEF file")
            self.cells[instance] = cell
            self.pins[instance] = {}
            for pin, net in CONNECTION.findall(connections):
                if not net or "'b" in net:
                    continue
                net = plain(net)
                self.pins[instance][pin] = net
                direction = directions[cell].get(pin)
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                elif direction == "INPUT":
                    self.loads[net].append((instance, pin))
        if not self.cells:
            raise Problem(f"{path}: no instances")

        # Names that an assign joins
        self.alias_of = defaultdict(list)
        for target, source in aliases.items():
            self.alias_of[source].append(target)

    def names(self, net):
        found, frontier = [net], [net]
        while frontier:
            frontier = [alias for name in frontier for alias in self.alias_of.get(name, [])]
            found += frontier
        return found

    def clock_root(self, net):
        for _ in range(64):
            if self.ports.get(net) == "input":
                return net
            if net not in self.driver:
                return "-"
            instance, _pin = self.driver[net]
            cell = self.cells[instance]
            if cell.startswith("ICG"):
                net = self.pins[instance].get("CLK")
            elif REPEATER.match(cell):
                net = self.pins[instance].get("A")
            else:
                return "-"
        return "-"

    def successors(self, net):
        """Next scan elements after a net, through buffers, inverters and the scan_out gate."""
        found = []
        frontier = [(net, 0)]
        while frontier:
            following = []
            for net, inversions in frontier:
                for name in self.names(net):
                    if name.startswith("scan_out[") and self.ports.get(name) == "output":
                        found.append(("out", name, inversions))
                    for instance, pin in self.loads.get(name, []):
                        cell = self.cells[instance]
                        if cell.startswith("SDF") and pin == "SI":
                            found.append(("flop", instance, inversions))
                        elif cell.startswith("DLL") and pin == "D":
                            found.append(("lockup", instance, inversions))
                        elif REPEATER.match(cell) or instance.startswith("scan_out_gate"):
                            output = self.pins[instance].get("Y")
                            if output:
                                following.append((output, inversions + bool(INVERTER.match(cell))))
            frontier = following
        return found


def trace(netlist):
    chains = []
    on_chain = set()
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        if netlist.ports.get(port) != "input":
            raise Problem(f"the netlist has no input {port}")
        elements = [{"kind": "in", "instance": port, "cell": "-", "clock": "-", "parity": 0}]
        net, parity, inverters = port, 0, 0
        while True:
            successors = netlist.successors(net)
            if len(successors) != 1:
                where = "fork" if successors else "dead end"
                raise Problem(f"chain {chain}: {where} at net {net} after {elements[-1]['instance']}")
            kind, name, inversions = successors[0]
            parity = (parity + inversions) % 2
            inverters += inversions
            if kind == "out":
                elements.append({"kind": "out", "instance": name, "cell": "-", "clock": "-", "parity": parity})
                break
            if name in on_chain:
                raise Problem(f"chain {chain}: {name} is reached twice")
            on_chain.add(name)
            clock = netlist.clock_root(netlist.pins[name].get("CLK"))
            elements.append({"kind": kind, "instance": name, "cell": netlist.cells[name], "clock": clock,
                             "parity": parity})
            if kind == "flop":
                parity ^= 1
                net = netlist.pins[name].get("QN")
            else:
                net = netlist.pins[name].get("Q")
            if net is None:
                raise Problem(f"chain {chain}: {name} drives nothing")
        if elements[-1]["instance"] != f"scan_out[{chain}]":
            raise Problem(f"chain {chain} ends at {elements[-1]['instance']}")
        chains.append((elements, inverters))
    return chains, on_chain


def off_reason(instance, cell):
    if "first_stage" in instance:
        return "synchronizer first stage"
    if cell.startswith("DFFASRH"):
        return "asynchronous set or reset"
    return ""


def write(chains, on_chain, netlist, source, summary_path, cells_path):
    header = f"# generated by {SCRIPT} from {source}"
    rows = ["\t".join(["chain", "scan_in", "scan_out", "length", "first_flop", "last_flop", "inversions",
                       "scan_out_inverted", "clocks", "lockups"])]
    cell_rows = ["\t".join(["chain", "position", "kind", "instance", "cell", "clock", "inverted", "note"])]
    problems = []
    for chain, (elements, inverters) in enumerate(chains):
        flops = [element for element in elements if element["kind"] == "flop"]
        position = 0
        lockups = []
        clocks = []
        for index, element in enumerate(elements):
            note = ""
            if element["kind"] == "flop":
                shown = str(position)
                position += 1
                if element["clock"] not in clocks:
                    clocks.append(element["clock"])
            else:
                shown = "-"
            if element["kind"] == "lockup":
                before, after = elements[index - 1], elements[index + 1]
                if before["kind"] != "flop" or after["kind"] != "flop":
                    problems.append(f"{element['instance']} is not between two flops")
                    continue
                note = f"{before['clock']} to {after['clock']}, before position {position}"
                lockups.append(f"{element['instance']} at {position} ({before['clock']} to {after['clock']})")
            cell_rows.append("\t".join([str(chain), shown, element["kind"], element["instance"], element["cell"],
                                        element["clock"], str(element["parity"]), note]))
        if not flops:
            problems.append(f"chain {chain} has no flop")
            continue
        rows.append("\t".join([str(chain), elements[0]["instance"], elements[-1]["instance"], str(len(flops)),
                               flops[0]["instance"], flops[-1]["instance"], str(len(flops) + inverters),
                               str(elements[-1]["parity"]), " ".join(clocks), "; ".join(lockups) or "-"]))

    off = 0
    for instance in sorted(netlist.cells):
        cell = netlist.cells[instance]
        if not SEQUENTIAL.match(cell) or instance in on_chain:
            continue
        reason = off_reason(instance, cell)
        if not reason:
            problems.append(f"{instance} ({cell}) is on no chain and has no reason to be off")
        clock = netlist.clock_root(netlist.pins[instance].get("CLK"))
        cell_rows.append("\t".join(["-", "-", "off", instance, cell, clock, "-", reason]))
        off += 1

    pathlib.Path(summary_path).write_text("\n".join([header] + rows) + "\n")
    pathlib.Path(cells_path).write_text("\n".join([header] + cell_rows) + "\n")
    return problems, off


def compare(chains, reference_path):
    """Differences from the chain description that scripts/scan_chains.tcl traced from the database."""
    lines = pathlib.Path(reference_path).read_text().splitlines()
    expected = defaultdict(list)
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 7:
            raise Problem(f"{reference_path}: cannot read {line!r}")
        chain, _position, kind, instance, _cell, clock, parity = fields
        if kind in ("in", "flop", "lockup", "out"):
            expected[int(chain)].append((kind, instance.replace("\\", ""), clock, parity))
    differences = []
    for chain, (elements, _inverters) in enumerate(chains):
        traced = [(element["kind"], element["instance"], element["clock"], str(element["parity"]))
                  for element in elements]
        if traced != expected[chain]:
            index = next((i for i, (a, b) in enumerate(zip(traced, expected[chain])) if a != b),
                         min(len(traced), len(expected[chain])))
            differences.append(f"chain {chain} differs from the database trace at element {index}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give the cells' pin directions")
    parser.add_argument("--summary", required=True, help="one row per chain")
    parser.add_argument("--cells", required=True,
                        help="one row per element in shift order, then the cells off the chains")
    parser.add_argument("--against", help="scan_chains.tsv of the same layout, written by scripts/scan_chains.tcl")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, read_directions(arguments.lef))
        chains, on_chain = trace(netlist)
        problems, off = write(chains, on_chain, netlist, pathlib.Path(arguments.netlist).name,
                              arguments.summary, arguments.cells)
        if arguments.against:
            problems += compare(chains, arguments.against)
    except (OSError, Problem) as error:
        print(f"FAIL scan description: {error}")
        return 1

    lengths = [sum(1 for element in elements if element["kind"] == "flop") for elements, _ in chains]
    lockups = sum(1 for elements, _ in chains for element in elements if element["kind"] == "lockup")
    print(f"scan description: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all, "
          f"{lockups} lockup latches, {off} cells off the chains")
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        print(f"FAIL scan description: {len(problems)} problems")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
