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
