--- a/rtl/dse_ahb_regs.sv
+++ b/rtl/dse_ahb_regs.sv
@@ -217,17 +217,21 @@
   assign drop = (settle == 2'd3) & (drop_synced != drop_seen);
 
   logic clear;
+  logic count_clear;
 
   assign clear = commit & (phase_index == INDEX_STATUS) & hwdata[0];
+  assign count_clear = read_phase & (phase_index == INDEX_DROP_COUNT);
 
-  // A drop wins over a write of 1 in the same cycle.
+  // A drop wins over a write of 1 and over the clear by a read in the same cycle.
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       row_dropped <= 1'b0;
       drop_count <= 16'd0;
     end else begin
       row_dropped <= drop | (row_dropped & ~clear);
-      if (drop) begin
+      if (count_clear) begin
+        drop_count <= {15'd0, drop};
+      end else if (drop & (drop_count != 16'hFFFF)) begin
         drop_count <= drop_count + 16'd1;
       end
     end
