"""Signal and clock wiring above the top routing layer, on a routed database.

The sign-off command's routing check counts every port pin above the top routing layer,
and at a padded top the ports are the bond pads, whose metal is TopMetal2. This check
stands in for that item: it reads every wire and via of each signal and clock net and
fails on any shape above the top routing layer, while the ports' own pins are reported
but not counted. It fails too on a missing database, a database with no routed signal
net, or a layer name that the technology does not have.

Usage: openroad -python -exit scripts/top_layer.py  with TOPL_DESIGN and TOPL_LAYER set.
"""
import os
import sys

import odb


def fail(text):
    print(f"FAIL top_layer: {text}")
    sys.exit(1)


design = os.environ.get("TOPL_DESIGN", "")
top_name = os.environ.get("TOPL_LAYER", "")
if not design or not top_name:
    fail("TOPL_DESIGN and TOPL_LAYER must be set")
if not os.path.isfile(design):
    fail(f"{design} does not exist")

database = odb.dbDatabase.create()
odb.read_db(database, design)
block = database.getChip().getBlock()
tech = database.getTech()
top = tech.findLayer(top_name)
if top is None:
    fail(f"the technology has no layer {top_name}")
top_level = top.getRoutingLevel()

routed = 0
over = {}
shapes = 0
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    routed += 1
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if kind in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            shapes += 1
            via = decoder.getVia() if kind == odb.dbWireDecoder.VIA else decoder.getTechVia()
            layers = [via.getTopLayer(), via.getBottomLayer()]
        elif kind in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT, odb.dbWireDecoder.PATH,
                      odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE,
                      odb.dbWireDecoder.RECT):
            shapes += 1
            layers = [layer]
        else:
            layers = []
        for item in layers:
            if item is not None and item.getRoutingLevel() > top_level:
                over.setdefault(net.getName(), set()).add(item.getName())
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                over.setdefault(net.getName(), set()).add(layer.getName())

ports = 0
port_layers = set()
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                ports += 1
                port_layers.add(layer.getName())

if routed == 0 or shapes == 0:
    fail(f"{design} has no routed signal or clock net")
print(f"port pins above {top_name}, not counted: {ports} on {', '.join(sorted(port_layers)) or 'none'}")
if over:
    names = sorted(over)
    listed = ", ".join(f"{name} on {'/'.join(sorted(over[name]))}" for name in names[:5])
    fail(f"{len(names)} of {routed} routed signal and clock nets have wiring above {top_name}: {listed}")
print(f"PASS top_layer: none of {routed} routed signal and clock nets ({shapes} wire and via shapes) has wiring above {top_name}")
