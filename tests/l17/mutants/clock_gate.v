module clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  reg enable_q;

  always @*
    if (!clk)
      enable_q = enable | test_enable;

  assign gated_clk = clk & enable_q;

endmodule
