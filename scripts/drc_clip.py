#!/usr/bin/env python3
"""Clip a stream to a box (um) for one part of a split DRC run; shapes across the box are cut."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("box", type=float, nargs=4, help="left bottom right top in um")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
clipped = layout.cell(layout.clip(top.cell_index(), db.DBox(*args.box)))
options = db.SaveLayoutOptions()
options.select_cell(clipped.cell_index())
layout.write(args.output, options)
print(f"{top.name} clipped to {args.box}: {args.output}")
