--- a/model/beryl_btb_model.py
+++ b/model/beryl_btb_model.py
@@ -1047,7 +1047,9 @@
                     self.prefetch_queue.append(key)
                     self.prefetch_filter.append(key)
             remaining -= 1
-            self.generator = (thread, (line + 1) & LINE_MASK, remaining) if remaining else None
+            # the sequence ends with the last line of the target's 4 KiB page
+            last_in_page = (line & 0x3F) == 0x3F
+            self.generator = (thread, (line + 1) & LINE_MASK, remaining) if remaining and not last_in_page else None
         if self.prefetch_event is not None:
             thread, line = self.prefetch_event
             self.prefetch_event = None
