# Every other logic cell swapped to SLVT

import os
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# Swap each second L or R cell for its SL twin, which has the same footprint and pins
swapped = 0
candidates = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if inst.getMaster().isBlock() or re.match(r"^(TAPCELL|FILLER|DECAP)", name) or not re.search(r"_(L|R)$", name):
        continue
    candidates += 1
    if candidates % 2:
        continue
    twin = db.findMaster(re.sub(r"_(L|R)$", "_SL", name))
    if twin is not None and inst.swapMaster(twin):
        swapped += 1

odb.write_db(db, sys.argv[2])
print(f"slvt_swap: {swapped} of {candidates} L and R cells swapped to SL, written to {sys.argv[2]}")
sys.stdout.flush()
os._exit(0)
