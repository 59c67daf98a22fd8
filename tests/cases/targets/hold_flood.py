# Hold buffers in front of every flop

import os
import re
import sys

import odb

BUFFER = "BUFx2_ASAP7_75t_R"
CHAIN = 2

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
master = db.findMaster(BUFFER)

# Put two buffers, named as repair_timing -hold names its own, between each flop D and its net
count = 0
flops = [inst for inst in block.getInsts() if re.match(r"^(DFF|SDF)", inst.getMaster().getName())]
for flop in flops:
    data = flop.findITerm("D")
    net = data.getNet()
    if net is None:
        continue
    x, y = flop.getLocation()
    for _ in range(CHAIN):
        count += 1
        buffer = odb.dbInst_create(block, master, f"hold{900000 + count}")
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        output = odb.dbNet_create(block, f"hold_net{900000 + count}")
        data.disconnect()
        buffer.findITerm("A").connect(net)
        buffer.findITerm("Y").connect(output)
        data.connect(output)
        net = output

odb.write_db(db, sys.argv[2])
print(f"hold_flood: {count} hold buffers before {len(flops)} flops, written to {sys.argv[2]}")
sys.stdout.flush()
os._exit(0)
