`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_PERIOD = 8.503;
  localparam real LINK_PERIOD = 20.0;
  localparam real RING_PERIOD = 100.0;
  localparam real RESET_LENGTH = 300.0;
  localparam int SETTLE_RING_EDGES = 3;
  localparam int STALL_FALL_LINK_EDGES = 40;

  logic core_clk = 0;
  logic link_clk = 0;
  logic ring_clk = 0;
  logic rst_n = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic ring_sel = 0;
  logic ring_in = 0;
  logic link_valid = 0;
  logic link_start = 0;
  logic [23:0] link_data = '0;
  wire ring_out;
  wire link_stall;
  wire [7:0] map_data;
  wire map_valid;

  octa_chip dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .ring_clk   (ring_clk),
    .ring_sel   (ring_sel),
    .ring_in    (ring_in),
    .link_clk   (link_clk),
    .link_valid (link_valid),
    .link_start (link_start),
    .link_data  (link_data),
    .ring_out   (ring_out),
    .link_stall (link_stall),
    .map_data   (map_data),
    .map_valid  (map_valid)
  );

  `include "ring_host.svh"

  int unsigned seed = 1;
  int errors = 0;
  int samples = 0;
  bit judging = 0;

  // clocks at random phases
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fork
      begin
        #($urandom_range(8000) / 1000.0);
        forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
      end
      begin
        #($urandom_range(20000) / 1000.0);
        forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
      end
      begin
        #($urandom_range(100000) / 1000.0);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
      end
    join
  end

  // the link carries noise throughout, since words during and after reset must be discarded
  always @(posedge link_clk) begin
    #5.0;
    link_valid = $urandom_range(1);
    link_start = $urandom_range(1);
    link_data = $urandom;
  end

  // control outputs, every nanosecond from the assertion of rst_n on
  always #1.0 begin
    if (judging) begin
      samples++;
      if ($isunknown({link_stall, map_valid, ring_out})) begin
        errors++;
        if (errors <= 10)
          $error("%0.1f ns: link_stall %b, map_valid %b, ring_out %b", $realtime, link_stall, map_valid, ring_out);
      end
      if (!rst_n && (link_stall !== 1'b1 || map_valid !== 1'b0)) begin
        errors++;
        if (errors <= 10)
          $error("%0.1f ns: in reset link_stall %b, map_valid %b", $realtime, link_stall, map_valid);
      end
    end
  end

  initial begin
    logic [RING_BITS-1:0] image;
    logic [RING_BITS-1:0] value;
    int edges;

    // a while from the start state with the clocks running, then the reset at its minimum length
    #(200.0 + $urandom_range(800));
    $display("reset: before rst_n, link_stall %b, map_valid %b, ring_out %b", link_stall, map_valid, ring_out);
    rst_n = 0;
    #1.0;
    judging = 1;
    #(RESET_LENGTH - 1.0);
    rst_n = 1;
    $display("reset: released at %0.1f ns", $realtime);

    // run the stream: link_stall must fall and every output stay known
    repeat (SETTLE_RING_EDGES)
      @(posedge ring_clk);
    value = '0;
    value[RUN] = 1;
    ring_access(value, image);
    if ($isunknown(image[47:0])) begin
      errors++;
      $error("status image has unknown bits: %h", image[47:0]);
    end
    edges = 0;
    while (link_stall !== 1'b0 && edges < STALL_FALL_LINK_EDGES) begin
      @(posedge link_clk);
      edges++;
    end
    if (link_stall !== 1'b0) begin
      errors++;
      $error("link_stall did not fall within %0d link cycles of setting run", STALL_FALL_LINK_EDGES);
    end
    repeat (200)
      @(posedge link_clk);

    $display("FIGURE reset_samples %0d", samples);
    $display("FIGURE reset_faults %0d", errors);
    if (errors == 0)
      $display("reset: pass, control outputs known from rst_n on (seed %0d)", seed);
    else
      $error("reset: %0d faults", errors);
    $finish;
  end

endmodule
