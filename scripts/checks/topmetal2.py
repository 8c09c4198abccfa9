#!/usr/bin/env python3
# The kit's TopMetal2 rule TM2.bR on each level's final GDS
#
# TM2.bR: TopMetal2 lines at least 5.0 um apart where at least one of them is wider than 5.0 um and
# their parallel run is more than 50.0 um (inductor areas aside). Sign-off's drc check passed
# top_route_15's GDS, whose TopMetal2 bar pairs stand 4 um apart over 3800 um. The kit's KLayout deck
# (table topmetal2) passes such a pair too: it measures the separation between TopMetal2 and its own
# wide part, which finds no pair of facing edges. So this check measures the rule itself: every
# TopMetal2 space under 5.0 um with a projection over 50.0 um, kept where one of its two edges lies on
# a line wider than 5.0 um along more than 50.0 um. tests/cases/checks holds a failing and a passing
# case, written by topmetal2_cases.py.

import argparse
from pathlib import Path

import klayout.db as db

from common import CHAN_RESULTS, TOP_FINAL, Check, CheckError

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0
LISTED = 10

check = Check("topmetal2")
parser = argparse.ArgumentParser(description="The kit's rule TM2.bR on the final GDS of each level")
parser.add_argument("--levels", default="utx_chan,utx_top")
parser.add_argument("--partition", default=CHAN_RESULTS / "6_final.gds", help="the partition's final GDS")
parser.add_argument("--top", default=TOP_FINAL / "6_final.gds", help="the top's final GDS")
parser.add_argument("--gds", help="judge this GDS alone, as level 'case', with its only top cell")
arguments = parser.parse_args()


def read(path, cell_name):
    check.need(path)
    options = db.LoadLayoutOptions()
    layout = db.Layout()
    layers = db.LayerMap()
    for index, pair in enumerate((TOPMETAL2, INDUCTOR)):
        layers.map(db.LayerInfo(*pair), index)
    options.set_layer_map(layers, False)
    layout.read(str(path), options)
    if cell_name is None:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"{path} has {len(tops)} top cells")
        top = tops[0]
    else:
        top = layout.cell(cell_name)
        if top is None:
            raise CheckError(f"{path} has no cell {cell_name}")

    def region(pair):
        index = layout.find_layer(db.LayerInfo(*pair))
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    # The regions read from the layout, which must outlive them
    return layout, region(TOPMETAL2), region(INDUCTOR)


def judge(level, path, cell_name):
    layout, metal, inductor = read(path, cell_name)
    dbu = layout.dbu
    metal = (metal - inductor).merged()
    if metal.is_empty():
        check.say(f"{level}: no TopMetal2 in {path}")
        return 0
    space = round(SPACE_UM / dbu)
    half = round(WIDTH_UM / 2 / dbu)
    run = round(RUN_UM / dbu)
    # Lines wider than 5.0 um: what an erosion by half that width leaves, grown back
    wide = metal.sized(-half).sized(half)
    close = metal.space_check(space, False, db.Region.Euclidian, None, run + 1, None)
    outline = wide.edges()
    misses = []
    for pair in close.each():
        on_wide = [(db.Edges([edge]) & outline).length() for edge in (pair.first, pair.second)]
        if max(on_wide) > run:
            box = pair.bbox()
            misses.append((box.center().x * dbu, box.center().y * dbu, pair.distance() * dbu,
                           min(pair.first.length(), pair.second.length()) * dbu))
    check.say(f"{level}: {metal.count()} TopMetal2 polygons, {wide.count()} wider than {WIDTH_UM:g} um, "
              f"{close.count()} spaces under {SPACE_UM:g} um over a run of more than {RUN_UM:g} um, "
              f"{len(misses)} beside a wide line")
    for x, y, distance, length in sorted(misses)[:LISTED]:
        check.say(f"{level}: TM2.bR at ({x:.2f}, {y:.2f}) um: {distance:.2f} um apart over {length:.1f} um")
    return len(misses)


def body():
    if arguments.gds:
        levels = [("case", Path(arguments.gds), None)]
    else:
        paths = {"utx_chan": (arguments.partition, "utx_chan"), "utx_top": (arguments.top, "utx_top")}
        levels = []
        for level in arguments.levels.split(","):
            if level not in paths:
                raise CheckError(f"unknown level {level}")
            levels.append((level, Path(paths[level][0]), paths[level][1]))
    counts = {level: judge(level, path, cell) for level, path, cell in levels}
    total = sum(counts.values())
    figure = ", ".join(f"{level} {count}" for level, count in counts.items())
    return total == 0, f"TM2.bR misses: {figure}"


check.run(body)
