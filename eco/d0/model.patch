diff -ruN a/model/sce_model.py b/model/sce_model.py
--- a/model/sce_model.py
+++ b/model/sce_model.py
@@ -299,7 +299,7 @@
 # -----------------------------------------------------------------------------
 # Register reads around a core reset
 # -----------------------------------------------------------------------------
-BLOCK_ID = 0x5CE00102
+BLOCK_ID = 0x5CE00103
 
 COUNTER_ADDRESSES = {
     0x0030: "COLUMNS",
