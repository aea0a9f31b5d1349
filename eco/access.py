# usage: openroad -python -no_init -exit eco/access.py, with PCS_DB (the ECO's placed database, whose
# changed nets have no wires), PCS_ECO_ORIGINAL (the start cells) and PCS_OUT (the list it writes)
#
# The detailed router works in windows of 7 global-route cells, whose edges lie on the cell lines
# 7k, 7k - 2 and 7k - 5 in its first three passes. A window that rips up a routed net takes in each pin
# of it that reaches into the window, and stops the run (DRT-1231, a pin without an access point) when
# none of that pin's access points lies inside. Both stops of the first release run were such pins, cut
# by a window edge 3 to 11 database units into the pin, with the preferred access point on the far side
# (u_bank0.read_hold[164]/SE by line 119 of x and line 271 of y in pass 0; u_lane_stats4.event_stage[6]/SI
# by line 716 of x in pass 2). A routed net near the change has its pins' sliver cuts checked here, and
# the nets listed lose their wires and are routed afresh from their pins' own access points.
import os
import sys

import odb
from openroad import Design, Tech

SLIVER = 20  # database units; a window side narrower than one M1 or M2 pitch (36) holds no access point
WINDOW = 7  # global-route cells
EDGES = (0, 2, 5)  # window edge lines modulo WINDOW, for the offsets 0, -2 and -5

tech = Tech()
design = Design(tech)
design.readDb(os.environ["PCS_DB"])
block = design.getBlock()
grid = block.getGCellGrid()
if grid is None:
    sys.exit("access: the database has no global-route grid")
xs = grid.getGridX()
ys = grid.getGridY()
if len(xs) < 2 or len(ys) < 2 or xs[1] - xs[0] != ys[1] - ys[0]:
    sys.exit("access: the global-route grid is not square and regular")
origin = (xs[0], ys[0])
step = xs[1] - xs[0]
span = WINDOW * step
original = set(open(os.environ["PCS_ECO_ORIGINAL"]).read().split())

# the change: each new cell and each pin of a net without wires, hashed by window
changed = {}


def mark(box):
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    changed.setdefault((x // span, y // span), []).append((x, y))


for inst in block.getInsts():
    if inst.getName() not in original:
        mark(inst.getBBox())
for net in block.getNets():
    if not net.isSpecial() and net.getWire() is None:
        for iterm in net.getITerms():
            mark(iterm.getInst().getBBox())


def near_change(x, y):
    i, j = x // span, y // span
    for di in (-1, 0, 1):
        for dj in (-1, 0, 1):
            for px, py in changed.get((i + di, j + dj), ()):
                if abs(px - x) <= span and abs(py - y) <= span:
                    return True
    return False


shapes = {}


def pin_boxes(mterm):
    key = (mterm.getMaster().getName(), mterm.getName())
    if key not in shapes:
        boxes = []
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                layer = geometry.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    boxes.append((geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax()))
        shapes[key] = boxes
    return shapes[key]


def placed(transform, x, y):
    point = odb.Point(x, y)
    transform.apply(point)
    return point.x(), point.y()


listed = []
checked = 0
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    cut = None
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().getType() != "CORE":
            continue
        transform = inst.getTransform()
        points = [placed(transform, *ap.getPoint()) for ap in iterm.getPrefAccessPoints()]
        if not points:
            sys.exit(f"access: {inst.getName()}/{iterm.getMTerm().getName()} of a routed net has no access point")
        if not near_change(*points[0]):
            continue
        checked += 1
        corners = [placed(transform, a, b) + placed(transform, c, d) for a, b, c, d in pin_boxes(iterm.getMTerm())]
        for axis in (0, 1):
            low = min(min(box[axis], box[axis + 2]) for box in corners)
            high = max(max(box[axis], box[axis + 2]) for box in corners)
            line = (low - origin[axis]) // step + 1
            while origin[axis] + line * step < high:
                edge = origin[axis] + line * step
                before = any(point[axis] < edge for point in points)
                after = any(point[axis] >= edge for point in points)
                sliver = high - edge if before else edge - low
                if line % WINDOW in EDGES and not (before and after) and sliver < SLIVER:
                    cut = f"{inst.getName()}/{iterm.getMTerm().getName()} line {line} of {'xy'[axis]}, {sliver} units"
                line += 1
    if cut:
        listed.append((net.getName(), cut))

with open(os.environ["PCS_OUT"], "w") as handle:
    for name, cut in listed:
        handle.write(f"{name} {cut}\n")
print(f"eco access: {checked} pins of routed nets near the change checked, {len(listed)} nets with a pin "
      f"cut off from its access points by a window edge listed for a fresh route")
