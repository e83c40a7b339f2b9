diff -ruN a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -5,12 +5,14 @@
 import math
 import os
 import sys
+from types import SimpleNamespace
 
 import numpy as np
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 import gen_cases  # noqa: E402
+from control import ADDR_STATUS, Control  # noqa: E402
 from cpr_model import (COS_TABLE, OUTPUT_LATENCY, cordic_atan2, derotate,  # noqa: E402
                        fine_tracker_trace, phase_error, slice_level)
 
@@ -106,13 +108,42 @@
           f"({hits} of {total})")
 
 
+def check_status(breaking):
+    # Events on bits 0, 4 and 8 and a dsp reset, against reads and STATUS writes
+    events = {bit: [] for bit in range(9)}
+    events[0] = [100]
+    events[4] = [1000]
+    events[8] = [3050]
+    top = SimpleNamespace(phase_valid=[(-1, 0), (50, 1)], theta=[(-1, 0)])
+    result = SimpleNamespace(status_events=lambda: events, top=top,
+                             timeline=SimpleNamespace(resets=[(2000, 2100)]))
+    control = Control()
+    control.read(500, ADDR_STATUS)
+    control.read(600, ADDR_STATUS)
+    control.write(700, ADDR_STATUS, 0x002 if breaking else 0x001)
+    control.read(900, ADDR_STATUS)
+    control.read(1200, ADDR_STATUS)
+    control.write(1300, ADDR_STATUS, 0xFFFFFFEF)
+    control.read(1500, ADDR_STATUS)
+    control.read(2300, ADDR_STATUS)
+    control.write(3000, ADDR_STATUS, 0x100)
+    control.read(3200, ADDR_STATUS)
+    control.resolve(result)
+    reads = [(c.data & c.mask, c.mask) for c in control.ordered() if c.op == "rd"]
+    expected = [(0x201, 0x3FF), (0x201, 0x3FF), (0x200, 0x3FF), (0x210, 0x3FF), (0x210, 0x3FF),
+                (0x200, 0x3FF), (0x200, 0x2FF)]
+    check(reads == expected, "STATUS reads clear nothing, writes clear the bits written 1, a dsp "
+          "reset clears every bit, and an event in a write's window leaves its bit open")
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--break", dest="breaking", action="store_true",
-                        help="perturb one window sum and the latency, which must fail")
+                        help="perturb one window sum, the latency and a STATUS write, which must fail")
     args = parser.parse_args()
 
     check_numerics()
+    check_status(args.breaking)
     for name in ("workload", "qam16_noise", "qam64_noise", "config_change"):
         case = gen_cases.CASES[name]()
         result, tx, is_pilot = gen_cases.run_case(case)
diff -ruN a/model/control.py b/model/control.py
--- a/model/control.py
+++ b/model/control.py
@@ -146,6 +146,9 @@
                     fabric_epoch = (fabric_epoch + 1) & 3
                     edge = -1 if command.cycle == "init" else cycle + COMMIT_LATENCY
                     snapshots.append((edge, Config.from_register(config, dsp_epoch)))
+                elif command.address == ADDR_STATUS:
+                    assert command.cycle != "init", command.line()
+                    assert self.dsp_in_reset(cycle, cycle + SAMPLE_WINDOW) is False, command.line()
                 elif is_pilot_address(command.address):
                     word = (command.address - ADDR_PILOT) >> 2
                     if command.cycle == "init":
@@ -161,7 +164,8 @@
                 # a defined address only answers ERROR when the dsp domain behind it is in reset
                 defined = command.address in (ADDR_ID, ADDR_CONFIG, ADDR_COMMIT, ADDR_EPOCH) \
                     or command.address in DSP_SIDE or is_pilot_address(command.address)
-                dsp_access = command.address in DSP_SIDE or is_pilot_address(command.address) \
+                dsp_access = command.address == ADDR_STATUS or is_pilot_address(command.address) \
+                    or (command.op == "rderr" and command.address == ADDR_THETA) \
                     or (command.op == "wrerr" and command.address == ADDR_COMMIT)
                 if defined:
                     assert dsp_access and self.dsp_in_reset(cycle, cycle + 8) is True, command.line()
@@ -204,24 +208,37 @@
         return Timeline(snapshots=snapshots, resets=resets, pilot_memory=initial_memory,
                         pilot_writes=pilot_writes)
 
-    # dsp-side reads, once the datapath has run
+    # dsp-side reads and STATUS writes, once the datapath has run
 
     def resolve(self, result):
+        """Fills in STATUS and THETA reads.
+
+        A read clears nothing. A STATUS write clears the bits written 1 in a capture cycle
+        somewhere in its window, so an event inside that window leaves the bit open.
+        """
         events = result.status_events()
         resets = result.timeline.resets
-        last_clear = (-10 ** 9, -10 ** 9)
+        cleared = {bit: (-10 ** 9, -10 ** 9) for bit in events}
         for command in self.ordered():
-            if command.cycle == "init" or command.op != "rd":
+            if command.cycle == "init" or command.op not in ("rd", "wr"):
                 continue
             first, last = command.cycle - 4, command.cycle + SAMPLE_WINDOW + 4
-            for reset_first, reset_last in resets:
-                if last_clear[1] < reset_last < first:
-                    last_clear = (reset_last, reset_last)
-            if command.address == ADDR_STATUS:
+            for _, reset_last in resets:
+                if reset_last < first:
+                    for bit, window in cleared.items():
+                        if window[1] < reset_last:
+                            cleared[bit] = (reset_last, reset_last)
+            if command.op == "wr":
+                if command.address == ADDR_STATUS:
+                    for bit in cleared:
+                        if (command.data >> bit) & 1:
+                            cleared[bit] = (first, last)
+            elif command.address == ADDR_STATUS:
                 value = mask = 0
                 for bit, edges in events.items():
-                    definite = any(last_clear[1] < e < first for e in edges)
-                    maybe = any(last_clear[0] <= e <= last_clear[1] or first <= e <= last for e in edges)
+                    low, high = cleared[bit]
+                    definite = any(high < e < first for e in edges)
+                    maybe = any(low <= e <= high or first <= e <= last for e in edges)
                     if definite:
                         value |= 1 << bit
                         mask |= 1 << bit
@@ -232,7 +249,6 @@
                     value |= level.pop() << 9
                     mask |= 1 << 9
                 command.data, command.mask = value, mask
-                last_clear = (first, last)
             elif command.address == ADDR_THETA:
                 values = self._levels(result.top.theta, first, last)
                 reference = min(values)
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -82,6 +82,12 @@
     return int((spacing[same_frame] - 16).max(initial=0))
 
 
+def marker_on_idle(traffic, cycle, subcarrier):
+    """An idle cycle on every subcarrier, with a marker on one of them that sets its marker error bit."""
+    traffic.valid[cycle, :] = 0
+    traffic.extra_markers.add((cycle, subcarrier))
+
+
 def word_cycle(traffic, subcarrier, start, words):
     """The cycle of the valid word that lies `words` valid words after the one at `start`."""
     valid = np.nonzero(traffic.valid[start:, subcarrier])[0]
@@ -197,14 +203,21 @@
 
     case.notes["events"] = {"valid_mismatch": mismatch, "marker_on_idle": idle, "early": early,
                             "missing": missing, "misaligned": misaligned}
+    # Reads clear nothing, so bit 8 is read twice before bit 7 joins it, and a write of
+    # bit 8 alone leaves bit 7. The last write clears what is left.
     control = case.control
     control.read(400, ADDR_STATUS)
     control.read(1200, ADDR_STATUS)
+    control.read(1300, ADDR_STATUS)
     control.read(2000, ADDR_STATUS)
+    control.write(2100, ADDR_STATUS, 0x100)
+    control.read(2200, ADDR_STATUS)
     control.read(early + 400, ADDR_STATUS)
     control.read(missing + 400, ADDR_STATUS)
     control.read(misaligned + 400, ADDR_STATUS)
     control.read(misaligned + 1200, ADDR_STATUS)
+    control.write(misaligned + 1300, ADDR_STATUS, 0x1FF)
+    control.read(misaligned + 1400, ADDR_STATUS)
     control.end(case.cycles - 1)
     return case
 
@@ -231,10 +244,16 @@
     traffic.valid[case.cycles - DRAIN:, :] = 0
 
     case.notes["gaps"] = {"six": six, "seven": seven}
+    # The extrapolated bits stay set through two reads. A write of bit 0 clears sc0's bit
+    # alone, and bit 9 and the reserved bits of the last write are ignored.
     control = case.control
     control.read(six + 500, ADDR_STATUS)
     control.read(seven + 400, ADDR_STATUS)
+    control.read(seven + 500, ADDR_STATUS)
+    control.write(seven + 600, ADDR_STATUS, 0x001)
     control.read(seven + 900, ADDR_STATUS)
+    control.write(seven + 1000, ADDR_STATUS, 0xFFFFFC0E)
+    control.read(seven + 1100, ADDR_STATUS)
     control.end(case.cycles - 1)
     return case
 
@@ -254,12 +273,20 @@
     rejected = config_word(qam64=0b1000)
     case = new_case("reset_dsp", 7, 11800, first, "A dsp reset of 200 cycles in mid-traffic. The "
                     "commit attempted during it ends with ERROR, so the fabric resends the old "
-                    "configuration and the partitions take it at the next marker.",
+                    "configuration and the partitions take it at the next marker. A STATUS write "
+                    "clears sc0's marker error before the reset, the reset clears sc1's, and a "
+                    "STATUS write during the reset ends with ERROR.",
                     snr_db=24, linewidth_symbol=2e-5, frequency_offset=5e-5)
     case.traffic.run(8, case.cycles - DRAIN)
     case.traffic.start_frame(8)
+    marker_on_idle(case.traffic, 8 + 16 * 140 + 7, 0)
+    marker_on_idle(case.traffic, 8 + 16 * 165 + 7, 1)
+    case.notes["markers_on_idle"] = [8 + 16 * 140 + 7, 8 + 16 * 165 + 7]
     control = case.control
     control.read(2500, ADDR_STATUS)
+    control.write(2600, ADDR_STATUS, 0x010)
+    control.read(2700, ADDR_STATUS)
+    control.read(2900, ADDR_STATUS)
     reset_edge(control, 3000, 200)
     control.read_error(3050, ADDR_STATUS)
     control.read(3070, ADDR_COMMIT)
@@ -267,6 +294,7 @@
     control.write_error(3110, ADDR_COMMIT, 1)
     control.read_error(3130, ADDR_PILOT + 4)
     control.read_error(3150, ADDR_THETA)
+    control.write_error(3170, ADDR_STATUS, 0x1FF)
     control.read(3200, ADDR_ID)
     control.read(3210, ADDR_CONFIG)
     control.read(3400, ADDR_COMMIT)
@@ -287,6 +315,10 @@
     case.traffic.modulation[(1, None)] = "64qam"
     case.traffic.run(8, case.cycles - DRAIN)
     case.traffic.start_frame(8)
+
+    # sc2's marker error is read before the fabric reset, survives it, and is then cleared
+    marker_on_idle(case.traffic, 8 + 16 * 140 + 7, 2)
+    case.notes["markers_on_idle"] = [8 + 16 * 140 + 7]
     control = case.control
     control.read(2500, ADDR_EPOCH)
     control.read(2600, ADDR_STATUS)
@@ -297,6 +329,8 @@
     control.write(3200, ADDR_CONFIG, config)
     control.write(3250, ADDR_COMMIT, 1)
     control.read(3400, ADDR_CONFIG)
+    control.write(3450, ADDR_STATUS, 0x040)
+    control.read(3550, ADDR_STATUS)
     control.read(9000, ADDR_STATUS)
     control.end(case.cycles - 1)
     return case
@@ -306,21 +340,35 @@
     config = config_word()
     case = new_case("reset_min", 9, 17300, config, "Resets at their minimum length: dsp alone (16 "
                     "dsp cycles), fabric alone (16 fabric cycles) and both together (the longer of "
-                    "the two), each with an access in the first cycle after it ends.",
+                    "the two), each with an access in the first cycle after it ends. Each reset "
+                    "meets a marker error bit that was set and read before it. The dsp resets "
+                    "clear it, the fabric reset leaves it to a STATUS write.",
                     snr_db=24, linewidth_symbol=2e-5, frequency_offset=5e-5)
     case.traffic.run(8, case.cycles - DRAIN)
     case.traffic.start_frame(8)
+    markers = [(8 + 16 * 105 + 7, 0), (8 + 16 * 280 + 7, 1), (8 + 16 * 600 + 7, 3)]
+    for cycle, subcarrier in markers:
+        marker_on_idle(case.traffic, cycle, subcarrier)
+    case.notes["markers_on_idle"] = [cycle for cycle, _ in markers]
     control = case.control
 
+    control.read(1900, ADDR_STATUS)
     reset_edge(control, 2000, 16)
     control.read(2016, ADDR_ID)
     control.read(2200, ADDR_COMMIT)
+    control.read(2300, ADDR_STATUS)
+    control.write(2400, ADDR_STATUS, 0x1FF)
 
+    control.read(4800, ADDR_STATUS)
     control.fabric_reset(5000, 16)
     control.read(5032, ADDR_CONFIG)
+    control.read(5060, ADDR_STATUS)
     control.write(5100, ADDR_CONFIG, config)
     control.write(5150, ADDR_COMMIT, 1)
+    control.write(5250, ADDR_STATUS, 0x020)
+    control.read(5350, ADDR_STATUS)
 
+    control.read(9800, ADDR_STATUS)
     reset_edge(control, 10000, 32)
     control.fabric_reset(10000, 16)
     control.read(10032, ADDR_CONFIG)
