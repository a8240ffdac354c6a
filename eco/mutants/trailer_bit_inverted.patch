# Deliberate test fault: the trailer bit is inverted.
--- a/rtl/fex_packer.v
+++ b/rtl/fex_packer.v
@@ -316,7 +316,7 @@
       HEADER1:  fifo_data = {4'hB, emit_bunch, emit_stamp};
       ENERGY:   fifo_data = {4'h4, channel, store_gain[emit_index], 8'd0, store_energy[16*emit_index +: 16]};
       TIME:     fifo_data = {4'h5, channel, 1'b0, store_time[12*emit_index +: 12], store_quality[12*emit_index +: 12]};
-      default:  fifo_data = {4'hE, 3'd0, slot_written[emit_slot], channel_mask, 8'd0, word_count};
+      default:  fifo_data = {4'hE, 3'd0, !slot_written[emit_slot], channel_mask, 8'd0, word_count};
     endcase
   end
 
