--- a/model/README.rst
+++ b/model/README.rst
@@ -199,6 +199,42 @@
    * - ``eco_rpc``
      - design review E1's kind of case: finger 0 alone in sector 0, antenna 1 silent, whose three-burst E turns the sign of the RPC sum of sector 0 in slot 1
 
+Fixed decision point
+--------------------
+
+The decision-point change of the Yser-FLD specification (MAC decoder and DRC selector,
+Fixed decision point) decides for slot n when ``wr_chip`` becomes 1024(2n + 1) + 1562,
+whatever DESKEW_LAG. The decision check still rejects a case whose MAC transfers or pilot
+reports come within eight frames of a decision. At the fixed point it accepts every delay
+from 0 to 1023 at every DESKEW_LAG from 0 to 200, because the last MAC group at D = 1023 and
+the first report at D = 0 both lie 120 chips away.
+
+The generator adds a line with how many feedback words release 1.1 would send otherwise,
+and a line for each such slot. That run decides at offset 1000 of the reference path and
+leaves out of the sector sums every finger whose report of half slot 2n + 2 comes more than
+eight frames before the decision, as the take-back does. A report within eight frames of it
+leaves the outcome open. The symbols do not depend on the decision point. The generator
+stops if they do.
+
+The ``eco_`` cases give the same vectors with this model but for the header line. The cases
+of the decision-point chip are written by ``make decision-cases``:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Case
+     - Content
+   * - ``decision_far``
+     - design review E6: DESKEW_LAG 200, the only finger of serving sector 0 at D = 10 and one finger of sector 1 at D = 402, four half slots and two feedback words; sector 0 has the best DRC in both slots, and release 1.1 takes its finger back and sends the DRC of sector 1 with cover 2
+   * - ``decision_lag_zero``, ``decision_lag_max``
+     - DESKEW_LAG 0 and 200, the serving finger at D = 2 and the only finger of sector 1 at D = 1023, four half slots and two feedback words; the vectors are equal but for ``regs.hex``, and release 1.1 differs at DESKEW_LAG 200 as in ``decision_far``
+   * - ``decision_rejoin``
+     - design review E5: DESKEW_LAG 100 and three fingers, six half slots and three feedback words; finger 2, alone in sector 1, is stopped at half slot 2 after its counted report of half slot 1 and started again at half slot 3, and serving finger 1 is stopped at half slot 4 and started again at half slot 5 on another path; both sectors reach DRC 6 in slot 1, and sector 0 wins the tie (cover 1)
+
+D = 2 is the smallest delay that the generator accepts. The finger at D = 1023 is 255 - L
+chips behind the readout, so it is placed on a sector that is not served and sends no late
+transfer.
+
 Conventions of the model
 ------------------------
 
--- a/model/fld_model.py
+++ b/model/fld_model.py
@@ -40,6 +40,12 @@
 PILOT_WEIGHTS = ((4, 0, 0), (2, 2, 0), (2, 1, 1))
 TWO_BURST_WEIGHTS = ((4, 0, 0), (2, 2, 0), (2, 2, 0))
 
+# Decision points of the MAC decoder and the DRC selector. The decision-point chip decides at
+# a fixed system time. Release 1.1 decided at the reference path's offset 1000, which is kept
+# to show what it sends.
+FIXED_POINT = "fixed"
+REFERENCE_POINT = "reference"
+
 
 class CaseError(Exception):
     pass
@@ -306,7 +312,8 @@
 
 
 def run(lines, strobes, writes, half_slots, tail_groups=None, tail_fill=None, trace=None,
-        settled_end=True, moves=(), clear_on_commit=True, pilot_weights=PILOT_WEIGHTS):
+        settled_end=True, moves=(), clear_on_commit=True, pilot_weights=PILOT_WEIGHTS,
+        decision_point=FIXED_POINT):
     """Compute what the chip sends for a sample stream, its slot strobes and register writes.
 
     half_slots is the number of whole half slots expected on the symbol port. The feedback
@@ -315,6 +322,8 @@
     effect at the start event of that half slot. clear_on_commit False keeps the pilot
     history across a commit, which shows what a chip without the first flag would send.
     pilot_weights TWO_BURST_WEIGHTS gives what the frozen chip's pilot filter would send.
+    decision_point REFERENCE_POINT gives what release 1.1, which decides on the reference
+    path, would send.
     """
     registers = Registers(writes)
     codes = short_codes()
@@ -448,8 +457,8 @@
     feedback = []
     decisions = []
     for n in range(half_slots // 2):
-        decision_time = HALF_SLOT * (2 * n + 1) + 562 + lag + 1000
-        check_decision_order(reports, delays, n, decision_time)
+        taken_back = check_decision_order(reports, delays, n, decision_time(n, lag, decision_point),
+                                          early_reports=decision_point == REFERENCE_POINT)
         rpc_bits = [0] * SECTORS
         lock_bits = [0] * SECTORS
         drc = [0] * SECTORS
@@ -479,14 +488,16 @@
                             v_q += w_q
                         rpc_sum += sign * (v_i // 64)
                         lock_sum += sign * (v_q // 64)
-            for f in members:
+            counted = [f for f in members if f not in taken_back]
+            for f in counted:
                 for antenna in reports[2 * n + 1][f]["antennas"]:
                     signal += antenna["signal"]
                     noise += antenna["noise"]
             rpc_bits[sector] = 1 if rpc_sum < 0 else 0
             lock_bits[sector] = 1 if lock_sum >= 0 else 0
-            drc[sector] = sum(1 for k in range(1, 16)
-                              if 16 * signal >= registers.drc_thr[k] * noise)
+            if counted:
+                drc[sector] = sum(1 for k in range(1, 16)
+                                  if 16 * signal >= registers.drc_thr[k] * noise)
             decisions.append(dict(slot=n, sector=sector, rpc_sum=rpc_sum, lock_sum=lock_sum,
                                   signal=signal, noise=noise, drc=drc[sector]))
         best = max(range(SECTORS), key=lambda j: (drc[j], -j))
@@ -548,17 +559,33 @@
     return first_write, last_write
 
 
-def check_decision_order(reports, delays, slot, decision_time):
-    # The decision must come after every finger's MAC and pilot work on half slots 2n and
-    # 2n + 1 and before any finger reports the pilot of half slot 2n + 2.
+def decision_time(slot, lag, point=FIXED_POINT):
+    """wr_chip value at which the MAC decoder and the DRC selector decide for the slot."""
+    if point == REFERENCE_POINT:
+        return HALF_SLOT * (2 * slot + 1) + 562 + lag + 1000
+    return HALF_SLOT * (2 * slot + 1) + 1562
+
+
+def check_decision_order(reports, delays, slot, decision_time, early_reports=False):
+    """Fingers whose pilot report of half slot 2n + 2 comes before the decision.
+
+    The decision must come after every finger's MAC and pilot work on half slots 2n and
+    2n + 1 and before any finger reports the pilot of half slot 2n + 2. With early_reports
+    a report well before the decision is allowed and returned, because its take-back leaves
+    the finger out of the sector sums. Release 1.1 does that at a large DESKEW_LAG.
+    """
     for half_slot in (2 * slot, 2 * slot + 1):
         for index in reports[half_slot]:
             last_mac = start_event(half_slot, delays[index][half_slot]) + 560 + 64 + 1
             if last_mac + REPORT_MARGIN > decision_time:
                 raise CaseError("MAC transfers of half slot %d end too close to the decision"
                                 % half_slot)
+    early = set()
     for index in reports[2 * slot + 2]:
         next_report = start_event(2 * slot + 2, delays[index][2 * slot + 2]) + 97
-        if next_report - REPORT_MARGIN < decision_time:
+        if early_reports and next_report + REPORT_MARGIN < decision_time:
+            early.add(index)
+        elif next_report - REPORT_MARGIN < decision_time:
             raise CaseError("pilot report of half slot %d comes too close to the decision"
                             % (2 * slot + 2))
+    return early
--- a/model/gen_case.py
+++ b/model/gen_case.py
@@ -10,7 +10,8 @@
 import fld_model
 from fld_model import HALF_SLOT, SECTORS
 
-HEADER = "// generated by make eco-cases (model/gen_case.py with eco/model.patch) from case.json; do not edit\n"
+HEADER = ("// generated by make decision-cases (model/gen_case.py with eco/model.patch and "
+          "eco/decision/model.patch) from case.json; do not edit\n")
 REGISTER_NAMES = {"SERVING": fld_model.REG_SERVING, "DESKEW_LAG": fld_model.REG_DESKEW_LAG,
                   "SYM_SHIFT": fld_model.REG_SYM_SHIFT}
 
@@ -183,6 +184,32 @@
               % (name, symbols, len(result["symbols"]), words, len(result["feedback"])))
 
 
+# Fields of a feedback word: DRC in bits 19..16, cover in 15..13, RPC and DRCLock of sector j
+# in bits 2j + 1 and 2j
+FEEDBACK_FIELDS = (("drc", 0xF0000), ("cover", 0xE000), ("rpc", 0xAAA), ("lock", 0x555))
+
+
+def report_decision(result, run_reference):
+    try:
+        reference = run_reference()
+    except fld_model.CaseError as error:
+        print("with the decision of release 1.1 the outcome is open: %s" % error)
+        return
+    symbols = sum(1 for a, b in zip(result["symbols"], reference["symbols"]) if a != b)
+    if symbols:
+        raise SystemExit("the decision point changes %d symbol bytes" % symbols)
+    pairs = list(zip(result["feedback"], reference["feedback"]))
+    words = sum(1 for word, other in pairs if word != other)
+    kinds = [name for name, mask in FEEDBACK_FIELDS
+             if any((word ^ other) & mask for word, other in pairs)]
+    print("with the decision of release 1.1, %d of %d feedback words would differ%s"
+          % (words, len(pairs), " (%s)" % ",".join(kinds) if kinds else ""))
+    for n, (word, other) in enumerate(pairs):
+        if word != other:
+            print("  slot %d: DRC %d cover %d here, DRC %d cover %d in release 1.1"
+                  % (n, word >> 16, (word >> 13) & 7, other >> 16, (other >> 13) & 7))
+
+
 def main():
     parser = argparse.ArgumentParser(description="Generate the vectors of one test case.")
     parser.add_argument("case", help="case folder holding case.json")
@@ -266,6 +293,8 @@
     report_filter(result, lambda weights: fld_model.run(lines, strobes, writes, half_slots,
                                                         moves=moves, pilot_weights=weights),
                   half_slots)
+    report_decision(result, lambda: fld_model.run(lines, strobes, writes, half_slots, moves=moves,
+                                                  decision_point=fld_model.REFERENCE_POINT))
     print("status %02x, run time %.1f s" % (result["status"], time.time() - started))
 
 
