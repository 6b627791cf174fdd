--- a/rtl/jce_reset.sv
+++ b/rtl/jce_reset.sv
@@ -39,9 +39,12 @@
 
   assign request = !rst_n_sync;
 
-  // The core reset starts only once the configuration side has blocked the port
+  // The core reset starts only once the configuration side reads as blocked,
+  // and then runs until the request ends. The blocked level can still be
+  // one left from an earlier reset, which falls while this request stands,
+  // so it starts the reset but does not hold it
   always_ff @(posedge clk) begin
-    reset_root  <= request & blocked_sync;
+    reset_root  <= request & (blocked_sync | reset_root);
     reset_early <= reset_root;
   end
 
--- a/rtl/jce_cfg_port.sv
+++ b/rtl/jce_cfg_port.sv
@@ -46,6 +46,14 @@
       blocked <= notice_sync;
   end
 
+  // The blocked level shows the notice as it was an edge earlier. A core
+  // reset can start on a blocked level left from an earlier reset, and the
+  // notice can be low for one sample in between, so the port takes or
+  // resumes an access only while the synchronized notice is low as well
+  logic hold;
+
+  assign hold = blocked | notice_sync;
+
   // Access sequence
   typedef enum logic [2:0] {
     IDLE,
@@ -66,13 +74,13 @@
     end else begin
       case (state)
         IDLE: begin
-          if (cfg_req && !blocked && !ack_sync)
+          if (cfg_req && !hold && !ack_sync)
             state <= LOAD;
         end
 
         // Address and data settle a cycle ahead of the request
         LOAD: begin
-          if (blocked) begin
+          if (hold) begin
             state <= REPLAY;
           end else if (!ack_sync) begin
             state    <= WAIT;
@@ -80,6 +88,8 @@
           end
         end
 
+        // An access already sent waits for the blocked level itself, so
+        // that an acknowledge on its way is not dropped a cycle early
         WAIT: begin
           if (blocked) begin
             state    <= REPLAY;
@@ -94,7 +104,7 @@
 
         // The core reset dropped the access; repeat it once the core is back
         REPLAY: begin
-          if (!blocked && !ack_sync) begin
+          if (!hold && !ack_sync) begin
             state    <= WAIT;
             core_req <= 1'b1;
           end
