--- a/tb/README.rst
+++ b/tb/README.rst
@@ -25,12 +25,13 @@
      - expected events from the samples and triggers seen at the pads and the
        configuration written over SPI
 
-``clk`` runs at the period given by ``+period_ns`` and ``link_clk`` at 9.97 ns,
-so the two clocks slide through every phase. Digitizer inputs and ``trigger``
-change 2 ns after a rising edge of ``link_clk``. The digitizer sends one
-pseudo-random sample from 1 to 1023 per port and cycle, and keeps running
-through every reset. Crossing is controlled by the thresholds: a strip with
-pedestal 0 and threshold 0 always crosses, one with threshold 1023 never does.
+``clk`` runs at the period given by ``+period_ns`` and ``link_clk`` at 9.97 ns
+unless a command file sets another period, so the two clocks slide through
+every phase. Digitizer inputs and ``trigger`` change 2 ns after a rising edge
+of ``link_clk``. The digitizer sends one pseudo-random sample from 1 to 1023
+per port and cycle, and keeps running through every reset. Crossing is
+controlled by the thresholds: a strip with pedestal 0 and threshold 0 always
+crosses, one with threshold 1023 never does.
 
 Checks
 ------
@@ -64,6 +65,13 @@
 ``overwrite`` must be clear while fewer than 864 bins can have been written
 since the window start.
 
+The end of a BIST is taken from ``STATUS`` reads. A BIST requested while the
+output has settled and no trigger is open, with no trigger sent in the 16
+cycles after the write, must end 30,729 to 30,740 cycles after the 24th
+rising edge of its write, and a ``STATUS`` read that shows otherwise fails.
+The first bin written after such a BIST is then known to within four bins,
+so a window that starts inside the test must carry ``unwritten``.
+
 A trigger must produce an event when it was sent with ``busy`` low by a source
 that has not sent into ``busy`` since the output last settled, away from
 resets and BIST requests, and after the alignment. A trigger sent during a BIST
@@ -92,15 +100,18 @@
 Runs
 ----
 
-Each run reads ``tests/cases/NAME.cmd`` for ``+test=NAME``, and then the SPI
-lines of ``tests/cases/OTHER.cmd`` for ``+then=OTHER``. The chained file runs
-after the digitizer driver has finished, so its ``sync`` lines are skipped.
-This keeps the bench within twelve runs, and ``spi_cut_frames`` runs behind
-``resets``. A run passes when no module reports an error; the last line is then
-``BENCH PASS``. Every run prints ``FIGURE cycles``, and the workload run also
-prints ``FIGURE trigger_cycles``, ``FIGURE trigger_latency_cycles`` and
+Each run reads ``tests/cases/NAME.cmd`` for ``+test=NAME``, and then
+``tests/cases/OTHER.cmd`` for ``+then=OTHER``. Both drivers meet at the start
+of the chained file as at a ``sync`` line, and the SPI driver starts it one
+``link_clk`` cycle later, so that a reset in its first line has begun when the
+SPI driver waits for its release. This keeps the bench within twelve runs:
+``spi_cut_frames`` runs behind ``resets``, ``bist_end_triggers`` behind
+``test_mode`` and ``link_reset_bin0`` behind ``overlap_busy``. A run passes
+when no module reports an error; the last line is then ``BENCH PASS``. Every
+run prints ``FIGURE cycles``, and the workload run also prints
+``FIGURE trigger_cycles``, ``FIGURE trigger_latency_cycles`` and
 ``FIGURE lanes``. A watchdog ends a run after 1.5 ms. The runs take about
-478,000 ``clk`` cycles together, and the cycle counts below are those of the
+660,000 ``clk`` cycles together, and the cycle counts below are those of the
 32-lane RTL.
 
 .. list-table::
@@ -183,6 +194,19 @@
        next read; a cut write frame after a cut read; pairs of whole reads
        at ``spi_sclk`` periods of 100 to 109 ns
      - 71,000
+   * - ``bist_end_triggers``
+     - latency 34, BIST on a buffer with more than 330 bins written since the
+       last one, triggers every second ``link_clk`` cycle from 30 cycles before
+       its end to 40 after; twice at 9.97 ns, the train one cycle later the
+       second time, and once at 9.90 ns; the triggers that reach the queue in
+       the cycle ``bist_active`` falls or later carry ``unwritten``
+     - 102,600
+   * - ``link_reset_bin0``
+     - latency 50, all 32 strips kept, seven triggers two bins apart with
+       windows over bin 0, then a link reset while they wait; eight times, one
+       lap of the bin count apart, with the write one ``clk`` period later each
+       time, so that the request rises in each ``clk`` cycle of a bin
+     - 72,000
 
 Command files
 -------------
@@ -217,6 +241,17 @@
      - delay the frame and samples of port P by D cycles
    * - ``dig wait N``, ``dig align N``
      - wait N cycles, or for the next port 0 frame bit and then N cycles
+   * - ``dig align_clk PS``
+     - wait for the next port 0 frame bit whose ``link_clk`` edge comes PS ps
+       after a rising edge of ``clk``, within the step by which that phase
+       moves from one frame bit to the next
+   * - ``dig at N``
+     - wait until a trigger command that follows is sampled high at ``link_clk``
+       cycle N after the first frame bit (bin N / 8, phase N % 8 of the
+       digitizer's frames)
+   * - ``dig link_period_ps P``
+     - ``link_clk`` period of P ps (9,970 at the start of a run, 9,000 to
+       11,000) from the next rising edge
    * - ``dig wait_ready``, ``dig drain``, ``dig expect_busy B``
      - wait for ``busy`` low, wait until the output has settled, check ``busy``
    * - ``dig trigger`` / ``dig trigger must``
@@ -246,6 +281,8 @@
      - read until the masked value is V, at most N times
    * - ``spi gap NS``, ``spi wait_ns NS``, ``spi wait N``, ``spi align N``
      - ``spi_cs_n`` high time between frames, waits
+   * - ``spi wait_clk N``
+     - wait N ``clk`` periods
    * - ``spi period_ns NS``
      - ``spi_sclk`` period of the frames that follow (100 ns at the start of a
        run, at least 100 ns)
--- a/tb/digitizer_driver.sv
+++ b/tb/digitizer_driver.sv
@@ -1,6 +1,7 @@
 `timescale 1ns/1ps
 
 module digitizer_driver (
+  input  logic        clk,
   input  logic        link_clk,
   input  logic        busy,
   input  logic [7:0]  lanes,
@@ -27,7 +28,8 @@
   output logic        port2_frame,
   output logic        port3_frame,
   output int          trigger_cycles,
-  output logic        figures
+  output logic        figures,
+  output int          link_period_ps
 );
 
   localparam real INPUT_DELAY = 2.0;
@@ -49,6 +51,10 @@
   int          loop_index [4];
   int          retries;
   bit          verbose;
+  real         clk_rise;
+
+  always @(posedge clk)
+    clk_rise = $realtime;
 
   function automatic logic [9:0] noise(longint c, int p);
     logic [31:0] x;
@@ -384,15 +390,64 @@
     $display("model case: %0d bins, %0d triggers", model_bin_count, model_trigger_count);
   endtask
 
+  function automatic real link_period();
+    return real'(link_period_ps) / 1000.0;
+  endfunction
+
+  // The phase of a frame bit's edge to clk moves by the same step from one
+  // frame bit to the next, so a window of that width is met exactly once per
+  // turn of the phase.
+  task automatic align_clk(int phase_ps);
+    real step;
+    real width;
+    real low;
+    real phase;
+    int count;
+    step = 8.0 * link_period() - clk_period * $floor(8.0 * link_period() / clk_period);
+    width = step < clk_period - step ? step : clk_period - step;
+    low = real'(phase_ps) / 1000.0;
+    if (width < 0.001 || low + width > clk_period) begin
+      fail($sformatf("no frame bit edge can be placed %0d ps after clk at these periods", phase_ps));
+      return;
+    end
+    count = 0;
+    forever begin
+      @(posedge link_clk);
+      phase = $realtime - clk_rise;
+      #(INPUT_DELAY / 2.0);
+      if (frame_for(cycle, 0) && phase >= low - 1e-6 && phase < low + width - 1e-6)
+        break;
+      count++;
+      if (count > 100000) begin
+        fail($sformatf("no frame bit edge %0d ps after clk", phase_ps));
+        return;
+      end
+    end
+    if (verbose)
+      $display("%0.1f ns digitizer: frame bit edge %0.3f ns after clk", $realtime, phase);
+  endtask
+
+  // a trigger that follows is sampled high two edges later
+  task automatic wait_cycle(longint target);
+    @(posedge link_clk);
+    #(INPUT_DELAY);
+    if (cycle > target)
+      fail($sformatf("link cycle %0d already passed", target - frame_base + 2));
+    while (cycle < target) begin
+      @(posedge link_clk);
+      #(INPUT_DELAY);
+    end
+  endtask
+
   task automatic execute(ref string words[$]);
     string command;
     command = words[0];
     case (command)
       "reset": begin
         if (words[1] == "min")
-          hold_reset(4.0 * (clk_period > 9.97 ? clk_period : 9.97) + 1.0);
+          hold_reset(4.0 * (clk_period > link_period() ? clk_period : link_period()) + 1.0);
         else
-          hold_reset(real'(number(words[1])) * 9.97);
+          hold_reset(real'(number(words[1])) * link_period());
       end
       "reset_low":
         rst_n = 1'b0;
@@ -427,6 +482,18 @@
       end
       "offset":
         offset[number(words[1])] = number(words[2]);
+      "link_period_ps": begin
+        if (number(words[1]) < 9000 || number(words[1]) > 11000)
+          fail($sformatf("link_clk period of %0d ps outside 9000 to 11000 ps", number(words[1])));
+        else begin
+          @(posedge link_clk);
+          link_period_ps = number(words[1]);
+        end
+      end
+      "align_clk":
+        align_clk(number(words[1]));
+      "at":
+        wait_cycle(frame_base + longint'(number(words[1])) - 2);
       "wait":
         edges(number(words[1]));
       "wait_ns":
@@ -470,10 +537,54 @@
     endcase
   endtask
 
-  initial begin
+  task automatic play(string name);
     string line;
     string words[$];
-    string name;
+    file = $fopen(name, "r");
+    if (file == 0) begin
+      fail({"cannot open ", name});
+      return;
+    end
+    while ($fgets(line, file)) begin
+      split(line, words);
+      if (words.size() == 0)
+        continue;
+      if (words[0] == "sync") begin
+        meet();
+        continue;
+      end
+      if (words[0] == "repeat") begin
+        loop_position[loop_depth] = $ftell(file);
+        loop_left[loop_depth] = number(words[1]);
+        loop_index[loop_depth] = 0;
+        loop_depth++;
+        continue;
+      end
+      if (words[0] == "end") begin
+        loop_left[loop_depth - 1]--;
+        if (loop_left[loop_depth - 1] > 0) begin
+          loop_index[loop_depth - 1]++;
+          void'($fseek(file, loop_position[loop_depth - 1], 0));
+        end else
+          loop_depth--;
+        continue;
+      end
+      if (words[0] != "dig")
+        continue;
+      words.pop_front();
+      if (words.size() > 0)
+        execute(words);
+    end
+    $fclose(file);
+  endtask
+
+  task automatic meet();
+    own_sync++;
+    wait (peer_sync >= own_sync && peer_sync < own_sync + 2);
+  endtask
+
+  initial begin
+    string chained_name;
     cycle = 0;
     frame_base = 0;
     running = 1'b0;
@@ -487,6 +598,8 @@
     trigger_cycles = 0;
     figures = 1'b0;
     loop_depth = 0;
+    link_period_ps = 9970;
+    clk_rise = 0.0;
     trigger = 1'b0;
     trigger_busy = 1'b0;
     trigger_force = 1'b0;
@@ -507,46 +620,12 @@
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    name = {"tests/cases/", test_name, ".cmd"};
-    file = $fopen(name, "r");
-    if (file == 0) begin
-      fail({"cannot open ", name});
-      done = 1'b1;
-    end else begin
-      while ($fgets(line, file)) begin
-        split(line, words);
-        if (words.size() == 0)
-          continue;
-        if (words[0] == "sync") begin
-          own_sync++;
-          wait (peer_sync >= own_sync && peer_sync < own_sync + 2);
-          continue;
-        end
-        if (words[0] == "repeat") begin
-          loop_position[loop_depth] = $ftell(file);
-          loop_left[loop_depth] = number(words[1]);
-          loop_index[loop_depth] = 0;
-          loop_depth++;
-          continue;
-        end
-        if (words[0] == "end") begin
-          loop_left[loop_depth - 1]--;
-          if (loop_left[loop_depth - 1] > 0) begin
-            loop_index[loop_depth - 1]++;
-            void'($fseek(file, loop_position[loop_depth - 1], 0));
-          end else
-            loop_depth--;
-          continue;
-        end
-        if (words[0] != "dig")
-          continue;
-        words.pop_front();
-        if (words.size() > 0)
-          execute(words);
-      end
-      $fclose(file);
-      done = 1'b1;
+    play({"tests/cases/", test_name, ".cmd"});
+    if ($value$plusargs("then=%s", chained_name)) begin
+      meet();
+      play({"tests/cases/", chained_name, ".cmd"});
     end
+    done = 1'b1;
   end
 
 endmodule
--- a/tb/hodonin_roc_tb.sv
+++ b/tb/hodonin_roc_tb.sv
@@ -2,7 +2,6 @@
 
 module hodonin_roc_tb;
 
-  localparam real LINK_PERIOD = 9.97;
   localparam real WATCHDOG_CYCLES = 150000.0;
 
   real         clk_period;
@@ -66,10 +65,18 @@
     forever #(clk_period / 2.0) clk = ~clk;
   end
 
+  // the digitizer driver sets the period at time 0 and may change it later
+  int          link_period_ps;
+
   initial begin
     link_clk = 1'b0;
     #3.1;
-    forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
+    forever begin
+      #(real'(link_period_ps / 2) / 1000.0);
+      link_clk = 1'b1;
+      #(real'(link_period_ps - link_period_ps / 2) / 1000.0);
+      link_clk = 1'b0;
+    end
   end
 
   // drivers, analyzer and scoreboard
@@ -122,6 +129,7 @@
   logic        finish;
 
   digitizer_driver digitizer (
+    .clk            (clk),
     .link_clk       (link_clk),
     .busy           (busy),
     .lanes          (lanes),
@@ -148,7 +156,8 @@
     .port2_frame    (port2_frame),
     .port3_frame    (port3_frame),
     .trigger_cycles (trigger_cycles),
-    .figures        (figures)
+    .figures        (figures),
+    .link_period_ps (link_period_ps)
   );
 
   spi_driver spi (
--- a/tb/scoreboard.sv
+++ b/tb/scoreboard.sv
@@ -56,6 +56,8 @@
   localparam int  OVERWRITE_AGE = 864;
   localparam int  SETTLE_CYCLES = 300;
   localparam int  CONFIG_SETTLE = 10;
+  localparam int  BIST_END_FIRST = 30729;
+  localparam int  BIST_END_LAST = 30740;
 
   // classes of a trigger that produced no event
   localparam int  MUST = 0;
@@ -70,6 +72,7 @@
   // samples as they arrived, one entry a link cycle
   logic [43:0] history [0:HISTORY-1];
   longint      link_edge;
+  real         edge_time [0:HISTORY-1];
   real         first_edge_time;
   real         link_period;
   logic        trigger_previous;
@@ -122,6 +125,9 @@
   bit          bist_pending;
   int          bist_hazard;
   real         bist_active_seen;
+  bit          bist_timed;
+  real         bist_end_first;
+  real         bist_end_last;
 
   int          matched_since;
   int          refused_since;
@@ -138,12 +144,31 @@
       $display("%0.1f ns scoreboard error: %s", $realtime, text);
   endtask
 
+  // last link edge at or before t; the period may change during a run
   function automatic longint edge_at(real t);
+    longint low;
+    longint high;
+    real last;
     if (link_period <= 0.0)
       return 0;
     if (t < first_edge_time)
       return 0;
-    return longint'($floor((t - first_edge_time) / link_period + 1e-6)) + 1;
+    last = edge_time[int'(link_edge % HISTORY)];
+    if (t >= last)
+      return link_edge + longint'($floor((t - last) / link_period + 1e-6));
+    low = link_edge >= HISTORY ? link_edge - HISTORY + 1 : 1;
+    if (t < edge_time[int'(low % HISTORY)])
+      return low - longint'($ceil((edge_time[int'(low % HISTORY)] - t) / link_period - 1e-6));
+    high = link_edge;
+    while (low < high) begin
+      longint middle;
+      middle = (low + high + 1) / 2;
+      if (edge_time[int'(middle % HISTORY)] <= t + 1e-6)
+        low = middle;
+      else
+        high = middle - 1;
+    end
+    return low;
   endfunction
 
   function automatic longint floor_div8(longint value);
@@ -705,8 +730,9 @@
     link_edge++;
     if (link_edge == 1)
       first_edge_time = $realtime;
-    else if (link_edge == 2)
-      link_period = $realtime - first_edge_time;
+    else
+      link_period = $realtime - edge_time[int'((link_edge - 1) % HISTORY)];
+    edge_time[int'(link_edge % HISTORY)] = $realtime;
     history[int'(link_edge % HISTORY)] = {port3_frame, port2_frame, port1_frame, port0_frame,
                                            port3_data, port2_data, port1_data, port0_data};
 
@@ -749,6 +775,10 @@
       trigger_compliant.push_back(trigger_force || (compliant && !trigger_busy));
       trigger_done.push_back(1'b0);
       trigger_probe.push_back(first_open == trigger_done.size() - 1 && quiet_cycles > 0 && !in_event);
+      if (bist_pending && bist_timed && trigger_rise < hazard_time[bist_hazard] + 16.0 * clk_period) begin
+        bist_timed = 1'b0;
+        hazard_until[bist_hazard] = bist_active_seen;
+      end
     end
     trigger_previous = trigger;
   end
@@ -850,13 +880,21 @@
             end
             if (write_data[0])
               link_reset(t);
+            if (write_data[1] && bist_pending && bist_timed) begin
+              bist_timed = 1'b0;
+              hazard_until[bist_hazard] = bist_active_seen;
+            end
+            // with the core empty, the test ends a fixed number of cycles after the write
             if (write_data[2] && !bist_pending) begin
               bist_pending = 1'b1;
               bist_hazard = hazard_kind.size();
               bist_active_seen = t + 16.0 * clk_period;
+              bist_timed = settled === 1'b1 && first_open == trigger_done.size() && !write_data[1];
+              bist_end_first = t + real'(BIST_END_FIRST) * clk_period;
+              bist_end_last = t + real'(BIST_END_LAST) * clk_period;
               hazard_kind.push_back(HAZARD_BIST);
               hazard_time.push_back(t);
-              hazard_until.push_back(t + 16.0 * clk_period);
+              hazard_until.push_back(bist_timed ? bist_end_first : bist_active_seen);
               segment_start.push_back(t);
               segment_first_low.push_back(longint'(1) << 40);
               segment_first_high.push_back(longint'(1) << 40);
@@ -911,8 +949,16 @@
       low = e >= 0 ? epoch_bin_first[e] : 0;
       high = e >= 0 ? epoch_bin_last[e] : 0;
     end else begin
+      // events still to come may not have told the alignments apart yet
       low = bin_of(edge_at(t), e, c);
       high = bin_of(edge_at(t + 9.0 * clk_period) + 1, e, c);
+      for (int k = c + 1; k < candidate_alive[e].size(); k++)
+        if (candidate_alive[e][k]) begin
+          if (bin_of(edge_at(t), e, k) < low)
+            low = bin_of(edge_at(t), e, k);
+          if (bin_of(edge_at(t + 9.0 * clk_period) + 1, e, k) > high)
+            high = bin_of(edge_at(t + 9.0 * clk_period) + 1, e, k);
+        end
       epoch_closed[e] = 1'b1;
     end
     new_epoch(t + 16.0 * clk_period, t + 12.0 * clk_period, edge_at(t + 16.0 * clk_period),
@@ -926,8 +972,12 @@
       if (read_count > 0 && read_address == 7'h02 && bist_pending && read_first > hazard_time[bist_hazard]
           + 10.0 * clk_period) begin
         if (read_data[1]) begin
+          if (bist_timed && read_first > bist_end_last)
+            fail($sformatf("BIST still running at %0.1f ns, %0d cycles after its write", read_first,
+                           BIST_END_LAST));
           bist_active_seen = read_first;
-          hazard_until[bist_hazard] = read_first;
+          if (!bist_timed || read_first > hazard_until[bist_hazard])
+            hazard_until[bist_hazard] = read_first;
         end else begin
           int e;
           int c;
@@ -936,9 +986,21 @@
           e = epoch_start.size() - 1;
           c = first_alive(e);
           s = segment_start.size() - 1;
+          if (bist_timed && read_last < bist_end_first)
+            fail($sformatf("BIST ended by %0.1f ns, before %0d cycles after its write", read_last, BIST_END_FIRST));
           if (c >= 0) begin
             segment_first_low[s] = bin_of(edge_at(bist_active_seen), e, c) - 1;
             segment_first_high[s] = bin_of(edge_at(read_last), e, c) + 1;
+            if (bist_timed) begin
+              longint low;
+              longint high;
+              low = bin_of(edge_at(bist_end_first), e, c) - 1;
+              high = bin_of(edge_at(bist_end_last), e, c) + 1;
+              if (low > segment_first_low[s])
+                segment_first_low[s] = low;
+              if (high < segment_first_high[s])
+                segment_first_high[s] = high;
+            end
           end
           if (verbose)
             $display("%0.1f ns scoreboard: BIST ended between %0.1f and %0.1f ns, first bin written %0d to %0d",
@@ -1053,6 +1115,9 @@
     bist_pending = 1'b0;
     bist_hazard = 0;
     bist_active_seen = 0.0;
+    bist_timed = 1'b0;
+    bist_end_first = 0.0;
+    bist_end_last = 0.0;
     matched_since = 0;
     refused_since = 0;
     uncertain_since = 0;
--- a/tb/spi_driver.sv
+++ b/tb/spi_driver.sv
@@ -456,6 +456,8 @@
       end
       "wait_ns":
         #(real'(number(words[1])));
+      "wait_clk":
+        #(real'(number(words[1])) * clk_period);
       "wait":
         repeat (number(words[1])) @(posedge link_clk);
       "align": begin
@@ -480,9 +482,7 @@
     endcase
   endtask
 
-  // A chained file runs after the digitizer driver has finished, so its sync
-  // lines are skipped and its dig lines ignored.
-  task automatic play(string name, bit chained);
+  task automatic play(string name);
     string line;
     string words[$];
     file = $fopen(name, "r");
@@ -495,10 +495,7 @@
       if (words.size() == 0)
         continue;
       if (words[0] == "sync") begin
-        if (chained)
-          continue;
-        own_sync++;
-        wait (peer_sync >= own_sync && peer_sync < own_sync + 2);
+        meet();
         continue;
       end
       if (words[0] == "repeat") begin
@@ -526,6 +523,11 @@
     $fclose(file);
   endtask
 
+  task automatic meet();
+    own_sync++;
+    wait (peer_sync >= own_sync && peer_sync < own_sync + 2);
+  endtask
+
   initial begin
     string chained_name;
     // spi_cs_n rises at 3 ns, after rst_n has fallen, so that resets taken from it act from any start state
@@ -558,9 +560,15 @@
     spi_cs_n = 1'b1;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    play({"tests/cases/", test_name, ".cmd"}, 1'b0);
-    if ($value$plusargs("then=%s", chained_name))
-      play({"tests/cases/", chained_name, ".cmd"}, 1'b1);
+    play({"tests/cases/", test_name, ".cmd"});
+    // A chained file starts with both drivers, as after a sync line. The SPI
+    // side starts a link_clk cycle later, so that a reset at the top of the
+    // file has begun when its first SPI line waits for the release.
+    if ($value$plusargs("then=%s", chained_name)) begin
+      meet();
+      @(posedge link_clk);
+      play({"tests/cases/", chained_name, ".cmd"});
+    end
     done = 1'b1;
   end
 
