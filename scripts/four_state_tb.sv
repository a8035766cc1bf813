`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 10.0;
  localparam real LINK_PERIOD = 10.0;
  localparam real SPI_PERIOD = 100.0;
  localparam int RESET_CYCLES = 10;
  localparam int RUN_CYCLES = 300;

  reg         clk = 1'b0;
  reg         link_clk = 1'b0;
  reg         rst_n = 1'b0;
  reg  [9:0]  port_data = 10'd0;
  reg         port_frame = 1'b0;
  reg         spi_sclk = 1'b0;
  reg         spi_cs_n = 1'b1;
  reg         spi_mosi = 1'b0;
  wire [15:0] out_data;
  wire        out_clk;
  wire        out_valid;
  wire        busy;
  wire        spi_miso;

  hodonin_roc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .link_clk    (link_clk),
    .port0_data  (port_data),
    .port0_frame (port_frame),
    .port1_data  (port_data ^ 10'h155),
    .port1_frame (port_frame),
    .port2_data  (port_data ^ 10'h2aa),
    .port2_frame (port_frame),
    .port3_data  (~port_data),
    .port3_frame (port_frame),
    .trigger     (1'b0),
    .out_data    (out_data),
    .out_clk     (out_clk),
    .out_valid   (out_valid),
    .busy        (busy),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .test_mode   (1'b0),
    .scan_en     (1'b0)
  );

  // link_clk runs at the same rate with an unrelated phase
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(LINK_PERIOD * 0.33);
    forever #(LINK_PERIOD / 2) link_clk = ~link_clk;
  end

  // digitizer ports, one strip a cycle, frame with strip 0
  reg [2:0] strip = 3'd0;
  always @(negedge link_clk) begin
    port_frame <= strip == 3'd0;
    port_data <= {strip, 7'h35} + port_data[9:3];
    strip <= strip + 3'd1;
  end

  int failures = 0;
  bit judging = 1'b0;
  bit in_reset = 1'b1;

  task automatic report(input string what);
    failures++;
    if (failures <= 10) begin
      $display("%0d ns: %s (out_valid %b, busy %b, spi_miso %b, out_clk %b, out_data %h)", $time, what,
               out_valid, busy, spi_miso, out_clk, out_data);
    end
  endtask

  // outputs, sampled 2 ns after each clock edge once the reset has reached every flop
  always @(clk) begin
    #2;
    if (judging) begin
      if (out_clk !== clk) begin
        report("out_clk does not follow clk");
      end
      if (^{out_valid, busy, spi_miso, out_data} === 1'bx) begin
        report(in_reset ? "unknown output during reset" : "unknown output after reset");
      end else if (in_reset && {out_valid, busy, spi_miso, out_data} !== '0) begin
        report("output high during reset");
      end
    end
  end

  // spi frame
  task automatic spi_read(input [6:0] address, output [15:0] data);
    reg [31:0] frame;
    frame = {1'b1, address, 24'd0};
    data = 16'd0;
    spi_cs_n = 1'b0;
    #(SPI_PERIOD);
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      spi_mosi = frame[bit_index];
      #(SPI_PERIOD / 2);
      spi_sclk = 1'b1;
      if (spi_miso !== 1'b0 && spi_miso !== 1'b1) begin
        report("unknown spi_miso at a rising spi_sclk");
      end
      data = {data[14:0], spi_miso};
      #(SPI_PERIOD / 2);
      spi_sclk = 1'b0;
    end
    #(SPI_PERIOD);
    spi_cs_n = 1'b1;
  endtask

  initial begin
    reg [15:0] identity;

    // reset, held for more than four cycles of either clock before the outputs are judged
    repeat (5) @(negedge clk);
    judging = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;

    repeat (RUN_CYCLES) @(negedge clk);
    spi_read(7'h00, identity);
    if (identity[15:8] !== 8'h52) begin
      report($sformatf("ID reads %h", identity));
    end
    repeat (RUN_CYCLES) @(negedge clk);

    if (failures == 0) begin
      $display("ID %h, outputs known through reset and %0d cycles after it", identity, 2 * RUN_CYCLES + 420);
      $display("FOUR STATE PASS");
    end else begin
      $display("%0d failed samples", failures);
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
