diff -ruN a/model/sce_model.py b/model/sce_model.py
--- a/model/sce_model.py
+++ b/model/sce_model.py
@@ -239,6 +239,22 @@
     return bytes(text)
 
 
+def count_escapes(codes):
+    # Code stream parsed as code and literal: 0xFF opens an escape and the
+    # next byte is its literal, so a literal 0xFF reads FF FF
+    escapes = 0
+    index = 0
+    while index < len(codes):
+        if codes[index] == ESCAPE_CODE:
+            if index + 1 == len(codes):
+                raise ProtocolError("the code stream ends inside an escape")
+            escapes += 1
+            index += 2
+        else:
+            index += 1
+    return escapes
+
+
 def encode_column(table, strings):
     encoded = [encode_string(table, text) for text in strings]
     return b"".join(encoded), [len(codes) for codes in encoded]
@@ -263,6 +279,24 @@
 
 
 # -----------------------------------------------------------------------------
+# Counter registers
+# -----------------------------------------------------------------------------
+COUNTER_MODULUS = 1 << 32
+
+
+def counter_reads(outputs):
+    # Counts since the last core reset as the counter registers read them
+    counts = {
+        "COLUMNS":   outputs.columns,
+        "STRINGS":   outputs.strings,
+        "BYTES_IN":  outputs.bytes_in,
+        "BYTES_OUT": outputs.bytes_out,
+        "ESCAPES":   outputs.escapes,
+    }
+    return {name: count % COUNTER_MODULUS for name, count in counts.items()}
+
+
+# -----------------------------------------------------------------------------
 # Stream beats and lines
 # -----------------------------------------------------------------------------
 @dataclass(frozen=True)
@@ -340,6 +374,7 @@
     strings: int = 0
     bytes_in: int = 0
     bytes_out: int = 0
+    escapes: int = 0
     len_error: bool = False
 
 
@@ -401,4 +436,5 @@
         outputs.strings += len(strings)
         outputs.bytes_in += len(payload)
         outputs.bytes_out += len(codes)
+        outputs.escapes += count_escapes(codes)
     return outputs
