# Deliberate test fault: reads of the coefficient registers set the bit.
--- a/rtl/fex_config_regs.v
+++ b/rtl/fex_config_regs.v
@@ -97,7 +97,7 @@
   wire       table_address = address_group == 4'h1 || address_group == 4'h2;
   wire       weight_address = (address_group == 4'h3 || address_group == 4'h4) && popped_address[2:0] != 3'd7;
 
-  assign coefficient_write = apply_write && (threshold_address || table_address || weight_address);
+  assign coefficient_write = popped_valid && (threshold_address || table_address || weight_address);
 
   // READ-WRITE REGISTERS
 
