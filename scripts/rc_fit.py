"""Per-layer wire capacitance and resistance per micron, fitted by least squares to an
extracted SPEF of a routed database: each net's total capacitance and resistance against
its detailed-routed length on each routing layer."""
import sys, re, collections
import numpy as np
import odb

db_path, spef_path = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

lengths = {}
D = odb.dbWireDecoder
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    dec = odb.dbWireDecoder()
    dec.begin(wire)
    per = collections.Counter()
    layer = None
    last = None
    vias = 0
    while True:
        op = dec.next()
        if op == D.END_DECODE:
            break
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            layer = dec.getLayer().getName()
            last = None
        elif op in (D.POINT, D.POINT_EXT):
            p = dec.getPoint() if op == D.POINT else dec.getPoint_ext()[:2]
            if last is not None and layer in layers:
                per[layer] += (abs(p[0] - last[0]) + abs(p[1] - last[1])) / dbu
            last = p
        elif op in (D.VIA, D.TECH_VIA):
            vias += 1
            via = dec.getVia() if op == D.VIA else dec.getTechVia()
            top, bottom = via.getTopLayer().getName(), via.getBottomLayer().getName()
            layer = bottom if layer == top else top
    lengths[net.getName()] = (per, vias)

# SPEF: name map, total capacitance, and the sum of resistances of each net.
names, cap, res = {}, {}, collections.Counter()
current = None
section = None
with open(spef_path) as f:
    for line in f:
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if section == "map":
            m = re.match(r"(\*\d+)\s+(\S+)", line)
            if m:
                names[m.group(1)] = m.group(2).replace("\\", "")
                continue
            if line.strip() and not line.startswith("*"):
                continue
            if line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = None
        if line.startswith("*D_NET"):
            _, ref, total = line.split()[:3]
            current = names.get(ref, ref)
            cap[current] = float(total)
            section = None
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*CAP") or line.startswith("*CONN"):
            section = "other" if current else section
        elif line.startswith("*END"):
            current, section = None, None
        elif section == "res" and current:
            parts = line.split()
            if len(parts) == 4:
                res[current] += float(parts[3])

rows, caps, ress = [], [], []
for name, (per, vias) in lengths.items():
    key = name.replace("\\", "")
    total = sum(per.values())
    if key in cap and total >= 100.0:
        rows.append([per[l] for l in layers])
        caps.append(cap[key])
        ress.append(res[key])
A = np.array(rows)
c_fit, *_ = np.linalg.lstsq(A, np.array(caps), rcond=None)
r_fit, *_ = np.linalg.lstsq(A, np.array(ress), rcond=None)
print(f"nets fitted: {len(rows)} of {len(lengths)} routed (100 um and longer)")
print(f"total routed length by layer (um): " + ", ".join(f"{l} {A[:, i].sum():.0f}" for i, l in enumerate(layers)))
for i, l in enumerate(layers):
    print(f"{l}: capacitance {c_fit[i]*1e6:.1f} fF/mm ({c_fit[i]:.4e} pF/um), resistance {r_fit[i]*1e3:.1f} ohm/mm ({r_fit[i]*1e-3:.4e} kohm/um)")
pred = A @ c_fit
print(f"capacitance fit: median ratio extracted/fitted {np.median(np.array(caps)/pred):.3f}")
