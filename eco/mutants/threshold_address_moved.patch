# Deliberate test fault: DROP_COUNT (0x05) is decoded instead of THRESHOLD (0x04).
--- a/rtl/fex_config_regs.v
+++ b/rtl/fex_config_regs.v
@@ -93,7 +93,7 @@
   // weights, shape norms and pulse shapes. The unlisted addresses 0x37, 0x3F, 0x47 and 0x4F
   // store nothing and are left out.
   wire [3:0] address_group = popped_address[7:4];
-  wire       threshold_address = popped_address == ADDRESS_THRESHOLD;
+  wire       threshold_address = popped_address == ADDRESS_DROP_COUNT;
   wire       table_address = address_group == 4'h1 || address_group == 4'h2;
   wire       weight_address = (address_group == 4'h3 || address_group == 4'h4) && popped_address[2:0] != 3'd7;
 
