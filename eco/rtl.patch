--- a/rtl/spi_slave.sv
+++ b/rtl/spi_slave.sv
@@ -79,10 +79,13 @@
 
   assign read_load = turnaround_done && read_frame && (ready_synced ^ ready_reference);
 
+  // The reference is taken again at the 8th bit of every frame, before the
+  // core can answer it. The answer to a read cut before its 16th bit is then
+  // absorbed by the next frame instead of cancelling that frame's answer.
   always_ff @(posedge spi_clk or negedge rst_spi_n) begin
     if (!rst_spi_n) begin
       ready_reference <= 1'b0;
-    end else if (read_load) begin
+    end else if (command_done) begin
       ready_reference <= ready_synced;
     end
   end
