#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COMMAND = "make pad-list"
PADS = 56
SIDES = ["north", "east", "south", "west"]

# Library views of each corner. The kit has no fast SRAM view at -40 C, so the fast corner
# takes the one at -55 C.
CORNERS = {
    "slow": {"parasitics": "slow_1p08V_125C", "stdcell": "slow_1p08V_125C",
             "io": "slow_1p08V_3p0V_125C", "sram": "slow_1p08V_125C"},
    "fast": {"parasitics": "fast_1p32V_m40C", "stdcell": "fast_1p32V_m40C",
             "io": "fast_1p32V_3p6V_m40C", "sram": "fast_1p32V_m55C"},
}
SESSIONS = [("slow", "max"), ("fast", "min")]

SUPPLY_PADS = {
    "sg13g2_IOPadVdd": ("VDD", "core supply, 1.2 V: vdd rail of the pad ring, core ring"),
    "sg13g2_IOPadVss": ("VSS", "core ground: vss rail of the pad ring, core ring"),
    "sg13g2_IOPadIOVdd": ("IOVDD", "pad supply, 3.3 V: iovdd rail of the pad ring"),
    "sg13g2_IOPadIOVss": ("IOVSS", "pad ground: iovss rail of the pad ring"),
}
SIGNAL_PADS = {"sg13g2_IOPadIn": "input", "sg13g2_IOPadOut16mA": "output"}


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# OPENROAD SESSIONS
def run_openroad(script, log, threads):
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(script)],
                                stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = "".join(Path(log).read_text().splitlines(keepends=True)[-15:])
        fail(f"openroad exited with {result.returncode} on {script} (log {log}):\n{tail}")


def tcl_quote(text):
    return "{" + str(text) + "}"


PADS_TCL = """\
read_db {odb}
set block [ord::get_db_block]
set out [open {table} w]
set die [$block getDieArea]
puts $out [join [list die [$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \\t]
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  set box [$inst getBBox]
  set place [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {{[$master isBlock]}} {{
    puts $out [join [list block [$inst getName] [$master getName]] \\t]
  }} elseif {{[$master getType] eq "COVER" && [string match bondpad* [$master getName]]}} {{
    set iterm [$inst findITerm pad]
    set net [expr {{$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]
    puts $out [join [list bond [$inst getName] {{*}}$place $net] \\t]
  }} elseif {{[$master isPad] && [$master getType] ne "PAD_SPACER"}} {{
    set iterm [$inst findITerm pad]
    set net [expr {{$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]
    puts $out [join [list pad [$inst getName] [$master getName] [$master getType] {{*}}$place $net] \\t]
  }}
}}
foreach bterm [$block getBTerms] {{
  puts $out [join [list port [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$bterm getNet] getName]] \\t]
}}
close $out
"""

TIMING_TCL = """\
foreach lib {{{libs}}} {{
  read_liberty $lib
}}
read_db {odb}
read_spef {spef}
report_parasitic_annotation

unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 {written}

set out [open {table} w]
foreach clock [all_clocks] {{
  puts $out [join [list clock [get_name $clock] [get_property $clock period] \\
    [join [lmap source [get_property $clock sources] {{get_full_name $source}}]]] \\t]
}}

# PORTS
set pins [[sta::top_instance] pin_iterator]
while {{[$pins has_next]}} {{
  set pin [$pins next]
  set direction [sta::pin_direction $pin]
  if {{$direction ni {{input output}}}} continue
  set name [get_full_name $pin]
  puts $out [join [list value $name [sta::pin_sim_logic_value $pin]] \\t]
  set side [expr {{$direction eq "input" ? "-from" : "-to"}}]
  foreach end [find_timing_paths $side $pin -path_delay {side} -group_path_count 1 -sort_by_slack] {{
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    puts $out [join [list path $name {side} [format %.3f [get_property $end slack]] \\
      [expr {{$launch eq "NULL" ? "" : [get_name $launch]}}] [expr {{$capture eq "NULL" ? "" : [get_name $capture]}}] \\
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \\t]
  }}
}}
$pins finish

# SCAN CHAINS
# Chain i enters the block at scan_in[i] and leaves the top through scan_out_mux_i.
foreach pin [get_pins -quiet {rake}/scan_in*] {{
  foreach start [get_fanin -to $pin -flat -startpoints_only] {{
    if {{[llength [get_ports -quiet [get_full_name $start]]]}} {{
      puts $out [join [list scan_in [get_full_name $pin] [get_full_name $start]] \\t]
    }}
  }}
}}
foreach cell [get_cells -quiet scan_out_mux_*] {{
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {{
    foreach end [get_fanout -from $pin -flat -endpoints_only] {{
      if {{[llength [get_ports -quiet [get_full_name $end]]]}} {{
        puts $out [join [list scan_out [get_full_name $cell] [get_full_name $end]] \\t]
      }}
    }}
  }}
}}
puts $out end
close $out
"""


def read_table(path):
    if not path.is_file():
        fail(f"the session wrote no table {path}")
    rows = [line.rstrip("\n").split("\t") for line in path.read_text().splitlines() if line.strip()]
    return rows


def pad_session(args):
    script = args.work / "pads.tcl"
    table = args.work / "pads.tsv"
    table.unlink(missing_ok=True)
    script.write_text(PADS_TCL.format(odb=tcl_quote(args.odb), table=tcl_quote(table)))
    run_openroad(script, args.work / "pads.log", args.threads)
    return read_table(table)


def corner_libraries(args, corner, blocks):
    names = CORNERS[corner]
    libs = [args.platform / f"sg13g2_stdcell_{names['stdcell']}.lib", args.platform / f"sg13g2_io_{names['io']}.lib"]
    for master in sorted(set(blocks.values())):
        if master == args.rake_master:
            libs.append(args.rake_views / f"{master}_{corner}.lib")
        elif master.startswith("RM_IHPSG13_"):
            libs.append(args.sram / f"{master}_{names['sram']}.lib")
        else:
            fail(f"no timing view for block {master}")
    for lib in libs:
        if not lib.is_file():
            fail(f"missing library {lib}")
    return libs


def timing_session(args, corner, side, mode, libs, rake_instance, threads):
    tag = f"{mode}_{corner}"
    script = args.work / f"{tag}.tcl"
    table = args.work / f"{tag}.tsv"
    table.unlink(missing_ok=True)
    spef = args.parasitics / f"{CORNERS[corner]['parasitics']}.spef"
    script.write_text(TIMING_TCL.format(
        libs=" ".join(str(lib) for lib in libs), odb=tcl_quote(args.odb), spef=tcl_quote(spef),
        sdc=tcl_quote(args.sdc[mode]), written=tcl_quote(args.work / f"{tag}.sdc"), table=tcl_quote(table),
        side=side, rake=rake_instance))
    start = time.time()
    run_openroad(script, args.work / f"{tag}.log", threads)
    rows = read_table(table)
    if rows[-1] != ["end"]:
        fail(f"{table} ends early")
    return tag, rows, (args.work / f"{tag}.sdc").read_text(), time.time() - start


# CONSTRAINTS
# The budgets are read back from the SDC that the timer holds (write_sdc), so that loops and
# variables in the source are resolved.
def sdc_commands(text):
    command = ""
    for line in text.splitlines():
        if line.startswith("#"):
            continue
        command += line.rstrip("\\").strip() + " "
        if not line.endswith("\\"):
            if command.strip():
                yield command.strip()
            command = ""


def objects(text, kind):
    return re.findall(r"\[get_" + kind + r" \{([^}]*)\}\]", text)


def read_budgets(text):
    budgets = {}

    def entry(port):
        return budgets.setdefault(port, {"delay": {}, "bound": None, "hold_free": False, "load": None,
                                         "drive": None, "case": None})

    for command in sdc_commands(text):
        word = command.split()[0]
        if word in ("set_input_delay", "set_output_delay"):
            value = float(command.split()[1])
            clock = objects(command, "clocks")[0]
            sides = [side for side in ("min", "max") if f" -{side} " in command] or ["min", "max"]
            for port in objects(command, "ports"):
                for side in sides:
                    entry(port)["delay"][side] = (value, clock, word == "set_input_delay")
        elif word == "set_load":
            value = float(re.search(r"-pin_load ([0-9.]+)", command).group(1))
            for port in objects(command, "ports"):
                entry(port)["load"] = value
        elif word == "set_driving_cell":
            cell = re.search(r"-lib_cell (\S+)", command).group(1)
            for port in objects(command, "ports"):
                entry(port)["drive"] = cell
        elif word == "set_case_analysis":
            for port in objects(command, "ports"):
                entry(port)["case"] = command.split()[1]
        elif word in ("set_max_delay", "set_false_path"):
            ends = {}
            for side, part in re.findall(r"-(from|to|through) (\[list .*?\]\]|\[get_\w+ \{[^}]*\}\])", command):
                ends[side] = part
            ports = [port for part in ends.values() for port in objects(part, "ports")]
            internal = any(objects(part, "pins") or objects(part, "cells") for part in ends.values())
            for port in ports:
                if word == "set_max_delay" and not internal:
                    entry(port)["bound"] = float(command.split()[-1])
                elif word == "set_false_path" and " -hold" in command and not internal:
                    entry(port)["hold_free"] = True
    return budgets


# PAD RING
def pad_ring(rows):
    die = next((row for row in rows if row[0] == "die"), None)
    if die is None:
        fail("the database has no die area")
    unit = float(die[1])
    x0, y0, x1, y1 = (float(value) / unit for value in die[2:6])
    pads = {}
    bonds = []
    ports = {}
    blocks = {}
    for row in rows:
        if row[0] == "pad":
            name, master, kind = row[1:4]
            box = [float(value) / unit for value in row[4:8]]
            pads[name] = {"name": name, "master": master, "kind": kind, "box": box,
                          "net": row[8] if len(row) > 8 else ""}
        elif row[0] == "bond":
            box = [float(value) / unit for value in row[2:6]]
            bonds.append({"name": row[1], "box": box, "net": row[6] if len(row) > 6 else ""})
        elif row[0] == "port":
            ports[row[1]] = {"io": row[2], "type": row[3], "net": row[4]}
        elif row[0] == "block":
            blocks[row[1]] = row[2]

    if len(pads) != PADS:
        fail(f"{len(pads)} pad cells in the ring, not {PADS}")
    if len(bonds) != PADS:
        fail(f"{len(bonds)} bond pads, not {PADS}")

    def centre(box):
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    # Each bond pad belongs to the pad cell nearest to it, and no two share one. A supply
    # pad's own pins are all on the ring, so its net is the one on its bond pad.
    for bond in bonds:
        bx, by = centre(bond["box"])
        nearest = min(pads.values(), key=lambda pad: (centre(pad["box"])[0] - bx) ** 2 + (centre(pad["box"])[1] - by) ** 2)
        if "bond" in nearest:
            fail(f"bond pads {nearest['bond']['name']} and {bond['name']} both lie nearest to {nearest['name']}")
        nearest["bond"] = bond
        if nearest["master"] in SUPPLY_PADS:
            nearest["net"] = bond["net"]
        elif bond["net"] != nearest["net"]:
            fail(f"bond pad {bond['name']} is on net {bond['net'] or 'none'}, its pad cell {nearest['name']} on {nearest['net'] or 'none'}")
        distances = {"north": y1 - by, "east": x1 - bx, "south": by - y0, "west": bx - x0}
        nearest["side"] = min(distances, key=distances.get)
        nearest["centre"] = (bx, by)

    # Leads count clockwise from the north-west corner.
    position = {
        "north": lambda pad: pad["centre"][0],
        "east": lambda pad: -pad["centre"][1],
        "south": lambda pad: -pad["centre"][0],
        "west": lambda pad: pad["centre"][1],
    }
    ordered = []
    for side in SIDES:
        on_side = sorted((pad for pad in pads.values() if pad["side"] == side), key=position[side])
        for index, pad in enumerate(on_side, 1):
            pad["order"] = index
        ordered += on_side
    for lead, pad in enumerate(ordered, 1):
        pad["lead"] = lead

    # Ports and supply nets
    by_net = {}
    for name, port in ports.items():
        by_net.setdefault(port["net"], []).append(name)
    for pad in ordered:
        if pad["master"] in SUPPLY_PADS:
            net, rail = SUPPLY_PADS[pad["master"]]
            if pad["net"] != net:
                fail(f"{pad['name']} ({pad['master']}) is on net {pad['net'] or 'none'}, not {net}")
            pad["port"] = net
            pad["rail"] = rail
            pad["direction"] = "supply"
        elif pad["master"] in SIGNAL_PADS:
            names = [name for name in by_net.get(pad["net"], []) if ports[name]["type"] == "SIGNAL"]
            if len(names) != 1:
                fail(f"{pad['name']} reaches {len(names)} ports, not one")
            pad["port"] = names[0]
            pad["direction"] = SIGNAL_PADS[pad["master"]]
            if ports[names[0]]["io"].lower() != pad["direction"]:
                fail(f"port {names[0]} is {ports[names[0]]['io'].lower()}, its pad {pad['master']} {pad['direction']}")
        else:
            fail(f"{pad['name']}: no role for pad cell {pad['master']}")
    padded = {pad["port"] for pad in ordered if pad["direction"] != "supply"}
    for name, port in ports.items():
        if port["type"] == "SIGNAL" and name not in padded:
            fail(f"port {name} has no pad")
    return ordered, blocks


# INTERFACE NOTE
# The functional role and side of each port come from the pin table of the interface note.
def interface_pins(path):
    text = path.read_text()
    match = re.search(r"^Pins\n-+\n(.*?)^\S[^\n]*\n[-~]+\n", text, re.S | re.M)
    if not match:
        fail(f"no Pins section in {path}")
    rows = re.findall(r"^   \* - ``([^`]+)``\n     - (\w+)\n     - (\w+)\n     - (.*?)\n     - (.*?)\n", match.group(1), re.M)
    pins = {}
    for name, direction, side, timing, function in rows:
        base, high, low = re.fullmatch(r"(\w+)(?:\[(\d+):(\d+)\])?", name).groups()
        names = [base] if high is None else [f"{base}[{bit}]" for bit in range(int(low), int(high) + 1)]
        for port in names:
            pins[port] = {"direction": direction, "side": side, "function": function.split(";")[0].strip()}
    if not pins:
        fail(f"no pins read from the Pins table of {path}")
    return pins


# DOCUMENT
def slack_text(path):
    return "no path" if path is None else f"{float(path[3]):+.3f}"


def budget_text(budget):
    if budget is None:
        return ""
    parts = []
    delay = budget["delay"]
    if delay:
        kind = "in" if next(iter(delay.values()))[2] else "out"
        if "max" in delay and "min" in delay and delay["max"][0] != delay["min"][0]:
            parts.append(f"{kind} {delay['max'][0]:g} / {delay['min'][0]:g} ns")
        else:
            value = (delay.get("max") or delay.get("min"))[0]
            parts.append(f"{kind} {value:g} ns")
    if budget["bound"] is not None:
        parts.append(f"max delay {budget['bound']:g} ns")
    if budget["hold_free"]:
        parts.append("no hold")
    if budget["load"] is not None:
        parts.append(f"{budget['load']:g} pF")
    if budget["drive"] is not None and delay and next(iter(delay.values()))[2]:
        parts.append(f"driven by {budget['drive']}")
    return ", ".join(parts)


def rst_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (str(cell) if str(cell) else ".."))
    return "\n".join(lines).replace("- ..", "-")


def document(args, pads, modes, pins, chains):
    mode_names = list(args.sdc)
    lines = [
        f".. Generated by {COMMAND} (scripts/pad_list.py). Do not edit.",
        "",
        "Yser-FLD pad list",
        "=================",
        "",
        f"This list is generated by ``{COMMAND}`` from the final database, the sign-off parasitics of",
        f"{args.run} and the constraints of each mode. It is not edited by hand.",
        "",
        "The die carries 56 pads, fourteen a side. Leads are numbered by their bond pads, clockwise",
        "from the north-west corner: lead 1 is the western pad of the north side, the count runs east",
        "along the north side, south along the east side, west along the south side and north along",
        "the west side. The order on a side follows the same direction.",
        "",
        "Budgets are those of the constraints, at the pads and counted from the clock's edge at its",
        "own pad. Input budgets give the maximum and minimum input delay, output budgets the maximum",
        "and minimum output delay and the board load. Every input is driven by the cell named. Slacks",
        "are the worst setup slack at the slow corner (1.08 V, 125 C) and the worst hold slack at the",
        "fast corner (1.32 V, -40 C), with 5% on-chip variation and propagated clocks, over every path",
        "that starts or ends at the port.",
        "",
        "Pads",
        "----",
        "",
    ]
    header = ["Lead", "Side", "Order", "Port or net", "Pad cell", "Dir", "Function (func)", "Function (shift)"]
    for mode in mode_names:
        header += [f"Clock ({mode})", f"Budget ({mode})", f"Setup slow ({mode})", f"Hold fast ({mode})"]
    rows = []
    for pad in pads:
        row = [pad["lead"], pad["side"].capitalize(), pad["order"], f"``{pad['port']}``", f"``{pad['master']}``",
               pad["direction"]]
        if pad["direction"] == "supply":
            row += [pad["rail"], pad["rail"]] + [""] * (4 * len(mode_names))
            rows.append(row)
            continue
        port = pad["port"]
        row += [pins[port]["function"], pad["shift_role"]]
        for mode in mode_names:
            timing = modes[mode]["ports"][port]
            row += [timing["clock_text"], timing["budget_text"], timing["setup_text"], timing["hold_text"]]
        rows.append(row)
    lines.append(rst_table(header, rows))
    lines += ["", "Scan chains", "-----------", ""]
    lines.append(rst_table(["Chain", "Scan input", "Block input", "Scan output"],
                           [[index, f"``{chain['in']}``", f"``{chain['pin']}``", f"``{chain['out']}``"]
                            for index, chain in sorted(chains.items())]))
    lines += ["", "Worst slacks", "------------", ""]
    worst_rows = []
    for mode in mode_names:
        for side, label in (("max", "setup, slow"), ("min", "hold, fast")):
            paths = [(float(path[3]), port, path) for port, timing in modes[mode]["ports"].items()
                     for path in [timing[side]] if path is not None]
            if paths:
                value, port, path = min(paths)
                worst_rows.append([mode, label, f"{value:+.3f}", f"``{port}``", f"``{path[6]}``", f"``{path[7]}``"])
    lines.append(rst_table(["Mode", "Check", "Slack (ns)", "Port", "Startpoint", "Endpoint"], worst_rows))
    far = []
    for mode in mode_names:
        for port, timing in sorted(modes[mode]["ports"].items()):
            path = timing["max"]
            if path is not None and path[4] and path[5] and path[4] != path[5]:
                far.append(f"- ``{port}`` ({mode}): launched by ``{path[4]}``, captured by ``{path[5]}`` at ``{path[7]}``")
    if far:
        lines += ["", "The worst setup path of these ports crosses to another clock, under the bound that",
                  "the constraints give such paths:", ""] + far
    return "\n".join(lines) + "\n"


# PORT ROLES BY MODE
def mode_view(rows, sdc_text):
    clocks = {}
    ports = {}
    for row in rows:
        if row[0] == "clock":
            for source in row[3].split():
                clocks[source] = row[1]
        elif row[0] == "value":
            ports[row[1]] = {"value": row[2], "max": None, "min": None}
    return {"clocks": clocks, "ports": ports, "budgets": read_budgets(sdc_text)}


def merge(view, corner_rows, side):
    for row in corner_rows:
        if row[0] == "path" and row[2] == side:
            port = view["ports"].setdefault(row[1], {"value": "X", "max": None, "min": None})
            if port[side] is None or float(row[3]) < float(port[side][3]):
                port[side] = row


def main():
    parser = argparse.ArgumentParser(description="Writes the pad list with board budgets and sign-off slacks.")
    parser.add_argument("--odb", type=Path, required=True, help="final database of the top")
    parser.add_argument("--parasitics", type=Path, required=True, help="sign-off parasitics folder (CORNER.spef)")
    parser.add_argument("--rake-views", type=Path, required=True, help="folder of the rake's Liberty views")
    parser.add_argument("--rake-master", default="rake")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--interface", type=Path, default=ROOT / "doc" / "interface.rst")
    parser.add_argument("--run", required=True, help="name of the run whose layout and parasitics are read")
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True, help="folder for sessions and logs")
    parser.add_argument("--threads", type=int, default=4)
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    parser.add_argument("--platform", type=Path, default=flow_home / "platforms" / "ihp-sg13g2" / "lib")
    parser.add_argument("--sram", type=Path, default=kit / "sg13g2_sram" / "lib")
    args = parser.parse_args()

    started = time.time()
    try:
        if not args.run.strip():
            fail("no run named (--run)")
        sdc = {}
        for item in args.sdc:
            mode, _, path = item.partition("=")
            if not path:
                fail(f"--sdc {item}: expected MODE=FILE")
            sdc[mode] = Path(path).resolve()
        args.sdc = sdc
        args.odb = args.odb.resolve()
        args.parasitics = args.parasitics.resolve()
        args.rake_views = args.rake_views.resolve()
        inputs = [args.odb, args.interface] + list(sdc.values())
        inputs += [args.parasitics / f"{names['parasitics']}.spef" for names in CORNERS.values()]
        for path in inputs:
            if not path.is_file():
                fail(f"missing input {path}")
        args.work.mkdir(parents=True, exist_ok=True)
        args.work = args.work.resolve()

        pins = interface_pins(args.interface)
        pads, blocks = pad_ring(pad_session(args))
        print(f"pad ring: {len(pads)} pads, {sum(pad['direction'] == 'supply' for pad in pads)} of them supply")

        for pad in pads:
            if pad["direction"] == "supply":
                continue
            pin = pins.get(pad["port"])
            if pin is None:
                fail(f"port {pad['port']} is not in the interface note's Pins table")
            if pin["side"] != pad["side"][0].upper():
                fail(f"port {pad['port']} is on the {pad['side']} side, the interface note says {pin['side']}")
            if pin["direction"] != pad["direction"][:len(pin["direction"])]:
                fail(f"port {pad['port']} is {pad['direction']}, the interface note says {pin['direction']}")

        rake_instance = next((name for name, master in blocks.items() if master == args.rake_master), None)
        if rake_instance is None:
            fail(f"no instance of {args.rake_master} in the database")
        libraries = {corner: corner_libraries(args, corner, blocks) for corner in CORNERS}

        # Two sessions at a time, each with half the threads.
        jobs = [(corner, side, mode) for corner, side in SESSIONS for mode in sdc]
        workers = 2 if args.threads >= 2 else 1
        results = {}
        with concurrent.futures.ThreadPoolExecutor(workers) as pool:
            futures = {pool.submit(timing_session, args, corner, side, mode, libraries[corner], rake_instance,
                                   max(1, args.threads // workers)): (corner, side, mode)
                       for corner, side, mode in jobs}
            for future in concurrent.futures.as_completed(futures):
                corner, side, mode = futures[future]
                tag, rows, written, seconds = future.result()
                results[(corner, mode)] = (rows, written)
                print(f"session {tag}: {seconds:.0f} s")

        modes = {}
        for mode in sdc:
            rows, written = results[("slow", mode)]
            view = mode_view(rows, written)
            merge(view, rows, "max")
            merge(view, results[("fast", mode)][0], "min")
            modes[mode] = view

        # Scan chains, traced in the shift session.
        chains = {}
        shift_rows = results[("slow", "shift")][0] if "shift" in sdc else []
        for row in shift_rows:
            if row[0] == "scan_in":
                index = int(re.search(r"\[(\d+)\]$", row[1]).group(1))
                chains.setdefault(index, {})["pin"] = row[1]
                chains[index]["in"] = row[2]
            elif row[0] == "scan_out":
                index = int(re.search(r"_(\d+)$", row[1]).group(1))
                chains.setdefault(index, {})["out"] = row[2]
        for index, chain in chains.items():
            if "in" not in chain or "out" not in chain:
                fail(f"scan chain {index} has no {'input' if 'in' not in chain else 'output'} port")
        if "shift" in sdc and not chains:
            fail("no scan chain found from a port to the rake's scan inputs")

        # Role and timing of every port in each mode
        problems = []
        for pad in pads:
            if pad["direction"] == "supply":
                continue
            port = pad["port"]
            roles = []
            timed = False
            for mode, view in modes.items():
                timing = view["ports"].get(port)
                if timing is None:
                    fail(f"port {port} is missing from the {mode} session")
                budget = view["budgets"].get(port)
                clock = view["clocks"].get(port)
                constant = timing["value"] in ("0", "1")
                if clock:
                    timing["clock_text"] = f"``{clock}`` (its pad)"
                    timing["budget_text"] = "clock"
                    timing["setup_text"] = timing["hold_text"] = ""
                    timed = True
                    continue
                if constant:
                    timing["clock_text"] = ""
                    timing["budget_text"] = f"held at {timing['value']}"
                    timing["setup_text"] = timing["hold_text"] = ""
                    timed = True
                    continue
                delay = budget["delay"] if budget else {}
                clock_names = sorted({value[1] for value in delay.values()})
                timing["clock_text"] = ", ".join(f"``{name}``" for name in clock_names)
                timing["budget_text"] = budget_text(budget)
                timing["setup_text"] = slack_text(timing["max"])
                if timing["min"] is None and budget and budget["hold_free"]:
                    timing["hold_text"] = "not timed"
                else:
                    timing["hold_text"] = slack_text(timing["min"])
                if timing["max"] is not None:
                    timed = True
                    if timing["min"] is None and not (budget and budget["hold_free"]):
                        problems.append(f"port {port} has a setup path but no hold path in {mode}")
            if not timed:
                problems.append(f"port {port} has no timing in any mode")

            shift = modes.get("shift", {}).get("ports", {}).get(port)
            role = None
            for index, chain in chains.items():
                if chain["in"] == port:
                    role = f"scan input, chain {index}"
                elif chain["out"] == port:
                    role = f"scan output, chain {index}"
            if role is None and shift is not None:
                if port in modes["shift"]["clocks"]:
                    role = "scan clock"
                elif shift["value"] in ("0", "1"):
                    role = f"held at {shift['value']}"
                elif port == "scan_en":
                    role = "scan enable"
                elif shift["max"] is None:
                    role = "unused, no path"
                else:
                    role = "tester " + pad["direction"]
            pad["shift_role"] = role or ""

        if problems:
            fail("\n".join(problems))

        text = document(args, pads, modes, pins, chains)
        args.output.write_text(text)
        for mode in sdc:
            for side, label in (("max", "setup at slow"), ("min", "hold at fast")):
                paths = [(float(t[side][3]), port) for port, t in modes[mode]["ports"].items() if t[side] is not None]
                if paths:
                    value, port = min(paths)
                    print(f"worst port {label}, {mode}: {value:+.3f} ns at {port}")
        print(f"wrote {args.output} in {time.time() - started:.0f} s")
    except Failure as error:
        print(f"FAIL pad list: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
