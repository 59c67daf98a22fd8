# Area, threshold and channel targets

import os
import re
import sys

import odb

HOLD_AREA_LIMIT = 0.10
SLVT_LIMIT = 0.35
CHANNEL_LIMIT_UM = 12.0
PLACED_UTILIZATION_LIMIT = 0.65
LEVELS = ("mtr_top", "mtr_lookup", "mtr_meter")
PARTITION_MASTERS = ("mtr_lookup", "mtr_meter")

# OpenROAD's repair_timing -hold names every buffer that it inserts hold<N>, from the
# resizer's own counter, and the name is the only mark that it leaves. A later ECO run of
# repair_timing -hold uses the same name, so its buffers are counted too.
HOLD_NAME = re.compile(r"(^|[./])hold\d+$")

# Physical-only cells: taps count as cell area, fill and decap do not
TAP_CELL = re.compile(r"^TAPCELL")
FILL_CELL = re.compile(r"^(FILLER|DECAP)")

passed = 0
failed = 0


def verdict(condition, name, figure, limit):
    global passed, failed
    print(f"{'PASS' if condition else 'FAIL'} {name} {figure} {limit}")
    if condition:
        passed += 1
    else:
        failed += 1


def finish():
    print(f"{passed} passed, {failed} failed")
    sys.stdout.flush()
    os._exit(1 if failed else 0)


if len(sys.argv) != 3 or sys.argv[1] not in LEVELS:
    print("usage: openroad -no_splash -exit -python scripts/check_targets.py LEVEL DB")
    print(f"LEVEL is one of {', '.join(LEVELS)}")
    sys.stdout.flush()
    os._exit(2)
level = sys.argv[1]
db_path = sys.argv[2]

# Open the database
print(f"targets: checking {level} in {db_path}")
if not os.path.isfile(db_path):
    verdict(False, "database", "missing", db_path)
    finish()
db = odb.dbDatabase.create()
odb.read_db(db, db_path)
chip = db.getChip()
block = chip.getBlock() if chip is not None else None
if block is None or block.getName() != level:
    verdict(False, "database", block.getName() if block is not None else "empty", f"block {level}")
    finish()
dbu = block.getDbUnitsPerMicron()


def area_um2(master):
    return master.getWidth() * master.getHeight() / (dbu * dbu)


# Sort the instances
cell_area = 0.0
hold_area = 0.0
hold_masters = {}
cells = 0
slvt_cells = 0
taps = 0
fills = 0
partitions = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        if name in PARTITION_MASTERS:
            partitions.append(inst)
        continue
    if FILL_CELL.match(name):
        fills += 1
        continue
    cell_area += area_um2(master)
    if TAP_CELL.match(name):
        taps += 1
        continue
    cells += 1
    if name.endswith("_SL"):
        slvt_cells += 1
    if HOLD_NAME.search(inst.getName()):
        hold_area += area_um2(master)
        hold_masters[name] = hold_masters.get(name, 0) + 1
print(f"targets: {cells} cells, {taps} taps, {fills} fill and decap cells, {len(partitions)} partitions")
if cells == 0:
    verdict(False, "cells", 0, "some")
    finish()

# Hold buffers by area
hold_count = sum(hold_masters.values())
masters_text = ", ".join(f"{count} {master}" for master, count in sorted(hold_masters.items())) or "none"
print(f"targets: {hold_count} hold buffers ({masters_text}), {hold_area:.1f} of {cell_area:.1f} um2")
hold_share = hold_area / cell_area
verdict(hold_share < HOLD_AREA_LIMIT, "hold_buffer_area", f"{100 * hold_share:.2f}%",
        f"<{100 * HOLD_AREA_LIMIT:.0f}%")

# SLVT cells by count
print(f"targets: {slvt_cells} of {cells} cells are SLVT")
slvt_share = slvt_cells / cells
verdict(slvt_share <= SLVT_LIMIT, "slvt_cells", f"{100 * slvt_share:.1f}%", f"<={100 * SLVT_LIMIT:.0f}%")

# Report utilization of the rows left after macros and halos
row_area = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows()) / (dbu * dbu)
if row_area == 0:
    verdict(False, "rows", 0, "some")
    finish()
print(f"targets: utilization {100 * cell_area / row_area:.1f}% ({cell_area:.1f} of {row_area:.1f} um2 of the "
      f"level's rows), not failed here (the floorplan check fails a placed partition above "
      f"{100 * PLACED_UTILIZATION_LIMIT:.0f}%)")

# Channels between partitions, top only
if level == "mtr_top":
    if not partitions:
        verdict(False, "partitions", 0, "some")
        finish()
    boxes = {inst.getName(): (inst.getMaster().getName(), inst.getBBox()) for inst in partitions}
    channels = []
    for direction, axis in (("west_east", 0), ("south_north", 1)):
        for low_name, (low_master, low) in boxes.items():
            for high_name, (high_master, high) in boxes.items():
                low_span = (low.xMin(), low.yMin(), low.xMax(), low.yMax())
                high_span = (high.xMin(), high.yMin(), high.xMax(), high.yMax())
                across = 1 - axis
                start = max(low_span[across], high_span[across])
                end = min(low_span[across + 2], high_span[across + 2])
                if end <= start or high_span[axis] < low_span[axis + 2]:
                    continue
                # Skip a pair with another partition between them
                between = False
                for other_name, (_, other) in boxes.items():
                    other_span = (other.xMin(), other.yMin(), other.xMax(), other.yMax())
                    if (other_name not in (low_name, high_name) and other_span[axis] < high_span[axis]
                            and other_span[axis + 2] > low_span[axis + 2]
                            and other_span[across] < end and other_span[across + 2] > start):
                        between = True
                if between:
                    continue
                width = (high_span[axis] - low_span[axis + 2]) / dbu
                # The gap between the two rows of meters is the spine, the top's own logic region
                # of 26 row pairs and not a plain channel, so it is printed and not checked.
                if axis == 1 and low_master == high_master == "mtr_meter":
                    print(f"targets: spine between {low_name} and {high_name} is {width:.3f} um, "
                          f"not held to the channel limit")
                    continue
                channels.append((direction, low_name, high_name, width))
    if not channels:
        verdict(False, "channels", 0, "some")
        finish()
    for direction, low_name, high_name, width in channels:
        verdict(width <= CHANNEL_LIMIT_UM, f"channel_{direction}_{low_name}_{high_name}",
                f"{width:.3f}um", f"<={CHANNEL_LIMIT_UM:.0f}um")

finish()
