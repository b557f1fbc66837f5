`timescale 1ns/1ps

module bist_tb;

  import octa_model_pkg::*;

  localparam real CORE_PERIOD = 8.503;
  localparam real LINK_PERIOD = 20.0;
  localparam real RING_PERIOD = 100.0;
  localparam real RESET_LENGTH = 300.0;
  localparam int SETTLE_RING_EDGES = 3;
  localparam int POLLS = 5;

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

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  initial begin
    #3.0;
    forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  end
  initial begin
    #37.0;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // a read bit of u_buf1_hi stuck at 1, for the run that must fail
  initial
    if ($test$plusargs("stuck_bit"))
      force dut.\u_core.u_buffers.u_buf1_hi.u_macro .A_DOUT[45] = 1'b1;

  int errors = 0;

  function automatic bit [63:0] ring_signature(logic [RING_BITS-1:0] image, int sram);
    if (sram < 6)
      return image[48 + 64 * sram +: 64];
    return {32'h0, image[432 + 32 * (sram - 6) +: 32]};
  endfunction

  initial begin
    logic [RING_BITS-1:0] image;
    logic [RING_BITS-1:0] value;
    bist_result_t expected;
    bit [63:0] signature;
    int polls;
    realtime start_time;

    expected = bist_run();

    #200.0;
    rst_n = 0;
    #(RESET_LENGTH);
    rst_n = 1;
    repeat (SETTLE_RING_EDGES)
      @(posedge ring_clk);

    // start in core soft reset
    value = '0;
    value[CORE_SOFT_RESET] = 1;
    value[BIST_START] = 1;
    ring_access(value, image);
    start_time = $realtime;
    $display("%0.1f ns: start loaded", $realtime);

    // poll with the start bit clear until done
    value[BIST_START] = 0;
    polls = 0;
    do begin
      ring_access(value, image);
      polls++;
      if ($isunknown(image[47:0])) begin
        errors++;
        $error("status image has unknown bits: %h", image[47:0]);
      end
      $display("%0.1f ns: poll %0d reads done %b, fail %b, busy %b", $realtime, polls, image[BIST_DONE],
               image[BIST_FAIL], image[BIST_BUSY]);
    end while (image[BIST_DONE] !== 1'b1 && polls < POLLS);

    if (image[BIST_DONE] !== 1'b1) begin
      errors++;
      $error("bist_done not set after %0d polls", polls);
    end
    if (image[BIST_FAIL] !== 1'b0) begin
      errors++;
      $error("bist_fail reads %b", image[BIST_FAIL]);
    end
    if (image[BIST_BUSY] !== 1'b0) begin
      errors++;
      $error("bist_busy reads %b after done", image[BIST_BUSY]);
    end
    for (int sram = 0; sram < SRAMS; sram++) begin
      signature = ring_signature(image, sram);
      if (signature !== expected.signature[sram]) begin
        errors++;
        $error("%s signature %h, model %h", sram_name(sram), signature, expected.signature[sram]);
      end else begin
        $display("%s signature %h equals the model's", sram_name(sram), signature);
      end
    end

    $display("FIGURE bist_fail %0d", image[BIST_FAIL]);
    $display("FIGURE bist_faults %0d", errors);
    $display("FIGURE bist_polls %0d", polls);
    if (errors == 0)
      $display("bist: pass, done after %0d polls and %0.1f us, fail 0, all signatures equal the model's", polls,
               ($realtime - start_time) / 1000.0);
    else
      $error("bist: %0d faults", errors);
    $finish;
  end

endmodule
