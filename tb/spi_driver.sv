`timescale 1ns/1ps

module spi_driver (
  input  logic        rst_n,
  input  logic        busy,
  input  logic        link_clk,
  input  logic        port0_frame,
  input  logic        spi_miso,
  input  real         clk_period,
  input  int          peer_sync,
  input  logic        settled,
  input  int          events_low,
  input  int          events_high,
  input  int          refused_low,
  input  int          refused_high,
  input  int          flagged_low,
  input  int          flagged_high,
  input  logic [4:0]  sticky_expected,
  output int          own_sync,
  output logic        done,
  output int          errors,
  output logic        spi_sclk,
  output logic        spi_cs_n,
  output logic        spi_mosi,
  output logic [7:0]  lanes,
  output int          write_count,
  output logic [6:0]  write_address,
  output logic [15:0] write_data,
  output real         write_time,
  output int          read_count,
  output logic [6:0]  read_address,
  output logic [15:0] read_data,
  output real         read_first,
  output real         read_last
);

  localparam real HALF = 50.0;
  localparam real LEAD = 50.0;
  localparam real MOSI_DELAY = 20.0;

  real         gap;
  real         reset_release;
  real         clear_time;
  real         last_cycles_first;
  real         last_cycles_last;
  int          last_cycles_value;
  bit          cycles_seen;
  real         busy_change;
  bit          verbose;
  string       test_name;
  int          file;
  int          loop_depth;
  int          loop_position [4];
  int          loop_left [4];
  int          loop_index [4];

  initial
    forever begin
      @(posedge rst_n);
      reset_release = $realtime;
    end

  initial
    forever begin
      @(busy);
      busy_change = $realtime;
    end

  task automatic fail(string text);
    errors++;
    if (errors <= 40)
      $display("%0.1f ns spi error: %s", $realtime, text);
  endtask

  // writable registers as last written; every read of one is compared
  logic [9:0]  last_latency;
  logic [5:0]  last_window;
  logic [9:0]  last_pedestal [32];
  logic [9:0]  last_threshold [32];
  real         reset_fall;

  task automatic reset_registers();
    last_latency = 10'd100;
    last_window = 6'd32;
    for (int strip = 0; strip < 32; strip++) begin
      last_pedestal[strip] = 10'd0;
      last_threshold[strip] = 10'd1023;
    end
  endtask

  initial
    forever begin
      @(negedge rst_n);
      reset_fall = $realtime;
      reset_registers();
    end

  // a frame that rst_n has touched tells nothing
  function automatic bit untouched(real start);
    return rst_n === 1'b1 && reset_fall < start && reset_release < start;
  endfunction

  task automatic record_write(int address, logic [15:0] data);
    if (address == 3) begin
      if (int'(data[9:0]) >= int'(last_window) + 2 && int'(data[9:0]) <= 750)
        last_latency = data[9:0];
    end else if (address == 4) begin
      if (int'(data[5:0]) >= 4 && int'(data[5:0]) <= 32 && int'(last_latency) >= int'(data[5:0]) + 2)
        last_window = data[5:0];
    end else if (address >= 'h20 && address < 'h40)
      last_pedestal[address - 'h20] = data[9:0];
    else if (address >= 'h40 && address < 'h60)
      last_threshold[address - 'h40] = data[9:0];
  endtask

  task automatic compare_register(int address, logic [15:0] data);
    logic [15:0] expected;
    if (address == 3)
      expected = 16'(last_latency);
    else if (address == 4)
      expected = 16'(last_window);
    else if (address >= 'h20 && address < 'h40)
      expected = 16'(last_pedestal[address - 'h20]);
    else if (address >= 'h40 && address < 'h60)
      expected = 16'(last_threshold[address - 'h40]);
    else
      return;
    if (data !== expected)
      fail($sformatf("register %02h reads %04h, last written %04h", address, data, expected));
  endtask

  // mode 0 frame, mosi changes 20 ns after a falling edge and miso is taken at the rising edge
  task automatic frame(input int length, input logic [39:0] bits, output logic [39:0] received,
                       output real rise [1:40], input bit announce = 1'b0);
    received = '0;
    spi_cs_n = 1'b0;
    #(LEAD - 30.0);
    spi_mosi = bits[39];
    #(30.0);
    for (int k = 1; k <= length; k++) begin
      spi_sclk = 1'b1;
      rise[k] = $realtime;
      received = {received[38:0], spi_miso};
      // the scoreboard learns of a write at its 24th rising edge, when it may take effect
      if (announce && k == 24) begin
        write_address = bits[38:32];
        write_data = bits[31:16];
        write_time = rise[24];
        write_count++;
        if (bits[38:32] == 7'h01 && bits[19])
          clear_time = rise[24];
      end
      #(HALF);
      spi_sclk = 1'b0;
      #(MOSI_DELAY);
      if (k < length)
        spi_mosi = bits[39 - k];
      #(HALF - MOSI_DELAY);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(gap);
  endtask

  task automatic write(int address, int data, int length = 24);
    logic [39:0] received;
    real rise [1:40];
    real start;
    start = $realtime;
    frame(length, {1'b0, 7'(address), 16'(data), 16'h0}, received, rise, 1'b1);
    if (length >= 24 && untouched(start))
      record_write(address, 16'(data));
    if (verbose)
      $display("%0.1f ns spi: write %02h = %04h, 24th edge at %0.1f ns", $realtime, address, data, rise[24]);
    if (received[23:0] !== 24'h0)
      fail($sformatf("miso not 0 during the write of %02h: %06h", address, received[23:0]));
  endtask

  task automatic read(int address, output logic [15:0] data);
    logic [39:0] received;
    real rise [1:40];
    real start;
    start = $realtime;
    frame(32, {1'b1, 7'(address), 32'h0}, received, rise);
    if (received[31:16] !== 16'h0)
      fail($sformatf("miso not 0 in the first 16 bits of the read of %02h: %04h", address, received[31:16]));
    data = received[15:0];
    if (untouched(start))
      compare_register(address, data);
    read_address = 7'(address);
    read_data = data;
    read_first = rise[8];
    read_last = rise[17];
    read_count++;
    if (verbose)
      $display("%0.1f ns spi: read %02h = %04h", $realtime, address, data);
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

  // a copy of CYCLES comes from one cycle between the 8th and the 17th rising edge
  task automatic check_cycles(logic [15:0] value);
    real base;
    real low;
    real high;
    longint span;
    base = clear_time > reset_release ? clear_time : reset_release;
    low = (read_first - base) / clk_period - 12.0;
    high = (read_last - base) / clk_period + 1.0;
    span = longint'(value);
    while (real'(span) < low - 32768.0)
      span += 65536;
    if (real'(span) < low || real'(span) > high)
      fail($sformatf("CYCLES %0d outside %0.0f to %0.0f", value, low, high));
    if (verbose)
      $display("%0.1f ns spi: CYCLES %0d, expected %0.0f to %0.0f", $realtime, value, low, high);
    if (cycles_seen && clear_time < last_cycles_first && reset_release < last_cycles_first) begin
      real step;
      real least;
      real most;
      least = (read_first - last_cycles_last) / clk_period - 1.0;
      most = (read_last - last_cycles_first) / clk_period + 1.0;
      step = real'(16'(value - 16'(last_cycles_value)));
      while (step < least - 1.0)
        step += 65536.0;
      if (step < least || step > most)
        fail($sformatf("CYCLES advanced by %0.0f between reads %0.1f to %0.1f and %0.1f to %0.1f ns", step,
                       last_cycles_first, last_cycles_last, read_first, read_last));
    end
    cycles_seen = 1'b1;
    last_cycles_value = value;
    last_cycles_first = read_first;
    last_cycles_last = read_last;
  endtask

  task automatic range(string name, logic [15:0] value, int low, int high);
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high));
  endtask

  task automatic check(int address, logic [15:0] value, ref string words[$]);
    string expected;
    if (words.size() < 3)
      return;
    expected = words[2];
    case (expected)
      "=id": begin
        if (value[15:8] !== 8'h52 || (value[7:0] !== 8'd16 && value[7:0] !== 8'd32))
          fail($sformatf("ID reads %04h", value));
        else
          lanes = value[7:0];
      end
      "=cycles":
        check_cycles(value);
      "=events":
        range("EVENTS", value, events_low, events_high);
      "=refused":
        range("REFUSED", value, refused_low, refused_high);
      "=flagged":
        range("FLAGGED", value, flagged_low, flagged_high);
      "=sticky":
        if (value[8:4] !== sticky_expected)
          fail($sformatf("STATUS sticky bits %05b, expected %05b", value[8:4], sticky_expected));
      "=lanes":
        if (value !== 16'(lanes))
          fail($sformatf("register %02h reads %0d, ID says %0d lanes", address, value, lanes));
      "=busy":
        if (busy_change < read_first && value[0] !== busy)
          fail($sformatf("STATUS busy %b while the pin shows %b", value[0], busy));
      default: begin
        int mask;
        int data;
        if (expected.len() > 2 && expected.substr(0, 1) == ">=") begin
          data = number(expected.substr(2, expected.len() - 1));
          if (int'(value) < data)
            fail($sformatf("register %02h reads %0d, expected at least %0d", address, value, data));
          return;
        end
        data = number(expected);
        mask = words.size() > 3 ? number(words[3]) : 16'hffff;
        if ((int'(value) & mask) != (data & mask))
          fail($sformatf("register %02h reads %04h, expected %04h under mask %04h", address, value, data, mask));
      end
    endcase
  endtask

  // window first, so that the pair stays legal on the way
  task automatic model_config();
    int config_file;
    string line;
    int values [0:65];
    int count;
    count = 0;
    config_file = $fopen("tests/cases/model_case/config.hex", "r");
    if (config_file == 0) begin
      fail("cannot open tests/cases/model_case/config.hex");
      return;
    end
    while ($fgets(line, config_file) && count < 66) begin
      int value;
      if (line.len() < 1 || line.getc(0) == "/")
        continue;
      if ($sscanf(line, "%h", value) == 1) begin
        values[count] = value;
        count++;
      end
    end
    $fclose(config_file);
    if (count != 66) begin
      fail($sformatf("config.hex holds %0d values, expected 66", count));
      return;
    end
    write(4, values[1]);
    write(3, values[0]);
    for (int strip = 0; strip < 32; strip++) begin
      if (values[2 + strip] != 0)
        write(8'h20 + strip, values[2 + strip]);
      if (values[34 + strip] != 1023)
        write(8'h40 + strip, values[34 + strip]);
    end
  endtask

  task automatic execute(ref string words[$]);
    logic [15:0] value;
    case (words[0])
      "write":
        write(number(words[1]), number(words[2]), words.size() > 3 ? number(words[3]) : 24);
      "read": begin
        read(number(words[1]), value);
        check(number(words[1]), value, words);
      end
      "poll": begin
        int address;
        int mask;
        int data;
        int limit;
        int count;
        address = number(words[1]);
        data = number(words[2]);
        mask = number(words[3]);
        limit = number(words[4]);
        count = 0;
        do begin
          read(address, value);
          count++;
        end while ((int'(value) & mask) != data && count < limit);
        if ((int'(value) & mask) != data)
          fail($sformatf("register %02h still %04h after %0d reads", address, value, count));
      end
      "after_reset": begin
        wait (rst_n === 1'b1);
        if ($realtime < reset_release + real'(number(words[1])))
          #(reset_release + real'(number(words[1])) - $realtime);
      end
      "model_config":
        model_config();
      "gap":
        gap = real'(number(words[1]));
      "wait_ns":
        #(real'(number(words[1])));
      "wait":
        repeat (number(words[1])) @(posedge link_clk);
      "align": begin
        @(posedge link_clk);
        while (port0_frame !== 1'b1)
          @(posedge link_clk);
        repeat (number(words[1])) @(posedge link_clk);
        #(2.5);
      end
      "drain": begin
        int count;
        count = 0;
        while (settled !== 1'b1 && count < 40000) begin
          @(posedge link_clk);
          count++;
        end
        if (settled !== 1'b1)
          fail("traffic not settled");
      end
      default:
        fail({"unknown command: ", words[0]});
    endcase
  endtask

  initial begin
    string line;
    string words[$];
    string name;
    // spi_cs_n rises at 3 ns, after rst_n has fallen, so that resets taken from it act from any start state
    spi_sclk = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = 1'b0;
    lanes = 8'd32;
    gap = 60.0;
    own_sync = 0;
    done = 1'b0;
    errors = 0;
    write_count = 0;
    read_count = 0;
    write_address = '0;
    write_data = '0;
    write_time = 0.0;
    read_address = '0;
    read_data = '0;
    read_first = 0.0;
    read_last = 0.0;
    reset_release = 0.0;
    reset_fall = 0.0;
    reset_registers();
    clear_time = 0.0;
    cycles_seen = 1'b0;
    verbose = $test$plusargs("verbose");
    loop_depth = 0;
    #3;
    spi_cs_n = 1'b1;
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
        if (words[0] != "spi")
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
