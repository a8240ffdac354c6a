# Deliberate test fault: 0x37, 0x3F, 0x47 and 0x4F set the bit.
--- a/rtl/fex_config_regs.v
+++ b/rtl/fex_config_regs.v
@@ -95,7 +95,7 @@
   wire [3:0] address_group = popped_address[7:4];
   wire       threshold_address = popped_address == ADDRESS_THRESHOLD;
   wire       table_address = address_group == 4'h1 || address_group == 4'h2;
-  wire       weight_address = (address_group == 4'h3 || address_group == 4'h4) && popped_address[2:0] != 3'd7;
+  wire       weight_address = address_group == 4'h3 || address_group == 4'h4;
 
   assign coefficient_write = apply_write && (threshold_address || table_address || weight_address);
 
