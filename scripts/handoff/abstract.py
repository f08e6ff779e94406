# LEF abstract of tpf from write_abstract_lef's: openroad -python -exit abstract.py DB RAW_LEF FEEDS_TOML OUT_LEF
import re
import sys
import tomllib
from collections import defaultdict

import odb

database_path, raw_path, feeds_path, out_path = sys.argv[1:5]
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def fail(message):
    sys.exit(f"abstract: {message}")


database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()


def microns(value):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


# Outline
# The die is the L, counterclockwise or not, closed or not, as odb gives it.
points = [(point.x(), point.y()) for point in block.getDieAreaPolygon().getPoints()]
if points[0] == points[-1]:
    points.pop()
if len(points) != 6:
    fail(f"the die has {len(points)} corners, not the six of an L")
box = block.getDieArea()
outline = " ".join(f"{microns(x)} {microns(y)}" for x, y in points)

# Signal pins, as write_abstract_lef wrote them
raw = open(raw_path).read()
header = re.match(r"(.*?END UNITS\n)", raw, re.S)
macro = re.search(r"\nMACRO tpf\n(.*?)\nEND tpf\n", raw, re.S)
if not header or not macro:
    fail(f"{raw_path} has no UNITS or no MACRO tpf")
size = re.search(r"^  SIZE ([\d.]+) BY ([\d.]+) ;$", macro.group(1), re.M)
if not size or (float(size.group(1)), float(size.group(2))) != (box.dx() / units, box.dy() / units):
    fail("the abstract's SIZE is not the die's box")
sections = re.findall(r"^(  PIN (\S+)\n.*?^  END \2\n)", macro.group(1) + "\n", re.S | re.M)
signal = [text for text, name in sections if name not in ("VDD", "VSS")]
ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
if len(signal) != len(ports):
    fail(f"{len(signal)} signal pins in {raw_path} against {len(ports)} ports")
if any(re.search(r"^\s+VIA ", text, re.M) for text in signal):
    fail("a signal pin uses a via, which this script does not carry over")

# Supply pins under the bumps
# The feed points are those that sign-off feeds the grid at, which scripts/bumps.py places on the M9 straps under
# each bump's pad, one strap width apart. The strap clipped to its outer points plus half a width is the landing.
with open(feeds_path, "rb") as stream:
    sources = tomllib.load(stream)["power"]["sources"]
supply_rects = {}
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None or not sources.get(net_name):
        fail(f"no net or no feed point for {net_name}")
    straps = [shape for wire in net.getSWires() for shape in wire.getWires()
              if not shape.isVia() and shape.getTechLayer().getName() == "M9"]
    groups = defaultdict(list)
    for layer, x, y in sources[net_name]:
        if layer != "M9":
            fail(f"feed point of {net_name} on {layer}")
        point_x, point_y = round(x * units), round(y * units)
        found = [strap for strap in straps
                 if strap.xMin() <= point_x <= strap.xMax() and strap.yMin() <= point_y <= strap.yMax()]
        if len(found) != 1:
            fail(f"feed point {net_name} ({x}, {y}) lies on {len(found)} M9 straps")
        groups[found[0].xMin(), found[0].yMin(), found[0].xMax(), found[0].yMax()].append(point_y)
    rects = []
    for (x_min, y_min, x_max, y_max), heights in sorted(groups.items()):
        half = (x_max - x_min) // 2
        # Pads of one column share a strap, so its feed points are split where two of them lie more than two
        # strap widths apart.
        heights.sort()
        run = [heights[0]]
        for height in heights[1:]:
            if height - run[-1] > 2 * (x_max - x_min):
                rects.append((x_min, max(y_min, run[0] - half), x_max, min(y_max, run[-1] + half)))
                run = []
            run.append(height)
        rects.append((x_min, max(y_min, run[0] - half), x_max, min(y_max, run[-1] + half)))
    supply_rects[net_name] = rects

# Abstract
lines = [header.group(1).rstrip("\n"), "",
         "MACRO tpf",
         "  CLASS BLOCK ;",
         "  FOREIGN tpf 0 0 ;",
         "  ORIGIN 0 0 ;",
         f"  SIZE {size.group(1)} BY {size.group(2)} ;"]
lines += [text.rstrip("\n") for text in signal]
for net_name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    lines += [f"  PIN {net_name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M9 ;"]
    lines += [f"        RECT {' '.join(microns(value) for value in rect)} ;" for rect in supply_rects[net_name]]
    lines += ["    END", f"  END {net_name}"]

# Obstructions
# Every routing layer is blocked over the L and left open over the notch, which belongs to the link layer's
# macros. OVERLAP comes last because the kit's technology LEF leaves that layer out, and a reader that lacks it
# drops the shape with a warning but keeps the layers before it.
lines.append("  OBS")
for layer in ROUTING_LAYERS:
    lines += [f"    LAYER {layer} ;", f"      POLYGON {outline} ;"]
lines += ["    LAYER OVERLAP ;", f"      POLYGON {outline} ;", "  END", "END tpf", "", "END LIBRARY", ""]
with open(out_path, "w") as stream:
    stream.write("\n".join(lines))
print(f"abstract: {len(signal)} signal pins, {len(supply_rects['VDD'])} VDD and {len(supply_rects['VSS'])} VSS "
      f"landings on M9, outline {outline}")
