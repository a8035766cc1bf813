`timescale 1ns/1ps

module output_monitor (
  input  logic        out_clk,
  input  logic        rst_n,
  input  logic [15:0] out_data,
  input  logic        out_valid,
  input  logic        busy,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_miso,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  input  real         clk_period,
  input  int          core_reset_count,
  input  real         core_reset_time,
  output int          event_count,
  output logic [63:0] event_words [0:255],
  output int          event_length,
  output real         event_header_time,
  output real         event_summary_time,
  output int          cut_count,
  output int          quiet_cycles,
  output logic        in_event,
  output int          scan_checks,
  output int          capture_checks,
  output int          errors
);

  localparam real OUTPUT_VALID = 4.0;
  localparam real MISO_SETUP = 40.0;
  localparam int  RESET_STRETCH = 14;
  localparam int  FLUSH_CYCLES = 1024;

  bit          armed;
  int          low_samples;
  real         last_rise;
  real         previous_rise;
  real         early_change;
  bit          early_pending;
  real         reset_edge;

  logic [63:0] words [0:255];
  logic [63:0] word;
  int          beat;
  int          position;
  int          length;
  int          window;
  real         header_time;
  real         summary_time;
  real         beat_time;

  int          stretch;
  real         stretch_time;
  int          notices;
  real         notice_time;
  bit          cut_waiting;
  real         broken_time;
  bit          broken_pending;

  real         miso_change;
  real         sclk_fall;
  real         sclk_rise;
  real         cs_edge;

  real         test_edge;
  int          flushed;
  int          since_release;
  logic [7:0]  last_high;
  logic        last_busy;

  task automatic fail(string text);
    errors++;
    if (errors <= 40)
      $display("%0.1f ns monitor error: %s", $realtime, text);
  endtask

  function automatic int event_words_for(int kept, int window_bins);
    if (kept == 0)
      return 2;
    return 2 + kept / 2 + (10 * kept * window_bins + 63) / 64;
  endfunction

  // event waits rather than always blocks, which a simulator may treat as combinational logic
  initial
    forever begin
      @(rst_n);
      reset_edge = $realtime;
    end

  initial
    forever begin
      @(test_mode or scan_en);
      test_edge = $realtime;
    end

  // outputs may change only within 4 ns after a rising edge of out_clk
  initial
    forever begin
      @(out_data or out_valid or busy);
      if (armed && rst_n === 1'b1 && test_mode !== 1'b1 && $realtime != reset_edge && $realtime != test_edge
          && !early_pending
          && $realtime - last_rise > OUTPUT_VALID) begin
        early_pending = 1'b1;
        early_change = $realtime;
      end
    end

  always @(posedge out_clk) begin
    if (early_pending && early_change < $realtime)
      fail($sformatf("output changed %0.3f ns after the rising edge of out_clk", early_change - last_rise));
    early_pending = 1'b0;
    if (armed && rst_n === 1'b1 && last_rise > 0.0) begin
      real period;
      period = $realtime - last_rise;
      if (period < clk_period - 0.01 || period > clk_period + 0.01)
        fail($sformatf("out_clk period %0.3f ns", period));
    end
    previous_rise = last_rise;
    last_rise = $realtime;
  end

  task automatic drop_partial(string reason);
    if (position > 0 || beat > 0) begin
      cut_count++;
      $display("%0.1f ns monitor: event cut after %0d words and %0d beats (%s)", $realtime, position, beat, reason);
    end
    position = 0;
    beat = 0;
    length = 0;
    broken_pending = 1'b0;
  endtask

  task automatic take_word();
    if (position == 0) begin
      header_time = beat_time;
      window = int'(word[34:29]);
      if (word[10:0] !== 11'h0)
        fail($sformatf("header %016h has bits 10:0 set", word));
      if (window < 4 || window > 32)
        fail($sformatf("header %016h carries window %0d", word, window));
      if (word[18:13] != 6'd16 && word[18:13] != 6'd32)
        fail($sformatf("header %016h carries %0d lanes", word, word[18:13]));
      length = 0;
    end else if (position == 1) begin
      summary_time = beat_time;
      if (word[63] !== 1'b0)
        fail($sformatf("summary %016h has bit 63 set", word));
      if (word[31:0] == 32'h0 && word[62:32] != 31'h0)
        fail($sformatf("summary %016h has a peak record but no kept strip", word));
      length = event_words_for($countones(word[31:0]), window < 4 ? 4 : window);
    end
    words[position] = word;
    position++;
    if (position >= 2 && position == length) begin
      for (int k = 0; k < length; k++)
        event_words[k] = words[k];
      event_length = length;
      event_header_time = header_time;
      event_summary_time = summary_time;
      event_count++;
      position = 0;
      length = 0;
    end
  endtask

  // beats are taken in the middle of the cycle, after the launch window has closed
  always @(negedge out_clk) begin
    if (rst_n !== 1'b1) begin
      low_samples++;
      if (low_samples >= 2) begin
        armed = 1'b1;
        // in test mode out_data[7:0] carry the scan outputs
        if (out_valid !== 1'b0 || busy !== 1'b0 || out_data[15:8] !== 8'h0
            || (test_mode !== 1'b1 && out_data[7:0] !== 8'h0))
          fail($sformatf("outputs not low during rst_n: valid %b busy %b data %04h", out_valid, busy, out_data));
      end
      drop_partial("rst_n");
      stretch = 0;
      quiet_cycles = 0;
      flushed = 0;
      since_release = 0;
      last_high = out_data[15:8];
      last_busy = busy;
    end else if (armed && test_mode === 1'b1) begin
      low_samples = 0;
      drop_partial("test mode");
      stretch = 0;
      quiet_cycles = 0;
      since_release++;

      // shift: once every chain has been flushed with zeros, each scan output reads 0
      if (scan_en === 1'b1) begin
        flushed = scan_in === 8'h0 ? flushed + 1 : 0;
        if (flushed > FLUSH_CYCLES) begin
          scan_checks++;
          if (out_data[7:0] !== 8'h0)
            fail($sformatf("scan outputs out_data[7:0] read %02h after %0d shift cycles of zeros", out_data[7:0],
                           flushed - 1));
        end
      end else begin
        // capture with no trigger: no beat, the upper data bits hold and spi_miso stays low
        flushed = 0;
        capture_checks++;
        if (out_valid !== 1'b0 || out_data[15:8] !== last_high || spi_miso !== 1'b0
            || (since_release > 20 && busy !== last_busy))
          fail($sformatf("test mode: valid %b busy %b data %04h spi_miso %b, upper data %02h and busy %b before",
                         out_valid, busy, out_data, spi_miso, last_high, last_busy));
      end
      last_high = out_data[15:8];
      last_busy = busy;
    end else if (armed) begin
      flushed = 0;
      since_release++;
      last_high = out_data[15:8];
      last_busy = busy;
      low_samples = 0;
      if ($isunknown({out_valid, busy}) || (out_valid === 1'b1 && $isunknown(out_data)))
        fail($sformatf("unknown output: valid %b busy %b data %04h", out_valid, busy, out_data));

      if (out_valid === 1'b1) begin
        if (beat == 0)
          beat_time = last_rise;
        word = {word[47:0], out_data};
        beat++;
        if (beat == 4) begin
          beat = 0;
          take_word();
        end
      end else if (beat != 0 && !broken_pending) begin
        broken_pending = 1'b1;
        broken_time = $realtime;
      end

      // a core reset shows as a stretch of busy high with out_valid low
      if (busy === 1'b1 && out_valid === 1'b0) begin
        stretch++;
        if (stretch == RESET_STRETCH)
          stretch_time = $realtime;
      end else
        stretch = 0;
      if (cut_waiting && stretch >= RESET_STRETCH && stretch_time >= notice_time) begin
        drop_partial("core reset");
        cut_waiting = 1'b0;
      end
      if (cut_waiting && $realtime > notice_time + 45.0 * clk_period) begin
        fail("core reset not seen at the pins: no stretch of busy high and out_valid low");
        cut_waiting = 1'b0;
      end
      if (broken_pending && !cut_waiting && $realtime > broken_time + 45.0 * clk_period) begin
        fail($sformatf("out_valid fell inside a word at %0.1f ns", broken_time));
        broken_pending = 1'b0;
      end

      if (out_valid === 1'b0 && busy === 1'b0 && position == 0 && beat == 0)
        quiet_cycles++;
      else
        quiet_cycles = 0;
    end
    in_event = position > 0 || beat > 0;
  end

  initial
    forever begin
      @(core_reset_count);
      if (core_reset_count > 0) begin
        notice_time = core_reset_time;
        cut_waiting = 1'b1;
        // the stretch may already have been seen before the notice came
        if (stretch >= RESET_STRETCH && stretch_time >= notice_time) begin
          drop_partial("core reset");
          cut_waiting = 1'b0;
        end
      end
    end

  // spi_miso is low in reset, changes at a falling edge of spi_sclk and settles 40 ns before a rising edge
  initial
    forever begin
      @(spi_miso);
      if (rst_n === 1'b1 && test_mode !== 1'b1)
        miso_change = $realtime;
    end

  initial
    forever begin
      @(spi_cs_n);
      cs_edge = $realtime;
    end

  // a change at this falling edge may be seen before or after this process, so only earlier ones count
  always @(negedge spi_sclk) begin
    if (armed && rst_n === 1'b1 && miso_change > sclk_fall && miso_change < $realtime && miso_change != cs_edge)
      fail($sformatf("spi_miso changed at %0.1f ns, away from a falling edge of spi_sclk", miso_change));
    sclk_fall = $realtime;
  end

  always @(posedge spi_sclk) begin
    if (armed && rst_n === 1'b1 && spi_cs_n === 1'b0) begin
      if ($realtime - miso_change < MISO_SETUP && miso_change > cs_edge)
        fail($sformatf("spi_miso changed %0.1f ns before a rising edge of spi_sclk", $realtime - miso_change));
      if ($isunknown(spi_miso))
        fail("spi_miso unknown inside a frame");
    end
    sclk_rise = $realtime;
  end

  always @(negedge out_clk)
    if (armed && rst_n !== 1'b1 && low_samples >= 2 && spi_miso !== 1'b0)
      fail("spi_miso not low during rst_n");

  initial begin
    armed = 1'b0;
    low_samples = 0;
    last_rise = 0.0;
    previous_rise = 0.0;
    early_pending = 1'b0;
    early_change = 0.0;
    reset_edge = 0.0;
    beat = 0;
    position = 0;
    length = 0;
    window = 0;
    word = '0;
    event_count = 0;
    event_length = 0;
    cut_count = 0;
    quiet_cycles = 0;
    in_event = 1'b0;
    errors = 0;
    stretch = 0;
    stretch_time = 0.0;
    notice_time = 0.0;
    cut_waiting = 1'b0;
    broken_pending = 1'b0;
    miso_change = 0.0;
    sclk_fall = 0.0;
    sclk_rise = 0.0;
    cs_edge = 0.0;
    test_edge = 0.0;
    flushed = 0;
    since_release = 0;
    last_high = 8'h0;
    last_busy = 1'b0;
    scan_checks = 0;
    capture_checks = 0;
    header_time = 0.0;
    summary_time = 0.0;
    beat_time = 0.0;
  end

endmodule
