# Deliberate test fault: the slot flags and open bits keep their value through a pclk reset.
--- a/rtl/fex_packer.v
+++ b/rtl/fex_packer.v
@@ -266,8 +266,6 @@
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      slot_open    <= 2'b00;
-      slot_written <= 2'b00;
     end else begin
       slot_open    <= slot_counting;
       slot_written <= (slot_written & ~slot_starts) | (slot_counting & {2{coefficient_write}});
