# Floorplan check bad input

import sys

import odb

source_path, bad_path = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, source_path)
block = database.getChip().getBlock()

# Turn one data memory so that its pins face away from its quad
victims = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"]
victim = sorted(victims, key=lambda inst: inst.getName())[0]
flipped = "R0" if victim.getOrient() == "MY" else "MY"
victim.setPlacementStatus("PLACED")
victim.setOrient(flipped)
print(f"flip_macro: {victim.getName()} now {flipped}")
odb.write_db(database, bad_path)
