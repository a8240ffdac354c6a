# Deliberate test fault: a write in cycle F is not counted.
--- a/rtl/fex_packer.v
+++ b/rtl/fex_packer.v
@@ -270,7 +270,7 @@
       slot_written <= 2'b00;
     end else begin
       slot_open    <= slot_counting;
-      slot_written <= (slot_written & ~slot_starts) | (slot_counting & {2{coefficient_write}});
+      slot_written <= (slot_written & ~slot_starts) | (slot_open & ~slot_closes & {2{coefficient_write}});
     end
   end
 
