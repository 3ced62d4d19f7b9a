import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_database import is_filler, is_macro, is_tap, load_block

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="placed or routed .odb, or a .def over the kit's LEFs")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share of standard cells, in percent")
arguments = parser.parse_args()

block = load_block(arguments.layout, arguments.lef)
unplaced = sum(1 for inst in block.getInsts() if not inst.isPlaced())
if unplaced:
    sys.exit(f"SLVT SHARE FAIL: {unplaced} instances of {arguments.layout} are not placed")

# standard cells by threshold flavour
counts = Counter()
left_out = Counter()
for inst in block.getInsts():
    if is_macro(inst):
        continue
    if is_filler(inst) or is_tap(inst):
        left_out[inst.getMaster().getType()] += 1
        continue
    name = inst.getMaster().getName()
    flavour = "SLVT" if name.endswith("_SL") else "LVT" if name.endswith("_L") else "RVT" if name.endswith("_R") else "other"
    counts[flavour] += 1

total = sum(counts.values())
if total == 0:
    sys.exit(f"SLVT SHARE FAIL: no standard cells in {arguments.layout}")
share = 100.0 * counts["SLVT"] / total
print(f"{arguments.layout}")
print(f"standard cells {total}: SLVT {counts['SLVT']}, LVT {counts['LVT']}, RVT {counts['RVT']}, other {counts['other']}")
print(f"left out: {left_out['CORE_SPACER']} fill and decap, {left_out['CORE_WELLTAP']} taps")
if share > arguments.limit:
    print(f"SLVT SHARE FAIL: {share:.2f}% of standard cells, over the limit of {arguments.limit:.0f}%")
    sys.exit(1)
print(f"SLVT SHARE PASS: {share:.2f}% of standard cells, limit {arguments.limit:.0f}%")
