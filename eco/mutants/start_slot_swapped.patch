# Deliberate test fault: a window start opens the other slot.
--- a/rtl/fex_packer.v
+++ b/rtl/fex_packer.v
@@ -260,7 +260,7 @@
   // cycle reaches no read of the window, so it is not counted.
   reg  [1:0] slot_open;
   reg  [1:0] slot_written;                            // a coefficient write in the interval
-  wire [1:0] slot_starts = window_start ? (commit_slot ? 2'b10 : 2'b01) : 2'b00;
+  wire [1:0] slot_starts = window_start ? (commit_slot ? 2'b01 : 2'b10) : 2'b00;
   wire [1:0] slot_closes = last_result ? (result_slot ? 2'b10 : 2'b01) : 2'b00;
   wire [1:0] slot_counting = slot_starts | (slot_open & ~slot_closes);
 
