import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_database import area_um2, is_filler, is_macro, is_tap, load_block

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="the partition's .odb, or a .def over the kit's LEFs")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--target", type=float, default=52.0, help="percent")
parser.add_argument("--tolerance", type=float, default=1.0, help="points either side of the target")
arguments = parser.parse_args()

block = load_block(arguments.layout, arguments.lef)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
if core_area == 0:
    sys.exit(f"UTILIZATION FAIL: {arguments.layout} has no core rows")

# taps count as cells, fill and decap do not
cells = 0.0
taps = 0.0
macros = 0.0
for inst in block.getInsts():
    if is_filler(inst):
        continue
    if is_macro(inst):
        macros += area_um2(inst)
    elif is_tap(inst):
        taps += area_um2(inst)
    else:
        cells += area_um2(inst)

utilization = 100.0 * (cells + taps + macros) / core_area
print(f"{arguments.layout}")
print(f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, {core_area:.2f} um2")
print(f"cells {cells:.2f} um2, taps {taps:.2f} um2, macros {macros:.2f} um2")
if abs(utilization - arguments.target) > arguments.tolerance:
    print(f"UTILIZATION FAIL: {utilization:.2f}%, outside {arguments.target:.0f} +- {arguments.tolerance:.0f}%")
    sys.exit(1)
print(f"UTILIZATION PASS: {utilization:.2f}%, within {arguments.target:.0f} +- {arguments.tolerance:.0f}%")
