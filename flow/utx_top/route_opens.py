# Routed nets in two or more pieces, for the ECO's fix stage
# Run with: openroad -python -exit -no_init -no_splash route_opens.py
# OPENS_DB: the routed database; OPENS_LIST: the file that receives one open net a line;
# OPENS_FAIL=1: exit 1 when any net is open (the check after the fix stage's route).
#
# Release rebuild 3's sixth ECO round rerouted part of one clock net in its detailed route and left it
# in two pieces (a Metal2 segment of 127 um gone, two stubs left behind) while the router reported no
# violation, so the fix stage, which looked only for nets without a wire, passed it on. For each
# signal net with a wire, this script joins the wire's segments and via layers, and the pins' shapes,
# that touch on one routing layer, and lists the net when its pins fall into more than one group.
import os
import sys
import time

import odb


def routing_rects(net):
    """One entry for each segment or via of the net's wire: its rectangles on routing layers."""
    items = []
    itr = odb.dbWirePathItr()
    itr.begin(net.getWire())
    path = odb.dbWirePath()
    while itr.getNextPath(path):
        shape = odb.dbWirePathShape()
        while itr.getNextShape(shape):
            s = shape.shape
            if s.isVia():
                via = s.getTechVia() if s.getTechVia() is not None else s.getVia()
                if via is None:
                    raise RuntimeError(f"net {net.getName()}: a via without a definition")
                point = s.getViaXY()
                x, y = (point[0], point[1]) if isinstance(point, (list, tuple)) else (point.x(), point.y())
                items.append([(b.getTechLayer().getName(), x + b.xMin(), y + b.yMin(), x + b.xMax(), y + b.yMax())
                              for b in via.getBoxes() if b.getTechLayer().getType() == "ROUTING"])
            else:
                items.append([(s.getTechLayer().getName(), s.xMin(), s.yMin(), s.xMax(), s.yMax())])
    return items


def pin_rects(net):
    """One entry for each pin of the net: its rectangles on routing layers."""
    pins = []
    for iterm in net.getITerms():
        pins.append([(layer.getName(), r.xMin(), r.yMin(), r.xMax(), r.yMax())
                     for layer, r in iterm.getGeometries() if layer.getType() == "ROUTING"])
    for bterm in net.getBTerms():
        rects = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                rects.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins.append(rects)
    return pins


def pieces(items, pins):
    """The number of groups that the pins fall into, touching rectangles on one layer joined."""
    every = items + pins
    parent = list(range(len(every)))

    def find(a):
        while parent[a] != a:
            parent[a] = parent[parent[a]]
            a = parent[a]
        return a

    by_layer = {}
    for index, rects in enumerate(every):
        for layer, x0, y0, x1, y1 in rects:
            by_layer.setdefault(layer, []).append((x0, y0, x1, y1, index))
    for rects in by_layer.values():
        rects.sort()
        active = []
        for rect in rects:
            active = [a for a in active if a[2] >= rect[0]]
            for a in active:
                if a[1] <= rect[3] and rect[1] <= a[3]:
                    ra, rb = find(a[4]), find(rect[4])
                    if ra != rb:
                        parent[ra] = rb
            active.append(rect)
    return len({find(len(items) + k) for k in range(len(pins))})


def main():
    path = os.environ["OPENS_DB"]
    listing = os.environ["OPENS_LIST"]
    fail = os.environ.get("OPENS_FAIL") == "1"
    start = time.time()
    if not os.path.isfile(path):
        print(f"route_opens: {path} is missing", file=sys.stderr)
        return 2
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        print(f"route_opens: cannot read {path}", file=sys.stderr)
        return 2
    block = db.getChip().getBlock()
    checked = 0
    opens = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        pins = pin_rects(net)
        if len(pins) < 2:
            continue
        if any(not rects for rects in pins):
            print(f"route_opens: net {net.getName()} has a pin without a shape on a routing layer", file=sys.stderr)
            return 2
        checked += 1
        count = pieces(routing_rects(net), pins)
        if count > 1:
            opens.append((net.getName(), count))
    if checked == 0:
        print(f"route_opens: no routed net with two or more pins in {path}", file=sys.stderr)
        return 2
    with open(listing, "w") as out:
        for name, _ in opens:
            out.write(name + "\n")
    for name, count in opens:
        print(f"route_opens: {name} is in {count} pieces")
    print(f"route_opens: {checked} routed nets read in {path}, {len(opens)} in two or more pieces "
          f"({time.time() - start:.0f} s)")
    if fail and opens:
        print("route_opens: FAIL", file=sys.stderr)
        return 1
    return 0


sys.exit(main())
