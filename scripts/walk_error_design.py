"""Write the design description of a patched copy: the walk response ECO's, or the 900 MHz grade's.

The copy keeps the released file list, bench and settings, with every RTL, bench and SRAM model path moved into the
copy's folder. An optional fourth argument gives the core clock period in ps (the grade's 1111), which becomes the
core_clk entry's period and target.

    walk_error_design.py design.json FOLDER TARGET [CORE_PERIOD_PS]
"""
import json
import sys

if len(sys.argv) not in (4, 5):
    sys.exit(__doc__)
source, folder, target = sys.argv[1:4]
design = json.load(open(source))
if len(sys.argv) == 5:
    period_ns = int(sys.argv[4]) / 1000
    cores = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(cores) != 1:
        sys.exit(f"{source}: expected one core_clk clock, found {len(cores)}")
    cores[0]["period_ns"] = period_ns
    cores[0]["target_ns"] = period_ns


def moved(path):
    if path.split("/")[0] in ("rtl", "tb", "sim"):
        return f"{folder}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
