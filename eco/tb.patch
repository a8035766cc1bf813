--- a/tb/spi_driver.sv
+++ b/tb/spi_driver.sv
@@ -34,7 +34,8 @@
   output real         read_last
 );
 
-  localparam real HALF = 50.0;
+  // half of the spi_sclk period, 50 ns unless a command file sets another period
+  real         HALF;
   localparam real LEAD = 50.0;
   localparam real MOSI_DELAY = 20.0;
 
@@ -113,8 +114,8 @@
       last_threshold[address - 'h40] = data[9:0];
   endtask
 
-  task automatic compare_register(int address, logic [15:0] data);
-    logic [15:0] expected;
+  function automatic bit last_value(int address, output logic [15:0] expected);
+    expected = '0;
     if (address == 3)
       expected = 16'(last_latency);
     else if (address == 4)
@@ -124,14 +125,19 @@
     else if (address >= 'h40 && address < 'h60)
       expected = 16'(last_threshold[address - 'h40]);
     else
-      return;
-    if (data !== expected)
+      return 1'b0;
+    return 1'b1;
+  endfunction
+
+  task automatic compare_register(int address, logic [15:0] data);
+    logic [15:0] expected;
+    if (last_value(address, expected) && data !== expected)
       fail($sformatf("register %02h reads %04h, last written %04h", address, data, expected));
   endtask
 
   // mode 0 frame, mosi changes 20 ns after a falling edge and miso is taken at the rising edge
   task automatic frame(input int length, input logic [39:0] bits, output logic [39:0] received,
-                       output real rise [1:40], input bit announce = 1'b0);
+                       output real rise [1:40], input bit announce = 1'b0, input bit end_high = 1'b0);
     received = '0;
     spi_cs_n = 1'b0;
     #(LEAD - 30.0);
@@ -150,7 +156,13 @@
         if (bits[38:32] == 7'h01 && bits[19])
           clear_time = rise[24];
       end
-      #(HALF);
+      // spi_cs_n may rise in the middle of the last high phase
+      if (end_high && k == length) begin
+        #(HALF / 2.0);
+        spi_cs_n = 1'b1;
+        #(HALF / 2.0);
+      end else
+        #(HALF);
       spi_sclk = 1'b0;
       #(MOSI_DELAY);
       if (k < length)
@@ -196,6 +208,26 @@
       $display("%0.1f ns spi: read %02h = %04h", $realtime, address, data);
   endtask
 
+  // read frame ended after its first length rising edges; the bits it received are still checked
+  task automatic cut_read(int address, int length, bit end_high);
+    logic [39:0] received;
+    real rise [1:40];
+    real start;
+    logic [15:0] expected;
+    bit known;
+    start = $realtime;
+    frame(length, {1'b1, 7'(address), 32'h0}, received, rise, 1'b0, end_high);
+    known = last_value(address, expected) && untouched(start);
+    for (int k = 1; k <= length && k <= 32; k++)
+      if (k <= 16 && received[length - k] !== 1'b0)
+        fail($sformatf("miso not 0 at bit %0d of a read of %02h cut after %0d bits", k, address, length));
+      else if (k > 16 && known && received[length - k] !== expected[32 - k])
+        fail($sformatf("register %02h bit %0d reads %b in a frame cut after %0d bits, last written %04h",
+                       address, 32 - k, received[length - k], length, expected));
+    if (verbose)
+      $display("%0.1f ns spi: read %02h cut after %0d bits%s", $realtime, address, length, end_high ? " with sclk high" : "");
+  endtask
+
   function automatic int factor(string word);
     int value;
     value = 0;
@@ -388,6 +420,8 @@
         read(number(words[1]), value);
         check(number(words[1]), value, words);
       end
+      "cut_read":
+        cut_read(number(words[1]), number(words[2]), words.size() > 3 && words[3] == "high");
       "poll": begin
         int address;
         int mask;
@@ -415,6 +449,11 @@
         model_config();
       "gap":
         gap = real'(number(words[1]));
+      "period_ns": begin
+        if (number(words[1]) < 100)
+          fail($sformatf("spi_sclk period of %0d ns is below the interface's 100 ns", number(words[1])));
+        HALF = real'(number(words[1])) / 2.0;
+      end
       "wait_ns":
         #(real'(number(words[1])));
       "wait":
@@ -441,16 +480,61 @@
     endcase
   endtask
 
-  initial begin
+  // A chained file runs after the digitizer driver has finished, so its sync
+  // lines are skipped and its dig lines ignored.
+  task automatic play(string name, bit chained);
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
+        if (chained)
+          continue;
+        own_sync++;
+        wait (peer_sync >= own_sync && peer_sync < own_sync + 2);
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
+      if (words[0] != "spi")
+        continue;
+      words.pop_front();
+      if (words.size() > 0)
+        execute(words);
+    end
+    $fclose(file);
+  endtask
+
+  initial begin
+    string chained_name;
     // spi_cs_n rises at 3 ns, after rst_n has fallen, so that resets taken from it act from any start state
     spi_sclk = 1'b0;
     spi_cs_n = 1'b0;
     spi_mosi = 1'b0;
     lanes = 8'd32;
     gap = 60.0;
+    HALF = 50.0;
     own_sync = 0;
     done = 1'b0;
     errors = 0;
@@ -474,46 +558,10 @@
     spi_cs_n = 1'b1;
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
-        if (words[0] != "spi")
-          continue;
-        words.pop_front();
-        if (words.size() > 0)
-          execute(words);
-      end
-      $fclose(file);
-      done = 1'b1;
-    end
+    play({"tests/cases/", test_name, ".cmd"}, 1'b0);
+    if ($value$plusargs("then=%s", chained_name))
+      play({"tests/cases/", chained_name, ".cmd"}, 1'b1);
+    done = 1'b1;
   end
 
 endmodule
--- a/tb/output_monitor.sv
+++ b/tb/output_monitor.sv
@@ -63,6 +63,7 @@
   real         sclk_fall;
   real         sclk_rise;
   real         cs_edge;
+  real         cs_rise;
 
   real         test_edge;
   int          flushed;
@@ -287,11 +288,16 @@
     forever begin
       @(spi_cs_n);
       cs_edge = $realtime;
+      if (spi_cs_n === 1'b1)
+        cs_rise = $realtime;
     end
 
   // a change at this falling edge may be seen before or after this process, so only earlier ones count
+  // A frame cut with spi_miso high clears it at the rising edge of spi_cs_n, and
+  // the next frame's falling edge of spi_cs_n comes before this check.
   always @(negedge spi_sclk) begin
-    if (armed && rst_n === 1'b1 && miso_change > sclk_fall && miso_change < $realtime && miso_change != cs_edge)
+    if (armed && rst_n === 1'b1 && miso_change > sclk_fall && miso_change < $realtime && miso_change != cs_edge
+        && miso_change != cs_rise)
       fail($sformatf("spi_miso changed at %0.1f ns, away from a falling edge of spi_sclk", miso_change));
     sclk_fall = $realtime;
   end
@@ -338,6 +344,7 @@
     sclk_fall = 0.0;
     sclk_rise = 0.0;
     cs_edge = 0.0;
+    cs_rise = 0.0;
     test_edge = 0.0;
     flushed = 0;
     since_release = 0;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -92,12 +92,15 @@
 Runs
 ----
 
-Each run reads ``tests/cases/NAME.cmd`` for ``+test=NAME``. A run passes when
-no module reports an error; the last line is then ``BENCH PASS``. Every run
-prints ``FIGURE cycles``, and the workload run also prints
-``FIGURE trigger_cycles``, ``FIGURE trigger_latency_cycles`` and
-``FIGURE lanes``. A watchdog ends a run after 1.5 ms. The twelve runs take about
-414,000 ``clk`` cycles together, and the cycle counts below are those of the
+Each run reads ``tests/cases/NAME.cmd`` for ``+test=NAME``, and then the SPI
+lines of ``tests/cases/OTHER.cmd`` for ``+then=OTHER``. The chained file runs
+after the digitizer driver has finished, so its ``sync`` lines are skipped.
+This keeps the bench within twelve runs, and ``spi_cut_frames`` runs behind
+``resets``. A run passes when no module reports an error; the last line is then
+``BENCH PASS``. Every run prints ``FIGURE cycles``, and the workload run also
+prints ``FIGURE trigger_cycles``, ``FIGURE trigger_latency_cycles`` and
+``FIGURE lanes``. A watchdog ends a run after 1.5 ms. The runs take about
+478,000 ``clk`` cycles together, and the cycle counts below are those of the
 32-lane RTL.
 
 .. list-table::
@@ -172,6 +175,14 @@
        eight points of a first pass that waits for the second pass of the
        event before, followed by a read at the least ``spi_cs_n`` high time
      - 129,700
+   * - ``spi_cut_frames``
+     - read frames cut after 0 to 24 rising edges, 50 ns after the last falling
+       edge or inside the last high phase, at the least ``spi_cs_n`` high time,
+       each followed by a read of ``ID`` and a write and read-back of
+       ``LATENCY``; a write or a second cut frame between a cut frame and the
+       next read; a cut write frame after a cut read; pairs of whole reads
+       at ``spi_sclk`` periods of 100 to 109 ns
+     - 71,000
 
 Command files
 -------------
@@ -226,10 +237,18 @@
    * - ``spi read A V [MASK]``
      - read frame and compare; V may be ``>=N``, ``=id``, ``=cycles``,
        ``=events``, ``=refused``, ``=flagged``, ``=sticky`` or ``=busy``
+   * - ``spi cut_read A BITS [high]``
+     - read frame ended after BITS rising edges, with ``spi_cs_n`` rising 50 ns
+       after the last falling edge or, with ``high``, in the middle of the last
+       high phase; the first 16 bits must be 0 and the later ones the leading
+       bits of the value last written
    * - ``spi poll A V MASK N``
      - read until the masked value is V, at most N times
    * - ``spi gap NS``, ``spi wait_ns NS``, ``spi wait N``, ``spi align N``
      - ``spi_cs_n`` high time between frames, waits
+   * - ``spi period_ns NS``
+     - ``spi_sclk`` period of the frames that follow (100 ns at the start of a
+       run, at least 100 ns)
    * - ``spi after_reset NS``, ``spi drain``, ``spi model_config``
      - wait NS after ``rst_n`` rises; wait until settled; write
        ``model_case/config.hex``
