`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 4096;
  localparam real PERIOD = 40.0;

  logic        clk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [15:0] out_data;
  wire         out_clk;
  wire         out_valid;
  wire         busy;
  wire         spi_miso;

  hodonin_roc dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .link_clk    (1'b0),
    .port0_data  ({8'd0, scan_in[1:0]}),
    .port0_frame (1'b0),
    .port1_data  ({8'd0, scan_in[3:2]}),
    .port1_frame (1'b0),
    .port2_data  ({8'd0, scan_in[5:4]}),
    .port2_frame (1'b0),
    .port3_data  ({8'd0, scan_in[7:6]}),
    .port3_frame (1'b0),
    .trigger     (1'b0),
    .out_data    (out_data),
    .out_clk     (out_clk),
    .out_valid   (out_valid),
    .busy        (busy),
    .spi_sclk    (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .test_mode   (1'b1),
    .scan_en     (1'b1)
  );

  always #(PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  bit observed [CHAINS][MAX_CYCLES];
  int cycles;
  int failures;

  // cycles after which the pattern reproduces itself on a chain, or -1
  function automatic int measured_length(int chain);
    int found;
    found = -1;
    for (int delay = 0; delay < cycles / 2 && found < 0; delay++) begin
      int errors;
      errors = 0;
      for (int cycle = delay; cycle < cycles; cycle++) begin
        errors += int'(observed[chain][cycle] != pattern[chain][cycle - delay]);
      end
      if (errors == 0) begin
        found = delay;
      end
    end
    return found;
  endfunction

  initial begin
    int longest = 0;
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = 2 * longest + 64;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d cycles exceed the pattern store", longest);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = 1'($urandom);
      end
    end

    // let the clock gates open in shift
    repeat (4) @(posedge clk);

    // the tester drives a quarter period after the edge and strobes just before the next one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD * 0.7);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = out_data[chain];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int first;
      errors = 0;
      first = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (observed[chain][cycle] != pattern[chain][cycle - length[chain]]) begin
          errors++;
          if (first < 0) begin
            first = cycle;
          end
        end
      end
      if (errors == 0) begin
        $display("chain %0d: %0d cycles, %0d bits out as shifted in", chain, length[chain],
                 cycles - length[chain]);
      end else begin
        int measured;
        measured = measured_length(chain);
        failures++;
        if (measured >= 0) begin
          $display("chain %0d: shifts in %0d cycles, %0d expected", chain, measured, length[chain]);
        end else begin
          $display("chain %0d: %0d of %0d bits wrong, first at cycle %0d; the pattern never comes out",
                   chain, errors, cycles - length[chain], first);
        end
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "%0d chains failed", failures);
    end
  end

  initial begin
    #(PERIOD * (2 * MAX_CYCLES + 100));
    $fatal(1, "watchdog");
  end

endmodule
