import argparse
import os
import re
import sys
import time

import odb
from openroad import Tech

# A driver's or diode's diffusion above this area (um2) protects the island it is on.
DIFFUSION_LIMIT = 0.16


def parse_args():
    parser = argparse.ArgumentParser(description="strict antenna ratios of gate input pins")
    parser.add_argument("--db", required=True, help="routed database")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="LEF files whose ANTENNAPARTIALMETALAREA the database lacks")
    parser.add_argument("--threshold", type=float, default=150.0, help="pins listed above it")
    parser.add_argument("--limit", type=float, default=200.0, help="the deck's Ant.b limit")
    parser.add_argument("--fail-above", type=float, help="exit 1 if a pin is above this ratio")
    parser.add_argument("--report", required=True)
    parser.add_argument("--list", help="tab-separated list of the pins above the threshold")
    parser.add_argument("--pins", nargs="*", default=[], help="INST/PIN always reported")
    return parser.parse_args()


class EstimateError(Exception):
    pass


# LEF PARTIAL METAL
# The database keeps no ANTENNAPARTIALMETALAREA, so it is read from the LEF files.
def read_partial_metal(paths):
    partial = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise EstimateError(f"cannot read {path}: {error}")
        macro = pin = None
        for line in text.splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
            elif words[:1] == ["ANTENNAPARTIALMETALAREA"] and macro and pin:
                match = re.match(r"ANTENNAPARTIALMETALAREA\s+([0-9.eE+-]+)\s+LAYER\s+(\S+)", line.strip())
                if not match:
                    raise EstimateError(f"{path}: unparsed line '{line.strip()}'")
                key = (macro, pin)
                partial.setdefault(key, {})
                partial[key][match.group(2)] = partial[key].get(match.group(2), 0.0) + float(match.group(1))
    return partial


# RECTANGLE GEOMETRY
def union_area(rects):
    """Area of a union of rectangles (x0, y0, x1, y1): exact up to 400 of them, beyond that
    less the pairwise overlaps only, which slightly undercounts where three overlap."""
    if len(rects) == 1:
        x0, y0, x1, y1 = rects[0]
        return (x1 - x0) * (y1 - y0)
    if len(rects) > 400:
        total = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects)
        for i, j in touching_pairs(rects):
            a, b = rects[i], rects[j]
            total -= max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))
        return total
    xs = sorted({r[0] for r in rects} | {r[2] for r in rects})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered = 0
        low = high = None
        for y0, y1 in spans:
            if high is None or y0 > high:
                if high is not None:
                    covered += high - low
                low, high = y0, y1
            elif y1 > high:
                high = y1
        if high is not None:
            covered += high - low
        total += covered * (right - left)
    return total


def touching_pairs(rects):
    """Index pairs of rectangles that overlap or abut."""
    order = sorted(range(len(rects)), key=lambda i: rects[i][0])
    active = []
    pairs = []
    for i in order:
        x0, y0, x1, y1 = rects[i]
        active = [j for j in active if rects[j][2] >= x0]
        for j in active:
            if rects[j][1] <= y1 and rects[j][3] >= y0:
                pairs.append((j, i))
        active.append(i)
    return pairs


class Islands:
    def __init__(self):
        self.parent = []

    def add(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, node):
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[b] = a


# TECHNOLOGY AND LIBRARY
class Model:
    def __init__(self, db, partial):
        tech = db.getTech()
        self.dbu = tech.getDbUnitsPerMicron()
        self.metals = sorted((layer for layer in tech.getLayers() if layer.getType() == "ROUTING"),
                             key=lambda layer: layer.getRoutingLevel())
        self.level = {layer.getName(): index for index, layer in enumerate(self.metals)}
        self.names = [layer.getName() for layer in self.metals]
        self.cuts = {layer.getName() for layer in tech.getLayers()
                     if layer.getType() == "CUT" and layer.getUpperLayer() is not None}
        self.via_cache = {}
        self.pin_cache = {}
        self.partial = partial

    def via_boxes(self, via):
        key = via.getName()
        if key not in self.via_cache:
            metal, cut = {}, {}
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is None:
                    continue
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if layer.getName() in self.level:
                    metal.setdefault(self.level[layer.getName()], []).append(rect)
                elif layer.getName() in self.cuts:
                    cut.setdefault(layer.getName(), []).append(rect)
            if len(metal) != 2 or len(cut) != 1 or max(metal) - min(metal) != 1:
                raise EstimateError(f"via {key} does not join two adjacent metal layers through one cut layer")
            self.via_cache[key] = (metal, cut)
        return self.via_cache[key]

    def pin(self, master, mterm):
        """The pin's gate area and the level at which the gate joins the pin, its diffusion
        area, its shapes by level, and the metal behind it by level: on the pin's side and on
        the gate's side before the gate joins."""
        key = (master.getName(), mterm.getName())
        if key not in self.pin_cache:
            gate, gate_level = 0.0, 0
            car = []
            if mterm.hasDefaultAntennaModel():
                model = mterm.getDefaultAntennaModel()
                for area, layer in model.getGateArea():
                    if area > gate:
                        gate, gate_level = area, self.level.get(layer.getName(), 0)
                car = [(value, self.level.get(layer.getName(), 0)) for value, layer in model.getMaxAreaCAR()]
            diffusion = max([area for area, _ in mterm.getDiffArea()] or [0.0])
            shapes = {}
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() in self.level:
                        shapes.setdefault(self.level[layer.getName()], []).append(
                            (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            # A macro's ANTENNAPARTIALMETALAREA lies beyond its pin shape, a cell's includes it.
            pin_side = {}
            partial = {self.level[name]: area for name, area in self.partial.get(key, {}).items()
                       if name in self.level}
            block = not master.getType().startswith("CORE")
            for level, area in partial.items():
                drawn = sum((r[2] - r[0]) * (r[3] - r[1]) for r in shapes.get(level, [])) / self.dbu ** 2
                pin_side[level] = area if block else max(0.0, area - drawn)
            # The maximum CAR counts the gate's own metal below the level at which it joins the
            # pin, and the partial metal from that level on; the rest is put on Metal1.
            gate_side = {}
            for value, level in car:
                seen = sum(area for where, area in partial.items() if gate_level <= where <= level)
                rest = value * gate - seen
                if gate > 0 and rest > 1e-6:
                    gate_side[0] = max(gate_side.get(0, 0.0), rest)
            self.pin_cache[key] = (gate, gate_level, diffusion, shapes, pin_side, gate_side)
        return self.pin_cache[key]


# WIRE SHAPES
def wire_shapes(model, wire):
    """Metal rectangles (level, rect) and vias (bottom level, rects below, rects above, cut area)."""
    metal = []
    vias = []
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    while walker.getNextPath(path):
        while walker.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                boxes, cuts = model.via_boxes(via)
                x, y = shape.point.x(), shape.point.y()
                (low, below), (_, above) = sorted(boxes.items())
                moved = lambda rects: [(a + x, b + y, c + x, d + y) for a, b, c, d in rects]
                cut_area = sum((c - a) * (d - b) for rects in cuts.values() for a, b, c, d in rects)
                vias.append((low, moved(below), moved(above), cut_area))
            else:
                metal.append((model.level[item.getTechLayer().getName()],
                              (item.xMin(), item.yMin(), item.xMax(), item.yMax())))
    metal += wire_patches(model, wire)
    return metal, vias


def wire_patches(model, wire):
    """The wire's RECT patches, which the path iterator skips; their offsets are read from
    the wire's raw data since the decoder's getRect is not usable from Python."""
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == 14:
            offsets.append(tuple(wire.getData(index + k) for k in range(4)))
    if not offsets:
        return []
    patches = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    count = 0
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif op == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif op == odb.dbWireDecoder.RECT:
            if count >= len(offsets) or point is None:
                raise EstimateError(f"net {wire.getNet().getName()}: a patch without its data")
            x1, y1, x2, y2 = offsets[count]
            count += 1
            x, y = point
            patches.append((model.level[decoder.getLayer().getName()],
                            (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))))
    if count != len(offsets):
        raise EstimateError(f"net {wire.getNet().getName()}: {len(offsets)} patches in its data, {count} decoded")
    return patches


# ISLANDS PER LAYER
def net_ratios(model, net):
    """For each gate pin of the net: (iterm, per-level ratios, per-level via ratios, level of
    the first diffusion). At each metal level the islands are those that the layers up to it
    connect; the level's ratio is the island's metal on that layer over its gate area, or 0
    once a diffusion is on the island, and the deck's Ant.b ratio is their sum."""
    wire = net.getWire()
    islands = Islands()
    by_level = {}
    links = {}
    cut_at = {}
    metal, vias = wire_shapes(model, wire)
    for level, rect in metal:
        by_level.setdefault(level, []).append((rect, islands.add()))
    for low, below, above, cut_area in vias:
        bottom = islands.add()
        top = islands.add()
        for rect in below:
            by_level.setdefault(low, []).append((rect, bottom))
        for rect in above:
            by_level.setdefault(low + 1, []).append((rect, top))
        links.setdefault(low + 1, []).append((bottom, top))
        cut_at.setdefault(low, []).append((bottom, cut_area))

    pins = []
    gates = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        gate, gate_level, diffusion, shapes, pin_side, gate_side = model.pin(inst.getMaster(), iterm.getMTerm())
        node = islands.add()
        transform = inst.getTransform()
        for level, rects in shapes.items():
            for x0, y0, x1, y1 in rects:
                low, high = odb.Point(x0, y0), odb.Point(x1, y1)
                transform.apply(low)
                transform.apply(high)
                by_level.setdefault(level, []).append(
                    ((min(low.x(), high.x()), min(low.y(), high.y()),
                      max(low.x(), high.x()), max(low.y(), high.y())), node))
        pins.append((node, 0.0, diffusion, pin_side))
        if gate > 0:
            gate_node = islands.add()
            links.setdefault(gate_level, []).append((gate_node, node))
            pins.append((gate_node, gate, 0.0, gate_side))
            gates.append((iterm, gate_node))
    if not gates:
        return []

    area_unit = model.dbu ** 2
    ratios = {node: [] for _, node in gates}
    via_ratios = {node: [] for node in ratios}
    first_diffusion = {node: None for node in ratios}
    for level in range(len(model.metals)):
        items = by_level.get(level, [])
        rects = [rect for rect, _ in items]
        for a, b in touching_pairs(rects):
            islands.join(items[a][1], items[b][1])
        for bottom, top in links.get(level, []):
            islands.join(bottom, top)
        gate_of, diffusion_of, area_of, cut_of = {}, {}, {}, {}
        for node, gate, diffusion, inside in pins:
            root = islands.find(node)
            gate_of[root] = gate_of.get(root, 0.0) + gate
            diffusion_of[root] = diffusion_of.get(root, 0.0) + diffusion
            area_of[root] = area_of.get(root, 0.0) + inside.get(level, 0.0)
        grouped = {}
        for rect, node in items:
            grouped.setdefault(islands.find(node), []).append(rect)
        for root, group in grouped.items():
            if gate_of.get(root, 0.0) > 0:
                area_of[root] += union_area(group) / area_unit
        for bottom, cut_area in cut_at.get(level, []):
            root = islands.find(bottom)
            cut_of[root] = cut_of.get(root, 0.0) + cut_area / area_unit
        for node in ratios:
            root = islands.find(node)
            if diffusion_of[root] > DIFFUSION_LIMIT:
                if first_diffusion[node] is None:
                    first_diffusion[node] = level
                ratios[node].append(0.0)
                via_ratios[node].append(0.0)
            else:
                ratios[node].append(area_of[root] / gate_of[root])
                via_ratios[node].append(cut_of.get(root, 0.0) / gate_of[root])
    return [(iterm, ratios[node], via_ratios[node], first_diffusion[node]) for iterm, node in gates]


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def main():
    args = parse_args()
    start = time.time()
    try:
        partial = read_partial_metal(args.lef)
        if not os.path.isfile(args.db):
            raise EstimateError(f"the database {args.db} does not exist")
        tech = Tech()
        db = tech.getDB()
        odb.read_db(db, args.db)
        if db.getChip() is None or db.getChip().getBlock() is None:
            raise EstimateError(f"{args.db} holds no block")
        block = db.getChip().getBlock()
        model = Model(db, partial)
        loaded = time.time() - start

        results = []
        unrouted = 0
        nets = 0
        for net in block.getNets():
            if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
                continue
            if net.getWire() is None:
                if any(model.pin(it.getInst().getMaster(), it.getMTerm())[0] > 0 for it in net.getITerms()):
                    unrouted += 1
                continue
            nets += 1
            for iterm, ratios, via_ratios, protected in net_ratios(model, net):
                results.append((sum(ratios), iterm, net, ratios, via_ratios, protected))
        if nets == 0:
            raise EstimateError(f"{args.db} has no routed signal net")
    except EstimateError as error:
        print(f"FAIL gate_antennas: the estimate did not run: {error}")
        return 2
    elapsed = time.time() - start

    results.sort(key=lambda result: -result[0])
    above = [result for result in results if result[0] > args.threshold]
    wanted = set(args.pins)
    shown = above + [r for r in results if pin_name(r[1]) in wanted and r[0] <= args.threshold]
    names = model.names
    lines = [f"Strict antenna estimate of {args.db}",
             f"{len(results)} gate pins on {nets} routed nets ({unrouted} nets with gates unrouted), "
             f"{len(above)} above {args.threshold:g}, "
             f"{sum(1 for r in results if r[0] > args.limit)} above the limit of {args.limit:g}; "
             f"worst via sum {max((sum(r[4]) for r in results), default=0):.2f} (Ant.d limit 20); "
             f"{elapsed:.0f} s (database read in {loaded:.0f} s)",
             "",
             "ratio\tworst layer\tdiffusion from\tpin\tmaster\tnet\tlayer ratios " + " ".join(names)]
    for total, iterm, net, ratios, via_ratios, protected in shown:
        worst = names[0]
        for level, ratio in enumerate(ratios):
            if ratio > 0:
                worst = names[level]
        lines.append(f"{total:.1f}\t{worst}\t{names[protected] if protected is not None else 'none'}\t"
                     f"{pin_name(iterm)}\t{iterm.getInst().getMaster().getName()}\t{net.getName()}\t"
                     + " ".join(f"{ratio:.2f}" for ratio in ratios))
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    # A clock net below the limit gets no diode, since routing it again moves the tree's
    # hand-balanced lengths; --fail-above still judges it.
    if args.list:
        with open(args.list, "w") as out:
            for total, iterm, net, _, _, _ in above:
                if net.getSigType() == "CLOCK" and total < args.limit:
                    continue
                out.write(f"{iterm.getInst().getName()}\t{iterm.getMTerm().getName()}\t{total:.1f}\n")
    print("\n".join(lines[:2]))
    for line in lines[4:4 + 20]:
        print("  " + line)
    # A net left unrouted cannot be judged, so it fails the check as well.
    if args.fail_above is not None:
        worse = [r for r in results if r[0] >= args.fail_above]
        if worse or unrouted:
            print(f"FAIL gate_antennas: {len(worse)} gate pins at or above {args.fail_above:g}"
                  + (f", worst {worse[0][0]:.1f} at {pin_name(worse[0][1])}" if worse else "")
                  + f"; {unrouted} nets with gates unrouted")
            return 1
        print(f"PASS gate_antennas: no gate pin at or above {args.fail_above:g}")
    return 0


# openroad -python turns any SystemExit into status 1, so the status is given by os._exit.
if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)
