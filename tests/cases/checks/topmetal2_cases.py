#!/usr/bin/env python3
"""Write the cases of the TopMetal2 deck (signoff/rules/topmetal2.drc), each a pair of TopMetal2
lines 2000 um long. scripts/checks/topmetal2.py runs the deck on them.

The kit's rule TM2.bR asks for 5 um beside a line wider than 5 um over a parallel run of more than
50 um.
topmetal2_close.gds:  two 12 um bars 4 um apart, which break the rule.
topmetal2_beside.gds: a 12 um bar and a 4 um line 4 um apart, which break the rule.
topmetal2_narrow.gds: two 4 um lines 3 um apart, which the rule does not bind.
topmetal2_apart.gds:  two 10 um bars 6 um apart, the top's pair along each edge.

Usage: topmetal2_cases.py OUTPUT_FOLDER
"""
import sys
from pathlib import Path

import klayout.db as db

TOPMETAL2 = (134, 0)
LENGTH_UM = 2000.0
CASES = {
    "topmetal2_close": (12.0, 12.0, 4.0),
    "topmetal2_beside": (12.0, 4.0, 4.0),
    "topmetal2_narrow": (4.0, 4.0, 3.0),
    "topmetal2_apart": (10.0, 10.0, 6.0),
}


def write(path, lower, upper, space):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bars")
    layer = layout.layer(*TOPMETAL2)
    top.shapes(layer).insert(db.DBox(10.0, 10.0, 10.0 + LENGTH_UM, 10.0 + lower))
    top.shapes(layer).insert(db.DBox(10.0, 10.0 + lower + space, 10.0 + LENGTH_UM, 10.0 + lower + space + upper))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    # The library name says which script wrote the file
    options.gds2_libname = "WRITTEN_BY_TOPMETAL2_CASES_PY"
    layout.write(str(path), options)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = Path(sys.argv[1])
    for name, (lower, upper, space) in CASES.items():
        write(folder / f"{name}.gds", lower, upper, space)
        print(f"{name}.gds: lines {lower:g} and {upper:g} um wide, {space:g} um apart")


if __name__ == "__main__":
    main()
