diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-23 20:07:56.558506265 +0000
+++ b/model/README.rst	2026-12-23 20:08:54.548525383 +0000
@@ -28,6 +28,13 @@
 replaced by the figures of the RTL. The tap write buffer is simulated cycle by cycle, and its peak
 occupancy is reported against its 16 entries.
 
+A PPDU sets LATENCY_OVER when its predicted latency is above the LATENCY_LIMIT value held in the
+second cycle after its ``est_last`` word is accepted. ``latency_check`` takes the limit writes as the
+``clk`` edges at which the register takes each value, and ``parameters`` gives the PARAMETERS value
+with its revision field. Like ``latency.hex``, the prediction holds only for tones offered in every
+cycle and ``est_ready`` held high. The cases assume the reset limit of 15,000. No PPDU of them is
+predicted above it, so bit 5 of every expected STATUS is 0.
+
 Case files
 ----------
 
@@ -36,7 +43,7 @@
 =============== =================================================================================
 file            lines
 =============== =================================================================================
-meta.hex        PPDU count, tone lines, descriptor lines, expected STATUS bits 4:0 at the end,
+meta.hex        PPDU count, tone lines, descriptor lines, expected STATUS bits 5:0 at the end,
                 ``FFT_WIDTH``, configuration lines
 desc.hex        descriptor beats: bit 64 ``desc_last``, bits 63:0 ``desc_data``
 tones.hex       tones: bit 47 ``tone_last``, bits 45:44 symbol, bits 40:32 index, bits 31:0 data
diff -ruN a/model/chest_model.py b/model/chest_model.py
--- a/model/chest_model.py	2026-12-23 20:07:56.558874044 +0000
+++ b/model/chest_model.py	2026-12-23 20:08:54.547526901 +0000
@@ -12,6 +12,10 @@
 TONE_COUNT = 1 << 2
 SYMBOL_INDEX = 1 << 3
 DESC_FRAMING = 1 << 4
+LATENCY_OVER = 1 << 5
+
+REVISION = 1
+LATENCY_LIMIT_RESET = 15000
 
 # HE-LTF mapping matrix P, IEEE Std 802.11ax-2021, clause 27.3.11.10
 # row u is the user, column n the LTF symbol
@@ -398,3 +402,37 @@
         results.append(PpduResult(descriptor, configs[number], estimate_words(estimate_re, estimate_im),
                                   own.bits, len(ppdu), beats))
     return results, status.bits
+
+
+def parameters(width):
+    return (REVISION << 4) | (width & 0xF)
+
+
+def write_latency_limit(limit, data, strobe):
+    for byte in range(2):
+        if (strobe >> byte) & 1:
+            mask = 0xFF << (8 * byte)
+            limit = (limit & ~mask) | (data & mask)
+    return limit
+
+
+def limit_held(cycle, updates, reset=LATENCY_LIMIT_RESET):
+    """updates: (edge, value) of LATENCY_LIMIT writes, where edge is the clk edge at which the
+    register takes the value; returns the value held in the clk cycle that starts at edge cycle."""
+    value = reset
+    for edge, new in sorted(updates, key=lambda update: update[0]):
+        if edge <= cycle:
+            value = new
+    return value
+
+
+def latency_status(latency, limit=LATENCY_LIMIT_RESET):
+    if not 0 <= limit <= 0xFFFF:
+        raise ValueError("LATENCY_LIMIT is 16 bits, not %d" % limit)
+    return LATENCY_OVER if latency > limit else 0
+
+
+def latency_check(latency, last_word, updates=()):
+    """last_word: clk cycle in which est_last is accepted; the comparison uses the limit held in
+    the second cycle after it."""
+    return latency_status(latency, limit_held(last_word + 2, updates))
diff -ruN a/model/generate_cases.py b/model/generate_cases.py
--- a/model/generate_cases.py	2026-12-23 20:07:56.559079991 +0000
+++ b/model/generate_cases.py	2026-12-23 20:07:56.568177643 +0000
@@ -216,6 +216,10 @@
             handle.write("%0*x\n" % (digits, value))
 
 
+def latency_bits(timings, updates=()):
+    return [model.latency_check(timing.latency, timing.last_word, updates) for timing in timings]
+
+
 def build(name, width):
     maker, wanted = CASES[name]
     rng = np.random.default_rng(zlib.crc32(name.encode()))
@@ -234,8 +238,6 @@
             tones += ppdu.tones(allow_clip=case.get("clip", False))
 
     results, status = model.run_case(stream, tones, configs, width)
-    if status != wanted:
-        raise ValueError("%s: status %#x, wanted %#x" % (name, status, wanted))
 
     alternate = None
     if "alternate" in case:
@@ -252,6 +254,13 @@
                          start=result.config.start, length=result.config.length))
         previous = result.descriptor_beats
     timings = schedule.run_schedule(plan)
+
+    # cases assume the reset LATENCY_LIMIT
+    for result, bits in zip(results, latency_bits(timings)):
+        result.status |= bits
+        status |= bits
+    if status != wanted:
+        raise ValueError("%s: status %#x, wanted %#x" % (name, status, wanted))
     return dict(stream=stream, tones=tones, configs=configs, results=results, status=status,
                 alternate=alternate, timings=timings)
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-23 20:07:56.559695375 +0000
+++ b/model/test_model.py	2026-12-23 20:08:54.549415633 +0000
@@ -4,6 +4,7 @@
 import numpy as np
 
 import chest_model as model
+import generate_cases
 import schedule
 
 GRID = model.GRID
@@ -264,5 +265,63 @@
                 self.assertLessEqual(block.buffer_peak, schedule.PIPELINE["tap_buffer"])
 
 
+
+class LatencyLimitTest(unittest.TestCase):
+    def test_limit_at_latency(self):
+        _, timing = schedule.budget(4, 4)
+        self.assertEqual(timing.latency, 14415)
+        self.assertEqual(model.latency_status(timing.latency, 14415), 0)
+        self.assertEqual(model.latency_status(timing.latency, 14414), model.LATENCY_OVER)
+        self.assertEqual(model.latency_status(timing.latency), 0)
+
+    def test_limit_zero(self):
+        self.assertEqual(model.latency_status(1, 0), model.LATENCY_OVER)
+        for users, symbols in ((1, 1), (2, 2), (3, 4), (4, 4)):
+            _, timing = schedule.budget(users, symbols)
+            self.assertEqual(model.latency_status(timing.latency, 0), model.LATENCY_OVER)
+
+    def test_limit_full(self):
+        self.assertEqual(model.latency_status(65535, 65535), 0)
+        self.assertEqual(model.latency_status(65536, 65535), model.LATENCY_OVER)
+        _, timing = schedule.budget(4, 4)
+        self.assertEqual(model.latency_status(timing.latency, 65535), 0)
+        for limit in (-1, 65536):
+            with self.assertRaises(ValueError):
+                model.latency_status(100, limit)
+
+    def test_write_strobes(self):
+        self.assertEqual(model.write_latency_limit(15000, 0xABCD1234, 0b0001), 0x3A34)
+        self.assertEqual(model.write_latency_limit(15000, 0xABCD1234, 0b0010), 0x1298)
+        self.assertEqual(model.write_latency_limit(15000, 0xABCD1234, 0b1111), 0x1234)
+        self.assertEqual(model.write_latency_limit(15000, 0xABCD1234, 0b1100), 15000)
+
+    def test_limit_taken_at_update_edge(self):
+        # est_last accepted in cycle 1000: writes held from edges 1001 and 1002, which end that
+        # cycle and the next, are used, and one held from edge 1003 is not
+        self.assertEqual(model.latency_check(14415, 1000, [(1001, 14414)]), model.LATENCY_OVER)
+        self.assertEqual(model.latency_check(14415, 1000, [(1002, 14414)]), model.LATENCY_OVER)
+        self.assertEqual(model.latency_check(14415, 1000, [(1003, 14414)]), 0)
+        self.assertEqual(model.latency_check(14415, 1000, [(990, 100), (1002, 14415)]), 0)
+        self.assertEqual(model.latency_check(14415, 1000, [(990, 100), (1003, 14415)]), model.LATENCY_OVER)
+
+    def test_case_status(self):
+        case = generate_cases.build("users_one", 11)
+        latencies = [timing.latency for timing in case["timings"]]
+        self.assertEqual(latencies, [6813, 7371])
+        self.assertEqual([result.status for result in case["results"]], [0, 0])
+        first, second = case["timings"]
+        held = [(first.last_word - 5, 6813), (second.last_word + 1, 7370)]
+        self.assertEqual(generate_cases.latency_bits(case["timings"], held), [0, model.LATENCY_OVER])
+        held = [(first.last_word + 1, 6812), (second.last_word + 3, 65535)]
+        self.assertEqual(generate_cases.latency_bits(case["timings"], held),
+                         [model.LATENCY_OVER, model.LATENCY_OVER])
+        held = [(first.last_word + 1, 6812), (second.last_word + 2, 65535)]
+        self.assertEqual(generate_cases.latency_bits(case["timings"], held), [model.LATENCY_OVER, 0])
+
+    def test_parameters(self):
+        self.assertEqual(model.parameters(11), 0x1B)
+        self.assertEqual(model.parameters(14), 0x1E)
+
+
 if __name__ == "__main__":
     unittest.main()
