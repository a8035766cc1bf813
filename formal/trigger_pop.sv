module trigger_pop #(
  parameter bit SHARED_LINK_RESET = 1'b1
) (
  input  wire         clk,
  input  wire         link_clk,
  input  logic        reset_source_n,
  input  logic        core_side_source_n,
  input  logic        link_release,
  input  logic        core_release,
  input  logic        flush,
  input  logic        push,
  input  logic [28:0] push_entry,
  input  logic        pop
);

  // reset nets
  // Both ends of the crossing are asserted asynchronously by one source
  // (rst_n or the link reset request) and each is released at an edge of
  // its own clock after any number of cycles, which covers the two-flop
  // reset synchronizers of either side. Test mode, where every reset
  // equals rst_n, is not modelled.
  logic core_source_n;
  logic rst_link_n;
  logic rst_link_crossing_n;

  assign core_source_n = SHARED_LINK_RESET ? reset_source_n : core_side_source_n;

  always_ff @(posedge link_clk or negedge reset_source_n) begin
    if (!reset_source_n) begin
      rst_link_n <= 1'b0;
    end else if (link_release) begin
      rst_link_n <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge core_source_n) begin
    if (!core_source_n) begin
      rst_link_crossing_n <= 1'b0;
    end else if (core_release) begin
      rst_link_crossing_n <= 1'b1;
    end
  end

  // the checked FIFO
  // Clocks, pushes, pops and the core-reset flush are free. A metastable
  // synchronizer stage settles to the old or the new value of its bit, and
  // the crossing paths are held under one clock period, so with Gray
  // pointers a sample sees either the pointer before or after one write or
  // read. The free interleaving of the two clock edges covers both.
  logic        entry_valid;
  logic [28:0] entry;

  trigger_fifo u_trigger_fifo (
    .link_clk            (link_clk),
    .rst_link_n          (rst_link_n),
    .push                (push),
    .push_entry          (push_entry),
    .clk                 (clk),
    .rst_link_crossing_n (rst_link_crossing_n),
    .flush               (flush),
    .pop                 (pop),
    .entry_valid         (entry_valid),
    .entry               (entry)
  );

  // pushes and pops since each side left reset, modulo 16
  logic [3:0] pushed;
  logic [3:0] popped;
  logic [3:0] outstanding;

  always_ff @(posedge link_clk or negedge rst_link_n) begin
    if (!rst_link_n) begin
      pushed <= '0;
    end else if (push && !u_trigger_fifo.full) begin
      pushed <= pushed + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_link_crossing_n) begin
    if (!rst_link_crossing_n) begin
      popped <= '0;
    end else if (entry_valid && (pop || flush)) begin
      popped <= popped + 4'd1;
    end
  end

  assign outstanding = pushed - popped;

  // start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!reset_source_n);
    end
  end

  // never more pops than pushes, never more than four held
  always_comb begin
    no_phantom_pop: assert (outstanding <= 4'd4);
  end

  // reachability
  always_comb begin
    cover_full: cover (outstanding == 4'd4 && rst_link_crossing_n);
    cover_pop_after_reset: cover (popped == 4'd2 && pushed == 4'd3 && flush);
  end

endmodule
