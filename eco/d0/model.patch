--- a/model/bpu_ref_pkg.sv
+++ b/model/bpu_ref_pkg.sv
@@ -922,6 +922,13 @@
         rvalid = 0;
       end
 
+      // The pin itself clears both valids, two edges ahead of the synchronized reset. A handshake
+      // at this edge still takes effect and loads its response.
+      if (!in.axi_aresetn) begin
+        bvalid = 0;
+        rvalid = 0;
+      end
+
       awready = start_write;
       arready = start_read;
     endfunction
