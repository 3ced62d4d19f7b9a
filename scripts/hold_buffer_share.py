import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_database import area_um2, is_filler, is_macro, is_tap, load_block

# OpenROAD's hold repair names each buffer that it inserts hold1, hold2 and so on
HOLD_BUFFER = re.compile(r"(^|/)hold\d+$")

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="placed or routed .odb, or a .def over the kit's LEFs")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--limit", type=float, default=8.0, help="hold-buffer area must stay under this share, in percent")
arguments = parser.parse_args()

block = load_block(arguments.layout, arguments.lef)
unplaced = sum(1 for inst in block.getInsts() if not inst.isPlaced())
if unplaced:
    sys.exit(f"HOLD BUFFER SHARE FAIL: {unplaced} instances of {arguments.layout} are not placed")

cell_area = 0.0
hold_area = 0.0
hold_count = 0
for inst in block.getInsts():
    if is_macro(inst) or is_filler(inst) or is_tap(inst):
        continue
    cell_area += area_um2(inst)
    if HOLD_BUFFER.search(inst.getName()):
        hold_area += area_um2(inst)
        hold_count += 1

if cell_area == 0:
    sys.exit(f"HOLD BUFFER SHARE FAIL: no standard cells in {arguments.layout}")
share = 100.0 * hold_area / cell_area
print(f"{arguments.layout}")
print(f"standard-cell area {cell_area:.2f} um2 without fill, decap and taps")
print(f"hold buffers {hold_count}, {hold_area:.2f} um2")
if share >= arguments.limit:
    print(f"HOLD BUFFER SHARE FAIL: {share:.2f}% of standard-cell area, not under {arguments.limit:.0f}%")
    sys.exit(1)
print(f"HOLD BUFFER SHARE PASS: {share:.2f}% of standard-cell area, under {arguments.limit:.0f}%")
