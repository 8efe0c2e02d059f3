diff -ruN a/model/sce_model.py b/model/sce_model.py
--- a/model/sce_model.py
+++ b/model/sce_model.py
@@ -297,6 +297,63 @@
 
 
 # -----------------------------------------------------------------------------
+# Register reads around a core reset
+# -----------------------------------------------------------------------------
+BLOCK_ID = 0x5CE00102
+
+COUNTER_ADDRESSES = {
+    0x0030: "COLUMNS",
+    0x0034: "STRINGS",
+    0x0038: "BYTES_IN",
+    0x003C: "BYTES_OUT",
+    0x0040: "ESCAPES",
+}
+
+# cfg_clk edges from a change of core_rst_n to the one after which the port's
+# synchronized level (STATUS.CORE_IN_RESET) has followed it, one more when the
+# change falls within a setup time of the first edge
+LEVEL_EDGES = 2
+
+
+@dataclass(frozen=True)
+class Read:
+    data: int
+    reset_error: bool
+
+
+def port_in_reset(edge, asserted=True, late=False):
+    # Level after cfg_clk edge number edge, counted from the assertion of
+    # core_rst_n (asserted) or from its release
+    followed = edge >= LEVEL_EDGES + int(late)
+    return followed if asserted else not followed
+
+
+def counter_read(address, outputs, in_reset_at_start, reset_before_answer=False):
+    # A read that starts while the port sees the core in reset ends at the
+    # port with the counters' reset value. One that went to the core ends with
+    # RESET_ERROR if a core reset reaches the port before the answer.
+    if address not in COUNTER_ADDRESSES:
+        raise ProtocolError("0x%04X is not a counter address" % address)
+    if in_reset_at_start:
+        return Read(0, False)
+    if reset_before_answer:
+        return Read(0, True)
+    return Read(counter_reads(outputs)[COUNTER_ADDRESSES[address]], False)
+
+
+def counter_read_at_assertion(first_sample, late=False):
+    # Outcome of a counter read whose reg_req is first sampled at cfg_clk edge
+    # first_sample, counted from the assertion of core_rst_n, and the edge at
+    # which it is acknowledged. The port decides at the next edge by the level
+    # after the first sample. A read sent to the core and not answered before
+    # the assertion ends one edge after the level follows, since the core in
+    # reset never answers.
+    if port_in_reset(first_sample, late=late):
+        return Read(0, False), first_sample + 1
+    return Read(0, True), LEVEL_EDGES + int(late) + 1
+
+
+# -----------------------------------------------------------------------------
 # Stream beats and lines
 # -----------------------------------------------------------------------------
 @dataclass(frozen=True)
