#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import re
from pathlib import Path

VT_SUFFIX = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]

# The platform bars these for pin access, and it bars every scan flop and clock gate.
# Here SDFH and ICG stay usable so that the scan swap and the clock gate wrapper can be resized.
PLATFORM_PATTERNS = ["*x1p*_ASAP7*", "*xp*_ASAP7*"]

# DFFHQx4 is the only flop with a true Q output and has no scan twin, so synthesis must not map to it.
# Negative-edge and asynchronous set/reset flops have no scan twin either.
NO_SCAN_TWIN = ["DFFHQx4_*", "DFFLQx4_*", "DFFLQN*", "DFFASRHQN*", "SDFL*"]

# The hold buffers stay barred until hold repair after the clock tree, which frees them.
# Repair at placement otherwise takes them as ordinary buffers.
HOLD_BUFFER_PATTERNS = ["HB1xp67_*", "HB2xp67_*", "HB3xp67_*", "HB4xp67_*"]
CLOCK_BUFFER_PATTERNS = ["BUFx4_*", "BUFx6f_*", "BUFx8_*", "BUFx10_*", "BUFx12_*", "BUFx12f_*", "BUFx16f_*"]


def liberty_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read(), re.M)


def kit_cells(library_dir, vt, corner):
    cells = []
    for group in LIBRARY_GROUPS:
        for path in sorted(library_dir.glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*")):
            cells.extend(liberty_cells(path))
            break
        else:
            raise SystemExit(f"no {group} {vt} {corner} Liberty file in {library_dir}")
    return sorted(set(cells))


def matching(cells, patterns):
    return [cell for cell in cells if any(fnmatch.fnmatchcase(cell, p) for p in patterns)]


def write_list(path, cells):
    path.write_text(" ".join(cells) + "\n")
    print(f"{path}: {len(cells)} cells")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--library-dir", type=Path, required=True)
    parser.add_argument("--vt", nargs="+", default=["LVT", "RVT", "SLVT"])
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    primary = VT_SUFFIX[arguments.vt[0]]
    all_cells = []
    for vt in arguments.vt:
        all_cells.extend(kit_cells(arguments.library_dir, vt, "SS"))
    if not all_cells:
        raise SystemExit("the kit's Liberty files hold no cells")

    hold_buffers = [c for c in matching(all_cells, HOLD_BUFFER_PATTERNS) if c.endswith("_" + primary)]
    dont_use = matching(all_cells, PLATFORM_PATTERNS + NO_SCAN_TWIN)
    clock_cells = [c for c in matching(all_cells, CLOCK_BUFFER_PATTERNS) if c.endswith("_" + primary)]
    slvt_cells = [c for c in all_cells if c.endswith("_SL")]

    for name, cells in [("hold buffers", hold_buffers), ("clock cells", clock_cells)]:
        if not cells:
            raise SystemExit(f"no {name} found in the kit's Liberty files")
    if not any(c.startswith("DFFHQx4_") for c in dont_use):
        raise SystemExit("DFFHQx4 is missing from the don't-use list")

    write_list(arguments.out / "dont_use.txt", dont_use)
    write_list(arguments.out / "clock_cells.txt", clock_cells)
    write_list(arguments.out / "hold_buffers.txt", hold_buffers)
    write_list(arguments.out / "slvt_cells.txt", slvt_cells)


if __name__ == "__main__":
    main()
