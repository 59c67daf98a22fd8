# A meter partition moved east

import os
import sys

import odb

INSTANCE = "u_meter2"
SHIFT_UM = 20.0

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# Move the north-east meter, which widens the central gap beside u_meter0
meter = block.findInst(INSTANCE)
if meter is None:
    print(f"channel_widen: no {INSTANCE} in {sys.argv[1]}")
    sys.stdout.flush()
    os._exit(1)
x, y = meter.getLocation()
meter.setPlacementStatus("PLACED")
meter.setLocation(x + int(SHIFT_UM * block.getDbUnitsPerMicron()), y)

odb.write_db(db, sys.argv[2])
print(f"channel_widen: {INSTANCE} moved {SHIFT_UM} um east, written to {sys.argv[2]}")
sys.stdout.flush()
os._exit(0)
