import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# The port shapes are streamed as pin shapes only (datatype 16), and a wire drawn to them at the
# top level can stop short of the metal. Each one is copied to the drawing datatype (20).
copied = 0
for metal in (68, 69, 70, 71, 72):
    pins = layout.find_layer(metal, 16)
    if pins is None:
        continue
    drawing = layout.layer(metal, 20)
    shapes = top.shapes(pins)
    top.shapes(drawing).insert(shapes)
    copied += shapes.size()
if copied == 0:
    sys.exit(f"{source}: no pin shapes on datatype 16 in {top.name}")

layout.write(target)
print(f"{target}: {copied} pin shapes copied to datatype 20 in {top.name}")
