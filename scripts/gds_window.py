#!/usr/bin/env python3
"""A window of a stream, clipped from its top cell, for running the deck on one region."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"), help="in um")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
box = db.DBox(*args.box).to_itype(layout.dbu)
window = layout.clip(top.cell_index(), box)
layout.cell(window).name = top.name
keep = db.SaveLayoutOptions()
keep.select_cell(window)
layout.write(args.output, keep)
