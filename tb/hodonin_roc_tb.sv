`timescale 1ns/1ps

module hodonin_roc_tb;

  localparam real LINK_PERIOD = 9.97;
  localparam real WATCHDOG_CYCLES = 150000.0;

  real         clk_period;
  string       test_name;

  logic        clk;
  logic        link_clk;
  logic        rst_n;
  logic [9:0]  port0_data;
  logic [9:0]  port1_data;
  logic [9:0]  port2_data;
  logic [9:0]  port3_data;
  logic        port0_frame;
  logic        port1_frame;
  logic        port2_frame;
  logic        port3_frame;
  logic        trigger;
  logic        trigger_busy;
  logic        trigger_force;
  wire  [15:0] out_data;
  wire         out_valid;
  wire         busy;
  wire         out_clk;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  logic        test_mode;
  logic        scan_en;

  hodonin_roc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .link_clk    (link_clk),
    .port0_data  (port0_data),
    .port0_frame (port0_frame),
    .port1_data  (port1_data),
    .port1_frame (port1_frame),
    .port2_data  (port2_data),
    .port2_frame (port2_frame),
    .port3_data  (port3_data),
    .port3_frame (port3_frame),
    .trigger     (trigger),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .busy        (busy),
    .out_clk     (out_clk),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  // link_clk runs slightly faster than clk and out of phase with it
  initial begin
    clk_period = 10.0;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    link_clk = 1'b0;
    #3.1;
    forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  end

  // drivers, analyzer and scoreboard
  int          digitizer_sync;
  int          spi_sync;
  logic        digitizer_done;
  logic        spi_done;
  int          digitizer_errors;
  int          spi_errors;
  int          monitor_errors;
  int          scoreboard_errors;
  int          trigger_cycles;
  logic        figures;
  logic [7:0]  lanes;
  logic        settled;
  int          scan_checks;
  int          capture_checks;

  int          write_count;
  logic [6:0]  write_address;
  logic [15:0] write_data;
  real         write_time;
  int          read_count;
  logic [6:0]  read_address;
  logic [15:0] read_data;
  real         read_first;
  real         read_last;

  int          events_low;
  int          events_high;
  int          refused_low;
  int          refused_high;
  int          flagged_low;
  int          flagged_high;
  logic [4:0]  sticky_expected;
  int          core_reset_count;
  real         core_reset_time;
  int          latency_cycles;
  int          matched_count;
  int          flagged_count;

  int          event_count;
  logic [63:0] event_words [0:255];
  int          event_length;
  real         event_header_time;
  real         event_summary_time;
  int          cut_count;
  int          quiet_cycles;
  logic        in_event;
  logic        finish;

  digitizer_driver digitizer (
    .link_clk       (link_clk),
    .busy           (busy),
    .lanes          (lanes),
    .settled        (settled),
    .peer_sync      (spi_sync),
    .clk_period     (clk_period),
    .scan_checks    (scan_checks),
    .capture_checks (capture_checks),
    .own_sync       (digitizer_sync),
    .done           (digitizer_done),
    .errors         (digitizer_errors),
    .rst_n          (rst_n),
    .trigger        (trigger),
    .trigger_busy   (trigger_busy),
    .trigger_force  (trigger_force),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .port0_data     (port0_data),
    .port1_data     (port1_data),
    .port2_data     (port2_data),
    .port3_data     (port3_data),
    .port0_frame    (port0_frame),
    .port1_frame    (port1_frame),
    .port2_frame    (port2_frame),
    .port3_frame    (port3_frame),
    .trigger_cycles (trigger_cycles),
    .figures        (figures)
  );

  spi_driver spi (
    .rst_n           (rst_n),
    .busy            (busy),
    .link_clk        (link_clk),
    .port0_frame     (port0_frame),
    .spi_miso        (spi_miso),
    .clk_period      (clk_period),
    .peer_sync       (digitizer_sync),
    .settled         (settled),
    .events_low      (events_low),
    .events_high     (events_high),
    .refused_low     (refused_low),
    .refused_high    (refused_high),
    .flagged_low     (flagged_low),
    .flagged_high    (flagged_high),
    .sticky_expected (sticky_expected),
    .own_sync        (spi_sync),
    .done            (spi_done),
    .errors          (spi_errors),
    .spi_sclk        (spi_sclk),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .lanes           (lanes),
    .write_count     (write_count),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_time      (write_time),
    .read_count      (read_count),
    .read_address    (read_address),
    .read_data       (read_data),
    .read_first      (read_first),
    .read_last       (read_last)
  );

  output_monitor monitor (
    .out_clk            (out_clk),
    .rst_n              (rst_n),
    .out_data           (out_data),
    .out_valid          (out_valid),
    .busy               (busy),
    .spi_sclk           (spi_sclk),
    .spi_cs_n           (spi_cs_n),
    .spi_miso           (spi_miso),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            ({port3_data[1:0], port2_data[1:0], port1_data[1:0], port0_data[1:0]}),
    .clk_period         (clk_period),
    .core_reset_count   (core_reset_count),
    .core_reset_time    (core_reset_time),
    .event_count        (event_count),
    .event_words        (event_words),
    .event_length       (event_length),
    .event_header_time  (event_header_time),
    .event_summary_time (event_summary_time),
    .cut_count          (cut_count),
    .quiet_cycles       (quiet_cycles),
    .in_event           (in_event),
    .scan_checks        (scan_checks),
    .capture_checks     (capture_checks),
    .errors             (monitor_errors)
  );

  scoreboard board (
    .clk                (clk),
    .link_clk           (link_clk),
    .rst_n              (rst_n),
    .trigger            (trigger),
    .trigger_busy       (trigger_busy),
    .trigger_force      (trigger_force),
    .busy               (busy),
    .port0_data         (port0_data),
    .port1_data         (port1_data),
    .port2_data         (port2_data),
    .port3_data         (port3_data),
    .port0_frame        (port0_frame),
    .port1_frame        (port1_frame),
    .port2_frame        (port2_frame),
    .port3_frame        (port3_frame),
    .clk_period         (clk_period),
    .lanes              (lanes),
    .event_count        (event_count),
    .event_words        (event_words),
    .event_length       (event_length),
    .event_header_time  (event_header_time),
    .event_summary_time (event_summary_time),
    .quiet_cycles       (quiet_cycles),
    .in_event           (in_event),
    .write_count        (write_count),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_time         (write_time),
    .read_count         (read_count),
    .read_address       (read_address),
    .read_data          (read_data),
    .read_first         (read_first),
    .read_last          (read_last),
    .finish             (finish),
    .events_low         (events_low),
    .events_high        (events_high),
    .refused_low        (refused_low),
    .refused_high       (refused_high),
    .flagged_low        (flagged_low),
    .flagged_high       (flagged_high),
    .sticky_expected    (sticky_expected),
    .settled            (settled),
    .core_reset_count   (core_reset_count),
    .core_reset_time    (core_reset_time),
    .errors             (scoreboard_errors),
    .latency_cycles     (latency_cycles),
    .matched_count      (matched_count),
    .flagged_count      (flagged_count)
  );

  // verdict
  longint clk_cycles;

  always @(posedge clk)
    clk_cycles <= clk_cycles + 1;

  task automatic verdict(string reason);
    int total;
    total = digitizer_errors + spi_errors + monitor_errors + scoreboard_errors;
    $display("run %s: %0d clk cycles, %0d events, %0d cut, errors: digitizer %0d, spi %0d, monitor %0d, scoreboard %0d",
             test_name, clk_cycles, matched_count, cut_count, digitizer_errors, spi_errors, monitor_errors,
             scoreboard_errors);
    $display("FIGURE cycles %0d", clk_cycles);
    if (figures && total == 0 && reason == "") begin
      $display("FIGURE trigger_cycles %0d", trigger_cycles);
      $display("FIGURE trigger_latency_cycles %0d", latency_cycles);
      $display("FIGURE lanes %0d", lanes);
    end
    if (reason != "")
      $display("BENCH FAIL %s", reason);
    else if (total != 0)
      $display("BENCH FAIL %0d errors", total);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    clk_cycles = 0;
    finish = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    // the drivers clear their flags at time 0, and a random start state must not pass for done
    #1;
    wait (digitizer_done === 1'b1 && spi_done === 1'b1);
    #(20.0 * clk_period);
    finish = 1'b1;
    #(clk_period);
    verdict("");
  end

  initial begin
    #(WATCHDOG_CYCLES * 10.0);
    verdict("watchdog");
  end

endmodule
