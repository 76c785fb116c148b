#!/usr/bin/env python3
"""Writes a GDS with one planted antenna fault: an inverter from the kit's
cell library whose input pin carries a 2 x 100 um Metal2 plate and no diode,
an antenna ratio of several hundred against the kit's 200."""
import os
import sys

import klayout.db as db

METAL1_PIN = (8, 2)
VIA1 = (19, 0)
METAL2 = (10, 0)

out = sys.argv[1]
library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

layout = db.Layout()
layout.read(library)
inverter = layout.cell("sg13g2_inv_1")
if inverter is None:
    sys.exit("plant: sg13g2_inv_1 is not in the kit's cell library")

# the input pin's Metal1 shape, found by its label
label = None
for shape in inverter.shapes(layout.layer(8, 25)).each():
    if shape.is_text() and shape.text_string == "A":
        label = shape.text_pos
if label is None:
    sys.exit("plant: no label A in sg13g2_inv_1")
pin = None
for shape in inverter.shapes(layout.layer(*METAL1_PIN)).each():
    if shape.bbox().contains(label):
        pin = shape.bbox()
if pin is None:
    sys.exit("plant: no Metal1 pin shape under the label A")

top = layout.create_cell("planted_antenna")
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
micron = round(1 / layout.dbu)
center = pin.center()
half_cut = round(0.095 * micron)
top.shapes(layout.layer(*VIA1)).insert(
    db.Box(center.x - half_cut, center.y - half_cut, center.x + half_cut, center.y + half_cut))
top.shapes(layout.layer(*METAL2)).insert(
    db.Box(center.x - micron, center.y - half_cut - 2 * micron, center.x + micron, center.y + 98 * micron))

# keep only the planted cell and the inverter
for cell in list(layout.each_cell()):
    if cell.cell_index() not in (top.cell_index(), inverter.cell_index()):
        layout.delete_cell(cell.cell_index())
layout.write(out)
print(f"plant: {out}, Metal2 plate of 200 um2 on the input of sg13g2_inv_1")
