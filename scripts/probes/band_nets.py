# ===========================================================================
# band_nets.py : horizontal route guides in a band, by the bus they feed
# ===========================================================================
# Usage: openroad -python -exit band_nets.py DB Y_FROM_UM Y_TO_UM
# Sums each net's horizontal guides longer than 2 um in the band and names
# the net by the partition input it reaches through buffers, or by its
# driver. A probe for run records, not a check.
import collections
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
low, high = float(sys.argv[2]) * 1000, float(sys.argv[3]) * 1000


def partition_pin(net, depth=0):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().isBlock():
            return re.sub(r"\[\d+\]", "[]", iterm.getMTerm().getName())
        if depth < 6 and inst.getMaster().getName().startswith("BUF"):
            output = inst.findITerm("Y")
            if output and output.getNet():
                found = partition_pin(output.getNet(), depth + 1)
                if found:
                    return found
    return None


count = collections.Counter()
length = collections.Counter()
for net in block.getNets():
    if net.isSpecial():
        continue
    total = 0.0
    for guide in net.getGuides():
        box = guide.getBox()
        if guide.getLayer().getDirection() != "HORIZONTAL":
            continue
        if box.yMax() > low and box.yMin() < high and box.dx() > 2000:
            total += box.dx() / 1000
    if total > 0:
        driver = net.getFirstOutput()
        key = partition_pin(net) or "driver " + re.sub(r"\\?\[\d+\\?\]", "[]",
                                                      driver.getInst().getName() if driver else "port")
        count[key] += 1
        length[key] += total
print(f"nets {sum(count.values())}, {sum(length.values()):.0f} um")
for key, um in length.most_common(25):
    print(f"{um:9.0f} um {count[key]:5d} nets  {key}")
