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

The 13 ratio evaluations take most of the run. Each extracts the nets again, on one core
whatever the thread count, so with --jobs above 1 they are shared among that many KLayout
runs of the deck at once. Each part reads the whole GDS, makes every connection in the
deck's order, evaluates only its own layers and writes their ratio layers (the gate shapes
with the ratio properties) to an OASIS file. A last KLayout run reads those layers back and
runs the deck's own text from the merge of the ratio layers through Ant.d and Ant.f. Ant.a
and Ant.c run in one part on the deck's first connectivity, Ant.g to Ant.i in the part
that evaluates TopMetal2, and the reports are merged into one. With --jobs 1 the whole
deck runs in one KLayout process.

The copy of the deck is written in the output folder, never next to the kit's deck. The
check fails (exit 2) on a missing input, a deck whose text no longer takes the edits or no
longer splits into its sections, a KLayout error, a ratio layer that is not read back with
the count of gates written, a report that does not parse or lacks the deck's categories,
and fails (exit 1) on any finding. The last line printed is the verdict.

Usage: antenna_strict.py --gds GDS [--top CELL] --folder DIR [--threads 1] [--jobs 6]
                         [--name LABEL]
"""
import argparse
import os
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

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


# SPLIT RUN
# Each section of the strict deck starts at a line (stripped) that must occur exactly once;
# the Ant.b to Ant.f section ends with the line that frees the merged ratio layer.
SECTION_STARTS = [
    ("file_setup", "#----------------- FILE SETUP -------------------"),
    ("switches", "#------------------ SWITCHES --------------------"),
    ("layer_definitions", "#------------- LAYERS DEFINITIONS ---------------"),
    ("utilities", "# -------------------- UTILS --------------------"),
    ("derivations", "#-------------- COMMON DERIVATIONS --------------"),
    ("rules_a_c", "# Rule Ant.a: Max. ratio of GatPoly over field oxide area to connected Gate area"),
    ("ratio_setup", "# Cumulative Antenna Ratio Calculations"),
    ("ratio_loop", "layers.each do |layer, ratio_name, var|"),
    ("diode_presence", "# diode existence flag"),
    ("cumulative", "logger.info('Creating base layer with all individual ratios and diode flag')"),
    ("final_rules", "# Rule Ant.g: Minimum Diode Size"),
]
CUMULATIVE_END = "ar_all_layers.forget"
LOOP_CONNECT = "connect(eval(previous.to_s), eval(layer.to_s))"

# The deck's ratio properties in its order of evaluation, and the minutes that each
# evaluation took in the top's release 1.1 run, which balance the parts.
RATIO_MINUTES = {"m1_ratio": 3.9, "v1_ratio": 4.5, "m2_ratio": 5.4, "v2_ratio": 5.7,
                 "m3_ratio": 6.8, "v3_ratio": 7.0, "m4_ratio": 7.4, "v4_ratio": 8.4,
                 "m5_ratio": 7.5, "tv1_ratio": 8.5, "tm1_ratio": 9.9, "tv2_ratio": 8.9,
                 "tm2_ratio": 10.3}
RULES_A_C_MINUTES = 2.4
FINAL_RULES_MINUTES = 0.6
DIODE_LAYER = 100  # OASIS layer of the diode flag; ratio layers are 1 to 13 in deck order

PART_OUTPUT = """
#================================================
#------------- RATIO LAYERS OF THE PART ---------
#================================================

logger.info("Writing the ratio layers to #{$ratio_file}")
ratio_target = new_target($ratio_file)
File.open($ratio_counts, 'w') do |counts|
  layers.each_with_index do |(_layer, ratio_name, _var), index|
    next unless antenna_ratios.key?(ratio_name)
    antenna_ratios[ratio_name].output(ratio_target, index + 1, 0)
    counts.puts("#{ratio_name} #{index + 1} #{antenna_ratios[ratio_name].count}")
  end
@DIODE@end

"""
PART_DIODE_OUTPUT = """  diode_presence.output(ratio_target, @LAYER@, 0)
  counts.puts("has_diode @LAYER@ #{diode_presence.count}")
"""

# Cells are matched by name: every part holds the same cell tree, and a cell that one part
# lacks is an error rather than a silent loss of its gates.
COMBINE_SOURCE = """
#================================================
#------------- RATIO LAYERS OF THE PARTS --------
#================================================

ratio_layout = nil
$ratio_files.split(',').each do |path|
  part = RBA::Layout.new
  part.read(path)
  if !ratio_layout
    ratio_layout = part
    next
  end
  (part.dbu - ratio_layout.dbu).abs < 1e-12 || raise("#{path} has another database unit")
  part.each_cell do |cell|
    target = ratio_layout.cell(cell.name) || raise("cell #{cell.name} of #{path} is not in the first part")
    part.layer_indexes.each do |index|
      next if cell.shapes(index).is_empty?
      target.shapes(ratio_layout.layer(part.get_info(index))).insert(cell.shapes(index))
    end
  end
end
source(ratio_layout, $topcell)
report('DRC Run Report at', $report)
"""

COMBINE_READ = """
expected_counts = {}
$ratio_counts.split(',').each do |path|
  File.readlines(path).each do |line|
    name, number, count = line.split
    expected_counts[number.to_i] = [name, count.to_i]
  end
end
read_back = lambda do |name, number|
  layer = input(number, 0, enable_props)
  expected = expected_counts[number] || raise("no part wrote the layer of #{name}")
  expected[0] == name || raise("layer #{number} holds #{expected[0]}, expected #{name}")
  layer.count == expected[1] || raise("#{name}: #{layer.count} gates read back, #{expected[1]} written")
  logger.info("#{name}: #{expected[1]} gates read back")
  layer
end
layers.each_with_index do |(_layer, ratio_name, _var), index|
  antenna_ratios[ratio_name] = read_back.call(ratio_name, index + 1)
end
diode_presence = read_back.call('has_diode', @DIODE_LAYER@)

"""


def split_deck(text):
    lines = text.splitlines(keepends=True)
    stripped = [line.strip() for line in lines]
    starts = []
    problems = []
    for name, anchor in SECTION_STARTS:
        found = [index for index, line in enumerate(stripped) if line == anchor]
        if len(found) != 1:
            problems.append(f"'{anchor}' occurs {len(found)} times, expected once")
        else:
            starts.append((found[0], name))
    ends = [index for index, line in enumerate(stripped) if line == CUMULATIVE_END]
    if len(ends) != 1:
        problems.append(f"'{CUMULATIVE_END}' occurs {len(ends)} times, expected once")
    if problems:
        raise CheckError("the strict deck no longer splits into its sections: " + "; ".join(problems))
    if [index for index, _ in starts] != sorted(index for index, _ in starts):
        raise CheckError("the strict deck's sections are no longer in the expected order")
    sections = {"logging": "".join(lines[:starts[0][0]])}
    bounds = [index for index, _ in starts[1:]] + [len(lines)]
    for (start, name), end in zip(starts, bounds):
        sections[name] = "".join(lines[start:end])
    position = {name: index for index, name in starts}
    if not position["cumulative"] < ends[0] < position["final_rules"]:
        raise CheckError(f"'{CUMULATIVE_END}' is not at the end of the Ant.b to Ant.f section")
    sections["cumulative"] = "".join(lines[position["cumulative"]:ends[0] + 1])
    if "".join(lines[ends[0] + 1:position["final_rules"]]).strip():
        raise CheckError("the strict deck has statements between Ant.f and Ant.g")
    loop = sections["ratio_loop"].splitlines(keepends=True)
    connects = [index for index, line in enumerate(loop) if line.strip() == LOOP_CONNECT]
    if len(connects) != 1:
        raise CheckError(f"the ratio loop has {len(connects)} lines '{LOOP_CONNECT}', expected 1")
    # Skip the evaluation of another part's layer once its connection is made.
    skip = ("  unless part_ratios.include?(ratio_name)\n"
            "    logger.info(\"#{ratio_name} is evaluated in another part\")\n"
            "    previous = layer\n"
            "    next\n"
            "  end\n")
    sections["part_loop"] = "".join(loop[:connects[0] + 1]) + skip + "".join(loop[connects[0] + 1:])
    names = re.findall(r"\[:\w+,\s*'(\w+)',\s*'[mv]'\]", sections["ratio_setup"])
    if names != list(RATIO_MINUTES):
        raise CheckError(f"the deck's ratio layers are {', '.join(names)}, expected "
                         + ", ".join(RATIO_MINUTES))
    return sections


def plan_parts(jobs):
    """Share the evaluations among the parts: longest first onto the least loaded part, then
    moves and swaps out of the longest part while they shorten it."""
    last = list(RATIO_MINUTES)[-1]
    cost = dict(RATIO_MINUTES, rules_a_c=RULES_A_C_MINUTES)
    cost[last] += FINAL_RULES_MINUTES
    loads = [[] for _ in range(min(jobs, len(cost)))]
    for name in sorted(cost, key=cost.get, reverse=True):
        min(loads, key=lambda load: sum(cost[item] for item in load)).append(name)

    def total(load):
        return sum(cost[item] for item in load)

    def improve():
        longest = max(loads, key=total)
        for other in loads:
            for item in longest if other is not longest else []:
                for swap in [None] + other:
                    moved = cost[item] - (cost[swap] if swap else 0)
                    if moved > 0 and total(other) + moved < total(longest) - 1e-9:
                        longest.remove(item)
                        other.append(item)
                        if swap:
                            other.remove(swap)
                            longest.append(swap)
                        return True
        return False

    while improve():
        pass
    order = list(RATIO_MINUTES)
    return [{"ratios": sorted((item for item in load if item in order), key=order.index),
             "rules_a_c": "rules_a_c" in load, "final": last in load, "minutes": total(load)}
            for load in loads]


def part_deck(sections, part):
    text = "".join(sections[name] for name in ("logging", "file_setup", "switches",
                                               "layer_definitions", "utilities", "derivations"))
    if part["rules_a_c"]:
        text += sections["rules_a_c"]
    text += f"part_ratios = %w[{' '.join(part['ratios'])}]\n\n"
    text += sections["ratio_setup"] + sections["part_loop"]
    if part["final"]:
        text += sections["diode_presence"]
    if part["ratios"] or part["final"]:
        diode = PART_DIODE_OUTPUT.replace("@LAYER@", str(DIODE_LAYER)) if part["final"] else ""
        text += PART_OUTPUT.replace("@DIODE@", diode)
    if part["final"]:
        text += sections["final_rules"]
    return text


def combine_deck(sections):
    return (sections["logging"] + COMBINE_SOURCE + sections["switches"] + sections["utilities"]
            + sections["ratio_setup"] + COMBINE_READ.replace("@DIODE_LAYER@", str(DIODE_LAYER))
            + sections["cumulative"])


def resident_kb(pid):
    try:
        with open(f"/proc/{pid}/status") as f:
            for line in f:
                if line.startswith("VmRSS:"):
                    return int(line.split()[1])
    except OSError:
        pass
    return 0


def run_klayout(runs):
    """Run (label, command, log) at once; return elapsed seconds per run and the peak summed RSS."""
    started = time.time()
    active = []
    elapsed = {}
    peak_kb = 0
    try:
        for label, command, log in runs:
            print(f"run {label}: " + " ".join(command))
            out = open(log, "w")
            active.append((label, subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT), out, log))
        while len(elapsed) < len(active):
            time.sleep(2)
            peak_kb = max(peak_kb, sum(resident_kb(process.pid) for _, process, _, _ in active
                                       if process.poll() is None))
            for label, process, out, log in active:
                if label in elapsed or process.poll() is None:
                    continue
                elapsed[label] = time.time() - started
                out.close()
                print(f"klayout {label}: exit {process.returncode} after {elapsed[label]:.0f} s, log {log}")
                if process.returncode != 0:
                    with open(log, errors="replace") as f:
                        sys.stdout.write("".join(f.readlines()[-15:]))
                    raise CheckError(f"klayout {label} exited with {process.returncode}")
    finally:
        for label, process, out, _ in active:
            if process.poll() is None:
                process.terminate()
                process.wait()
                print(f"klayout {label}: stopped")
            out.close()
    return elapsed, peak_kb


def merge_reports(paths, merged):
    """Merge KLayout reports of one layout: tags and cells by name, categories must differ."""
    try:
        trees = [ElementTree.parse(path) for path in paths]
    except (ElementTree.ParseError, OSError) as error:
        raise CheckError(f"a report of the parts does not parse: {error}")
    root = trees[0].getroot()
    sections = {}
    for tag in ("tags", "categories", "cells", "items"):
        sections[tag] = root.find(tag)
        if sections[tag] is None:
            sections[tag] = ElementTree.SubElement(root, tag)
    tags = {tag.findtext("name") for tag in sections["tags"]}
    categories = {category.findtext("name") for category in sections["categories"]}
    cells = {(cell.findtext("name"), cell.findtext("variant")): cell for cell in sections["cells"]}
    top = root.findtext("top-cell")
    for path, tree in zip(paths[1:], trees[1:]):
        other = tree.getroot()
        if other.findtext("top-cell") != top:
            raise CheckError(f"the report {path} is of top cell '{other.findtext('top-cell')}', "
                             f"the first of '{top}'")
        for tag in other.findall("tags/tag"):
            if tag.findtext("name") not in tags:
                tags.add(tag.findtext("name"))
                sections["tags"].append(tag)
        for category in other.findall("categories/category"):
            if category.findtext("name") in categories:
                raise CheckError(f"the category {category.findtext('name')} is in two reports of the parts")
            categories.add(category.findtext("name"))
            sections["categories"].append(category)
        for cell in other.findall("cells/cell"):
            key = (cell.findtext("name"), cell.findtext("variant"))
            if key not in cells:
                cells[key] = cell
                sections["cells"].append(cell)
                continue
            known = cells[key]
            if known.findtext("layout-name") != cell.findtext("layout-name"):
                raise CheckError(f"the cell {key[0]} stands for two layout cells in the reports of the parts")
            references = known.find("references")
            if references is None:
                references = ElementTree.SubElement(known, "references")
            seen = {(ref.findtext("parent"), ref.findtext("trans")) for ref in references}
            for ref in cell.findall("references/ref"):
                if (ref.findtext("parent"), ref.findtext("trans")) not in seen:
                    references.append(ref)
        for item in other.findall("items/item"):
            sections["items"].append(item)
    trees[0].write(merged, encoding="utf-8", xml_declaration=True)


def run_parts(deck, folder, gds, top, threads, jobs, report):
    with open(deck) as f:
        sections = split_deck(f.read())
    parts = plan_parts(jobs)
    runs = []
    ratio_files, ratio_counts, part_reports = [], [], []
    for number, part in enumerate(parts, 1):
        stem = os.path.abspath(os.path.join(folder, f"part{number}"))
        with open(stem + ".drc", "w") as f:
            f.write(part_deck(sections, part))
        rules = (["Ant.a", "Ant.c"] if part["rules_a_c"] else []) + (
            ["has_diode", "Ant.g", "Ant.h", "Ant.i"] if part["final"] else [])
        print(f"part{number}: {' '.join(part['ratios'] + rules)} (about {part['minutes']:.0f} min "
              "in the release 1.1 run of the top)")
        command = ["klayout", "-b", "-r", stem + ".drc", "-rd", f"input={os.path.abspath(gds)}",
                   "-rd", f"topcell={top}", "-rd", f"report={stem}.lyrdb",
                   "-rd", f"threads={threads}", "-rd", "run_mode=deep"]
        if part["ratios"] or part["final"]:
            command += ["-rd", f"ratio_file={stem}.oas", "-rd", f"ratio_counts={stem}.counts"]
            ratio_files.append(stem + ".oas")
            ratio_counts.append(stem + ".counts")
        runs.append((f"part{number}", command, stem + ".log"))
        part_reports.append((part, stem + ".lyrdb"))
    elapsed, peak_kb = run_klayout(runs)
    print(f"parts: {len(parts)} KLayout runs in {max(elapsed.values()):.0f} s, "
          f"peak memory {peak_kb / 1048576:.1f} GB summed over the runs")
    for path in ratio_files + ratio_counts + [path for _, path in part_reports]:
        if not os.path.isfile(path):
            raise CheckError(f"a part wrote no {path}")

    stem = os.path.abspath(os.path.join(folder, "combine"))
    with open(stem + ".drc", "w") as f:
        f.write(combine_deck(sections))
    # The combine run alone takes the threads of every part.
    command = ["klayout", "-b", "-r", stem + ".drc", "-rd", f"topcell={top}",
               "-rd", f"report={stem}.lyrdb", "-rd", f"threads={threads * len(parts)}",
               "-rd", "run_mode=deep", "-rd", "ratio_files=" + ",".join(ratio_files),
               "-rd", "ratio_counts=" + ",".join(ratio_counts)]
    elapsed, peak_kb = run_klayout([("combine", command, stem + ".log")])
    print(f"combine: {elapsed['combine']:.0f} s, peak memory {peak_kb / 1048576:.1f} GB")
    if not os.path.isfile(stem + ".lyrdb"):
        raise CheckError(f"the combine run wrote no {stem}.lyrdb")

    # Report order of the deck: Ant.a and Ant.c, the cumulative rules, then Ant.g to Ant.i.
    first = [path for part, path in part_reports if part["rules_a_c"]]
    last = [path for part, path in part_reports if part["final"] and not part["rules_a_c"]]
    others = [path for _, path in part_reports if path not in first + last]
    merge_reports(first + [stem + ".lyrdb"] + last + others, report)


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


def stop(signal_number, frame):
    raise CheckError(f"stopped by signal {signal_number}")


def main():
    signal.signal(signal.SIGTERM, stop)
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="top cell; read from the GDS when not given")
    parser.add_argument("--folder", required=True, help="output folder (deck copy, log, report)")
    parser.add_argument("--threads", type=int, default=1, help="threads of each KLayout run")
    parser.add_argument("--jobs", type=int, default=6, help="KLayout runs at once for the ratio layers")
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
        for stale in [deck, deck + ".rejected", report, log] + [
                os.path.join(args.folder, name) for name in os.listdir(args.folder)
                if re.match(r"(part\d+|combine)\.", name)]:
            if os.path.exists(stale):
                os.remove(stale)
        edits = make_deck(os.path.join(pdk_root, DECK_SUBDIR), deck)
        print(f"deck: {deck} ({edits} lines edited from the kit's antenna deck)")
        top = args.top or read_top(args.gds)
        if args.jobs <= 1:
            command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
                       "-rd", f"topcell={top}", "-rd", f"report={os.path.abspath(report)}",
                       "-rd", f"threads={args.threads}", "-rd", "run_mode=deep"]
            run_klayout([("deck", command, log)])
        else:
            run_parts(deck, args.folder, args.gds, top, args.threads, args.jobs, report)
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
