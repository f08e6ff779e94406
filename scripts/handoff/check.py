#!/usr/bin/env python3
"""Hand-off views of tpf: every one present, not empty, readable and in agreement with the netlist."""

import argparse
import hashlib
import pathlib
import re
import sys
import tomllib
from collections import defaultdict

MODES = ["func", "shift", "capture", "mbist"]
MODEL_MODES = ["func", "shift", "capture"]
CORNERS = ["ss", "ff"]
CLOCKS = ["core_clk", "ring_clk", "tap_tck"]
# The core period in the at-speed modes is the product's, set from --core-period-ps
PERIODS = {"shift": [10000, 10000, 10000], "func": [1205, 8000, 20000]}
CASES = {"func": (0, 0), "shift": (1, 1), "capture": (1, 0), "mbist": (0, 0)}
ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]
SRAMS = 12
CHAINS = 16
SCRIPT = "scripts/handoff/scan_description.py"

# Smallest size that a view can have and still be whole
VIEWS = {"tpf.gds": 1_000_000, "tpf.v": 100_000, "tpf_pg.v": 100_000, "tpf.lef": 10_000, "tpf.spef": 1_000_000,
         "tpf_scan_chains.tsv": 500, "tpf_scan_cells.tsv": 10_000}
VIEWS.update({f"tpf_{mode}.sdc": 10_000 for mode in MODES})
VIEWS.update({f"tpf_{mode}_{corner}.lib": 10_000 for mode in MODEL_MODES for corner in CORNERS})

# Edge of the L for each port, as the Interface document places them
EDGES = [(r"^(req_|rsp_|core_clk$|core_rst_n$)", "west"), (r"^walk_", "south"), (r"^inv_", "notch south"),
         (r"^(ring_|tap_|scan_|test_mode$)", "north")]


class Problem(Exception):
    pass


def bits(names, high, low):
    if high is None:
        return names
    return [f"{name}[{bit}]" for name in names for bit in range(min(high, low), max(high, low) + 1)]


# Netlists
def read_ports(text):
    ports = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                  text, re.M):
        names = [name.strip() for name in names.split(",")]
        for name in bits(names, int(high) if high else None, int(low) if low else None):
            ports[name] = direction
    return ports


def read_instances(text):
    instances = {}
    for cell, name, body in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*)\);", text, re.M):
        if cell not in ("module", "input", "output", "inout", "wire"):
            instances[name.lstrip("\\")] = (cell, body)
    return instances


def check_netlists(views, facts):
    problems = []
    plain = (views / "tpf.v").read_text()
    supplied = (views / "tpf_pg.v").read_text()
    ports = read_ports(plain)
    if not ports or not re.search(r"^module tpf\b", plain, re.M):
        raise Problem("tpf.v has no module tpf or no ports")
    facts["ports"] = ports
    facts["wires"] = len(re.findall(r"^\s*wire\s", plain, re.M))
    instances = read_instances(plain)
    facts["instances"] = instances
    srams = [name for name, (cell, _) in instances.items() if cell.startswith("fake")]
    if len(srams) != SRAMS:
        problems.append(f"tpf.v has {len(srams)} SRAMs, not {SRAMS}")
    supplied_ports = read_ports(supplied)
    if supplied_ports != {**ports, "VDD": "inout", "VSS": "inout"}:
        problems.append("tpf_pg.v's ports are not those of tpf.v with VDD and VSS")
    supplied_instances = read_instances(supplied)
    for name, (cell, _) in instances.items():
        if supplied_instances.get(name, (None,))[0] != cell:
            problems.append(f"{name} ({cell}) is not in tpf_pg.v as the same cell")
    unsupplied = [name for name, (_, body) in supplied_instances.items()
                  if ".VDD(VDD)" not in body or ".VSS(VSS)" not in body]
    if unsupplied:
        problems.append(f"{len(unsupplied)} instances of tpf_pg.v lack VDD or VSS, {unsupplied[0]} first")
    facts["summary"].append(f"netlists: {len(ports)} ports, {len(instances)} instances without supplies and "
                            f"{len(supplied_instances)} with them (taps, decaps and fillers)")
    return problems


# LEF
def read_lef(path):
    text = path.read_text()
    macro = re.search(r"^MACRO tpf\n(.*?)^END tpf$", text, re.S | re.M)
    if not macro:
        raise Problem("tpf.lef has no MACRO tpf")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+) ;", pin)
        use = re.search(r"USE (\w+) ;", pin)
        rects = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, *map(float, words[1:5])))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                raise Problem(f"pin {name} has a {words[0]}, which this check does not read")
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, rects)
    obstructions = defaultdict(list)
    obs = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
    layer = None
    for line in (obs.group(1) if obs else "").splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["POLYGON"]:
            values = list(map(float, words[1:-1]))
            obstructions[layer].append(list(zip(values[0::2], values[1::2])))
        elif words:
            obstructions[layer].append(words[0])
    return {"class": re.search(r"^\s*CLASS (\w+) ;", body, re.M), "size": size, "pins": pins,
            "obstructions": obstructions}


def inside(polygon, x, y):
    """Point in or on a rectilinear polygon."""
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if x0 == x1 and min(y0, y1) <= y <= max(y0, y1) and x == x0:
            return True
        if y0 == y1 and min(x0, x1) <= x <= max(x0, x1) and y == y0:
            return True
        if x0 == x1 and min(y0, y1) <= y < max(y0, y1) and x < x0:
            crossings += 1
    return crossings % 2 == 1


def edges_of(polygon):
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    named = {}
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if x0 == x1:
            name = "west" if x0 == min(xs) else "east" if x0 == max(xs) else "notch west"
        else:
            name = "south" if y0 == min(ys) else "north" if y0 == max(ys) else "notch south"
        named[name] = ((min(x0, x1), min(y0, y1)), (max(x0, x1), max(y0, y1)))
    return named


def touches(rect, segment):
    _layer, x0, y0, x1, y1 = rect
    (sx0, sy0), (sx1, sy1) = segment
    return x0 <= sx1 and sx0 <= x1 and y0 <= sy1 and sy0 <= y1


def check_lef(views, facts, feeds_path):
    problems = []
    lef = read_lef(views / "tpf.lef")
    if not lef["class"] or lef["class"].group(1) != "BLOCK" or not lef["size"]:
        raise Problem("tpf.lef's macro has no CLASS BLOCK or no SIZE")
    width, height = float(lef["size"].group(1)), float(lef["size"].group(2))
    facts["size"] = (width, height)

    # Outline and obstructions
    overlap = lef["obstructions"].get("OVERLAP", [])
    if len(overlap) != 1 or not isinstance(overlap[0], list) or len(overlap[0]) != 6:
        raise Problem("tpf.lef has no OVERLAP polygon of six corners")
    outline = overlap[0]
    if (min(x for x, _ in outline), min(y for _, y in outline), max(x for x, _ in outline),
            max(y for _, y in outline)) != (0, 0, width, height):
        problems.append("the OVERLAP polygon does not fill the SIZE box")
    for layer in ROUTING_LAYERS:
        if lef["obstructions"].get(layer) != [outline]:
            problems.append(f"obstruction on {layer} is not the L")
    for layer in set(lef["obstructions"]) - set(ROUTING_LAYERS) - {"OVERLAP"}:
        problems.append(f"obstruction on {layer}")
    facts["outline"] = outline
    edges = edges_of(outline)
    if set(edges) != {"west", "south", "east", "north", "notch west", "notch south"}:
        raise Problem(f"the outline's edges are {sorted(edges)}, not an L with a northeast notch")

    # Signal pins on their edges
    ports = facts["ports"]
    signal = {name: pin for name, pin in lef["pins"].items() if name not in ("VDD", "VSS")}
    if set(signal) != set(ports):
        missing, extra = sorted(set(ports) - set(signal)), sorted(set(signal) - set(ports))
        problems.append(f"LEF pins differ from the netlist's ports: missing {missing[:5]}, extra {extra[:5]}")
    counts = defaultdict(int)
    for name, (direction, use, rects) in sorted(signal.items()):
        if name in ports and (direction or "").lower() != ports[name]:
            problems.append(f"pin {name} is {direction}, the netlist's port {ports[name]}")
        if use != "SIGNAL" or not rects:
            problems.append(f"pin {name} has USE {use} and {len(rects)} shapes")
            continue
        expected = next((edge for pattern, edge in EDGES if re.search(pattern, name)), None)
        for rect in rects:
            if rect[0] not in ROUTING_LAYERS:
                problems.append(f"pin {name} on layer {rect[0]}")
            if expected is None or not touches(rect, edges[expected]):
                problems.append(f"pin {name} is not on the {expected or 'expected'} edge")
        counts[expected] += 1
    facts["summary"].append("pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))

    # Supply landings under the bumps
    with open(feeds_path, "rb") as stream:
        sources = tomllib.load(stream)["power"]["sources"]
    for net_name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net_name not in lef["pins"]:
            problems.append(f"no pin {net_name}")
            continue
        direction, pin_use, rects = lef["pins"][net_name]
        if pin_use != use or not rects:
            problems.append(f"pin {net_name} has USE {pin_use} and {len(rects)} shapes")
        for rect in rects:
            corners = [(rect[1], rect[2]), (rect[3], rect[2]), (rect[1], rect[4]), (rect[3], rect[4])]
            if rect[0] != "M9" or not all(inside(outline, x, y) for x, y in corners):
                problems.append(f"{net_name} landing {rect} is not on M9 inside the L")
        fed = set()
        for layer, x, y in sources.get(net_name, []):
            covering = [rect for rect in rects
                        if rect[0] == layer and rect[1] <= x <= rect[3] and rect[2] <= y <= rect[4]]
            if not covering:
                problems.append(f"feed point {net_name} {layer} ({x}, {y}) of {feeds_path} is on no landing")
            fed.update(covering)
        if not sources.get(net_name):
            problems.append(f"{feeds_path} has no feed point of {net_name}")
        for rect in set(rects) - fed:
            problems.append(f"{net_name} landing {rect} has no feed point")
    facts["summary"].append(f"LEF: {width} x {height} um box, L {outline}, "
                            f"{len(lef['pins']['VDD'][2]) if 'VDD' in lef['pins'] else 0} VDD and "
                            f"{len(lef['pins']['VSS'][2]) if 'VSS' in lef['pins'] else 0} VSS landings on M9")
    return problems


# GDS
def check_gds(views, facts):
    import klayout.db

    problems = []
    layout = klayout.db.Layout()
    layout.read(str(views / "tpf.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["tpf"]:
        raise Problem(f"top cells {tops}, not tpf alone")
    top = layout.cell("tpf")
    box = top.dbbox()
    if (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)) != (0, 0, *facts["size"]):
        problems.append(f"tpf's extent {box} is not the LEF's box")
    used = defaultdict(int)
    for instance in top.each_inst():
        used[layout.cell(instance.cell_index).name] += instance.size()
    empty = [name for name in used if layout.cell(name).is_empty() or layout.cell(name).bbox().empty()]
    if any(not name.startswith("fake") for name in empty):
        problems.append(f"empty cell layouts: {sorted(name for name in empty if not name.startswith('fake'))[:5]}")
    netlist_cells = defaultdict(int)
    for cell, _ in facts["instances"].values():
        netlist_cells[cell] += 1
    for cell, count in netlist_cells.items():
        if used.get(cell, 0) != count:
            problems.append(f"{cell}: {used.get(cell, 0)} in the GDS, {count} in the netlist")
    shapes = sum(top.shapes(index).size() for index in layout.layer_indexes())
    facts["summary"].append(f"GDS: top cell tpf, {len(used)} cells placed {sum(used.values())} times, {shapes} shapes "
                            f"in tpf itself, empty: {', '.join(sorted(empty)) or 'none'}")
    return problems


# SPEF
def check_spef(views, facts):
    problems = []
    nets = ends = 0
    ports = {}
    section = None
    with open(views / "tpf.spef") as stream:
        header = "".join(next(stream) for _ in range(3))
        for line in stream:
            if line.startswith("*D_NET"):
                nets += 1
                section = None
            elif line.startswith("*END"):
                ends += 1
            elif line.startswith("*PORTS"):
                section = "ports"
            elif section == "ports" and line.strip():
                name, direction = line.split()[:2]
                ports[name] = direction
    if '*DESIGN "tpf"' not in header:
        problems.append("tpf.spef is not of design tpf")
    expected = {name: {"input": "I", "output": "O", "inout": "B"}[kind] for name, kind in facts["ports"].items()}
    if ports != expected:
        problems.append(f"*PORTS lists {len(ports)} ports, not the netlist's {len(expected)}")
    if nets != ends or nets < 0.99 * (facts["wires"] + len(expected)):
        problems.append(f"{nets} *D_NET and {ends} *END against {facts['wires']} wires and {len(expected)} ports")
    facts["summary"].append(f"SPEF: {nets} nets")
    return problems


# SDC
def check_sdc(views, work, facts):
    problems = []
    for mode in MODES:
        text = (views / f"tpf_{mode}.sdc").read_text()
        if re.search(r"^\s*source\b", text, re.M) or re.search(r"mean_arrival|clock_arrival", text):
            problems.append(f"tpf_{mode}.sdc sources a file or calls the arrival helper")
        for clock, period in zip(CLOCKS, PERIODS.get(mode, PERIODS["func"])):
            created = rf"^create_clock -name {clock} -period {period}\.0+ \[get_ports {{{clock}}}\]"
            if not re.search(created, text, re.M):
                problems.append(f"tpf_{mode}.sdc has no {clock} of {period} ps")
            if not re.search(rf"^set_propagated_clock \[get_clocks {{{clock}}}\]", text, re.M):
                problems.append(f"tpf_{mode}.sdc does not propagate {clock}")
        test_mode, scan_enable = CASES[mode]
        for port, value in (("test_mode", test_mode), ("scan_enable", scan_enable)):
            if not re.search(rf"^set_case_analysis {value} \[get_ports {{{port}}}\]", text, re.M):
                problems.append(f"tpf_{mode}.sdc does not hold {port} at {value}")
        budgets = len(re.findall(r"^set_(?:input|output)_delay .*-reference_pin", text, re.M))
        if budgets < len(facts["ports"]):
            problems.append(f"tpf_{mode}.sdc has {budgets} port delays against the mean arrival")

        log = (work / f"read_back_{mode}.log").read_text().splitlines()
        start = next((index for index, line in enumerate(log) if line.startswith("read_back: reading")), None)
        if start is None or "read_back: done" not in log:
            problems.append(f"tpf_{mode}.sdc was not read back to the end")
            continue
        for line in log[start:]:
            if re.match(r"^(\[WARNING|\[ERROR|Warning|Error)", line):
                problems.append(f"tpf_{mode}.sdc or its models on the netlist: {line}")
        if f"read_back: clocks {len(CLOCKS)}, propagated {len(CLOCKS)}" not in log:
            problems.append(f"tpf_{mode}.sdc read back without its {len(CLOCKS)} propagated clocks")
    return problems


# Liberty
def read_model(path):
    text = path.read_text()
    library = re.match(r"library \((\w+)\)", text)
    cell = re.search(r'^  cell \("?tpf"?\) \{', text, re.M)
    pins = {}
    for name, body in re.findall(r'^\s*pin\("([^"]+)"\) \{(.*?)^    \}$', text, re.S | re.M):
        arcs = re.findall(r'(?:related_pin : "([^"]+)";\s*)?(?:timing_sense : \w+;\s*)?timing_type : (\w+);', body)
        values = re.findall(r'values\("([^"]+)"\)', body)
        pins[name] = (arcs, values)
    return library.group(1) if library else None, cell, pins, text


def arcs_of(pins, name, kind):
    return [related for related, timing_type in pins.get(name, ([], []))[0] if timing_type == kind]


def check_models(views, work, facts):
    problems = []
    models = {}
    for mode in MODES:
        for corner in CORNERS:
            folder = work if mode == "mbist" else views
            name = f"tpf_{mode}_{corner}"
            library, cell, pins, text = read_model(folder / f"{name}.lib")
            models[mode, corner] = (pins, text)
            if library != name or not cell:
                problems.append(f"{name}.lib has library {library} and {'a' if cell else 'no'} cell tpf")
            if set(pins) != set(facts["ports"]):
                problems.append(f"{name}.lib has {len(pins)} pins, not the netlist's {len(facts['ports'])} ports")
            for clock in CLOCKS:
                for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    if kind not in [timing_type for _, timing_type in pins.get(clock, ([], []))[0]]:
                        problems.append(f"{name}.lib: {clock} has no {kind}")
            if mode == "shift":
                required = [(f"scan_in[{chain}]", "setup_rising") for chain in range(CHAINS)]
                required += [(f"scan_in[{chain}]", "hold_rising") for chain in range(CHAINS)]
                required += [(f"scan_out[{chain}]", "rising_edge") for chain in range(CHAINS)]
            else:
                required = [("req_valid", "setup_rising", "core_clk"), ("req_valid", "hold_rising", "core_clk"),
                            ("rsp_valid", "rising_edge", "core_clk"), ("walk_rsp_valid", "setup_rising", "core_clk"),
                            ("inv_ack_valid", "rising_edge", "core_clk"), ("ring_in[0]", "setup_rising", "ring_clk"),
                            ("ring_out[0]", "rising_edge", "ring_clk"), ("tap_tdi", "setup_rising", "tap_tck"),
                            ("tap_tdo", "rising_edge", "tap_tck")]
            for pin, kind, *clock in required:
                related = arcs_of(pins, pin, kind)
                if not related or (clock and clock[0] not in related):
                    problems.append(f"{name}.lib: {pin} has no {kind} arc{' from ' + clock[0] if clock else ''}")
            arcs = sum(len(entry[0]) for entry in pins.values())
            if mode != "mbist":
                facts["summary"].append(f"{name}.lib: {arcs} arcs")

    # Corners and modes against each other
    for mode in MODEL_MODES:
        slow = models[mode, "ss"][0].get("rsp_valid" if mode != "shift" else "scan_out[0]", ([], []))[1]
        fast = models[mode, "ff"][0].get("rsp_valid" if mode != "shift" else "scan_out[0]", ([], []))[1]
        if not slow or not fast or float(fast[0].split(",")[0]) >= float(slow[0].split(",")[0]):
            problems.append(f"tpf_{mode}_ff.lib's clock-to-output is not below tpf_{mode}_ss.lib's")
    for corner in CORNERS:
        func = models["func", corner][1].split("\n", 1)[1]
        if models["mbist", corner][1].split("\n", 1)[1] != func:
            problems.append(f"the mbist model at {corner} differs from the func model: hand it over too")
        for mode in ("shift", "capture"):
            if models[mode, corner][1].split("\n", 1)[1] == func:
                problems.append(f"the {mode} model at {corner} equals the func model")

    # Read back into OpenSTA
    for mode in MODES:
        log = (work / f"read_back_{mode}.log").read_text()
        for corner in CORNERS:
            found = re.search(rf"^read_back: tpf_{mode}_{corner} has (\d+) pins$", log, re.M)
            if not found or int(found.group(1)) < len(facts["ports"]):
                problems.append(f"tpf_{mode}_{corner}.lib did not read back with its pins")
    return problems


# Scan description
def check_scan(views, facts):
    problems = []
    summary = (views / "tpf_scan_chains.tsv").read_text().splitlines()
    cells = (views / "tpf_scan_cells.tsv").read_text().splitlines()
    for lines, name in ((summary, "tpf_scan_chains.tsv"), (cells, "tpf_scan_cells.tsv")):
        if not lines or not lines[0].startswith(f"# generated by {SCRIPT}"):
            problems.append(f"{name} does not say that {SCRIPT} generated it")
    rows = [dict(zip(summary[1].split("\t"), line.split("\t"))) for line in summary[2:]]
    if [row.get("chain") for row in rows] != [str(chain) for chain in range(CHAINS)]:
        raise Problem(f"tpf_scan_chains.tsv does not list chains 0 to {CHAINS - 1}")
    elements = [dict(zip(cells[1].split("\t"), line.split("\t"))) for line in cells[2:]]
    flops = defaultdict(int)
    for element in elements:
        if element["kind"] == "flop":
            flops[element["chain"]] += 1
    for row in rows:
        if int(row["length"]) != flops[row["chain"]] or row["scan_in"] != f"scan_in[{row['chain']}]" \
                or row["scan_out"] != f"scan_out[{row['chain']}]":
            problems.append(f"chain {row['chain']}: length or ports disagree with the cell list")
    scan_flops = sum(1 for cell, _ in facts["instances"].values() if cell.startswith("SDF"))
    sequential = sum(1 for cell, _ in facts["instances"].values() if re.match(r"^(SDF|DFF|DHL|DLL)", cell))
    lockups = sum(1 for element in elements if element["kind"] == "lockup")
    off = sum(1 for element in elements if element["kind"] == "off")
    if sum(flops.values()) != scan_flops or sum(flops.values()) + lockups + off != sequential:
        problems.append(f"{sum(flops.values())} flops on chains, {lockups} lockups and {off} off against "
                        f"{scan_flops} scan flops and {sequential} sequential cells in tpf.v")
    facts["summary"].append(f"scan: {len(rows)} chains, {sum(flops.values())} flops, {lockups} lockups, {off} off")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=pathlib.Path, help="the hand-off folder")
    parser.add_argument("work", type=pathlib.Path, help="its work folder, with the mbist models and read-back logs")
    parser.add_argument("--feeds", required=True, help="TOML file whose [power] sources give the bump feed points")
    parser.add_argument("--core-period-ps", type=int, default=1205,
                        help="the product's core_clk period in the at-speed modes (1111 for the 900 MHz grade)")
    arguments = parser.parse_args()
    PERIODS["func"][0] = arguments.core_period_ps
    views = arguments.views
    facts = {"summary": []}
    failed = 0

    # Files
    present = {path.name for path in views.iterdir()} if views.is_dir() else set()
    sizes = []
    for name, least in VIEWS.items():
        size = (views / name).stat().st_size if name in present else None
        sizes.append(f"  {name:24} {size if size is not None else 'missing':>12}")
        if size is None or size < least:
            print(f"FAIL files: {name} is {'missing' if size is None else f'{size} bytes, under {least}'}")
            failed += 1
    for name in sorted(present - set(VIEWS) - {"tpf_manifest.txt"}):
        print(f"FAIL files: {name} is not a view")
        failed += 1
    print("\n".join(sizes))
    if failed:
        print(f"FAIL handoff: {failed} problems with the files, nothing else checked")
        return 1

    checks = [("netlists", lambda: check_netlists(views, facts)),
              ("lef", lambda: check_lef(views, facts, arguments.feeds)),
              ("gds", lambda: check_gds(views, facts)),
              ("spef", lambda: check_spef(views, facts)),
              ("sdc", lambda: check_sdc(views, arguments.work, facts)),
              ("liberty", lambda: check_models(views, arguments.work, facts)),
              ("scan", lambda: check_scan(views, facts))]
    for name, check in checks:
        try:
            problems = check()
        except Exception as error:
            problems = [f"cannot check: {type(error).__name__}: {error}"]
            if name == "netlists":
                print(f"FAIL {name}: {problems[0]}")
                print("FAIL handoff: the netlist is needed by every other check")
                return 1
        if problems:
            failed += 1
            print(f"FAIL {name}: {len(problems)} problems")
            for problem in problems[:20]:
                print(f"  {problem}")
        else:
            print(f"PASS {name}")
    for line in facts["summary"]:
        print(f"  {line}")

    if failed:
        print(f"FAIL handoff: {failed} of {len(checks)} checks failed")
        return 1
    manifest = [f"# generated by scripts/handoff/check.py: size in bytes and SHA-256 of each view"]
    for name in sorted(VIEWS):
        data = (views / name).read_bytes()
        manifest.append(f"{name}\t{len(data)}\t{hashlib.sha256(data).hexdigest()}")
    (views / "tpf_manifest.txt").write_text("\n".join(manifest) + "\n")
    print(f"PASS handoff: {len(checks)} checks, {len(VIEWS)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
