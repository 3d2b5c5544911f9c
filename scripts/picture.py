"""Render a GDS into a small PNG for the README and the run records."""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--size", type=int, default=900)
parser.add_argument("--lyp", default="", help="layer properties from the kit")
parser.add_argument("--layers", default="", help="comma-separated layer/datatype pairs to show")
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.gds, True)
if args.lyp:
    view.load_layer_props(args.lyp)
view.max_hier()
shown = {tuple(int(part) for part in pair.split("/")) for pair in args.layers.split(",") if pair}
layout = view.cellview(0).layout()
if layout.top_cell() is None:
    sys.exit(f"FAIL picture: {args.gds} has no top cell")
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    index = props.layer_index()
    if index < 0 or index >= layout.layers():
        props.visible = False
    else:
        info = layout.get_info(index)
        if shown and (info.layer, info.datatype) not in shown:
            props.visible = False
    view.set_layer_properties(iterator, props)
    iterator.next()
view.zoom_fit()
view.save_image(args.png, args.size, args.size)
print(f"PASS picture: {args.png}")
