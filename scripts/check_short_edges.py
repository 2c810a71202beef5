# Short-edge spacing on M2 and M3

import os
import sys
import pya

build = os.environ.get("BUILD_DIR", "build/arbon_ekd")
gds = os.environ.get("SHORT_EDGES_GDS", os.path.join(build, "6_final.gds"))
design = os.environ.get("SHORT_EDGES_TOP", "arbon_ekd")
shown = 10

# The design rule manual's M1-M3 spacing rules between facing edges, by the
# lengths of the two edges in nm. Edges under 24 nm are tips of minimum-width
# wires, 24 to 36 nm wider tips, and over 36 nm sides.
tip = (0, 24)
wide_tip = (24, 37)
side = (37, None)
rules = [
    ("S.2", "tip to side", 25, [tip, wide_tip], side),
    ("S.3", "wide tip to wide tip", 27, [wide_tip], wide_tip),
    ("S.4", "tip to tip", 31, [tip], tip),
    ("S.5", "tip to wide tip", 31, [tip], wide_tip),
]
layers = {"M2": (20, 0), "M3": (30, 0)}

if not os.path.isfile(gds):
    print("check_short_edges: FAIL, no layout %s" % gds)
    sys.exit(1)

layout = pya.Layout()
layout.read(gds)
if not layout.has_cell(design):
    print("check_short_edges: FAIL, %s has no cell %s" % (gds, design))
    sys.exit(1)
top = layout.cell(design)
scale = layout.dbu
nm = round(0.001 / scale)
print("check_short_edges: %s, top %s, database unit %g um" % (gds, design, scale))


def edges_of(edges, span):
    low, high = span
    return edges.with_length(low * nm, None if high is None else high * nm, False)


failures = 0
for name, (number, datatype) in layers.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        print("check_short_edges: FAIL, no %s shapes (%d/%d)" % (name, number, datatype))
        failures += 1
        continue

    # Merge the layer over the whole die and split its edges by length
    region = pya.Region(top.begin_shapes_rec(index))
    region.merge()
    edges = region.edges()
    print("check_short_edges: %s has %d polygons and %d edges" % (name, region.count(), edges.count()))
    if region.is_empty():
        print("check_short_edges: FAIL, %s is empty" % name)
        failures += 1
        continue

    # Measure each rule between facing edges that overlap in projection
    for rule, what, limit, firsts, second in rules:
        others = edges_of(edges, second)
        pairs = pya.EdgePairs()
        for first in firsts:
            ends = edges_of(edges, first)
            if first == second:
                pairs += ends.space_check(limit * nm, False, pya.Metrics.Projection)
            else:
                pairs += ends.separation_check(others, limit * nm, False, pya.Metrics.Projection)
        gaps = sorted((pair.distance() * scale * 1000.0, pair.bbox().center()) for pair in pairs.each())
        status = "pass" if not gaps else "FAIL"
        smallest = " (smallest %.0f nm)" % gaps[0][0] if gaps else ""
        print("check_short_edges: %s.%s %s, at least %d nm: %d gaps%s, %s" %
              (name, rule, what, limit, len(gaps), smallest, status))
        for gap, centre in gaps[:shown]:
            print("check_short_edges:   %.0f nm at (%.3f, %.3f) um" % (gap, centre.x * scale, centre.y * scale))
        if gaps:
            failures += 1

if failures:
    print("check_short_edges: FAIL in %d measurements" % failures)
    sys.exit(1)
print("check_short_edges: pass")
