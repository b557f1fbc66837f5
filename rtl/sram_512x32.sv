module sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata
);

  logic        req_q;
  logic        write_q;
  logic        read_q;
  logic [8:0]  addr_q;
  logic [31:0] wdata_q;
  logic [31:0] macro_dout;

  // request registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q   <= 1'b0;
      write_q <= 1'b0;
      read_q  <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
    end else begin
      req_q   <= req;
      write_q <= write;
      read_q  <= req & ~write;
      addr_q  <= addr;
      wdata_q <= wdata;
    end
  end

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (req_q),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_req),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (~bist_write),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({32{1'b1}})
  );

  // read capture, placed at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

  // the macro takes its port from A_BIST_EN at each edge, so an access next to a change would reach the wrong port
  bist_switch_quiet: assert property (@(posedge clk) disable iff (!rst_n)
    (bist_en != $past(bist_en)) |-> !(req_q || (bist_en && bist_req)) && !$past(req_q || (bist_en && bist_req)));

  bist_excludes_port: assert property (@(posedge clk) disable iff (!rst_n)
    bist_en |-> !req_q);

endmodule
