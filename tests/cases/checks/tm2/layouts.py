import sys
from pathlib import Path

import klayout.db as db

TOP_METAL2 = (134, 0)

# Boxes in um: (x0, y0, x1, y1)
LAYOUTS = {
    "wide_close": [(0, 0, 200, 6), (0, 9, 200, 15)],
    "wide_apart": [(0, 0, 200, 6), (0, 11, 200, 17)],
    "narrow_close": [(0, 0, 200, 5), (0, 8, 200, 13)],
    "short_run": [(0, 0, 50, 6), (0, 9, 50, 15)],
    "one_net_comb": [(0, 0, 10, 100), (13, 0, 23, 100), (-5, 100, 30, 110)],
}


def write(folder, name, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    layer = layout.layer(*TOP_METAL2)
    for box in boxes:
        top.shapes(layer).insert(db.DBox(*box))
    layout.write(str(folder / f"{name}.gds"))


folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
for name, boxes in LAYOUTS.items():
    write(folder, name, boxes)
