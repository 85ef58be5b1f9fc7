# Deliberate fault: Metal stripes at 90 % over a 1200 um square at the south-west corner of a layout,
# which covers at least one whole density window
# python3 tests/faults/density/plate.py LAYOUT.gds TOP LAYER DATATYPE

import sys
import klayout.db as db

path, top_name, number, datatype = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
layout = db.Layout()
layout.read(path)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"plate.py: no cell {top_name} in {path}")

shapes = top.shapes(layout.layer(number, datatype))
size = 1200.0
x = 0.0
while x + 3.6 <= size:
    shapes.insert(db.DBox(x, 0.0, x + 3.6, size))
    x += 4.0
layout.write(path)
print(f"density fault: Metal stripes on {number}/{datatype} over {size:.0f} x {size:.0f} um of {top_name}")
