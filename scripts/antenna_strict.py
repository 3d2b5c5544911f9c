#!/usr/bin/env python3
"""Strict antenna check of a GDS with the kit's KLayout antenna deck, made strict.

The kit's antenna deck decides once per net whether a diode (any N+ or P+ diffusion, a
driver's output included) protects its gates, with the net connected up to TopMetal2; a
protected net is held to the Ant.e limit of 20000 instead of the Ant.b limit of 200. A
diffusion that only a higher metal joins does not protect the gate while the lower metals
are etched, so this check makes a runtime copy of the deck in which:

  * the diode flag is always 0, so every net is held to the Ant.b and Ant.d limits;
  * the ratio of each metal and via layer is evaluated with the diode layer as a second
    input, on the net as it is connected up to that layer, and is counted as 0 when a
    diffusion of more than 0.16 um2 is already on the net at that layer.

The deck's cumulative sums (Ant.b_Metal2 = Metal1 + Metal2 ratios, and so on) then count
only the layers below the level at which a diffusion first joins the net.

The check is held to the deck's limits: a ratio at or above its rule's limit (200 for
Ant.b) fails, as does a finding without a ratio (Ant.g, Ant.h, Ant.i, or a rule this script
does not know). Since the deck reports only ratios from its limit on, every finding fails.

The copy of the deck is written in the output folder, never next to the kit's deck. The
check fails (exit 2) on a missing input, a deck whose text no longer takes the edits, a
KLayout error, a report that does not parse or lacks the deck's categories, and fails
(exit 1) on any finding. The last line printed is the verdict.

Usage: antenna_strict.py --gds GDS [--top CELL] --folder DIR [--threads 4] [--name LABEL]
"""
import argparse
import os
import re
import subprocess
import sys
import time

ALLOWANCE = 1.0  # the deck's own limit: a ratio must stay below it

DECK_SUBDIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# The edits of the kit's deck, as sed expressions; @D@ is the kit's deck folder.
SED_EXPRESSIONS = [
    r"s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; "
    r"s/area(#{var})/area(d) > 0.16 ? 0 : &/",
    r"s|^ *script_dir = .*|script_dir = '@D@'|",
]

# Each edited line of the deck, stripped, before and after; each must occur exactly once
# and no other line may change.
EXPECTED_EDITS = [
    ("script_dir = File.expand_path(File.dirname(__FILE__))",
     "script_dir = '@D@'"),
    ("{ var => eval(layer.to_s) },",
     "{ \"d\" => diode, var => eval(layer.to_s) },"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
    ("diode_presence = evaluate_nets(gate, { 'd' => diode }, \"put('has_diode', area(d) > 0.16 ? 1 : 0)\")",
     "diode_presence = evaluate_nets(gate, { 'd' => diode }, \"put('has_diode', 0)\")"),
]

# The property that holds the cumulative ratio of each of the deck's metal and via rules.
METAL_SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
              "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
              "TopMetal2": "sum_m1_tm2"}
VIA_SUMS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
            "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
RATIO_PROPERTY = {}
for _level, _prop in METAL_SUMS.items():
    RATIO_PROPERTY[f"Ant.b_{_level}"] = _prop
    RATIO_PROPERTY[f"Ant.e_{_level}"] = _prop
for _level, _prop in VIA_SUMS.items():
    RATIO_PROPERTY[f"Ant.d_{_level}"] = _prop
    RATIO_PROPERTY[f"Ant.f_{_level}"] = _prop
# antenna_check() findings carry their ratio and limit as properties.
for _rule in ("Ant.a", "Ant.c"):
    RATIO_PROPERTY[_rule] = "ratio"
EXPECTED_CATEGORIES = set(RATIO_PROPERTY) | {"Ant.g", "Ant.h", "Ant.i"}


class CheckError(Exception):
    """The check could not run or could not read its result."""


def make_deck(deck_dir, copy_path):
    original = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(original):
        raise CheckError(f"the kit's antenna deck {original} does not exist")
    command = ["sed"]
    for expression in SED_EXPRESSIONS:
        command += ["-e", expression.replace("@D@", deck_dir)]
    with open(copy_path, "w") as out:
        subprocess.run(command + [original], stdout=out, check=True)
    with open(original) as f:
        old_lines = f.read().splitlines()
    with open(copy_path) as f:
        new_lines = f.read().splitlines()
    expected = [(old, new.replace("@D@", deck_dir)) for old, new in EXPECTED_EDITS]
    problems = []
    if len(old_lines) != len(new_lines):
        problems.append(f"the copy has {len(new_lines)} lines, the deck {len(old_lines)}")
    changed = [(o.strip(), n.strip()) for o, n in zip(old_lines, new_lines) if o != n]
    for old, new in expected:
        count = sum(1 for line in old_lines if line.strip() == old)
        if count != 1:
            problems.append(f"the deck has {count} lines '{old}', expected 1")
        if changed.count((old, new)) != 1:
            problems.append(f"the edit '{old}' -> '{new}' was not made exactly once")
    for pair in changed:
        if pair not in expected:
            problems.append(f"unexpected change '{pair[0]}' -> '{pair[1]}'")
    if problems:
        os.replace(copy_path, copy_path + ".rejected")
        raise CheckError("the kit's antenna deck no longer takes the strict edits: "
                         + "; ".join(problems))
    return len(changed)


def read_top(gds):
    import klayout.db as db
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    options.create_other_layers = False  # the cell tree only, no shapes
    layout = db.Layout()
    layout.read(gds, options)
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        raise CheckError(f"{gds} has {len(tops)} top cells ({', '.join(tops)}), expected one")
    return tops[0]


def rule_limit(description):
    match = re.search(r"[=:]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", description or "")
    return float(match.group(1)) if match else None


def placements(report, cell_id, top_name, depth=0):
    """The transformations of a report cell into the top, and their count (first few only)."""
    cell = report.cell_by_id(cell_id)
    if cell.name() == top_name:
        return [None]
    if depth > 32:
        return []
    found = []
    for ref in cell.each_reference():
        for upper in placements(report, ref.parent_cell_id, top_name, depth + 1):
            found.append(ref.trans if upper is None else upper * ref.trans)
            if len(found) >= 64:
                return found
    return found


def read_report(path, top_name):
    import klayout.db as db  # noqa: F401  (binds the geometry types of the report values)
    import klayout.rdb as rdb
    report = rdb.ReportDatabase("antenna")
    try:
        report.load(path)
    except Exception as error:
        raise CheckError(f"the report {path} does not parse: {error}")
    categories = {}

    def walk(category):
        categories[category.rdb_id()] = category
        for sub in category.each_sub_category():
            walk(sub)

    for category in report.each_category():
        walk(category)
    if not categories:
        raise CheckError(f"the report {path} has no categories at all")
    names = {c.name() for c in categories.values()}
    missing = sorted(EXPECTED_CATEGORIES - names)
    if missing:
        raise CheckError(f"the report {path} lacks the deck's categories {', '.join(missing)}")
    if report.top_cell_name != top_name:
        raise CheckError(f"the report's top cell is '{report.top_cell_name}', expected '{top_name}'")

    findings = []
    where_cache = {}
    for item in report.each_item():
        category = categories.get(item.category_id())
        if category is None:
            raise CheckError(f"the report {path} has an item of an unknown category")
        rule = category.name()
        values = {}
        shape = None
        for value in item.each_value():
            if value.tag_id:
                name = report.tag_name(value.tag_id)
                if value.is_float():
                    values[name] = value.float()
            elif shape is None and (value.is_polygon() or value.is_box() or value.is_edge()
                                    or value.is_edge_pair() or value.is_path()):
                shape = (value.polygon() if value.is_polygon() else value.box() if value.is_box()
                         else value.edge() if value.is_edge() else value.edge_pair()
                         if value.is_edge_pair() else value.path()).bbox()
        if shape is None:
            raise CheckError(f"a {rule} item of the report {path} has no shape")
        ratio = limit = None
        prop = RATIO_PROPERTY.get(rule)
        if prop is not None:
            if prop not in values:
                raise CheckError(f"a {rule} item of the report {path} has no '{prop}' value")
            ratio = values[prop]
            limit = values.get("max_ratio", rule_limit(category.description))
            if limit is None or limit <= 0:
                raise CheckError(f"no limit for {rule} in the report {path}")
        cell_id = item.cell_id()
        if cell_id not in where_cache:
            where_cache[cell_id] = placements(report, cell_id, top_name)
        trans = where_cache[cell_id]
        if not trans:
            raise CheckError(f"the report cell {report.cell_by_id(cell_id).name()} is not placed in {top_name}")
        box = shape if trans[0] is None else shape.transformed(trans[0])
        cell_name = report.cell_by_id(cell_id).name()
        if rule in ("Ant.a", "Ant.c"):
            # One item for each shape of the net: one finding per net (same ratio and gate).
            key = (rule, round(ratio, 6), round(values.get("agate", 0.0), 6))
        elif prop is not None:
            # The gate itself: one finding per gate, over all the cumulative rules.
            key = ("gate", cell_name, str(shape))
        else:
            key = (rule, cell_name, str(shape))
        findings.append({"rule": rule, "ratio": ratio, "limit": limit, "key": key,
                         "x": box.center().x, "y": box.center().y, "cell": cell_name,
                         "placed": trans[0] is not None, "placements": len(trans)})
    return findings, len(categories)


def describe(finding):
    where = f"({finding['x']:.3f}, {finding['y']:.3f})"
    if finding["placed"]:
        count = finding["placements"]
        where += f" in {finding['cell']}" + (" (1 placement)" if count == 1 else
                                             f" (first of {count}{'+' if count >= 64 else ''} placements)")
    if finding["ratio"] is None:
        return f"{finding['rule']} at {where}"
    return f"{finding['rule']} ratio {finding['ratio']:.1f} (limit {finding['limit']:g}) at {where}"


def worst_by_key(findings):
    """The worst finding of each gate or net."""
    worst = {}
    for finding in findings:
        if finding["key"] not in worst or severity(finding) > severity(worst[finding["key"]]):
            worst[finding["key"]] = finding
    return worst


def severity(finding):
    return float("inf") if finding["ratio"] is None else finding["ratio"] / finding["limit"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="top cell; read from the GDS when not given")
    parser.add_argument("--folder", required=True, help="output folder (deck copy, log, report)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--name", help="label of the verdict line")
    parser.add_argument("--show", type=int, default=5, help="worst findings listed")
    args = parser.parse_args()
    label = args.name or os.path.splitext(os.path.basename(args.gds))[0]

    try:
        pdk_root = os.environ.get("PDK_ROOT")
        if not pdk_root:
            raise CheckError("PDK_ROOT is not set")
        if not os.path.isfile(args.gds) or os.path.getsize(args.gds) == 0:
            raise CheckError(f"the input {args.gds} does not exist or is empty")
        os.makedirs(args.folder, exist_ok=True)
        deck = os.path.join(args.folder, "antenna_strict.drc")
        report = os.path.join(args.folder, "antenna_strict.lyrdb")
        log = os.path.join(args.folder, "klayout.log")
        for stale in (deck, deck + ".rejected", report):
            if os.path.exists(stale):
                os.remove(stale)
        edits = make_deck(os.path.join(pdk_root, DECK_SUBDIR), deck)
        print(f"deck: {deck} ({edits} lines edited from the kit's antenna deck)")
        top = args.top or read_top(args.gds)
        command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
                   "-rd", f"topcell={top}", "-rd", f"report={os.path.abspath(report)}",
                   "-rd", f"threads={args.threads}", "-rd", "run_mode=deep"]
        print("run: " + " ".join(command))
        start = time.time()
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
        elapsed = time.time() - start
        print(f"klayout: exit {result.returncode} after {elapsed:.0f} s, log {log}")
        if result.returncode != 0:
            with open(log, errors="replace") as f:
                sys.stdout.write("".join(f.readlines()[-15:]))
            raise CheckError(f"klayout exited with {result.returncode}")
        if not os.path.isfile(report):
            raise CheckError(f"klayout wrote no report {report}")
        findings, categories = read_report(report, top)
    except (CheckError, OSError, RuntimeError, subprocess.CalledProcessError) as error:
        print(f"FAIL antenna_strict {label}: the check did not run: {error}")
        return 2

    allowed, above = [], []
    for finding in findings:
        within = finding["ratio"] is not None and finding["ratio"] < ALLOWANCE * finding["limit"]
        (allowed if within else above).append(finding)
    worst_of = worst_by_key(above)
    tolerated = worst_by_key(allowed)
    worst = sorted(worst_of.values(), key=severity, reverse=True)
    for finding in worst[:args.show]:
        print("  above allowance: " + describe(finding))
    for finding in sorted(tolerated.values(), key=severity, reverse=True)[:args.show]:
        print("  within allowance: " + describe(finding))
    rated = [f for f in findings if f["ratio"] is not None]
    worst_ratio = max(rated, key=severity) if rated else None
    worst_text = (f"worst ratio {worst_ratio['ratio']:.1f} against {worst_ratio['limit']:g} "
                  f"({worst_ratio['rule']})" if worst_ratio else "no ratio at or above a limit of the deck")
    # A violation is a gate (Ant.b, Ant.d: every gate of a net is reported) or a net (Ant.a,
    # Ant.c), counted once over the deck's cumulative rules.
    summary = (f"{len(worst_of)} violations above the allowance of {ALLOWANCE:g} x limit "
               f"({len(above)} report items), {len(tolerated)} within it ({len(allowed)} report items), "
               f"{worst_text}, "
               f"{categories} categories read, top {top}")
    if worst_of:
        print(f"FAIL antenna_strict {label}: {summary}; worst: "
              + "; ".join(describe(f) for f in worst[:3]))
        return 1
    print(f"PASS antenna_strict {label}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
