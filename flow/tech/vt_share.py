#!/usr/bin/env python3
import argparse
import re
from collections import Counter
from pathlib import Path

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(SL|L|R)\s+\\?\S+\s*\(", re.M)
NOT_COUNTED = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--max-slvt", type=float, default=35.0)
    parser.add_argument("--report", type=Path)
    arguments = parser.parse_args()

    counts = Counter()
    for base, vt in CELL.findall(arguments.netlist.read_text()):
        if not base.startswith(NOT_COUNTED):
            counts[vt] += 1
    total = sum(counts.values())
    if total == 0:
        raise SystemExit(f"{arguments.netlist}: no standard cells found")

    share = 100.0 * counts["SL"] / total
    line = f"cells {total}  LVT {counts['L']}  RVT {counts['R']}  SLVT {counts['SL']} ({share:.1f}%)"
    print(line)
    if arguments.report:
        arguments.report.write_text(line + "\n")
    if share > arguments.max_slvt:
        raise SystemExit(f"SLVT share {share:.1f}% is over {arguments.max_slvt}%")


if __name__ == "__main__":
    main()
