`timescale 1ns/1ps

module digitizer_driver (
  input  logic        link_clk,
  input  logic        busy,
  input  logic [7:0]  lanes,
  input  logic        settled,
  input  int          peer_sync,
  input  real         clk_period,
  input  int          scan_checks,
  input  int          capture_checks,
  output int          own_sync,
  output logic        done,
  output int          errors,
  output logic        rst_n,
  output logic        trigger,
  output logic        trigger_busy,
  output logic        trigger_force,
  output logic        test_mode,
  output logic        scan_en,
  output logic [9:0]  port0_data,
  output logic [9:0]  port1_data,
  output logic [9:0]  port2_data,
  output logic [9:0]  port3_data,
  output logic        port0_frame,
  output logic        port1_frame,
  output logic        port2_frame,
  output logic        port3_frame,
  output int          trigger_cycles,
  output logic        figures
);

  localparam real INPUT_DELAY = 2.0;

  longint      cycle;
  longint      frame_base;
  bit          running;
  bit          from_file;
  int          offset [4];
  logic [319:0] model_bins [0:4095];
  int          model_bin_count;
  int          model_triggers [0:63];
  int          model_trigger_count;
  string       test_name;
  int          file;
  int          loop_depth;
  int          loop_position [4];
  int          loop_left [4];
  int          loop_index [4];
  int          retries;
  bit          verbose;

  function automatic logic [9:0] noise(longint c, int p);
    logic [31:0] x;
    x = c[31:0] * 32'h9e3779b1 ^ (p * 32'h85ebca6b) ^ 32'h1b873593;
    x = x ^ (x >> 15);
    x = x * 32'h2c1b3c6d;
    x = x ^ (x >> 12);
    x = x * 32'h297a2d39;
    x = x ^ (x >> 15);
    return 10'(x % 1023) + 10'd1;
  endfunction

  function automatic logic [9:0] sample_for(longint c, int p);
    longint position;
    longint bin;
    int strip;
    if (!running)
      return 10'd0;
    position = c - frame_base - offset[p];
    if (!from_file)
      return noise(c, p);
    if (position < 0)
      return 10'd0;
    bin = position / 8;
    strip = 8 * p + int'(position % 8);
    if (bin >= model_bin_count)
      return 10'd0;
    return model_bins[bin][10 * strip +: 10];
  endfunction

  function automatic logic frame_for(longint c, int p);
    longint position;
    if (!running)
      return 1'b0;
    position = c - frame_base - offset[p];
    return position >= 0 && position % 8 == 0;
  endfunction

  // stream, one sample a cycle on each port
  always @(posedge link_clk) begin
    cycle <= cycle + 1;
    #(INPUT_DELAY);
    port0_data  <= sample_for(cycle + 1, 0);
    port1_data  <= sample_for(cycle + 1, 1);
    port2_data  <= sample_for(cycle + 1, 2);
    port3_data  <= sample_for(cycle + 1, 3);
    port0_frame <= frame_for(cycle + 1, 0);
    port1_frame <= frame_for(cycle + 1, 1);
    port2_frame <= frame_for(cycle + 1, 2);
    port3_frame <= frame_for(cycle + 1, 3);
  end

  task automatic fail(string text);
    errors++;
    if (errors <= 40)
      $display("%0.1f ns digitizer error: %s", $realtime, text);
  endtask

  task automatic edges(longint count);
    repeat (count) @(posedge link_clk);
  endtask

  // one rising edge, sampled low at one edge and high at the next
  task automatic pulse(output bit busy_seen, input bit forced = 1'b0);
    @(posedge link_clk);
    busy_seen = busy;
    #(INPUT_DELAY);
    trigger_busy = busy_seen;
    trigger_force = forced;
    trigger = 1'b1;
    @(posedge link_clk);
    #(INPUT_DELAY);
    trigger = 1'b0;
  endtask

  task automatic wait_ready(int limit);
    int count;
    count = 0;
    @(posedge link_clk);
    while (busy !== 1'b0) begin
      @(posedge link_clk);
      count++;
      if (count > limit) begin
        fail($sformatf("busy still high after %0d link cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_settled(int limit);
    int count;
    count = 0;
    @(posedge link_clk);
    while (settled !== 1'b1) begin
      @(posedge link_clk);
      count++;
      if (count > limit) begin
        fail($sformatf("traffic not settled after %0d link cycles", limit));
        return;
      end
    end
  endtask

  // bursts ignore busy, and the queue refuses what it cannot hold
  task automatic burst(int count, int spacing);
    bit seen;
    for (int k = 0; k < count; k++) begin
      pulse(seen);
      if (k < count - 1)
        edges(spacing - 2);
    end
  endtask

  // a compliant source stops at the first busy, which must follow the third edge within 10 cycles
  task automatic burst_until_busy(int count, int spacing);
    bit seen;
    real third;
    int sent;
    sent = 0;
    third = 0.0;
    for (int k = 0; k < count; k++) begin
      @(posedge link_clk);
      if (busy === 1'b1)
        break;
      if (third > 0.0 && $realtime > third + 10.0 * clk_period + 10.0)
        fail($sformatf("busy still low %0.1f ns after the third rising edge of a burst", $realtime - third));
      #(INPUT_DELAY);
      trigger_busy = 1'b0;
      trigger_force = 1'b0;
      trigger = 1'b1;
      sent++;
      if (sent == 3)
        third = $realtime;
      @(posedge link_clk);
      #(INPUT_DELAY);
      trigger = 1'b0;
      edges(spacing - 2);
    end
    if (sent == count)
      fail($sformatf("busy never rose during a burst of %0d", count));
  endtask

  // sustained triggers are retried a cycle later while busy, and busy must never be seen
  // the power window opens once the first events have reached the output link
  localparam int SETTLING_TRIGGERS = 10;

  task automatic sustain(int count, int spacing);
    real first;
    real last;
    real window_start;
    int busy_cycles;
    bit seen;
    first = 0.0;
    last = 0.0;
    busy_cycles = 0;
    for (int k = 0; k < count; k++) begin
      @(posedge link_clk);
      while (busy === 1'b1) begin
        retries++;
        busy_cycles++;
        @(posedge link_clk);
      end
      #(INPUT_DELAY);
      trigger_busy = 1'b0;
      trigger_force = 1'b0;
      trigger = 1'b1;
      if (k == 0)
        first = $realtime;
      if (k == SETTLING_TRIGGERS)
        window_start = $realtime;
      last = $realtime;
      @(posedge link_clk);
      #(INPUT_DELAY);
      trigger = 1'b0;
      for (int j = 0; j < spacing - 2; j++) begin
        @(posedge link_clk);
        if (busy === 1'b1)
          busy_cycles++;
      end
    end
    if (busy_cycles != 0)
      fail($sformatf("busy seen in %0d link cycles of the sustained run, %0d retries", busy_cycles, retries));
    trigger_cycles = int'((last - first) / clk_period / real'(count - 1) + 0.5);
    if (count > SETTLING_TRIGGERS + 1) begin
      $display("FIGURE sustained_start_ns %0d", int'(window_start));
      $display("FIGURE sustained_end_ns %0d", int'(last));
    end
    $display("%0.1f ns sustained: %0d triggers, spacing %0d link cycles, %0d retries", $realtime, count, spacing,
             retries);
  endtask

  // a compliant source at a fixed spacing, holding back while busy
  task automatic paced(int count, int spacing);
    int waits;
    waits = 0;
    for (int k = 0; k < count; k++) begin
      @(posedge link_clk);
      while (busy === 1'b1) begin
        waits++;
        @(posedge link_clk);
      end
      #(INPUT_DELAY);
      trigger_busy = 1'b0;
      trigger_force = 1'b0;
      trigger = 1'b1;
      @(posedge link_clk);
      #(INPUT_DELAY);
      trigger = 1'b0;
      edges(spacing - 2);
    end
    $display("%0.1f ns paced: %0d triggers, held back %0d link cycles", $realtime, count, waits);
  endtask

  // triggers of the model case at bin and phase counted from the first frame
  task automatic model_trigger_run();
    bit seen;
    for (int k = 0; k < model_trigger_count; k++) begin
      longint target;
      target = frame_base + longint'(model_triggers[k]);
      forever begin
        @(posedge link_clk);
        seen = busy;
        #(INPUT_DELAY);
        if (cycle >= target - 1)
          break;
      end
      if (cycle != target - 1)
        fail($sformatf("model trigger %0d at link cycle %0d already passed", k, target));
      trigger_busy = seen;
      trigger_force = 1'b0;
      trigger = 1'b1;
      @(posedge link_clk);
      #(INPUT_DELAY);
      trigger = 1'b0;
    end
  endtask

  task automatic hold_reset(real length);
    if (verbose)
      $display("%0.1f ns digitizer: rst_n low for %0.1f ns", $realtime, length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  function automatic int factor(string word);
    int value;
    value = 0;
    if (word == "%i")
      return loop_depth > 0 ? loop_index[loop_depth - 1] : 0;
    if (word.len() > 2 && word.substr(0, 1) == "0x") begin
      void'($sscanf(word.substr(2, word.len() - 1), "%h", value));
      return value;
    end
    void'($sscanf(word, "%d", value));
    return value;
  endfunction

  function automatic int term(string word);
    int product;
    int first;
    product = 1;
    first = 0;
    for (int k = 0; k <= word.len(); k++)
      if (k == word.len() || word.getc(k) == "*") begin
        product *= factor(word.substr(first, k - 1));
        first = k + 1;
      end
    return product;
  endfunction

  // a number, a loop index, or sums of their products (0x20+%i, 190+5*%i)
  function automatic int number(string word);
    int total;
    int first;
    total = 0;
    first = 0;
    for (int k = 0; k <= word.len(); k++)
      if (k == word.len() || word.getc(k) == "+") begin
        if (k > first)
          total += term(word.substr(first, k - 1));
        first = k + 1;
      end
    return total;
  endfunction

  task automatic split(string line, ref string words[$]);
    int first;
    words.delete();
    first = -1;
    for (int k = 0; k <= line.len(); k++) begin
      byte c;
      c = k < line.len() ? line.getc(k) : 8'h20;
      if (c == "#")
        c = 8'h20;
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (first >= 0)
          words.push_back(line.substr(first, k - 1));
        first = -1;
        if (k < line.len() && line.getc(k) == "#")
          break;
      end else if (first < 0)
        first = k;
    end
  endtask

  task automatic load_model();
    int triggers_file;
    string line;
    model_bin_count = 0;
    for (int k = 0; k < 4096; k++)
      model_bins[k] = '0;
    $readmemh("tests/cases/model_case/samples.hex", model_bins);
    for (int k = 0; k < 4096; k++)
      if (model_bins[k] !== '0 && !$isunknown(model_bins[k]))
        model_bin_count = k + 1;
    model_trigger_count = 0;
    triggers_file = $fopen("tests/cases/model_case/triggers.hex", "r");
    if (triggers_file == 0) begin
      fail("cannot open tests/cases/model_case/triggers.hex");
      return;
    end
    while ($fgets(line, triggers_file)) begin
      int value;
      if (line.len() < 1 || line.getc(0) == "/")
        continue;
      if ($sscanf(line, "%h", value) == 1) begin
        model_triggers[model_trigger_count] = value;
        model_trigger_count++;
      end
    end
    $fclose(triggers_file);
    $display("model case: %0d bins, %0d triggers", model_bin_count, model_trigger_count);
  endtask

  task automatic execute(ref string words[$]);
    string command;
    command = words[0];
    case (command)
      "reset": begin
        if (words[1] == "min")
          hold_reset(4.0 * (clk_period > 9.97 ? clk_period : 9.97) + 1.0);
        else
          hold_reset(real'(number(words[1])) * 9.97);
      end
      "reset_low":
        rst_n = 1'b0;
      "reset_release":
        rst_n = 1'b1;
      "start": begin
        from_file = words.size() > 1 && words[1] == "file";
        if (from_file)
          load_model();
        @(posedge link_clk);
        #(INPUT_DELAY / 2.0);
        frame_base = cycle + 1;
        running = 1'b1;
      end
      "stop": begin
        @(posedge link_clk);
        #(INPUT_DELAY / 2.0);
        running = 1'b0;
      end
      "test_mode": begin
        @(posedge link_clk);
        #(INPUT_DELAY);
        test_mode = 1'(number(words[1]));
        scan_en = 1'(number(words[2]));
      end
      "test_checks": begin
        $display("%0.1f ns test mode: %0d scan output checks, %0d capture checks", $realtime, scan_checks,
                 capture_checks);
        if (scan_checks < number(words[1]) || capture_checks < number(words[2]))
          fail($sformatf("%0d scan output and %0d capture checks, expected at least %0d and %0d", scan_checks,
                         capture_checks, number(words[1]), number(words[2])));
      end
      "offset":
        offset[number(words[1])] = number(words[2]);
      "wait":
        edges(number(words[1]));
      "wait_ns":
        #(real'(number(words[1])));
      "align": begin
        @(posedge link_clk);
        #(INPUT_DELAY / 2.0);
        while (!frame_for(cycle, 0)) begin
          @(posedge link_clk);
          #(INPUT_DELAY / 2.0);
        end
        edges(number(words[1]));
      end
      "wait_ready":
        wait_ready(words.size() > 1 ? number(words[1]) : 20000);
      "drain":
        wait_settled(words.size() > 1 ? number(words[1]) : 40000);
      "trigger": begin
        bit seen;
        pulse(seen, words.size() > 1 && words[1] == "must");
      end
      "paced":
        paced(number(words[1]), number(words[2]));
      "burst":
        burst(number(words[1]), number(words[2]));
      "burst_until_busy":
        burst_until_busy(number(words[1]), number(words[2]));
      "sustain":
        sustain(number(words[1]), lanes == 8'd16 ? number(words[3]) : number(words[2]));
      "model_triggers":
        model_trigger_run();
      "expect_busy": begin
        @(posedge link_clk);
        if (busy !== 1'(number(words[1])))
          fail($sformatf("busy is %b, expected %0d", busy, number(words[1])));
      end
      "figures":
        figures = 1'b1;
      default:
        fail({"unknown command: ", command});
    endcase
  endtask

  initial begin
    string line;
    string words[$];
    string name;
    cycle = 0;
    frame_base = 0;
    running = 1'b0;
    from_file = 1'b0;
    offset = '{0, 0, 0, 0};
    own_sync = 0;
    done = 1'b0;
    errors = 0;
    retries = 0;
    verbose = $test$plusargs("verbose");
    trigger_cycles = 0;
    figures = 1'b0;
    loop_depth = 0;
    trigger = 1'b0;
    trigger_busy = 1'b0;
    trigger_force = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    port0_data = '0;
    port1_data = '0;
    port2_data = '0;
    port3_data = '0;
    port0_frame = 1'b0;
    port1_frame = 1'b0;
    port2_frame = 1'b0;
    port3_frame = 1'b0;
    // a falling edge at 1 ns lets every asynchronous reset act
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    name = {"tests/cases/", test_name, ".cmd"};
    file = $fopen(name, "r");
    if (file == 0) begin
      fail({"cannot open ", name});
      done = 1'b1;
    end else begin
      while ($fgets(line, file)) begin
        split(line, words);
        if (words.size() == 0)
          continue;
        if (words[0] == "sync") begin
          own_sync++;
          wait (peer_sync >= own_sync && peer_sync < own_sync + 2);
          continue;
        end
        if (words[0] == "repeat") begin
          loop_position[loop_depth] = $ftell(file);
          loop_left[loop_depth] = number(words[1]);
          loop_index[loop_depth] = 0;
          loop_depth++;
          continue;
        end
        if (words[0] == "end") begin
          loop_left[loop_depth - 1]--;
          if (loop_left[loop_depth - 1] > 0) begin
            loop_index[loop_depth - 1]++;
            void'($fseek(file, loop_position[loop_depth - 1], 0));
          end else
            loop_depth--;
          continue;
        end
        if (words[0] != "dig")
          continue;
        words.pop_front();
        if (words.size() > 0)
          execute(words);
      end
      $fclose(file);
      done = 1'b1;
    end
  end

endmodule
