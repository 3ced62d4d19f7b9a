import sys

import klayout.db as db

path, level, width, height = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])

layout = db.Layout()
layout.read(path)
top_names = [cell.name for cell in layout.top_cells()]
if top_names != [level]:
    print(f"{level} gds: top cells {' '.join(top_names) or 'none'}, expected {level} alone FAIL")
    sys.exit(0)

box = layout.top_cell().dbbox()
outline = [box.left, box.bottom, box.right, box.top]
expected = [0.0, 0.0, width, height]
passed = all(abs(found - wanted) <= 0.001 for found, wanted in zip(outline, expected))
verdict = "PASS" if passed else "FAIL"
print(f"{level} gds: top cell {level}, bounding box ({box.left:g} {box.bottom:g}) to ({box.right:g} {box.top:g}) um "
      f"against the LEF's {width:g} by {height:g} um {verdict}")
