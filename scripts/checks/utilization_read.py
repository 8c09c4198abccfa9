# Utilization of one database, by the floorplan check's measure; run by utilization.py inside openroad -python
# Prints one line: cells, cell area (um2), free area (um2), utilization (%).

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from check_floorplan import utilization_of  # noqa: E402

db = odb.dbDatabase.create()
if os.environ.get("CHECK_ODB"):
    if odb.read_db(db, os.environ["CHECK_ODB"]) is None:
        sys.exit(f"cannot read {os.environ['CHECK_ODB']}")
else:
    for lef in os.environ["CHECK_LEFS"].split():
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), os.environ["CHECK_DEF"])
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    sys.exit("no block in the database")
cells, cell_area, free, utilization = utilization_of(chip.getBlock())
print(f"UTILIZATION {cells} {cell_area:.1f} {free:.1f} {utilization:.3f}")
