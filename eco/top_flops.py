# ===========================================================================
# top_flops.py : read bus port flops moved on their clock leaves
# ===========================================================================

import os
import re
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["FLOW_INPUT"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
out = os.environ["FLOW_OUT"]

# A move must shorten the flop's data wires by at least this much.
GAIN = round(float(os.environ.get("FLOW_ECO_FLOP_GAIN", "2")) * dbu)

# Nets wider than this (scan enable, resets) are left out of the measure,
# because one flop does not change their length.
FANOUT_LIMIT = 32

READ_BUS = re.compile(r"axi_(ar|r)[a-z]+(\[\d+\])?")

# ---------------------------------------------------------------------------
# Port flops
# ---------------------------------------------------------------------------


def signal_iterms(inst):
    inputs = [i for i in inst.getITerms() if i.isInputSignal()]
    outputs = [i for i in inst.getITerms() if i.isOutputSignal()]
    return inputs, outputs


def is_repeater(inst):
    inputs, outputs = signal_iterms(inst)
    return len(inputs) == 1 and len(outputs) == 1 and \
        re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) is not None


path_nets = set()


def flop_after(net):
    # Follows single loads through buffers and inverters to a flop.
    while net is not None:
        path_nets.add(net.getName())
        loads = [i for i in net.getITerms() if i.isInputSignal()]
        if len(loads) != 1:
            return None
        inst = loads[0].getInst()
        if inst.getMaster().isSequential():
            return inst
        if not is_repeater(inst):
            return None
        net = signal_iterms(inst)[1][0].getNet()
    return None


def flop_before(net):
    # Follows drivers back through buffers and inverters to a flop.
    while net is not None:
        path_nets.add(net.getName())
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if inst.getMaster().isSequential():
            return inst
        if not is_repeater(inst):
            return None
        net = signal_iterms(inst)[0][0].getNet()
    return None


def cone(net, forward):
    # The nets of a port's combinational cone, up to the first flops or
    # partitions and CONE_DEPTH logic cells deep; buffers and inverters do
    # not count. The repair plan may buffer these nets and size their
    # drivers: an AR output's select and multiplexer, and the logic behind
    # axi_arready, lie between the port and its flops.
    frontier = [(net, 0)]
    while frontier:
        net, depth = frontier.pop()
        if net is None or cone_seen.get(net.getName(), CONE_DEPTH + 1) <= depth:
            continue
        if net.getSigType() in ("POWER", "GROUND", "CLOCK") or len(net.getITerms()) > FANOUT_LIMIT:
            continue
        cone_seen[net.getName()] = depth
        path_nets.add(net.getName())
        for iterm in net.getITerms():
            if not (iterm.isInputSignal() if forward else iterm.isOutputSignal()):
                continue
            inst = iterm.getInst()
            if inst.getMaster().isSequential() or inst.getMaster().isBlock():
                continue
            step = depth if is_repeater(inst) else depth + 1
            if step > CONE_DEPTH:
                continue
            inputs, outputs = signal_iterms(inst)
            frontier += [(i.getNet(), step) for i in (outputs if forward else inputs)]


# Logic cells deep that a port's cone reaches
CONE_DEPTH = 4
cone_seen = {}

flops = {}
for bterm in block.getBTerms():
    if not READ_BUS.fullmatch(bterm.getName()) or bterm.getNet() is None:
        continue
    if bterm.getIoType() == "INPUT":
        flop = flop_after(bterm.getNet())
    else:
        flop = flop_before(bterm.getNet())
    if flop is not None:
        flops.setdefault(flop.getName(), (flop, bterm.getName()))
    cone(bterm.getNet(), bterm.getIoType() == "INPUT")

# ---------------------------------------------------------------------------
# Moves inside each leaf
# ---------------------------------------------------------------------------


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def clock_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() == "CLOCK" or iterm.getMTerm().getName() == "CLK":
            return iterm
    return None


def other_pins(net, inst):
    points = [centre(i.getInst().getBBox()) for i in net.getITerms() if i.getInst() != inst]
    points += [centre(b.getBBox()) for b in net.getBTerms()]
    return points


def length(spans, x, y):
    total = 0
    for x_low, x_high, y_low, y_high in spans:
        total += max(x_high, x) - min(x_low, x) + max(y_high, y) - min(y_low, y)
    return total


rows = sorted({row.getBBox().yMin() for row in block.getRows()})
site_width = block.getRows()[0].getSite().getWidth()
moves = []
for name, (flop, port) in sorted(flops.items()):
    clock = clock_iterm(flop)
    if clock is None or clock.getNet() is None:
        sys.exit(f"eco top_flops: {name} has no clock net")
    leaf = [centre(i.getInst().getBBox()) for i in clock.getNet().getITerms()
            if i.isInputSignal() or i == clock]
    leaf_box = (min(p[0] for p in leaf), max(p[0] for p in leaf),
                min(p[1] for p in leaf), max(p[1] for p in leaf))

    spans = []
    for iterm in flop.getITerms():
        net = iterm.getNet()
        if iterm == clock or net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if len(net.getITerms()) > FANOUT_LIMIT:
            continue
        points = other_pins(net, flop)
        if points:
            spans.append((min(p[0] for p in points), max(p[0] for p in points),
                          min(p[1] for p in points), max(p[1] for p in points)))

    x, y = centre(flop.getBBox())
    best = (length(spans, x, y), x, y)
    steps = 10
    for i in range(steps + 1):
        for j in range(steps + 1):
            cx = leaf_box[0] + (leaf_box[1] - leaf_box[0]) * i // steps
            cy = leaf_box[2] + (leaf_box[3] - leaf_box[2]) * j // steps
            best = min(best, (length(spans, cx, cy), cx, cy))
    gain = length(spans, x, y) - best[0]
    if gain < GAIN:
        continue

    width = flop.getMaster().getWidth()
    height = flop.getMaster().getHeight()
    new_x = (best[1] - width // 2) // site_width * site_width
    new_y = min(rows, key=lambda row: abs(row - (best[2] - height // 2)))
    flop.setLocation(new_x, new_y)
    flop.setPlacementStatus("PLACED")
    moves.append((name, port, (x - best[1]) / dbu, (y - best[2]) / dbu, gain / dbu))

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

reports = os.path.join(out, "reports")
os.makedirs(reports, exist_ok=True)
with open(os.path.join(reports, "eco_flops.txt"), "w") as report:
    report.write(f"{'flop':50s} {'port':22s} {'dx_um':>8s} {'dy_um':>8s} {'gain_um':>8s}\n")
    for name, port, dx, dy, gain in moves:
        report.write(f"{name:50s} {port:22s} {-dx:8.2f} {-dy:8.2f} {gain:8.2f}\n")
    report.write(f"\nport flops {len(flops)}, moved {len(moves)}\n")

# The nets between each read bus pin and its port flops, and those of each
# port's combinational cone, which the repair plan may buffer or unbuffer
with open(os.path.join(out, "port_nets.txt"), "w") as table:
    table.write("\n".join(sorted(path_nets)) + "\n")

print(f"eco flops: {len(flops)} port flops found, {len(moves)} moved on their leaves, "
      f"{len(path_nets)} nets on the port paths")
design.writeDb(os.path.join(out, "eco_3_flops.odb"))
