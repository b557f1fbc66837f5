module link_rx (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        flag_rst_n,
  input  logic        link_valid,
  input  logic        link_start,
  input  logic [23:0] link_data,
  input  logic        stall_hold,
  input  logic        clear_flags,
  output logic        link_stall,
  output logic        pixel_fifo_empty,
  output logic        pixel_fifo_overflow,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pixel_ready,
  output logic        pixel_valid,
  output logic [47:0] pixel_data,
  output logic        pixel_line_start,
  output logic        pixel_line_empty
);

  // the stall rises at the first edge that sees fewer than 7 free entries, so 6 are still free then. The word in the
  // input register, the word sent at that edge and the 4 words of the allowance write at most 6 entries, one each
  // where every word is a line start that finds the previous A-line without a pixel.
  localparam int STALL_ROOM = 7;

  logic        valid_q;
  logic        start_q;
  logic [23:0] data_q;
  logic        in_line_q;
  logic        have_first_q;
  logic        first_start_q;
  logic [23:0] first_q;
  logic        pixel_write;
  logic        empty_write;
  logic        entry_write;
  logic        wr_full;
  logic [4:0]  wr_room;
  logic        entry_drop;
  logic        rd_empty;
  logic [49:0] rd_data;

  // input registers
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      valid_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      valid_q <= link_valid;
      start_q <= link_start;
    end
  end

  always_ff @(posedge link_clk) begin
    data_q <= link_data;
  end

  // pixel assembly
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      in_line_q     <= 1'b0;
      have_first_q  <= 1'b0;
      first_start_q <= 1'b0;
    end else if (valid_q) begin
      if (start_q) begin
        in_line_q     <= 1'b1;
        have_first_q  <= 1'b1;
        first_start_q <= 1'b1;
      end else if (in_line_q) begin
        have_first_q <= ~have_first_q;
        if (have_first_q) begin
          first_start_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge link_clk) begin
    if (valid_q && !(have_first_q && !start_q)) begin
      first_q <= data_q;
    end
  end

  assign pixel_write = valid_q & ~start_q & have_first_q;

  // a line start that finds the previous one still without a pixel ends an A-line of length 0, which takes an
  // entry of its own so that the core counts it
  assign empty_write = valid_q & start_q & first_start_q;
  assign entry_write = pixel_write | empty_write;
  assign entry_drop = entry_write & wr_full;

  async_fifo #(.WIDTH(50), .DEPTH_LOG2(4)) u_pixel_fifo (
    .wr_clk   (link_clk),
    .wr_rst_n (link_rst_n),
    .wr_en    (entry_write),
    .wr_data  ({empty_write, first_start_q, data_q, first_q}),
    .wr_full  (wr_full),
    .wr_room  (wr_room),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_en    (pixel_ready),
    .rd_data  (rd_data),
    .rd_empty (rd_empty)
  );

  assign pixel_fifo_empty = (wr_room == 5'd16);

  // flow control and restart stall
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_stall <= 1'b1;
    end else begin
      link_stall <= stall_hold | (wr_room < 5'(STALL_ROOM));
    end
  end

  // the flag survives a restart, so it is cleared by the chip reset alone
  always_ff @(posedge link_clk or negedge flag_rst_n) begin
    if (!flag_rst_n) begin
      pixel_fifo_overflow <= 1'b0;
    end else if (entry_drop) begin
      pixel_fifo_overflow <= 1'b1;
    end else if (clear_flags) begin
      pixel_fifo_overflow <= 1'b0;
    end
  end

  assign pixel_valid = ~rd_empty;
  assign pixel_line_empty = rd_data[49];
  assign pixel_line_start = rd_data[48];
  assign pixel_data = rd_data[47:0];

endmodule
