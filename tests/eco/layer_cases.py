#!/usr/bin/env python3
"""Pairs of small GDS files for the layer comparison, each with the result
that the comparison must give, written to a folder with a cases.txt that
lists them."""

import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--top", default="sae")
args = parser.parse_args()

# layer numbers of the kit's layer map
M1 = (19, 0)
V1 = (21, 0)
M2 = (20, 0)
M3 = (30, 0)
DIEAREA = (235, 0)


def layout(cells=(("INVx1_ASAP7_75t_L", 0.0, 0.0), ("NAND2x1_ASAP7_75t_L", 2.0, 0.0)), extra=None):
    """A top with two library cells, a via cell and wires on M1 to M3, and
    one more shape where extra names its layer."""
    result = db.Layout()
    result.dbu = 0.001
    top = result.create_cell(args.top)
    for name, x, y in cells:
        cell = result.cell(name) or result.create_cell(name)
        if cell.bbox().empty():
            cell.shapes(result.layer(*M1)).insert(db.DBox(0, 0, 0.216, 0.27))
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, y)))
    via = result.create_cell("VIA12")
    via.shapes(result.layer(*V1)).insert(db.DBox(0, 0, 0.018, 0.018))
    via.shapes(result.layer(*M1)).insert(db.DBox(-0.009, 0, 0.027, 0.018))
    via.shapes(result.layer(*M2)).insert(db.DBox(0, -0.009, 0.018, 0.027))
    top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(1.0, 1.0)))
    top.shapes(result.layer(*M2)).insert(db.DBox(0.5, 1.0, 3.0, 1.018))
    top.shapes(result.layer(*M3)).insert(db.DBox(1.0, 0.5, 1.018, 3.0))
    top.shapes(result.layer(*DIEAREA)).insert(db.DBox(0, 0, 4.0, 4.0))
    if extra:
        top.shapes(result.layer(*extra)).insert(db.DBox(3.0, 0.5, 3.018, 3.5))
    return result


cases = [
    ("equal", layout(), layout(), "none"),
    ("one_layer", layout(), layout(extra=M3), "M3"),
    ("moved_cell", layout(),
     layout(cells=(("INVx1_ASAP7_75t_L", 0.0, 0.0), ("NAND2x1_ASAP7_75t_L", 2.054, 0.0))), "FAIL"),
    ("other_cell", layout(),
     layout(cells=(("INVx1_ASAP7_75t_L", 0.0, 0.0), ("NOR2x1_ASAP7_75t_L", 2.0, 0.0))), "FAIL"),
]

os.makedirs(args.folder, exist_ok=True)
with open(os.path.join(args.folder, "cases.txt"), "w") as listing:
    for name, before, after, expected in cases:
        before.write(os.path.join(args.folder, f"{name}.before.gds"))
        after.write(os.path.join(args.folder, f"{name}.after.gds"))
        listing.write(f"{name} {expected}\n")
