"""Minimum-area markers of a DRC report, measured again in the whole layout.

A probe, not a check: for each M2.d, M3.d or M4.d marker of a KLayout report it merges the
layer's drawn shapes of the given GDS, every cell below the top included, and prints the
area of the merged shape that holds the marker, against the kit's minimum of 0.144 um2.
It serves where a sign-off view left some cells out (a black box keeps a block's own wires
but not its via cells), to tell a real minimum-area error from an artefact of that view.

    $PYTHON_EXE scripts/marker_areas.py --report drc/extra.lyrdb --gds build/yser_fld/gds/yser_fld.gds
"""
import argparse
import re
import sys

import klayout.db as db

LAYERS = {"M2.d": 10, "M3.d": 30, "M4.d": 50}
MINIMUM_UM2 = 0.144


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--report", required=True, help="KLayout report (.lyrdb)")
    parser.add_argument("--gds", required=True, help="the whole layout")
    args = parser.parse_args()

    text = open(args.report).read()
    markers = re.findall(r"<category>'(M[2-4]\.d)'</category>.*?<value>polygon: \(([^)]*)\)</value>", text, re.S)
    if not markers:
        sys.exit(f"no minimum-area marker read from {args.report}")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    small = 0
    smallest = None
    for rule, points in markers:
        polygon = db.DPolygon([db.DPoint(*map(float, point.split(","))) for point in points.split(";")])
        marker = polygon.to_itype(layout.dbu)
        layer = layout.find_layer(LAYERS[rule], 0)
        if layer is None:
            sys.exit(f"{args.gds} has no layer {LAYERS[rule]}/0")
        shapes = db.Region(top.begin_shapes_rec_touching(layer, marker.bbox().enlarged(2000, 2000)))
        shapes.merge()
        held = shapes.interacting(db.Region(marker))
        area = max((shape.area() * layout.dbu ** 2 for shape in held.each()), default=0.0)
        if area < MINIMUM_UM2:
            small += 1
            print(f"below {MINIMUM_UM2} um2: {rule} at ({points}): {area:.4f} um2")
        if smallest is None or area < smallest[0]:
            smallest = (area, rule, points)
    print(f"{len(markers)} markers read; {small} below {MINIMUM_UM2} um2 in {args.gds}; "
          f"smallest {smallest[0]:.4f} um2 ({smallest[1]} at {smallest[2]})")


if __name__ == "__main__":
    main()
