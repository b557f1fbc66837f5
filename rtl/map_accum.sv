module map_accum (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        capture_rst_n,
  input  logic        link_clk,
  input  logic        link_rst_n,

  input  logic        result_valid,
  input  logic [26:0] result_tag,
  input  logic [12:0] lane0_term,
  input  logic [12:0] lane1_term,

  input  logic        readout_start,
  input  logic [13:0] noise_floor,
  output logic        pixel_written,
  output logic        readout_done,

  output logic [7:0]  map_data,
  output logic        map_valid,

  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  output logic [63:0] bist_rdata
);

  // sum of the pixel's four terms, two lanes over two cycles
  logic        result_half;
  logic [13:0] partial_sum;
  logic        pixel_valid;
  logic [14:0] pixel_correlation;
  logic [13:0] pixel_structure;
  logic [8:0]  pixel_addr;
  logic        pixel_high;
  logic        pixel_add;

  assign result_half = result_tag[10];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum <= '0;
      pixel_valid <= 1'b0;
      pixel_correlation <= '0;
      pixel_structure <= '0;
      pixel_addr <= '0;
      pixel_high <= 1'b0;
      pixel_add <= 1'b0;
    end else begin
      pixel_valid <= result_valid && result_half;
      if (result_valid && !result_half)
        partial_sum <= 14'(lane0_term) + 14'(lane1_term);
      if (result_valid && result_half) begin
        pixel_correlation <= 15'(partial_sum) + 15'(lane0_term) + 15'(lane1_term);
        pixel_structure <= result_tag[26:13];
        pixel_addr <= result_tag[8:0];
        pixel_high <= result_tag[9];
        pixel_add <= result_tag[12:11] != 2'd0;
      end
    end
  end

  // read at the pixel's edge, add in the cycle after the capture register, write three edges later
  logic [2:0]  accum_valid;
  logic [14:0] accum_correlation;
  logic [13:0] accum_structure;
  logic [8:0]  accum_addr;
  logic        accum_high;
  logic        accum_add;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      accum_valid <= '0;
      accum_correlation <= '0;
      accum_structure <= '0;
      accum_addr <= '0;
      accum_high <= 1'b0;
      accum_add <= 1'b0;
    end else begin
      accum_valid <= {accum_valid[1:0], pixel_valid};
      if (accum_valid[0]) begin
        accum_correlation <= pixel_correlation;
        accum_structure <= pixel_structure;
        accum_addr <= pixel_addr;
        accum_high <= pixel_high;
        accum_add <= pixel_add;
      end
    end
  end

  assign pixel_written = accum_valid[2];

  // readout
  logic        readout_active;
  logic        readout_issued;
  logic [9:0]  readout_index;
  logic        readout_read;
  logic [4:0]  readout_pending;
  logic        room_ok;
  logic [15:0] floor_limit;
  logic [2:0]  readout_valid;
  logic [2:0]  readout_high;
  logic        fifo_write;
  logic [7:0]  fifo_data;
  logic [4:0]  fifo_room;

  assign readout_read = readout_active && !readout_issued && room_ok;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_active <= 1'b0;
      readout_issued <= 1'b0;
      readout_index <= '0;
      readout_done <= 1'b0;
      floor_limit <= '0;
      readout_valid <= '0;
      readout_high <= '0;
    end else begin
      readout_done <= 1'b0;
      readout_valid <= {readout_valid[1:0], readout_read};
      readout_high <= {readout_high[1:0], readout_index[9]};

      if (readout_start) begin
        readout_active <= 1'b1;
        readout_issued <= 1'b0;
        readout_index <= '0;
        floor_limit <= 16'(noise_floor) * 16'd3;
      end else if (readout_read) begin
        readout_index <= readout_index + 10'd1;
        if (readout_index == 10'd1023)
          readout_issued <= 1'b1;
      end else if (readout_active && readout_issued && readout_pending == '0) begin
        readout_active <= 1'b0;
        readout_done <= 1'b1;
      end
    end
  end

  // Reads are issued only while the fifo has room for every byte in flight. The room is one cycle old,
  // so two places are kept free for the read issued meanwhile.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_pending <= '0;
      room_ok <= 1'b0;
    end else begin
      room_ok <= fifo_room >= readout_pending + 5'd2;
      if (readout_read && !fifo_write)
        readout_pending <= readout_pending + 5'd1;
      else if (fifo_write && !readout_read)
        readout_pending <= readout_pending - 5'd1;
    end
  end

  // sram ports, reads on one cycle parity and writes on the other
  logic        write_slot;
  logic [31:0] map_rdata_lo;
  logic [31:0] map_rdata_hi;
  logic [31:0] accum_rdata;
  logic [31:0] accum_word;
  logic        lo_req;
  logic        hi_req;
  logic [8:0]  map_addr;

  assign write_slot = accum_valid[2];
  assign accum_rdata = accum_high ? map_rdata_hi : map_rdata_lo;
  assign accum_word[15:0] = (accum_add ? accum_rdata[15:0] : 16'd0) + 16'(accum_correlation);
  assign accum_word[31:16] = (accum_add ? accum_rdata[31:16] : 16'd0) + 16'(accum_structure);

  always_comb begin
    lo_req = 1'b0;
    hi_req = 1'b0;
    map_addr = pixel_addr;
    if (write_slot) begin
      lo_req = !accum_high;
      hi_req = accum_high;
      map_addr = accum_addr;
    end else if (readout_read) begin
      lo_req = !readout_index[9];
      hi_req = readout_index[9];
      map_addr = readout_index[8:0];
    end else if (pixel_valid && pixel_add) begin
      lo_req = !pixel_high;
      hi_req = pixel_high;
    end
  end

  sram_512x32 u_map_lo (
    .clk        (clk),
    .rst_n      (capture_rst_n),
    .req        (lo_req),
    .write      (write_slot),
    .addr       (map_addr),
    .wdata      (accum_word),
    .rdata      (map_rdata_lo),
    .bist_en    (bist_en),
    .bist_req   (bist_req),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_512x32 u_map_hi (
    .clk        (clk),
    .rst_n      (capture_rst_n),
    .req        (hi_req),
    .write      (write_slot),
    .addr       (map_addr),
    .wdata      (accum_word),
    .rdata      (map_rdata_hi),
    .bist_en    (bist_en),
    .bist_req   (bist_req),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  assign bist_rdata = {map_rdata_hi, map_rdata_lo};

  // map byte: 0 below three times the noise floor, else 255 x (1 - c / 49,152) rounded
  logic [31:0] readout_word;
  logic        byte_valid;
  logic        byte_keep;
  logic [15:0] byte_headroom;
  logic [7:0]  byte_value;

  assign readout_word = readout_high[2] ? map_rdata_hi : map_rdata_lo;
  assign byte_value = 8'((23'(byte_headroom) * 23'd85 + 23'd8192) >> 14);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      byte_keep <= 1'b0;
      byte_headroom <= '0;
      fifo_write <= 1'b0;
      fifo_data <= '0;
    end else begin
      byte_valid <= readout_valid[2];
      if (readout_valid[2]) begin
        byte_keep <= readout_word[31:16] >= floor_limit;
        byte_headroom <= 16'd49152 - readout_word[15:0];
      end
      fifo_write <= byte_valid;
      if (byte_valid)
        fifo_data <= byte_keep ? byte_value : 8'd0;
    end
  end

  // core to link crossing
  logic [7:0] fifo_read_data;
  logic       fifo_empty;

  async_fifo #(
    .WIDTH      (8),
    .DEPTH_LOG2 (4)
  ) u_map_fifo (
    .wr_clk   (clk),
    .wr_rst_n (rst_n),
    .wr_en    (fifo_write),
    .wr_data  (fifo_data),
    .wr_full  (),
    .wr_room  (fifo_room),
    .rd_clk   (link_clk),
    .rd_rst_n (link_rst_n),
    .rd_en    (!fifo_empty),
    .rd_data  (fifo_read_data),
    .rd_empty (fifo_empty)
  );

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      map_valid <= 1'b0;
      map_data <= '0;
    end else begin
      map_valid <= !fifo_empty;
      if (!fifo_empty)
        map_data <= fifo_read_data;
    end
  end

endmodule
