#!/usr/bin/env python3
"""Partition pin shapes as drawn metal"""
import sys

import klayout.db as db

# Pin shapes are written on datatype 16 alone. Copy them to the drawing datatype 20, so that wires of the
# level above, which end on the pin, meet drawn metal.
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
top = layout.top_cell()
copied = 0
for name, number in METALS.items():
    pin_layer = layout.find_layer(number, PIN_DATATYPE)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, DRAWING_DATATYPE)
    shapes = top.shapes(pin_layer)
    top.shapes(drawing_layer).insert(shapes)
    copied += shapes.size()
    print(f"pin_shapes: {shapes.size()} {name} pin shapes copied to datatype {DRAWING_DATATYPE}", flush=True)
if copied == 0:
    sys.exit(f"pin_shapes: no pin shape found in {path}")
layout.write(path)
print(f"pin_shapes: wrote {path}", flush=True)
