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
@@ -1461,8 +1468,10 @@
 
     function bpu_out_t outputs();
       bpu_out_t o;
-      o.req_ready = req_ready;
-      o.upd_ready = upd_ready;
+      // The readys are gated by the synchronizer output after this edge, so both are low from
+      // the cycle that ends at edge a + 2 of a core reset.
+      o.req_ready = req_ready && sync2;
+      o.upd_ready = upd_ready && sync2;
       o.pred_valid = pred_valid;
       o.pred_id = pred_id;
       o.pred_wrap = pred_wrap;
