`timescale 1ns/1ps

module scan_tb;

  localparam real SHIFT_PERIOD = 50.0;
  localparam int CHAINS = 4;
  localparam int MARGIN = 100;

  logic core_clk = 0;
  logic rst_n = 1;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [23:0] link_data = '0;
  wire ring_out;
  wire link_stall;
  wire [7:0] map_data;
  wire map_valid;

  // link and ring clocks stay low, since test mode replaces them with core_clk
  octa_chip dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .ring_clk   (1'b0),
    .ring_sel   (1'b0),
    .ring_in    (1'b0),
    .link_clk   (1'b0),
    .link_valid (1'b0),
    .link_start (1'b0),
    .link_data  (link_data),
    .ring_out   (ring_out),
    .link_stall (link_stall),
    .map_data   (map_data),
    .map_valid  (map_valid)
  );

  int expected_length [CHAINS];
  int measured_length [CHAINS];
  int shifts;
  bit [CHAINS-1:0] pattern [$];
  logic [CHAINS-1:0] observed [$];
  int errors = 0;

  initial begin
    int longest;
    int unsigned seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), expected_length[chain])) begin
        $error("no stitched length for chain %0d (+chain%0d=N)", chain, chain);
        $finish;
      end
      longest = expected_length[chain] > longest ? expected_length[chain] : longest;
    end

    // enough shifts to fill every chain with the pattern and empty it again
    shifts = 2 * longest + MARGIN;
    for (int cycle = 0; cycle < shifts; cycle++)
      pattern.push_back(CHAINS'($urandom));

    // scan inputs change at the falling edge, outputs are read just before the rising edge
    for (int cycle = 0; cycle < shifts; cycle++) begin
      link_data[CHAINS-1:0] = pattern[cycle];
      #(SHIFT_PERIOD / 2.0 - 1.0);
      observed.push_back(map_data[CHAINS-1:0]);
      #1.0;
      core_clk = 1;
      #(SHIFT_PERIOD / 2.0);
      core_clk = 0;
    end
    observed.push_back(map_data[CHAINS-1:0]);

    // observed[m] is pattern[m - length]: the shortest length at which the whole flush agrees
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured_length[chain] = -1;
      for (int length = 1; length <= shifts - MARGIN && measured_length[chain] < 0; length++) begin
        bit agrees;
        agrees = 1;
        for (int cycle = length; cycle <= shifts && agrees; cycle++)
          if (observed[cycle][chain] !== pattern[cycle - length][chain])
            agrees = 0;
        if (agrees)
          measured_length[chain] = length;
      end
      $display("FIGURE scan_chain%0d_length %0d", chain, measured_length[chain]);
      if (measured_length[chain] < 0) begin
        errors++;
        $error("chain %0d: map_data[%0d] never repeats the pattern from link_data[%0d]", chain, chain, chain);
      end else if (measured_length[chain] != expected_length[chain]) begin
        errors++;
        $error("chain %0d: %0d flops shift, the stitching made %0d", chain, measured_length[chain],
               expected_length[chain]);
      end else begin
        $display("chain %0d: %0d flops, %0d pattern bits out intact", chain, measured_length[chain],
                 shifts + 1 - measured_length[chain]);
      end
    end

    if (errors == 0)
      $display("scan: pass, %0d chains flushed in %0d shifts at %0.0f ns", CHAINS, shifts, SHIFT_PERIOD);
    else
      $error("scan: %0d chains failed", errors);
    $finish;
  end

endmodule
