import argparse
import fnmatch
import resource
import sys
import time

import klayout.db as db

# FILL SETTINGS
# Sizes in um. Metal fill takes the room that the keep-out from drawn metal leaves. Where
# a square of the first opening fits, a coarse grid of lines cuts that room into pieces;
# the narrow room between wires left over is cut by a finer grid, which loses less of it.
# Each grid keeps its pieces within the largest fill width, and the coarse one keeps open
# areas under the global maximum. Metal5 takes a wider gap, since the pad ring already
# covers a fifth of the die with it at about 80%.
METALS = [
    # name, layer, keep-out, minimum width, minimum space, (opening, pitch, gap) a grid
    ("Metal1", 8, 0.5, 1.0, 0.42, [(6.0, 4.0, 1.2), (1.0, 5.0, 0.6)]),
    ("Metal2", 10, 0.5, 1.0, 0.42, [(6.0, 4.0, 1.2), (1.0, 5.0, 0.6)]),
    ("Metal3", 30, 0.5, 1.0, 0.42, [(6.0, 4.0, 1.2), (1.0, 5.0, 0.6)]),
    ("Metal4", 50, 0.5, 1.0, 0.42, [(6.0, 4.0, 1.2), (1.0, 5.0, 0.6)]),
    ("Metal5", 67, 0.5, 1.0, 0.42, [(6.0, 4.0, 1.4), (1.0, 5.0, 0.6)]),
    ("TopMetal1", 126, 3.5, 5.0, 3.0, [(5.0, 13.0, 3.2)]),
    ("TopMetal2", 134, 3.5, 5.0, 3.0, [(5.0, 13.0, 3.2)]),
]
CUTS = [19, 29, 49, 66, 125, 133]
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
PIN_DATATYPE = 2
NO_METAL_FILL = (160, 0)
TRANS = (26, 0)
TRANS_KEEP_OUT = 5.0

# Activ and GatPoly fill share one tile, and go only where no cell lies. The margin around
# each cell outline covers AFil.c, AFil.d, GFil.d and GFil.e.
FRONT_TILE = {
    "activ": (0.0, 0.0, 3.6, 2.6),
    "gatpoly": (0.0, 3.2, 4.1, 4.4),
    "pitch": (5.0, 5.0),
    "cell_margin": 1.5,
}
ACTIV = 1
GATPOLY = 5
FRONT_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0),
                (31, 0), (32, 0), (44, 0), (46, 21), (1, 23), (5, 23)]

# The seal ring's metal and Activ stand 4.9 um off any Activ (Seal.b); fill keeps 6 um.
SEAL_MARGIN = 6.0
EDGE_SEAL = (39, 0)
EDGE_SEAL_BOUNDARY = (39, 4)
DIE_BOUNDARY = (189, 4)

# Tiles are a whole number of every grid pitch, so that no fill piece crosses a tile edge.
TILE = 260.0
TILE_BORDER = 10.0

arguments = argparse.ArgumentParser()
arguments.add_argument("--input", required=True)
arguments.add_argument("--seal", required=True)
arguments.add_argument("--output", required=True)
arguments.add_argument("--top", required=True)
arguments.add_argument("--threads", type=int, default=4)
arguments.add_argument("--blocks", default="",
                       help="cells whose outline takes no fill on a layer that they draw, as comma-separated patterns")
arguments.add_argument("--solid", default="",
                       help="cells whose outline takes no fill on any layer, as comma-separated patterns")
options = arguments.parse_args()

start = time.time()


def note(text):
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6
    print(f"[{time.time() - start:6.1f} s {memory:5.1f} GB] {text}", flush=True)


def fail(text):
    print(f"ERROR: {text}", file=sys.stderr)
    sys.exit(1)


# READ
layout = db.Layout()
layout.read(options.input)
dbu = layout.dbu
top = layout.cell(options.top)
if top is None:
    fail(f"{options.input} has no cell {options.top}")
note(f"read {options.input}")


def units(value):
    return round(value / dbu)


def layer(number, datatype=0):
    return layout.layer(number, datatype)


def box(left, bottom, right, top_edge):
    return db.Box(units(left), units(bottom), units(right), units(top_edge))


die = db.Region(top.shapes(layer(*DIE_BOUNDARY))).bbox()
if die.empty():
    die = top.bbox()
die_area = die.area() * dbu * dbu
note(f"die {die.to_dtype(dbu)}")

children = [layout.cell(index) for index in top.each_child_cell()]
empty = sorted(cell.name for cell in children if cell.bbox().empty())
if empty:
    fail(f"cells with no layout: {', '.join(empty)}")

# CELL OUTLINES
# Every child's bounding box goes onto a scratch layer once, so that the outlines of all
# instances come out of one flat read of that layer. The streamer writes each via as a cell
# of its own, which is left out.
outline_layer = layout.insert_layer(db.LayerInfo(10000, 0))
wiring = {number for _, number, *_ in METALS} | set(CUTS)
cells = [cell for cell in children
         if any(not cell.bbox(index).empty() and layout.get_info(index).layer not in wiring
                for index in layout.layer_indexes())]
for cell in cells:
    cell.shapes(outline_layer).insert(cell.bbox())


def outlines(masters):
    shapes = top.begin_shapes_rec(outline_layer)
    shapes.max_depth = 1
    shapes.unselect_all_cells()
    shapes.select_cells([cell.cell_index() for cell in masters])
    return db.Region(shapes)


def matching(patterns):
    return [cell for cell in cells
            if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in patterns.split(",") if pattern)]


solid = matching(options.solid)
blocks = matching(options.blocks) + solid
block_indexes = [cell.cell_index() for cell in blocks]
all_outlines = outlines(cells)
note(f"{all_outlines.count()} instance outlines, blocks {' '.join(sorted(cell.name for cell in blocks))}")

# SEAL RING
seal_layout = db.Layout()
seal_layout.read(options.seal)
seal_top = seal_layout.top_cell()
seal_boundary = db.Region(seal_top.begin_shapes_rec(seal_layout.layer(*EDGE_SEAL_BOUNDARY))).bbox()
if seal_boundary != die:
    fail(f"the seal ring's boundary {seal_boundary.to_dtype(dbu)} is not the die {die.to_dtype(dbu)}")
seal = layout.create_cell(f"{options.top}_sealring")
seal.copy_tree(seal_top)
top.insert(db.CellInstArray(seal.cell_index(), db.Trans()))
ring = db.Region(seal.begin_shapes_rec(layer(*EDGE_SEAL)))
interior = ring.holes().merged() - ring
if interior.is_empty():
    fail("the seal ring encloses nothing")
interior = interior.sized(-units(SEAL_MARGIN))
note(f"seal ring placed, {interior.area() * dbu * dbu / 1e6:.3f} mm2 inside it")

# METAL FILL
# Sizing the drawn metal of a whole die takes minutes on one core, so the fill is worked
# out in tiles on several threads. Pieces that the opening leaves too narrow or too close
# to each other are dropped.
tiles = db.TilingProcessor()
tiles.dbu = dbu
tiles.threads = options.threads
tiles.tile_origin(die.left * dbu, die.bottom * dbu)
tiles.tile_size(TILE, TILE)
tiles.tile_border(TILE_BORDER, TILE_BORDER)
tiles.input("interior", interior)
tiles.input("trans", top.begin_shapes_rec(layer(*TRANS)))
tiles.var("trans_keep_out", units(TRANS_KEEP_OUT))

# The processor keeps no reference to a region that it reads.
held = []
grids = {}


def grid(pitch, gap):
    if (pitch, gap) not in grids:
        lines = db.Region()
        for step in range(int(die.width() / units(pitch)) + 2):
            at = die.left + step * units(pitch)
            lines.insert(db.Box(at - units(gap / 2), die.bottom, at + units(gap / 2), die.top))
        for step in range(int(die.height() / units(pitch)) + 2):
            at = die.bottom + step * units(pitch)
            lines.insert(db.Box(die.left, at - units(gap / 2), die.right, at + units(gap / 2)))
        grids[pitch, gap] = f"grid_{len(grids)}"
        held.append(lines)
        tiles.input(grids[pitch, gap], lines)
    return grids[pitch, gap]


fills = {}
for name, number, keep_out, width, space, cuts in METALS:
    inputs = []
    for datatype in (0, PIN_DATATYPE, FILL_DATATYPE, NOFILL_DATATYPE):
        shapes = top.begin_shapes_rec(layer(number, datatype))
        shapes.unselect_cells(block_indexes)
        inputs.append(f"{name}_{datatype}")
        tiles.input(inputs[-1], shapes)
    held.append(outlines(solid + [cell for cell in blocks if not cell.bbox(layer(number)).empty()]))
    tiles.input(f"{name}_blocks", held[-1])
    tiles.input(f"{name}_none", top.begin_shapes_rec(layer(*NO_METAL_FILL)))
    inputs += [f"{name}_blocks", f"{name}_none"]
    half = units(width / 2)
    script = [f"var room = interior - ({' + '.join(inputs)}).sized({units(keep_out)}) - trans.sized(trans_keep_out)",
              "var pieces = room - room"]
    for step, (opening, pitch, gap) in enumerate(cuts):
        script.append(f"var left{step} = (room - pieces.sized({units(gap)})).sized(-{units(opening / 2)}).sized({units(opening / 2)})")
        script.append(f"pieces = pieces + (left{step} - {grid(pitch, gap)}).sized(-{half}).sized({half})")
    script.append(f"var bad = pieces.width_check({units(width)}).polygons(1) + pieces.space_check({units(space)}).polygons(1)")
    script.append(f"_output({name}_fill, pieces.not_interacting(bad) & _tile)")
    fills[name] = db.Region()
    tiles.output(f"{name}_fill", fills[name])
    tiles.queue(";\n".join(script))
tiles.execute("metal fill")
note("metal fill worked out")

report = []
for name, number, keep_out, *_ in METALS:
    placed = fills[name]
    near = placed.sized(units(keep_out) - 1)
    for datatype in (0, PIN_DATATYPE):
        shapes = top.begin_shapes_rec(layer(number, datatype))
        shapes.unselect_cells(block_indexes)
        existing = db.Region(shapes)
        existing.merged_semantics = False
        if not existing.interacting(near).is_empty():
            fail(f"{name} fill lies within {keep_out} um of drawn {name}")
    holder = layout.create_cell(f"{options.top}_fill_{name}")
    holder.shapes(layer(number, FILL_DATATYPE)).insert(placed)
    top.insert(db.CellInstArray(holder.cell_index(), db.Trans()))
    report.append((name, placed.count(), placed.area() * dbu * dbu / die_area))
note("metal fill checked and placed")

# ACTIV AND GATPOLY FILL
front = db.Region()
for number, datatype in FRONT_LAYERS:
    front.insert(top.shapes(layer(number, datatype)))
free = interior - (all_outlines + front).sized(units(FRONT_TILE["cell_margin"]))
free.min_coherence = True
tile = layout.create_cell("fill_Activ_GatPoly")
tile.shapes(layer(ACTIV, FILL_DATATYPE)).insert(box(*FRONT_TILE["activ"]))
tile.shapes(layer(GATPOLY, FILL_DATATYPE)).insert(box(*FRONT_TILE["gatpoly"]))
holder = layout.create_cell(f"{options.top}_fill_Activ_GatPoly")
top.insert(db.CellInstArray(holder.cell_index(), db.Trans()))
holder.fill_region(free, tile.cell_index(), tile.bbox(),
                   db.Vector(units(FRONT_TILE["pitch"][0]), 0), db.Vector(0, units(FRONT_TILE["pitch"][1])),
                   None, None, db.Vector(), None, db.Box())
for name, number in (("Activ", ACTIV), ("GatPoly", GATPOLY)):
    placed = db.Region(holder.begin_shapes_rec(layer(number, FILL_DATATYPE)))
    if not (placed & all_outlines).is_empty():
        fail(f"{name} fill lies over a cell")
    report.append((name, placed.count(), placed.area() * dbu * dbu / die_area))
note("Activ and GatPoly fill placed")

# WRITE
layout.delete_layer(outline_layer)
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
top.write(options.output, save)
note(f"wrote {options.output}")

print(f"{'layer':<10} {'shapes':>8} {'fill %':>7}")
for name, count, share in report:
    print(f"{name:<10} {count:>8} {100 * share:7.2f}")
