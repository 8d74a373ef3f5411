--- a/rtl/magpie_port0_arb.sv
+++ b/rtl/magpie_port0_arb.sv
@@ -278,12 +278,12 @@
     tag_flip  = '0;
     word_flip = '0;
     for (int bit_index = 0; bit_index < 32; bit_index++) begin
-      if (inject_bit == 6'(bit_index) || (inject_double && inject_bit == 6'(bit_index - 1))) begin
+      if (inject_bit == 6'(bit_index) || (inject_double && bit_index > 0 && inject_bit == 6'(bit_index - 1))) begin
         tag_flip[bit_index] = 1'b1;
       end
     end
     for (int bit_index = 0; bit_index < 39; bit_index++) begin
-      if (inject_bit == 6'(bit_index) || (inject_double && inject_bit == 6'(bit_index - 1))) begin
+      if (inject_bit == 6'(bit_index) || (inject_double && bit_index > 0 && inject_bit == 6'(bit_index - 1))) begin
         word_flip[bit_index] = 1'b1;
       end
     end
--- a/rtl/magpie_snoop.sv
+++ b/rtl/magpie_snoop.sv
@@ -299,8 +299,9 @@
       fab_snprsp_last   <= !data_follows;
       fab_snprsp_data   <= (opcode == OPCODE_CONFIG) ? {123'h0, cfg_status} : '0;
     end else if (data_beat_load) begin
+      // Bit 2 of a data beat reports the line that it carries, while the status beat's bit 2 reports the set's tags
       fab_snprsp_valid  <= 1'b1;
-      fab_snprsp_status <= beat_status | {1'b0, data_uncorrectable, 2'b00};
+      fab_snprsp_status <= {beat_status[3], data_uncorrectable, beat_status[1:0]};
       fab_snprsp_last   <= 1'b1;
       fab_snprsp_data   <= data_line;
     end else if (fab_snprsp_ready) begin
