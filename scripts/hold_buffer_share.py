import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_database import area_um2, is_filler, is_macro, is_tap, load_block

# repair_timing names its hold buffers hold1, hold2 and so on, and may take any buffer for them
REPAIR_TIMING_NAME = re.compile(r"(^|/)hold\d+$")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="placed or routed .odb, or a .def over the kit's LEFs")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--hold-cells", default="build/tech/hold_buffers.txt",
                    help="the hold-buffer cell list, which only hold repair may use")
parser.add_argument("--limit", type=float, default=8.0, help="hold-buffer area must stay under this share, in percent")
arguments = parser.parse_args()

# every flavour of a listed cell counts, whatever the instance is called
hold_list = Path(arguments.hold_cells)
if not hold_list.is_file():
    sys.exit(f"HOLD BUFFER SHARE FAIL: hold-buffer cell list {hold_list} does not exist")
hold_cells = {FLAVOUR.sub("", name) for name in hold_list.read_text().split()}
if not hold_cells:
    sys.exit(f"HOLD BUFFER SHARE FAIL: hold-buffer cell list {hold_list} is empty")

block = load_block(arguments.layout, arguments.lef)
unplaced = sum(1 for inst in block.getInsts() if not inst.isPlaced())
if unplaced:
    sys.exit(f"HOLD BUFFER SHARE FAIL: {unplaced} instances of {arguments.layout} are not placed")

cell_area = 0.0
hold_area = 0.0
listed_count = 0
named_count = 0
for inst in block.getInsts():
    if is_macro(inst) or is_filler(inst) or is_tap(inst):
        continue
    cell_area += area_um2(inst)
    if FLAVOUR.sub("", inst.getMaster().getName()) in hold_cells:
        hold_area += area_um2(inst)
        listed_count += 1
    elif REPAIR_TIMING_NAME.search(inst.getName()):
        hold_area += area_um2(inst)
        named_count += 1

if cell_area == 0:
    sys.exit(f"HOLD BUFFER SHARE FAIL: no standard cells in {arguments.layout}")
share = 100.0 * hold_area / cell_area
print(f"{arguments.layout}")
print(f"standard-cell area {cell_area:.2f} um2 without fill, decap and taps")
print(f"hold buffers {listed_count + named_count}, {hold_area:.2f} um2: {listed_count} of the hold-buffer list "
      f"({', '.join(sorted(hold_cells))}) and {named_count} other cells named by repair_timing")
if share >= arguments.limit:
    print(f"HOLD BUFFER SHARE FAIL: {share:.2f}% of standard-cell area, not under {arguments.limit:.0f}%")
    sys.exit(1)
print(f"HOLD BUFFER SHARE PASS: {share:.2f}% of standard-cell area, under {arguments.limit:.0f}%")
