# Deliberate test fault: a write in cycle F + 34 is counted.
--- a/rtl/fex_packer.v
+++ b/rtl/fex_packer.v
@@ -262,7 +262,7 @@
   reg  [1:0] slot_written;                            // a coefficient write in the interval
   wire [1:0] slot_starts = window_start ? (commit_slot ? 2'b10 : 2'b01) : 2'b00;
   wire [1:0] slot_closes = last_result ? (result_slot ? 2'b10 : 2'b01) : 2'b00;
-  wire [1:0] slot_counting = slot_starts | (slot_open & ~slot_closes);
+  wire [1:0] slot_counting = slot_starts | slot_open;
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
