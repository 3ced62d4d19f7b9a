#!/usr/bin/env python3
import argparse
import re
from pathlib import Path
from statistics import mean


def read_rules(path):
    tables = {}
    name = None
    rows = None
    for line in path.read_text().splitlines():
        header = re.match(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER)( \d+)?( UNDER \d+)?\s*$", line)
        if header and (header.group(3) or header.group(2) == "RESOVER"):
            name = line.strip()
            rows = []
            continue
        if line.startswith("END DIST"):
            if name is not None:
                tables[name] = rows
            name = None
            continue
        if name is not None and re.match(r"^[0-9.e+-]+( [0-9.e+-]+){3}\s*$", line):
            rows.append([float(x) for x in line.split()])
    return tables


def read_tech_lef(path):
    layers = {}
    name = None
    for line in path.read_text().splitlines():
        start = re.match(r"^\s*LAYER (\S+)\s*$", line)
        if start:
            name = start.group(1)
            layers.setdefault(name, {})
            continue
        if name and re.match(rf"^\s*END {re.escape(name)}\s*$", line):
            name = None
            continue
        if name:
            width = re.match(r"^\s*WIDTH ([0-9.]+) ;", line)
            pitch = re.match(r"^\s*PITCH ([0-9.]+)( [0-9.]+)? ;", line)
            if width and "width" not in layers[name]:
                layers[name]["width"] = float(width.group(1))
            if pitch and "pitch" not in layers[name]:
                layers[name]["pitch"] = float(pitch.group(2) or pitch.group(1))
    return layers


def nearest_row(rows, spacing):
    coupled = [r for r in rows if r[0] > 0]
    return min(coupled, key=lambda r: abs(r[0] - spacing))


def layer_values(tables, lef, level, top_level):
    layer = lef[f"M{level}"]
    resistance = tables[f"Metal {level} RESOVER 0"][0][3]

    # Neighbours sit one free track away on both sides, between the routing layers below and above.
    # That is half of the tracks in use, the density of a placed block before repair.
    spacing = 2 * layer["pitch"] - layer["width"]
    if 1 < level < top_level:
        environment = f"Metal {level} OVER {level - 1} UNDER {level + 1}"
    elif level == 1:
        environment = "Metal 1 UNDER 2"
    else:
        environment = f"Metal {level} OVER {level - 1}"
    if environment not in tables:
        raise SystemExit(f"the extraction rules have no table {environment}")
    row = nearest_row(tables[environment], spacing)

    # Each row gives the coupling and fringe of one side per nanometre.
    capacitance = 2 * (row[1] + row[2]) * 1000.0
    return resistance, capacitance, environment, row[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", type=Path, required=True)
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    tables = read_rules(arguments.rules)
    lef = read_tech_lef(arguments.tech_lef)
    if not tables or not any(re.fullmatch(r"M\d", name) for name in lef):
        raise SystemExit("no extraction tables or no metal layers were read")
    top_level = max(int(n[1:]) for n in lef if re.fullmatch(r"M\d", n))

    values = {}
    lines = []
    for level in range(1, top_level + 1):
        resistance, capacitance, environment, spacing = layer_values(tables, lef, level, top_level)
        values[level] = (resistance, capacitance)
        lines.append(f"# {environment}, neighbours at {spacing:.3f} um")
        lines.append(f"set_layer_rc -layer M{level} -resistance {resistance:.5e} -capacitance {capacitance:.5e}")

    # signal estimates average the partition's routing layers, and the clock routes on M5
    signal = [values[level] for level in range(2, 7)]
    lines.append("")
    lines.append(f"set_wire_rc -signal -resistance {mean(r for r, _ in signal):.5e} -capacitance {mean(c for _, c in signal):.5e}")
    lines.append("set_wire_rc -clock -layer M5")

    for level in range(2, 8):
        resistance, capacitance = values[level]
        if not (0.001 < resistance < 0.2 and 0.05 < capacitance < 0.5):
            raise SystemExit(f"M{level} out of range: {resistance} kohm/um, {capacitance} fF/um")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"{arguments.out}: M1 to M{top_level}")


if __name__ == "__main__":
    main()
