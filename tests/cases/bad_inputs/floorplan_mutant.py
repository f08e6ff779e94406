# Broken copy of a placed database: openroad -python -exit tests/cases/bad_inputs/floorplan_mutant.py DB MUTATION OUT
import re
import sys

import odb

database_file, mutation, out = sys.argv[1:4]
database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()

cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and not re.match(r"(TAPCELL|FILLER|DECAP)", inst.getMaster().getName())]

if mutation == "cells_removed":
    # Every tenth cell goes, which takes the L from about 51% to about 47%.
    for inst in cells[::10]:
        odb.dbInst.destroy(inst)
    print(f"floorplan_mutant: {len(cells[::10])} of {len(cells)} cells removed")

elif mutation == "notch_cell":
    die = block.getDieArea()
    points = sorted({(point.x(), point.y()) for point in block.getDieAreaPolygon().getPoints()})
    inner = [point for point in points if die.xMin() < point[0] < die.xMax() and die.yMin() < point[1] < die.yMax()]
    if len(inner) != 1:
        sys.exit(f"floorplan_mutant: no inner corner among {points}")
    victim = cells[len(cells) // 2]
    victim.setLocation(inner[0][0] + 10 * units, inner[0][1] + 10 * units)
    print(f"floorplan_mutant: {victim.getName()} moved into the notch")

elif mutation == "macro_shift":
    tag = next((inst for inst in block.getInsts()
                if re.search(r"gen_way\[1\][./]u_tag_sram[./]", inst.getName().replace("\\", ""))), None)
    if tag is None:
        sys.exit("floorplan_mutant: no tag macro of way 1")
    x, y = tag.getLocation()
    tag.setPlacementStatus("PLACED")
    tag.setLocation(x + units, y)
    tag.setPlacementStatus("FIRM")
    print(f"floorplan_mutant: {tag.getName()} moved 1 um east")

else:
    sys.exit(f"floorplan_mutant: unknown mutation {mutation}")

odb.write_db(database, out)
