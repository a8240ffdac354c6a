# Deliberate test fault: group 0x0 is decoded instead of the pedestals at 0x1.
--- a/rtl/fex_config_regs.v
+++ b/rtl/fex_config_regs.v
@@ -94,7 +94,7 @@
   // store nothing and are left out.
   wire [3:0] address_group = popped_address[7:4];
   wire       threshold_address = popped_address == ADDRESS_THRESHOLD;
-  wire       table_address = address_group == 4'h1 || address_group == 4'h2;
+  wire       table_address = address_group == 4'h0 || address_group == 4'h2;
   wire       weight_address = (address_group == 4'h3 || address_group == 4'h4) && popped_address[2:0] != 3'd7;
 
   assign coefficient_write = apply_write && (threshold_address || table_address || weight_address);
