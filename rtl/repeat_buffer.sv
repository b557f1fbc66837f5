module repeat_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         capture_rst_n,

  input  logic         write_valid,
  input  logic [1:0]   write_buffer,
  input  logic [1:0]   write_line,
  input  logic [7:0]   write_depth,
  input  logic [63:0]  write_word,

  input  logic [1:0]   current_buffer,
  input  logic [1:0]   previous_buffer,
  input  logic [1:0]   read_line,
  input  logic         current_read,
  input  logic [7:0]   current_depth,
  input  logic         previous_read,
  input  logic [7:0]   previous_depth,
  output logic [61:0]  current_data,
  output logic [61:0]  previous_data,

  input  logic         bist_en,
  input  logic         bist_req,
  input  logic         bist_write,
  input  logic [8:0]   bist_addr,
  input  logic [63:0]  bist_wdata,
  output logic [383:0] bist_rdata
);

  logic [5:0]       sram_req;
  logic [5:0]       sram_write;
  logic [5:0][8:0]  sram_addr;
  logic [5:0][63:0] sram_rdata;

  // port select per sram, the write port first
  always_comb begin
    for (int sram = 0; sram < 6; sram++) begin
      logic write_hit;
      logic current_hit;
      logic previous_hit;

      write_hit = write_valid && write_buffer == 2'(sram / 2) && write_line[1] == 1'(sram % 2);
      current_hit = current_read && current_buffer == 2'(sram / 2) && read_line[1] == 1'(sram % 2);
      previous_hit = previous_read && previous_buffer == 2'(sram / 2) && read_line[1] == 1'(sram % 2);

      sram_req[sram] = write_hit || current_hit || previous_hit;
      sram_write[sram] = write_hit;
      if (write_hit)
        sram_addr[sram] = {write_line[0], write_depth};
      else if (current_hit)
        sram_addr[sram] = {read_line[0], current_depth};
      else
        sram_addr[sram] = {read_line[0], previous_depth};
    end
  end

  // buffer k holds A-lines 0 and 1 in its lo sram and 2 and 3 in its hi sram
  sram_512x64 u_buf0_lo (
    .clk        (clk),
    .rst_n      (capture_rst_n),
    .req        (sram_req[0]),
    .write      (sram_write[0]),
    .addr       (sram_addr[0]),
    .wdata      (write_word),
    .rdata      (sram_rdata[0]),
    .bist_en    (bist_en),
    .bist_req   (bist_req),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_512x64 u_buf0_hi (
    .clk        (clk),
    .rst_n      (capture_rst_n),
    .req        (sram_req[1]),
    .write      (sram_write[1]),
    .addr       (sram_addr[1]),
    .wdata      (write_word),
    .rdata      (sram_rdata[1]),
    .bist_en    (bist_en),
    .bist_req   (bist_req),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_512x64 u_buf1_lo (
    .clk        (clk),
    .rst_n      (capture_rst_n),
    .req        (sram_req[2]),
    .write      (sram_write[2]),
    .addr       (sram_addr[2]),
    .wdata      (write_word),
    .rdata      (sram_rdata[2]),
    .bist_en    (bist_en),
    .bist_req   (bist_req),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_512x64 u_buf1_hi (
    .clk        (clk),
    .rst_n      (capture_rst_n),
    .req        (sram_req[3]),
    .write      (sram_write[3]),
    .addr       (sram_addr[3]),
    .wdata      (write_word),
    .rdata      (sram_rdata[3]),
    .bist_en    (bist_en),
    .bist_req   (bist_req),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_512x64 u_buf2_lo (
    .clk        (clk),
    .rst_n      (capture_rst_n),
    .req        (sram_req[4]),
    .write      (sram_write[4]),
    .addr       (sram_addr[4]),
    .wdata      (write_word),
    .rdata      (sram_rdata[4]),
    .bist_en    (bist_en),
    .bist_req   (bist_req),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  sram_512x64 u_buf2_hi (
    .clk        (clk),
    .rst_n      (capture_rst_n),
    .req        (sram_req[5]),
    .write      (sram_write[5]),
    .addr       (sram_addr[5]),
    .wdata      (write_word),
    .rdata      (sram_rdata[5]),
    .bist_en    (bist_en),
    .bist_req   (bist_req),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  assign bist_rdata = sram_rdata;

  // stream selects, delayed to the capture registers
  logic [2:0] current_select;
  logic [2:0] previous_select;
  logic [2:0] current_select_q [3];
  logic [2:0] previous_select_q [3];

  assign current_select = {current_buffer, read_line[1]};
  assign previous_select = {previous_buffer, read_line[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        current_select_q[stage] <= '0;
        previous_select_q[stage] <= '0;
      end
    end else begin
      current_select_q[0] <= current_select;
      previous_select_q[0] <= previous_select;
      for (int stage = 1; stage < 3; stage++) begin
        current_select_q[stage] <= current_select_q[stage - 1];
        previous_select_q[stage] <= previous_select_q[stage - 1];
      end
    end
  end

  // selects 6 and 7 do not occur and read buffer 2, so that every select has a word
  logic [7:0][63:0] stream_rdata;

  assign stream_rdata = {sram_rdata[5:4], sram_rdata};

  // stream registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_data <= '0;
      previous_data <= '0;
    end else begin
      current_data <= stream_rdata[current_select_q[2]][61:0];
      previous_data <= stream_rdata[previous_select_q[2]][61:0];
    end
  end

endmodule
