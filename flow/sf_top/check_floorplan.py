import re
import sys
from pathlib import Path

import odb

RATIO = 2.0
RATIO_TOLERANCE = 0.02
CHANNEL_MAX = 12.0
COLUMNS = 4
MESH_PORTS = {0: ("north", 1), 1: ("north", 2), 2: ("south", 5), 3: ("south", 6)}
WEST_PORTS = ("clk_mesh", "clk_ring", "rst_mesh_n", "rst_ring_n", "ring_", "scan_")
SIGNAL_LAYERS = ("M2", "M7")

odb_path, config_path = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def microns(value):
    return value / units


# outline
die = block.getDieArea()
width, height = microns(die.dx()), microns(die.dy())
check(abs(width / height - RATIO) <= RATIO * RATIO_TOLERANCE, f"outline {width:.2f} x {height:.2f} um, ratio {width / height:.3f}")

# partitions
banks = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == "sf_bank":
        banks[int(re.search(r"(\d+)$", inst.getName()).group(1))] = inst
check(sorted(banks) == list(range(2 * COLUMNS)), f"partitions {sorted(banks)}")
boxes = {}
for index, inst in sorted(banks.items()):
    box = inst.getBBox()
    boxes[index] = box
    row = "north" if index < COLUMNS else "south"
    orientation = "R0" if row == "north" else "MX"
    check(inst.getOrient() == orientation, f"u_bank{index} orientation {inst.getOrient()}, wants {orientation}")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"u_bank{index} status {inst.getPlacementStatus()}")
    north_of_spine = box.yMin() > die.yMin() + die.dy() / 2
    check(north_of_spine == (row == "north"), f"u_bank{index} in the {row} row")

for first in (0, COLUMNS):
    row = [boxes[i] for i in range(first, first + COLUMNS) if i in boxes]
    for west, east in zip(row, row[1:]):
        channel = microns(east.xMin() - west.xMax())
        check(west.xMax() < east.xMin() and channel <= CHANNEL_MAX, f"channel {channel:.2f} um between columns, at most {CHANNEL_MAX}")
        check(west.yMin() == east.yMin(), "row aligned")
if len(boxes) == 2 * COLUMNS:
    spine = microns(boxes[0].yMin() - boxes[COLUMNS].yMax())
    check(spine > 0, f"spine {spine:.2f} um between the rows")


# pins
def side_of(box):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


terms = [t for t in block.getBTerms() if t.getSigType() not in ("POWER", "GROUND")]
misplaced = len(failures)
for term in terms:
    pins = term.getBPins()
    if not pins:
        check(False, f"{term.getName()} has no pin")
        continue
    box = pins[0].getBoxes()[0]
    layer = box.getTechLayer().getName()
    side = side_of(box)
    name = term.getName()
    mesh = re.match(r"(req|snp)(\d)_", name)
    if mesh:
        wanted_side, bank = MESH_PORTS[int(mesh.group(2))]
        over = bank in boxes and boxes[bank].xMin() <= box.xMin() and box.xMax() <= boxes[bank].xMax()
        good = side == wanted_side and layer == "M7" and over
        if not good:
            check(False, f"{name} on the {side} edge on {layer}, wants {wanted_side} over u_bank{bank} on M7")
    elif name.startswith(WEST_PORTS):
        low = COLUMNS in boxes and box.yMax() <= boxes[COLUMNS].yMax()
        if not (side == "west" and low):
            check(False, f"{name} on the {side} edge, wants the west edge beside the south row")
    else:
        check(False, f"{name} has no floorplan side")
misplaced = len(failures) - misplaced
check(misplaced == 0, f"{len(terms) - misplaced} of {len(terms)} signal pins on their sides")

# routing layers
settings = dict(re.findall(r"^export (\w+_ROUTING_LAYER) = (\S+)", Path(config_path).read_text(), re.M))
check(settings.get("MIN_ROUTING_LAYER") == SIGNAL_LAYERS[0], f"lowest signal layer {settings.get('MIN_ROUTING_LAYER')}")
check(settings.get("MAX_ROUTING_LAYER") == SIGNAL_LAYERS[1], f"highest signal layer {settings.get('MAX_ROUTING_LAYER')}")
upper = {"M8", "M9"}
signal_wires = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getName() in upper:
            signal_wires += 1
check(signal_wires == 0, f"{signal_wires} signal wire segments on M8 and M9")
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    layers = set()
    if net is not None:
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    layers.add(shape.getTechLayer().getName())
    check(upper <= layers, f"{name} straps on {sorted(layers & {'M7', 'M8', 'M9'})}")

print(f"{len(failures)} failures")
sys.exit(1 if failures else 0)
