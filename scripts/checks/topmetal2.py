#!/usr/bin/env python3
# The project's TopMetal2 deck (signoff/rules/topmetal2.drc) on one GDS
#
# Sign-off runs the deck on each level's final GDS, as an own deck ([decks] own). This script runs
# it with KLayout on the cases in tests/cases/checks (written by topmetal2_cases.py), so that the
# deck is seen to fail on the pairs that break the kit's rule TM2.bR and to pass the others.

import argparse
import xml.etree.ElementTree as ElementTree
from pathlib import Path

from common import PROJECT, Check, CheckError

DECK = PROJECT / "signoff/rules/topmetal2.drc"

check = Check("topmetal2")
parser = argparse.ArgumentParser(description="Run the project's TopMetal2 deck on one GDS")
parser.add_argument("--gds", required=True, help="the GDS to judge")
parser.add_argument("--top-cell", default="bars", help="its top cell")
arguments = parser.parse_args()


def body():
    gds = Path(arguments.gds)
    check.need(gds, DECK)
    folder = check.folder(gds.stem)
    report = folder / "topmetal2.lyrdb"
    if report.exists():
        report.unlink()
    code, _ = check.tool(["klayout", "-b", "-r", str(DECK), "-rd", f"input={gds}",
                          "-rd", f"top_cell={arguments.top_cell}", "-rd", f"report={report}"],
                         folder / "klayout.log", timeout=600)
    if code != 0:
        raise CheckError(f"klayout exited with {code} (log {folder / 'klayout.log'})")
    if not report.exists():
        raise CheckError(f"klayout wrote no report {report}")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"unreadable report {report}: {error}")
    if root.find("categories/category") is None:
        raise CheckError(f"report {report} names no rule")
    items = root.findall("items/item")
    for item in items:
        check.say(f"{gds.name}: {item.findtext('category', '').strip(chr(39))} at {item.findtext('values/value', '')}")
    return not items, f"{gds.name}: {len(items)} TM2.bR markers"


check.run(body)
