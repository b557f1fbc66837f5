module async_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,
  output logic [DEPTH_LOG2:0]   wr_room,
  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int POINTER_WIDTH = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0] storage_q [DEPTH];

  logic [POINTER_WIDTH-1:0] wr_bin_q;
  logic [POINTER_WIDTH-1:0] wr_bin_next;
  logic [POINTER_WIDTH-1:0] wr_gray_q;
  logic [POINTER_WIDTH-1:0] rd_gray_at_wr;
  logic [POINTER_WIDTH-1:0] rd_bin_at_wr;
  logic [POINTER_WIDTH-1:0] wr_used;
  logic                     wr_push;
  logic [POINTER_WIDTH-1:0] rd_bin_q;
  logic [POINTER_WIDTH-1:0] rd_bin_next;
  logic [POINTER_WIDTH-1:0] rd_gray_q;
  logic [POINTER_WIDTH-1:0] wr_gray_at_rd;
  logic                     rd_pop;

  // write side
  assign wr_push = wr_en & ~wr_full;
  assign wr_bin_next = wr_bin_q + POINTER_WIDTH'(wr_push);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      storage_q[wr_bin_q[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  sync_bit #(.WIDTH(POINTER_WIDTH)) u_rd_ptr_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_at_wr)
  );

  always_comb begin
    for (int i = 0; i < POINTER_WIDTH; i++) begin
      rd_bin_at_wr[i] = ^(rd_gray_at_wr >> i);
    end
  end

  assign wr_used = wr_bin_q - rd_bin_at_wr;
  assign wr_room = (DEPTH_LOG2 + 1)'(DEPTH) - wr_used;
  assign wr_full = wr_used[DEPTH_LOG2];

  // read side
  assign rd_empty = (rd_gray_q == wr_gray_at_rd);
  assign rd_pop = rd_en & ~rd_empty;
  assign rd_bin_next = rd_bin_q + POINTER_WIDTH'(rd_pop);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
    end else begin
      rd_bin_q  <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  sync_bit #(.WIDTH(POINTER_WIDTH)) u_wr_ptr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_at_rd)
  );

  assign rd_data = storage_q[rd_bin_q[DEPTH_LOG2-1:0]];

endmodule
