import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_database import load_block

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="the top's .odb, or a .def over the kit's LEFs")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--partition", default="sf_bank", help="master name of the partition")
parser.add_argument("--limit", type=float, default=12.0, help="widest plain channel, in um")
arguments = parser.parse_args()

block = load_block(arguments.layout, arguments.lef)
dbu = block.getDbUnitsPerMicron()

boxes = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == arguments.partition:
        box = inst.getBBox()
        boxes[inst.getName()] = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
if len(boxes) < 2:
    sys.exit(f"CHANNEL WIDTH FAIL: {len(boxes)} instances of {arguments.partition} in {arguments.layout}")
unplaced = [i.getName() for i in block.getInsts()
            if i.getMaster().getName() == arguments.partition and not i.isPlaced()]
if unplaced:
    sys.exit(f"CHANNEL WIDTH FAIL: {', '.join(unplaced)} not placed")


def facing(a, b, axis):
    # the two boxes share a stretch of edge across the gap between them
    low, high = (1, 3) if axis == 0 else (0, 2)
    return min(a[high], b[high]) > max(a[low], b[low])


def between(a, b, axis):
    start, end = (0, 2) if axis == 0 else (1, 3)
    return b[start] - a[end]


# neighbours side by side form the plain channels, and those one above the other face across the spine
channels = []
spines = []
for axis, found in ((0, channels), (1, spines)):
    for name, box in boxes.items():
        ahead = [(between(box, other, axis), other_name) for other_name, other in boxes.items()
                 if other[axis] > box[axis] and facing(box, other, axis)]
        if ahead:
            gap, other_name = min(ahead)
            found.append((name, other_name, gap))

print(f"{arguments.layout}: {len(boxes)} instances of {arguments.partition}")
for name, other_name, gap in channels:
    verdict = "ok" if 0 <= gap <= arguments.limit else "over the limit" if gap > arguments.limit else "overlap"
    print(f"channel {name} to {other_name}: {gap:.3f} um {verdict}")
for name, other_name, gap in spines:
    print(f"spine {name} to {other_name}: {gap:.3f} um{' overlap' if gap < 0 else ''}, not a plain channel")
if not channels:
    print("CHANNEL WIDTH FAIL: no partitions stand side by side")
    sys.exit(1)
widest = max(gap for _, _, gap in channels)
narrowest = min(gap for _, _, gap in channels + spines)
if narrowest < 0:
    print(f"CHANNEL WIDTH FAIL: partitions overlap by {-narrowest:.3f} um")
    sys.exit(1)
if widest > arguments.limit:
    print(f"CHANNEL WIDTH FAIL: widest channel {widest:.3f} um, over the limit of {arguments.limit:.0f} um")
    sys.exit(1)
print(f"CHANNEL WIDTH PASS: widest channel {widest:.3f} um, limit {arguments.limit:.0f} um")
