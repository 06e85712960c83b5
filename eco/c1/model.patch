--- a/model/bpu_ref_pkg.sv
+++ b/model/bpu_ref_pkg.sv
@@ -1145,8 +1145,16 @@
       for (int k = 7; k >= 0; k--)
         if (executed[k] && u.dir[k] != predicted[k])
           mispredicted = k;
+`ifdef BPU_C1
+      // lowest enabled table above the provider
+      if (mispredicted >= 0)
+        for (int j = TABLES - 1; j > int'(u.provider[3 * mispredicted +: 3]); j--)
+          if (!tbl_dis[j - 1])
+            alloc_table = j;
+`else
       if (mispredicted >= 0 && u.provider[3 * mispredicted +: 3] < 5)
         alloc_table = int'(u.provider[3 * mispredicted +: 3]) + 1;
+`endif
 
       for (int j = 0; j < TABLES; j++) begin
         bit enabled = j == 0 || !tbl_dis[j - 1];
