import os
import sys
from pathlib import Path

import odb

KIT_LEF = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/lef"
TECH_LEF = KIT_LEF / "asap7_tech_1x_201209.lef"
CELL_LEFS = [KIT_LEF / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]


def load_block(path, extra_lefs=()):
    path = Path(path)
    if not path.is_file():
        sys.exit(f"FAIL: {path} does not exist")
    db = odb.dbDatabase.create()
    if path.suffix == ".odb":
        odb.read_db(db, str(path))
    else:
        # a DEF is read over the kit's LEFs and any the caller adds
        lefs = [TECH_LEF] + CELL_LEFS + [Path(p) for p in extra_lefs]
        missing = [str(p) for p in lefs if not p.is_file()]
        if missing:
            sys.exit(f"FAIL: missing LEF {', '.join(missing)}")
        for lef in lefs:
            odb.read_lef(db, str(lef))
        odb.read_def(db.getTech(), str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"FAIL: {path} holds no design")
    return chip.getBlock()


def area_um2(inst):
    master = inst.getMaster()
    dbu = inst.getBlock().getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / dbu / dbu


def is_filler(inst):
    # ASAP7 gives fill and decap cells the class CORE SPACER
    return inst.getMaster().getType() == "CORE_SPACER"


def is_tap(inst):
    return inst.getMaster().getType() == "CORE_WELLTAP"


def is_macro(inst):
    return inst.getMaster().isBlock()
