module map_write_gate (
  input        clk,
  input        rst_n,
  input        req,
  input        write,
  input [8:0]  addr,
  input [31:0] wdata,
  input        bist_en,
  input        bist_req,
  input        bist_write,
  input [8:0]  bist_addr,
  input [31:0] bist_wdata,
  input [31:0] dout
);

  (* gclk *) reg step;

  logic        gold_men, gold_wen, gold_ren, mutant_men, mutant_wen, mutant_ren;
  logic [8:0]  gold_addr, mutant_addr;
  logic [31:0] gold_din, mutant_din, gold_rdata, mutant_rdata;

  sram_512x32 u_gold (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .req (req), .write (write), .addr (addr), .wdata (wdata),
    .rdata (gold_rdata), .bist_en (bist_en), .bist_req (bist_req), .bist_write (bist_write),
    .bist_addr (bist_addr), .bist_wdata (bist_wdata), .\u_macro.A_DOUT (dout),
    .\u_macro.A_MEN (gold_men), .\u_macro.A_WEN (gold_wen), .\u_macro.A_REN (gold_ren),
    .\u_macro.A_ADDR (gold_addr), .\u_macro.A_DIN (gold_din)
  );

  sram_512x32_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .req (req), .write (write), .addr (addr), .wdata (wdata),
    .rdata (mutant_rdata), .bist_en (bist_en), .bist_req (bist_req), .bist_write (bist_write),
    .bist_addr (bist_addr), .bist_wdata (bist_wdata), .\u_macro.A_DOUT (dout),
    .\u_macro.A_MEN (mutant_men), .\u_macro.A_WEN (mutant_wen), .\u_macro.A_REN (mutant_ren),
    .\u_macro.A_ADDR (mutant_addr), .\u_macro.A_DIN (mutant_din)
  );

  // clock and register-driven inputs
  logic started = 0;
  logic clk_last;
  logic rise;

  assign rise = started && clk && !clk_last;

  logic [1:0] age = 0;

  // both copies start in reset, as the chip does at power-up
  always @(posedge step) begin
    started <= 1;
    clk_last <= clk;
    if (age != 2'd3)
      age <= age + 2'd1;
    if (age < 2'd2)
      assume (!rst_n);
    if (started) begin
      assume (clk != $past(clk));
      if (!rise) begin
        assume ($stable(req) && $stable(write) && $stable(addr) && $stable(wdata) && $stable(dout));
        assume ($stable(bist_en) && $stable(bist_req) && $stable(bist_write) && $stable(bist_addr));
        assume ($stable(bist_wdata));
        assume (!rst_n || $past(rst_n));
      end

`ifndef BACK_TO_BACK
      // map_accum writes a map sram at most every other cycle
      if (rise)
        assume (!(req && write && $past(req && write)));
`endif
    end
  end

  // before each rising edge the macro sees the same request, and the same data for a write
  always @(posedge step)
    if (age == 2'd3 && !clk) begin
      assert (gold_men == mutant_men && gold_wen == mutant_wen && gold_ren == mutant_ren);
      assert (!gold_men || gold_addr == mutant_addr);
      assert (!(gold_men && gold_wen) || gold_din == mutant_din);
      assert (gold_rdata == mutant_rdata);
      cover (gold_men && gold_wen && rst_n);
    end

endmodule
