# Short-edge gaps planted in a final layout

import os
import sys
import pya

source = os.environ["SHORT_EDGES_SOURCE"]
target = os.environ["SHORT_EDGES_GDS"]
places = os.environ["SHORT_EDGES_PLACES"]
design = "arbon_ekd"

layout = pya.Layout()
layout.read(source)
top = layout.cell(design)
nm = round(0.001 / layout.dbu)

# Use the die margin at the southwest corner, above the clock pin's reach
origin_x, origin_y = 300 * nm, 1200 * nm
area = pya.Box(origin_x - 100 * nm, origin_y - 100 * nm, origin_x + 1100 * nm, origin_y + 800 * nm)

# One pair of shapes per rule, each 1 nm under its limit, and one legal pair
cases = [
    ("S.2", [(0, 0, 200, 18), (224, -20, 242, 40)]),
    ("S.3", [(0, 150, 200, 180), (226, 150, 400, 180)]),
    ("S.4", [(0, 300, 200, 318), (230, 300, 400, 318)]),
    ("S.5", [(0, 450, 200, 468), (230, 450, 400, 480)]),
    ("legal", [(600, 0, 800, 18), (831, 0, 1000, 18)]),
]

with open(places, "w") as handle:
    for number in (20, 30):
        index = layout.layer(number, 0)
        if not pya.Region(top.begin_shapes_rec_touching(index, area)).is_empty():
            print("short_edges_fault: layer %d/0 is not empty at the planting place" % number)
            sys.exit(1)
        for rule, boxes in cases:
            for left, bottom, right, top_edge in boxes:
                top.shapes(index).insert(pya.Box(origin_x + left * nm, origin_y + bottom * nm,
                                                 origin_x + right * nm, origin_y + top_edge * nm))
            if rule != "legal":
                layer = "M2" if number == 20 else "M3"
                handle.write("%s.%s\n" % (layer, rule))

layout.write(target)
print("short_edges_fault: wrote %s with one gap per rule on M2 and M3" % target)
