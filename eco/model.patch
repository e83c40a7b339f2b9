diff -ruN a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -136,6 +136,38 @@
           "reset clears every bit, and an event in a write's window leaves its bit open")
 
 
+def check_phase_lost(breaking):
+    # Falls of phase valid at 1000, 3000 and 6000 and a dsp reset between them
+    events = {bit: [] for bit in range(9)}
+    events[10] = [999, 2999, 5999]
+    levels = [(-1, 0), (50, 1), (1000, 0), (1017, 1), (3000, 0), (3017, 1), (4000, 0), (4300, 1),
+              (6000, 0), (6017, 1)]
+    top = SimpleNamespace(phase_valid=levels, theta=[(-1, 0)])
+    result = SimpleNamespace(status_events=lambda: events, top=top,
+                             timeline=SimpleNamespace(resets=[(4000, 4100)]))
+    control = Control()
+    control.read(500, ADDR_STATUS)
+    control.read(1200, ADDR_STATUS)
+    control.write(1300, ADDR_STATUS, 0x000)
+    control.read(1500, ADDR_STATUS)
+    control.write(1600, ADDR_STATUS, 0x3FF)
+    control.read(1800, ADDR_STATUS)
+    control.write(1900, ADDR_STATUS, 0x200 if breaking else 0x400)
+    control.read(2100, ADDR_STATUS)
+    control.read(2980, ADDR_STATUS)
+    control.read(3200, ADDR_STATUS)
+    control.read(3900, ADDR_STATUS)
+    control.read(4200, ADDR_STATUS)
+    control.write(5990, ADDR_STATUS, 0x400)
+    control.read(6300, ADDR_STATUS)
+    control.resolve(result)
+    reads = [(c.data & c.mask, c.mask) for c in control.ordered() if c.op == "rd"]
+    expected = [(0x200, 0x7FF), (0x600, 0x7FF), (0x600, 0x7FF), (0x600, 0x7FF), (0x200, 0x7FF),
+                (0x000, 0x1FF), (0x600, 0x7FF), (0x600, 0x7FF), (0x000, 0x7FF), (0x200, 0x3FF)]
+    check(reads == expected, "STATUS bit 10: set by a fall and seen with bit 9 back at 1, kept by "
+          "writes of 0, cleared by a write of 1 and by a dsp reset, open near a fall")
+
+
 def check_epoch(breaking):
     control = Control()
     control.init_write(ADDR_COMMIT, 1)
@@ -176,12 +208,13 @@
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--break", dest="breaking", action="store_true",
-                        help="perturb one window sum, the latency, a STATUS write and a fabric reset, "
-                        "which must fail")
+                        help="perturb one window sum, the latency, two STATUS writes and a fabric "
+                        "reset, which must fail")
     args = parser.parse_args()
 
     check_numerics()
     check_status(args.breaking)
+    check_phase_lost(args.breaking)
     check_epoch(args.breaking)
     for name in ("workload", "qam16_noise", "qam64_noise", "config_change"):
         case = gen_cases.CASES[name]()
diff -ruN a/model/control.py b/model/control.py
--- a/model/control.py
+++ b/model/control.py
@@ -2,7 +2,7 @@
 
 from dataclasses import dataclass
 
-from cpr_model import PILOT_WORDS, RESET_CONFIG, Config, Timeline
+from cpr_model import PHASE_LATENCY, PILOT_WORDS, RESET_CONFIG, Config, Timeline
 
 ID_VALUE = 0x43505232
 CONFIG_RESET = RESET_CONFIG.register()
@@ -24,6 +24,10 @@
 ACCESS_LATENCY = 12
 RESEND_LATENCY = 40
 SAMPLE_WINDOW = 80
+# Phase valid changes at the estimator's theta step, which the specification places only
+# before the message of the pilot, so bits 9 and 10 move up to PHASE_LATENCY after the model's
+# pilot event.
+PHASE_SPREAD = PHASE_LATENCY
 GUARD = 200
 RESET_SYNC = 2
 RESET_VIEW = 16          # a dsp reset is seen by the fabric side within this many cycles
@@ -270,14 +274,16 @@
                 value = mask = 0
                 for bit, edges in events.items():
                     low, high = cleared[bit]
-                    definite = any(high < e < first for e in edges)
-                    maybe = any(low <= e <= high or first <= e <= last for e in edges)
+                    spread = PHASE_SPREAD if bit == 10 else 0
+                    definite = any(high < e and e + spread < first for e in edges)
+                    maybe = any(low <= e + spread and e <= high or first <= e + spread and e <= last
+                                for e in edges)
                     if definite:
                         value |= 1 << bit
                         mask |= 1 << bit
                     elif not maybe:
                         mask |= 1 << bit
-                level = self._levels(result.top.phase_valid, first, last)
+                level = self._levels(result.top.phase_valid, first - PHASE_SPREAD, last)
                 if len(level) == 1:
                     value |= level.pop() << 9
                     mask |= 1 << 9
diff -ruN a/model/cpr_model.py b/model/cpr_model.py
--- a/model/cpr_model.py
+++ b/model/cpr_model.py
@@ -490,6 +490,7 @@
     valid_mismatch: list            # edges
     phase_valid: list               # (edge, level)
     theta: list                     # (edge, unwrapped theta)
+    phase_lost: list                # edges, the last cycle of phase valid before a fall
 
 
 def run_top(framers, stimulus, timeline, resets):
@@ -518,8 +519,15 @@
     messages = [[] for _ in range(SUBCARRIERS)]
     phase_valid = [(-1, 0)]
     theta = [(-1, 0)]
+    phase_lost = []
     last_edge = -1
 
+    # A fall that no reset causes is a phase lost event, in the last cycle that still reads 1
+    def set_phase_valid(edge, level):
+        if phase_valid[-1][1] and not level:
+            phase_lost.append(edge - 1)
+        phase_valid.append((edge, level))
+
     for edge in sorted(by_edge):
         if resets.any_between(last_edge + 1, edge):
             estimator.reset()
@@ -549,13 +557,13 @@
         reference = estimator.active[1]
         if reference is None or reference not in reports:
             if restarted:
-                phase_valid.append((edge, 0))
+                set_phase_valid(edge, 0)
             continue
         if estimator.last_edge is not None and edge - estimator.last_edge < ESTIMATOR_SPACING:
             events.append(EstimatorEvent(edge, reports[reference].index, dropped=True,
                                          restarted=restarted))
             if restarted:
-                phase_valid.append((edge, 0))
+                set_phase_valid(edge, 0)
             continue
         estimator.last_edge = edge
 
@@ -564,7 +572,7 @@
         events.append(record)
         if mismatch:
             mismatch_edges.append(edge + 1)
-        phase_valid.append((edge + 1, int(estimator.phase_valid)))
+        set_phase_valid(edge + 1, int(estimator.phase_valid))
         if record.theta is not None:
             theta.append((edge + 1, estimator.theta_unwrapped))
 
@@ -574,7 +582,7 @@
         for s, index, anchors, slopes in sent:
             messages[s].append(PhaseMessage(message_edge, index, anchors, slopes))
 
-    return TopTrace(events, messages, sorted(mismatch_edges), phase_valid, theta)
+    return TopTrace(events, messages, sorted(mismatch_edges), phase_valid, theta, phase_lost)
 
 
 # Partition datapath
@@ -806,6 +814,7 @@
             events[s] = self.partitions[s].extrapolated
             events[4 + s] = self.framers[s].marker_errors
         events[8] = self.top.valid_mismatch
+        events[10] = self.top.phase_lost
         return events
 
 
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -159,13 +159,22 @@
     control.write(5100, ADDR_COMMIT, 1)
     control.read(5300, ADDR_EPOCH)
     control.read(7000, ADDR_STATUS)
+
+    # Each commit takes effect at the next frame's pilot 0, where the estimator restarts and
+    # drops theta for one event, so a poll after it sees bit 9 back and bit 10 set.
     control.read(10000, ADDR_STATUS)
+    control.write(10100, ADDR_STATUS, 0x400)
+    control.read(10200, ADDR_STATUS)
     control.write(13000, ADDR_CONFIG, third)
     control.write(13100, ADDR_COMMIT, 1)
     control.read(13300, ADDR_EPOCH)
     control.read(13400, ADDR_CONFIG)
     control.read(17500, ADDR_STATUS)
+    control.write(17600, ADDR_STATUS, 0x3FF)
     control.read(17700, ADDR_THETA)
+    control.read(17800, ADDR_STATUS)
+    control.write(17900, ADDR_STATUS, 0x400)
+    control.read(18000, ADDR_STATUS)
     control.end(case.cycles - 1)
     return case
 
