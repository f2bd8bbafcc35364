# ===========================================================================
# strip_cuts.py : base wire tracks and ECO crossings along the strip
# ===========================================================================

import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("base", help="routed base database")
parser.add_argument("eco", help="ECO database after legalization")
parser.add_argument("out", help="ECO output folder with its cell and net lists")
parser.add_argument("report")
parser.add_argument("--from-um", type=float, default=380.0)
parser.add_argument("--to-um", type=float, default=800.0)
parser.add_argument("--step-um", type=float, default=10.0)
parser.add_argument("--m2", type=float, default=0.05, help="M2 adjustment of the route stage")
options = parser.parse_args()

# Global routing adjustments of the ECO's windows
ADJUSTMENT = {"M2": options.m2, "M4": 0.15, "M6": 0.10}


def fail(message):
    sys.exit(f"strip_cuts: {message}")


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        fail(f"cannot read {path}")
    return db


base_db = read(options.base)
block = base_db.getChip().getBlock()
tech = base_db.getTech()
dbu = block.getDbUnitsPerMicron()
partitions = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
if not partitions:
    fail("no partition instance, so the strip's top edge is unknown")
strip_low = block.getCoreArea().yMin()
strip_high = min(inst.getBBox().yMin() for inst in partitions)
step = round(options.step_um * dbu)
cuts = list(range(round(options.from_um * dbu), round(options.to_um * dbu) + 1, step))

# ---------------------------------------------------------------------------
# Tracks in the strip
# ---------------------------------------------------------------------------

tracks = {}
for name in ADJUSTMENT:
    grid = block.findTrackGrid(tech.findLayer(name))
    if grid is None or grid.getNumGridPatternsY() == 0:
        fail(f"no horizontal track grid on {name}")
    positions = set()
    for index in range(grid.getNumGridPatternsY()):
        origin, number, pitch = grid.getGridPatternY(index)
        positions.update(y for y in range(origin, origin + number * pitch, pitch)
                         if strip_low <= y < strip_high)
    tracks[name] = sorted(positions)

# Supply shapes take the tracks they cover, at every cut they span.
supply = {cut: {name: set() for name in ADJUSTMENT} for cut in cuts}
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() not in ADJUSTMENT:
                continue
            if box.yMax() <= strip_low or box.yMin() >= strip_high:
                continue
            name = box.getTechLayer().getName()
            layer = tech.findLayer(name)
            reach = layer.getWidth() // 2 + layer.getSpacing()
            hit = [y for y in tracks[name] if box.yMin() - reach < y < box.yMax() + reach]
            for cut in cuts:
                if box.xMin() < cut < box.xMax():
                    supply[cut][name].update(hit)

# ---------------------------------------------------------------------------
# ECO nets across each cut
# ---------------------------------------------------------------------------

# The nets that the route stage rips up: those of the ECO's cells and
# those that the repair plan rewired.
eco_db = read(options.eco)
eco_block = eco_db.getChip().getBlock()
cell_list = os.path.join(options.out, "reports", "eco_cells.txt")
net_list = os.path.join(options.out, "plan_nets.txt")
for listed in (cell_list, net_list):
    if not os.path.isfile(listed):
        fail(f"{listed} is missing")
touched = {line.strip() for line in open(net_list) if line.strip()}
for line in open(cell_list):
    inst = eco_block.findInst(line.split("\t")[0])
    if inst is None:
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and not net.isSpecial():
            touched.add(net.getName())
spans = []
for name in touched:
    net = eco_block.findNet(name)
    if net is None or net.getSigType() != "SIGNAL":
        continue
    box = net.getTermBBox()
    spans.append((box.xMin(), box.xMax()))

# ---------------------------------------------------------------------------
# Base wires across each cut
# ---------------------------------------------------------------------------

# The wires of the nets that the ECO rips up are left out.
used = {cut: {name: set() for name in ADJUSTMENT} for cut in cuts}
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None or net.getName() in touched:
        continue
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    while walker.getNextPath(path):
        while walker.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                continue
            name = shape.getTechLayer().getName()
            box = shape.getBox()
            if name not in ADJUSTMENT or box.yMax() > strip_high:
                continue
            for cut in cuts:
                if box.xMin() < cut < box.xMax():
                    used[cut][name].add((box.yMin() + box.yMax()) // 2)

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

# Free tracks are counted once on the wires alone and once less the
# router's adjustment, which is what the global routing window sees.
lines = [
    f"base                 {options.base}",
    f"eco                  {options.eco}",
    f"strip                y {strip_low / dbu:.3f} to {strip_high / dbu:.3f} um",
    "adjustment           " + ", ".join(f"{name} {value:.2f}" for name, value in ADJUSTMENT.items()),
    "tracks               " + ", ".join(f"{name} {len(ys)}" for name, ys in tracks.items()),
    "",
    f"{'x_um':>8s} " + " ".join(f"{name + '_used':>8s}" for name in ADJUSTMENT)
    + f" {'free':>6s} {'seen':>6s} {'eco':>6s} {'short':>6s}",
]
tightest = None
for cut in cuts:
    free = 0
    seen = 0
    for name in ADJUSTMENT:
        left = len(tracks[name]) - len(supply[cut][name]) - len(used[cut][name])
        free += left
        seen += max(0, left - round(ADJUSTMENT[name] * len(tracks[name])))
    crossing = sum(1 for low, high in spans if low < cut < high)
    short = crossing - seen
    lines.append(f"{cut / dbu:8.1f} " + " ".join(f"{len(used[cut][name]):8d}" for name in ADJUSTMENT)
                 + f" {free:6d} {seen:6d} {crossing:6d} {short:6d}")
    if tightest is None or short > tightest[1]:
        tightest = (cut, short, free, seen, crossing)
cut, short, free, seen, crossing = tightest
lines += [
    "",
    f"tightest cut         x {cut / dbu:.1f} um: {crossing} ECO nets across, {free} free tracks, "
    f"{seen} seen by the router, short by {max(0, short)}",
]
with open(options.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
