#!/usr/bin/env python3
"""Test layouts for scripts/check_kit_rules.py, written by this script (not committed as GDS).

    kit_rules_bad_input.py OUT_DIR

Writes OUT_DIR/kit_rules_bad.gds and OUT_DIR/kit_rules_good.gds, each with the top cell
kit_rules_test: two TopMetal2 lines 10 um wide and 200 um long, side by side, as the core ring's two
nets run. In the bad layout they stand 3 um apart, which breaks the kit's TM2.bR (at least 5 um
beside a TopMetal2 line wider than 5 um over a run of more than 50 um) once; in the good one 5 um.
"""
import sys
from pathlib import Path

import klayout.db as db

TOP_METAL2 = (134, 0)


def write(path, spacing):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("kit_rules_test")
    layer = layout.layer(*TOP_METAL2)
    top.shapes(layer).insert(db.DBox(0.0, 0.0, 200.0, 10.0))
    top.shapes(layer).insert(db.DBox(0.0, 10.0 + spacing, 200.0, 20.0 + spacing))
    layout.write(str(path))
    print(f"kit rules test layout: {path}, lines {spacing} um apart")


out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
write(out / "kit_rules_bad.gds", 3.0)
write(out / "kit_rules_good.gds", 5.0)
