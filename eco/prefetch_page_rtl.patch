--- a/rtl/btb_prefetch.sv
+++ b/rtl/btb_prefetch.sv
@@ -19,6 +19,8 @@
   localparam int FILTER_DEPTH = PREFETCH_FILTER_DEPTH;
 
   // line generator
+  // The lines after the target's end with the last line of its 4 KiB page, because L2 takes prefetch
+  // addresses without a translation check.
   logic generator_valid;
   logic generator_thread;
   logic [47:6] generator_line;
@@ -29,7 +31,7 @@
       generator_valid <= 1'b0;
     else if (event_valid)
       generator_valid <= 1'b1;
-    else if (generator_remaining == 3'd0)
+    else if (generator_remaining == 3'd0 || &generator_line[11:6])
       generator_valid <= 1'b0;
   end
 
