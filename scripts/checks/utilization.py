#!/usr/bin/env python3
# Partition utilization after routing, against the 52% of the requirements

import argparse
import re
from pathlib import Path

from common import CHAN_RESULTS, CHECKS, Check, CheckError
from layout import KIT_LEFS

# Requirements, Targets: "Utilization: 52% in the partitions." The measure is the floorplan check's
# (scripts/check_floorplan.py): standard-cell area, fill, decap and tap cells aside, over the core less
# the macros and their hard halos.
LIMIT = 52.0

check = Check("utilization")
parser = argparse.ArgumentParser(description="The routed partition's utilization is at most the requirements' 52%")
parser.add_argument("--partition", default=CHAN_RESULTS / "6_final.odb",
                    help="the partition's final database (.odb) or a DEF on the kit's LEFs")
arguments = parser.parse_args()


def body():
    database = Path(arguments.partition)
    check.need(database)
    folder = check.folder()
    environment = {"CHECK_ODB": "", "CHECK_DEF": "", "CHECK_LEFS": " ".join(map(str, KIT_LEFS))}
    if database.suffix == ".def":
        environment["CHECK_DEF"] = str(database)
    else:
        environment["CHECK_ODB"] = str(database)
    code, text = check.tool(["openroad", "-python", "-no_init", "-exit", str(CHECKS / "utilization_read.py")],
                            folder / "read.log", 900, environment=environment)
    found = re.findall(r"^UTILIZATION (\d+) ([\d.]+) ([\d.]+) ([\d.]+)$", text, re.MULTILINE)
    if code != 0 or len(found) != 1:
        raise CheckError(f"no utilization read from {database} (exit {code}, log {folder / 'read.log'})")
    cells, cell_area, free, utilization = int(found[0][0]), float(found[0][1]), float(found[0][2]), float(found[0][3])
    if free <= 0:
        raise CheckError(f"no free core area in {database}")
    check.say(f"{database}: {cells} cells, {cell_area:.0f} um2 over {free:.0f} um2 of core less macros and hard halos")
    figure = f"utilization {utilization:.1f}% ({cell_area:.0f} um2 over {free:.0f} um2), limit {LIMIT:.0f}%"
    return utilization <= LIMIT, figure


check.run(body)
