--- a/model/README.rst
+++ b/model/README.rst
@@ -163,6 +163,42 @@
    * - ``reassign``
      - four fingers, four half slots and two feedback words, with commits at half slots 2 and 3; finger 0 leaves a strong path of sector 0 for a path of opposite sign in the same sector, finger 2 moves from sector 1 to a third path of sector 0 with the other PN offset, and finger 3 (sector 1) is stopped at half slot 2 and started again at half slot 3 on the path that finger 2 left; finger 1 stays on the strong path; sector 1 has no finger in half slot 2, so its MAC sums and DRC for slot 1 come from finger 3 in half slot 3 alone
 
+Three-burst pilot filter
+------------------------
+
+The pilot-filter change of the Yser-FLD specification (Pilot estimator, Three-burst pilot
+filter) forms each estimate from the current burst and the two before it, with the weights
+of the stream's count of valid history bursts. S is formed from the same filtered pilot F,
+and N weights |Dp|16 of the current report and the two before it alike. A stream keeps the
+burst before its previous one, and that report's |Dp|16, whatever its count, as the
+estimator's RAM words do, so a ``first`` report leaves values of the old path there and the
+weights keep them out.
+
+A finger's ``pn_offset`` in ``fingers`` gives it its own PN offset, as ``eco_sinr`` uses.
+
+The generator adds two lines to its summary: the pilot reports and the saturated estimate
+parts by history count, and how many expected symbol bytes and feedback words would differ
+with the frozen two-burst filter, or with the weights 2, 1, 1 from count 1 on. The cases of
+the changed chip are written by ``make eco-cases``:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Case
+     - Content
+   * - ``eco_workload``, ``eco_finger_mix``, ``eco_restart``, ``eco_reassign``, ``eco_drc_edge``
+     - the ``case.json`` of the frozen case of the same name; ``eco_restart`` and ``eco_drc_edge`` reach no count of 2, so their vectors equal the frozen ones but for the header line
+   * - ``eco_assign``
+     - five fingers, five half slots and two feedback words; fingers 0 and 2 are moved at half slot 2 and finger 4 at half slot 3, each from a strong path to one of another sign or sector, and finger 3 is stopped at half slot 2 and started again at half slot 3, so that committed streams report with counts 0 and 1 while the RAM holds a burst of the old path, and fingers 0 and 2 reach count 2 at half slot 4
+   * - ``eco_saturate``
+     - four fingers, three half slots and one feedback word; one strong real path on antenna 0 and one imaginary path on antenna 1 give the estimates 127 (I) and -128 (Q) at every count, with filter sums near 82000
+   * - ``eco_history``
+     - the setup of ``eco_saturate`` with pilots of the other sign (estimates -128 on I and 127 on Q) and noise 16, four half slots and two feedback words; the testbench replays it without a register write after RESYNC cuts ``eco_saturate`` in half slot 2, so that only the clear on the loss of alignment keeps the old bursts out
+   * - ``eco_sinr``
+     - design review E3's bursts on one stream (count 2, P and Pprev near 0, Pprev2 near 16,384 on I), made from the MAC bursts of two sectors 64 chips either side of the finger on neighbouring PN offsets; slot 1's DRC and cover differ from the two-burst filter's (``streams.py`` in the case prints each stream's E, S and N for both filters)
+   * - ``eco_rpc``
+     - design review E1's kind of case: finger 0 alone in sector 0, antenna 1 silent, whose three-burst E turns the sign of the RPC sum of sector 0 in slot 1
+
 Conventions of the model
 ------------------------
 
--- a/model/fld_model.py
+++ b/model/fld_model.py
@@ -35,6 +35,11 @@
 COMMIT_READY = 8
 COMMIT_MARGIN = 16
 
+# Pilot filter weights (w0, w1, w2) of the current burst and the two before it, by count of
+# valid history bursts. The frozen chip's filter is kept for comparison.
+PILOT_WEIGHTS = ((4, 0, 0), (2, 2, 0), (2, 1, 1))
+TWO_BURST_WEIGHTS = ((4, 0, 0), (2, 2, 0), (2, 2, 0))
+
 
 class CaseError(Exception):
     pass
@@ -200,27 +205,43 @@
 
 
 class Stream:
-    def __init__(self):
+    def __init__(self, weights=PILOT_WEIGHTS):
+        self.weights = weights
         self.count = 0
         self.previous_sum = (0, 0)
+        self.older_sum = (0, 0)
         self.previous_diff = (0, 0)
+        self.older_diff_size = 0
 
     def report(self, pilot_sum, pilot_diff, first):
         if first:
             self.count = 0
+        count = self.count
         size = lambda v: (v[0] // 16) ** 2 + (v[1] // 16) ** 2
-        if self.count == 0:
-            filtered = pilot_sum
-            noise = size(pilot_diff)
-        else:
-            filtered = tuple((a + b) // 2 for a, b in zip(pilot_sum, self.previous_sum))
-            noise = (size(pilot_diff) + size(self.previous_diff)) // 2
-        estimate = tuple(int(saturate(part // 128, 8)) for part in filtered)
+
+        # THREE-BURST FILTER
+        # E, S and N take the same weights: F = floor(A / 4) gives E and S, and N weights
+        # |Dp|16 of the current report and the two before it.
+        w0, w1, w2 = self.weights[count]
+        accumulated = tuple(w0 * p + w1 * q + w2 * r
+                            for p, q, r in zip(pilot_sum, self.previous_sum, self.older_sum))
+        for part in accumulated:
+            if not -(1 << 17) <= part < (1 << 17):
+                raise AssertionError("pilot filter sum outside 18 bits")
+        estimate = tuple(int(saturate(part // 512, 8)) for part in accumulated)
+        filtered = tuple(part // 4 for part in accumulated)
         signal = size(filtered)
+        previous_diff_size = size(self.previous_diff)
+        noise = (w0 * size(pilot_diff) + w1 * previous_diff_size + w2 * self.older_diff_size) // 4
+
+        # A first report leaves the bursts before it in place, as the RAM words do, and the
+        # weights keep them out until they are valid again.
+        self.older_sum = self.previous_sum
+        self.older_diff_size = previous_diff_size
         self.previous_sum = pilot_sum
         self.previous_diff = pilot_diff
-        self.count = min(self.count + 1, 2)
-        return estimate, int(signal), int(noise)
+        self.count = min(count + 1, 2)
+        return estimate, int(signal), int(noise), count
 
 
 def finger_half_slot(z, codes, half_slot, delay, offset):
@@ -285,7 +306,7 @@
 
 
 def run(lines, strobes, writes, half_slots, tail_groups=None, tail_fill=None, trace=None,
-        settled_end=True, moves=(), clear_on_commit=True):
+        settled_end=True, moves=(), clear_on_commit=True, pilot_weights=PILOT_WEIGHTS):
     """Compute what the chip sends for a sample stream, its slot strobes and register writes.
 
     half_slots is the number of whole half slots expected on the symbol port. The feedback
@@ -293,6 +314,7 @@
     (half slot, finger register writes) of commits made while the case runs, each taking
     effect at the start event of that half slot. clear_on_commit False keeps the pilot
     history across a commit, which shows what a chip without the first flag would send.
+    pilot_weights TWO_BURST_WEIGHTS gives what the frozen chip's pilot filter would send.
     """
     registers = Registers(writes)
     codes = short_codes()
@@ -304,7 +326,7 @@
 
     configured = [f for f, cfg in enumerate(registers.fingers) if cfg["enable"]]
     current = {f: dict(registers.fingers[f]) for f in configured}
-    streams = {(f, a): Stream() for f in configured for a in range(2)}
+    streams = {(f, a): Stream(pilot_weights) for f in configured for a in range(2)}
     fresh = set(configured)
     last_event = {f: 0 for f in configured}
     lag = registers.deskew_lag
@@ -362,9 +384,9 @@
             result["sector"] = finger["sector"]
             for antenna in range(2):
                 values = result["antennas"][antenna]
-                estimate, signal, noise = streams[(index, antenna)].report(
+                estimate, signal, noise, count = streams[(index, antenna)].report(
                     values["sum"], values["diff"], first=index in fresh)
-                values.update(estimate=estimate, signal=signal, noise=noise)
+                values.update(estimate=estimate, signal=signal, noise=noise, count=count)
             fresh.discard(index)
             if finger["track"]:
                 new_delay, early, late = track(delay, result["antennas"])
--- a/model/gen_case.py
+++ b/model/gen_case.py
@@ -10,7 +10,7 @@
 import fld_model
 from fld_model import HALF_SLOT, SECTORS
 
-HEADER = "// generated by model/gen_case.py from case.json; do not edit\n"
+HEADER = "// generated by make eco-cases (model/gen_case.py with eco/model.patch) from case.json; do not edit\n"
 REGISTER_NAMES = {"SERVING": fld_model.REG_SERVING, "DESKEW_LAG": fld_model.REG_DESKEW_LAG,
                   "SYM_SHIFT": fld_model.REG_SYM_SHIFT}
 
@@ -159,6 +159,30 @@
                                            len(result["feedback"])))
 
 
+# Pilot filters of a faulty chip, to show which cases tell them from the right one
+FILTER_FAULTS = (("the two-burst filter", fld_model.TWO_BURST_WEIGHTS),
+                 ("weights 2, 1, 1 from count 1 on", ((4, 0, 0), (2, 1, 1), (2, 1, 1))))
+
+
+def report_filter(result, run_faulty, half_slots):
+    counts = [0, 0, 0]
+    saturated = [0, 0, 0]
+    for hslot in result["reports"][:half_slots]:
+        for finger in hslot.values():
+            for antenna in finger["antennas"]:
+                counts[antenna["count"]] += 1
+                saturated[antenna["count"]] += sum(1 for part in antenna["estimate"]
+                                                   if part in (-128, 127))
+    print("pilot reports by history count 0, 1, 2: %d, %d, %d; saturated estimate parts: "
+          "%d, %d, %d" % tuple(counts + saturated))
+    for name, weights in FILTER_FAULTS:
+        faulty = run_faulty(weights)
+        symbols = sum(1 for a, b in zip(result["symbols"], faulty["symbols"]) if a != b)
+        words = sum(1 for a, b in zip(result["feedback"], faulty["feedback"]) if a != b)
+        print("with %s, %d of %d symbol bytes and %d of %d feedback words would differ"
+              % (name, symbols, len(result["symbols"]), words, len(result["feedback"])))
+
+
 def main():
     parser = argparse.ArgumentParser(description="Generate the vectors of one test case.")
     parser.add_argument("case", help="case folder holding case.json")
@@ -239,6 +263,9 @@
     if moves:
         report_commits(result, fld_model.run(lines, strobes, writes, half_slots, moves=moves,
                                              clear_on_commit=False))
+    report_filter(result, lambda weights: fld_model.run(lines, strobes, writes, half_slots,
+                                                        moves=moves, pilot_weights=weights),
+                  half_slots)
     print("status %02x, run time %.1f s" % (result["status"], time.time() - started))
 
 
