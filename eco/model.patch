diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -409,15 +409,68 @@
         print("pulse at POST_TRIG %d: %d words" % (post, len(body)))
 
 
+# FULL-SCALE PRODUCTS
+# Every pair is e = o = -2048, so after the mixer I is -2048 in even pairs
+# and Q in odd pairs. h[2j] and h[2j+1] with j odd meet exactly those
+# samples, so -32768 on both gives the largest product, +2^26, on I and Q.
+# Event 1 is channel 0 with h[2] and h[3], event 2 the other odd j, one
+# channel each.
+
+FULL_SCALE_PAIR = pair(-2048, -2048)
+
+
+def full_scale_coefs(j):
+    coefs = [0] * TAPS
+    coefs[2 * j] = -32768
+    coefs[2 * j + 1] = -32768
+    return coefs
+
+
+def case_full_scale():
+    stream = [FULL_SCALE_PAIR] * (2 * ddc.RING_WORDS + TAPS)
+    events = [{0: 1}, {0: 3, 1: 5, 2: 7, 3: 9}]
+    previous = {}
+    info = [("pattern pairs", 1)]
+    for number, lanes in enumerate(events, 1):
+        writes = [(ADDR_CHAN_CTRL, 0)]
+        writes += [(addr_coef(ch, 2 * j + k), 0) for ch, j in previous.items() for k in (0, 1)]
+        rings = [[(0, 0)] * ddc.RING_WORDS for _ in range(4)]
+        mask = 0
+        for ch, j in lanes.items():
+            coefs = full_scale_coefs(j)
+            writes += [(addr_coef(ch, 2 * j + k), coefs[2 * j + k] & 0xFFFF) for k in (0, 1)]
+            outputs = ddc.channel_outputs(stream, coefs)
+            rings[ch] = outputs[-ddc.RING_WORDS:]
+            assert len(set(rings[ch])) == 1
+            mask |= 1 << ch
+        writes += [(ADDR_POST_TRIG, 0), (ADDR_TRIG_CTRL, trig_ctrl(0, 0, 1)), (ADDR_CHAN_CTRL, mask)]
+        body = ddc.event_body(rings, mask, ddc.RESET_TABLE)
+        write_cfg("full_scale_cfg%d.hex" % number, writes)
+        write_words("full_scale_body%d.hex" % number, body)
+        info += [("read mask, event %d" % number, mask), ("body words, event %d" % number, len(body))]
+        previous = lanes
+        print("full scale %d: ring word %04x%04x, %d words, first %016x" % (
+            number, rings[0][0][0] & 0xFFFF, rings[0][0][1] & 0xFFFF, len(body), body[0]))
+    write_adc("full_scale_adc.hex", [[FULL_SCALE_PAIR]] * 4)
+    write_info("full_scale_info.hex", info)
+
+
+CASES = {
+    "workload": case_workload,
+    "reload": case_reload,
+    "incompressible": case_incompressible,
+    "phase": case_phase,
+    "storm": case_storm,
+    "constant": case_constant,
+    "pulse": case_pulse,
+    "full_scale": case_full_scale,
+}
+
+
 def main():
     os.makedirs(OUT, exist_ok=True)
-    case_workload()
-    case_reload()
-    case_incompressible()
-    case_phase()
-    case_storm()
-    case_constant()
-    case_pulse()
+    for name in sys.argv[1:] or CASES:
+        CASES[name]()
 
 
 if __name__ == "__main__":
diff -ru a/model/weever_ddc.py b/model/weever_ddc.py
--- a/model/weever_ddc.py
+++ b/model/weever_ddc.py
@@ -3,6 +3,7 @@
 HEADER_MAGIC = 0xA5E0
 ABORT_WORD = 0xA5E1_0000_0000_0000
 RESET_TABLE = [(c, 5) for c in range(17)]
+ID_VALUE = 0x5744_4302
 
 
 def signed(value, bits):
@@ -228,3 +229,40 @@
 
 def table_registers(table):
     return [length << 16 | code for code, length in table]
+
+
+# REGISTERS
+
+def status_word(armed, busy, frozen, period_valid):
+    return armed | busy << 1 | frozen << 2 | period_valid << 3
+
+
+class TimeStamp:
+    """SECONDS, CYCLES, PPS_PERIOD and PERIOD_VALID, stepped once per smp_clk cycle from reset."""
+
+    def __init__(self):
+        self.seconds = 0
+        self.cycles = 0
+        self.pps_period = 0
+        self.period_valid = 0
+        self.opened = False
+
+    def step(self, edge=False, seconds_write=None):
+        """edge is a pps edge detected in this cycle, seconds_write a SECONDS write in it.
+
+        Returns the registers as a read in this cycle sees them, before the cycle's updates."""
+        seen = (self.seconds, self.cycles, self.pps_period, self.period_valid)
+        if seconds_write is not None:
+            # The write wins and the edge is lost, so CYCLES runs on through it.
+            self.seconds = seconds_write & 0xFFFFFFFF
+            self.cycles = (self.cycles + 1) & 0xFFFFFFFF
+        elif edge:
+            if self.opened:
+                self.pps_period = (self.cycles + 1) & 0xFFFFFFFF
+                self.period_valid = 1
+            self.opened = True
+            self.seconds = (self.seconds + 1) & 0xFFFFFFFF
+            self.cycles = 0
+        else:
+            self.cycles = (self.cycles + 1) & 0xFFFFFFFF
+        return seen
diff -ru a/tests/cases/README.md b/tests/cases/README.md
--- a/tests/cases/README.md
+++ b/tests/cases/README.md
@@ -11,3 +11,4 @@
 | `const_TABLE_N_body.hex` | body of an event of zero data over N channels |
 | `pulse_P_body.hex` | body of channel 0 alone, zero but for one output (1000, 0) that entered the ring POST_TRIG + 2 writes before the freeze, with POST_TRIG = P |
 | `short_table_cfg.hex` | the table of the short events: category 0 codes as 101, the rest as after reset |
+| `full_scale_*` | release 1.2 only: the full-scale product case, two events with their own configuration (`cfgN`) and body (`bodyN`), which `make eco-src` writes into the patched copy |
