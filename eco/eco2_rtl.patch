--- a/rtl/clock_reset.sv
+++ b/rtl/clock_reset.sv
@@ -38,9 +38,11 @@
   // reset sources
   // In test mode every asynchronous reset pin, including those of the
   // synchronizer flops, follows rst_n so that scan shift cannot reset itself.
-  // The register requests come from clk flops, so the clk-domain resets
-  // take them synchronously. The link domain takes its request
-  // asynchronously, because link_clk may be stopped.
+  // The register requests come from clk flops. The core reset takes its
+  // request synchronously. The link domain takes the link reset request
+  // asynchronously, because link_clk may be stopped, and the core side of the
+  // link crossings takes it asynchronously from the same source, so that no
+  // core register captures link state that the link reset has cleared.
   logic datapath_request;
   logic link_crossing_request;
   logic link_source_n;
@@ -72,7 +74,7 @@
 
   reset_synchronizer u_link_crossing_reset (
     .clk            (clk),
-    .reset_n        (rst_n),
+    .reset_n        (link_source_n),
     .request        (link_crossing_request),
     .synced_reset_n (link_crossing_synced_n)
   );
--- a/rtl/timebin_counter.sv
+++ b/rtl/timebin_counter.sv
@@ -20,15 +20,11 @@
   assign phase_valid = aligned | frame;
   assign phase = aligned ? phase_count : 3'd0;
 
-  // The hold load drives all 330 holding flip-flops, so it comes from a
-  // register set in the cycle of phase 6.
   always_ff @(posedge link_clk or negedge rst_link_n) begin
     if (!rst_link_n) begin
       aligned <= 1'b0;
       phase_count <= '0;
-      hold_load <= 1'b0;
     end else begin
-      hold_load <= phase_valid && phase == 3'd6;
       if (phase_valid) begin
         aligned <= 1'b1;
         phase_count <= phase + 3'd1;
@@ -36,6 +32,19 @@
     end
   end
 
+  // The hold load drives all 330 holding flip-flops, so it comes from a
+  // register set in the cycle of phase 6. It is reset with the bin count and
+  // not by a link reset, so the ten count bits never see it cleared between
+  // two edges. Only its own flop samples the phase registers that a link
+  // reset clears, and it settles to 0 or 1 a cycle before the count takes it.
+  always_ff @(posedge link_clk or negedge rst_link_count_n) begin
+    if (!rst_link_count_n) begin
+      hold_load <= 1'b0;
+    end else begin
+      hold_load <= phase_valid && phase == 3'd6;
+    end
+  end
+
   // bin count, kept through a link reset
   always_ff @(posedge link_clk or negedge rst_link_count_n) begin
     if (!rst_link_count_n) begin
--- a/rtl/write_capture.sv
+++ b/rtl/write_capture.sv
@@ -38,7 +38,8 @@
 
   // qualified capture
   // The held words and bin stay unchanged for eight link cycles after the
-  // toggle, so they are sampled here without synchronizers.
+  // toggle, so they are sampled here without synchronizers. A link reset,
+  // which clears them, holds this side in reset from the same cycle.
   logic gated_clk;
 
   assign write_strobe = (toggle_synced ^ toggle_reference) & ~bist_active;
@@ -64,10 +65,12 @@
   end
 
   // bins written since reset or BIST
+  // The count is held at 0 while a BIST runs, so a trigger that the queue
+  // accepts in the cycle in which the test ends finds no bin written.
   always_ff @(posedge clk or negedge rst_link_crossing_n) begin
     if (!rst_link_crossing_n) begin
       written_depth <= '0;
-    end else if (bist_finished) begin
+    end else if (bist_active || bist_finished) begin
       written_depth <= {9'd0, write_strobe};
     end else if (write_strobe && written_depth != 10'd1023) begin
       written_depth <= written_depth + 10'd1;
