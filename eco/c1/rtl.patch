--- a/rtl/bpu_update.sv
+++ b/rtl/bpu_update.sv
@@ -73,2 +73,4 @@
   logic [TABLES-1:0]                table_enabled;
+  logic [TABLES-2:0]                wrong_from;
+  logic [TABLES-2:0][TABLES-1:1]    target;
   logic [TABLES-1:0]                operation;
@@ -161,2 +163,18 @@
 
+  // allocation target of each provider, the lowest enabled table above it
+  // The targets depend on TBL_DIS alone, so the provider's path to the operation registers passes
+  // one select more than in B1.
+  for (genvar p = 0; p < TABLES - 1; p++) begin : g_target
+    assign wrong_from[p] = (|wrong) & (wrong_provider == PROVIDER_W'(p));
+    for (genvar j = 1; j < TABLES; j++) begin : g_table
+      if (j <= p) begin : g_below
+        assign target[p][j] = 1'b0;
+      end else if (j == p + 1) begin : g_next
+        assign target[p][j] = table_enabled[j];
+      end else begin : g_past
+        assign target[p][j] = table_enabled[j] & (&table_disable[j-1:p+1]);
+      end
+    end
+  end
+
   for (genvar j = 0; j < TABLES; j++) begin : g_table
@@ -168,4 +186,9 @@
     end else begin : g_tagged
+      logic [TABLES-2:0] chosen;
+
       // A displaced lookup chose its way without reading the set, so that way is no victim.
-      assign allocate[j] = (|wrong) & (wrong_provider == PROVIDER_W'(j - 1)) & ~saved_displaced[j];
+      for (genvar p = 0; p < TABLES - 1; p++) begin : g_provider
+        assign chosen[p] = wrong_from[p] & target[p][j];
+      end
+      assign allocate[j] = (|chosen) & ~saved_displaced[j];
     end
