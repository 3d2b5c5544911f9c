#!/usr/bin/env python3
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser(
    description="Per-stream pilot filter, S, N and MAC terms of a case, three-burst against two-burst.")
parser.add_argument("case", help="case folder holding case.json")
arguments = parser.parse_args()

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import fld_model  # noqa: E402
import gen_case  # noqa: E402
from fld_model import HALF_SLOT, popcount  # noqa: E402

# STREAM
# The same stream as gen_case.py makes for the case.
with open(os.path.join(arguments.case, "case.json")) as handle:
    case = json.load(handle)
half_slots = case["half_slots"]
max_delay = max(f["delay"] for f in case["fingers"] + case.get("reassign", [])) + half_slots
case["end_chip"] = HALF_SLOT * half_slots + (max_delay + 2) // 4 + 4
signal = gen_case.load_signal_module()
samples, _, _ = signal.generate(case, fld_model.short_codes())
lines = signal.bus_lines(samples)
strobes = [4 * 8 * case["lead_chips"] - 2]
writes = gen_case.register_writes(case)
moves = gen_case.move_list(case)

filters = (("three-burst", fld_model.PILOT_WEIGHTS), ("two-burst", fld_model.TWO_BURST_WEIGHTS))
results = {name: fld_model.run(lines, strobes, writes, half_slots, moves=moves, pilot_weights=weights)
           for name, weights in filters}

# The figures only stand for the case when they give its vectors.
for name, digits in (("fb.hex", 5), ("sym.hex", 3)):
    with open(os.path.join(arguments.case, name)) as handle:
        vectors = [line.strip() for line in handle if not line.startswith("//")]
    made = results["three-burst"]["feedback" if name == "fb.hex" else "symbols"]
    if vectors != ["%0*x" % (digits, item) for item in made]:
        raise SystemExit("%s of %s differs from this stream; run make bench-cases first" % (name, arguments.case))


def mac_terms(result, finger, k):
    """RPC and DRCLock terms that one finger adds in half slot k, and its antenna-0 code value of group 0."""
    report = result["reports"][k][finger]
    index = result["registers"].mac_index[report["sector"]]
    high, low = index >> 4, index & 15
    rpc = 0
    lock = 0
    for g in range(8):
        sign = 1 - 2 * (popcount(high & (g % 4)) & 1)
        v_i = 0
        v_q = 0
        for antenna in report["antennas"]:
            w_i, w_q = fld_model.complex_weight(int(antenna["mac"][0][g, low]), int(antenna["mac"][1][g, low]),
                                                *antenna["estimate"])
            v_i += w_i
            v_q += w_q
        rpc += sign * (v_i // 64)
        lock += sign * (v_q // 64)
    first = report["antennas"][0]["mac"]
    code = (int(first[0][0, low]), int(first[1][0, low]))
    return rpc, lock, code


# STREAMS
for k in range(half_slots):
    for finger in sorted(results["three-burst"]["reports"][k]):
        for antenna in range(2):
            values = {name: result["reports"][k][finger]["antennas"][antenna] for name, result in results.items()}
            new = values["three-burst"]
            old = values["two-burst"]
            print("half slot %d finger %d antenna %d: count %d, P %s, Dp %s, E %s (two-burst %s), "
                  "S %d (%d), N %d (%d)" % (k, finger, antenna, new["count"], new["sum"], new["diff"],
                                            new["estimate"], old["estimate"], new["signal"], old["signal"],
                                            new["noise"], old["noise"]))
        terms = {name: mac_terms(result, finger, k) for name, result in results.items()}
        print("half slot %d finger %d: MAC code value of group 0 on antenna 0 %s, RPC term %d (%d), "
              "DRCLock term %d (%d)" % (k, finger, terms["three-burst"][2], terms["three-burst"][0],
                                        terms["two-burst"][0], terms["three-burst"][1], terms["two-burst"][1]))

# DECISIONS
for name, result in results.items():
    for decision in result["decisions"]:
        print("%s slot %d sector %d: RPC sum %d, DRCLock sum %d, S %d, N %d, 16S/N %.2f, DRC %d"
              % (name, decision["slot"], decision["sector"], decision["rpc_sum"], decision["lock_sum"],
                 decision["signal"], decision["noise"], 16.0 * decision["signal"] / max(decision["noise"], 1),
                 decision["drc"]))
    for n, word in enumerate(result["feedback"]):
        print("%s feedback word %d: DRC %d, word %04x" % (name, n, word >> 16, word & 0xFFFF))
