"""TopMetal2 layouts for the TM2.bR check: two 10 um lines over 60 um, 4 um apart and 6 um apart."""

import argparse
import os

import klayout.db as db

TOPMETAL2 = db.LayerInfo(134, 0)


def write_case(path, space_um):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    layer = layout.layer(TOPMETAL2)
    top.shapes(layer).insert(db.DBox(0, 0, 60, 10))
    top.shapes(layer).insert(db.DBox(0, 10 + space_um, 60, 20 + space_um))
    layout.write(path)


parser = argparse.ArgumentParser()
parser.add_argument("folder")
args = parser.parse_args()
write_case(os.path.join(args.folder, "space_4um.gds"), 4.0)
write_case(os.path.join(args.folder, "space_6um.gds"), 6.0)
