module mem_bist (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         core_stream_in_reset,
  output logic         gate_enable,
  output logic         busy,
  output logic         done,
  output logic         fail,
  output logic         hold_request,
  output logic [447:0] signature,
  output logic         bist_en,
  output logic         bist_req,
  output logic         bist_write,
  output logic [8:0]   bist_addr,
  output logic [63:0]  bist_wdata64,
  output logic [31:0]  bist_wdata32,
  input  logic [383:0] buffer_rdata,
  input  logic [63:0]  map_rdata
);

  localparam logic [63:0] POLY64 = 64'h0000_0000_0000_001B;
  localparam logic [31:0] POLY32 = 32'h0040_0007;

  // the request takes up to 3 link cycles to reach the restart sequencer, and a release made just before it
  // shows here within about 13 core cycles, so a stream reset still seen after 16 is held for the whole run.
  localparam int PENDING_CYCLES = 16;

  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    SETTLE,
    MARCH,
    TAIL
  } phase_t;

  phase_t      phase_q;
  logic        busy_q;
  logic        done_q;
  logic        fail_q;
  logic [3:0]  wait_q;
  logic        stream_reset_seen;
  logic        background_q;
  logic [2:0]  element_q;
  logic [8:0]  step_q;
  logic        second_q;
  logic        even_q;
  logic        odd_q;
  logic [1:0]  read_pipe_q;
  logic [1:0]  even_pipe_q;
  logic [1:0]  odd_pipe_q;
  logic [7:0]  mismatch_q;
  logic [63:0] buffer_misr_q [6];
  logic [31:0] map_misr_q [2];
  logic        is_read;
  logic        value;
  logic        descending;
  logic [8:0]  address;
  logic        address_done;
  logic        last_op;

  sync_bit u_stream_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_stream_in_reset),
    .q     (stream_reset_seen)
  );

  assign gate_enable = start | busy_q;
  assign busy = busy_q;
  assign hold_request = busy_q;
  assign done = done_q;
  assign fail = fail_q;

  // march C- operation at the current position
  assign is_read = (element_q != 3'd0) && !second_q;
  assign value = is_read ? (element_q == 3'd2 || element_q == 3'd4) : (element_q == 3'd1 || element_q == 3'd3);
  assign descending = (element_q == 3'd3 || element_q == 3'd4);
  assign address = descending ? ~step_q : step_q;
  assign address_done = (element_q == 3'd0 || element_q == 3'd5) || second_q;
  assign last_op = address_done && (step_q == 9'd511) && (element_q == 3'd5) && background_q;

  // sequence
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q      <= IDLE;
      wait_q       <= '0;
      busy_q       <= 1'b0;
      done_q       <= 1'b0;
      bist_en      <= 1'b0;
      background_q <= 1'b0;
      element_q    <= '0;
      step_q       <= '0;
      second_q     <= 1'b0;
    end else begin
      case (phase_q)
        IDLE: begin
          if (start) begin
            phase_q      <= PENDING;
            wait_q       <= '0;
            busy_q       <= 1'b1;
            done_q       <= 1'b0;
            background_q <= 1'b0;
            element_q    <= '0;
            step_q       <= '0;
            second_q     <= 1'b0;
          end
        end

        PENDING: begin
          if (wait_q != 4'(PENDING_CYCLES - 1)) begin
            wait_q <= wait_q + 4'd1;
          end else if (stream_reset_seen) begin
            phase_q <= SETTLE;
            wait_q  <= '0;
          end
        end

        SETTLE: begin
          wait_q <= wait_q + 4'd1;
          if (wait_q == 4'd1) begin
            phase_q <= MARCH;
            bist_en <= 1'b1;
          end
        end

        MARCH: begin
          if (address_done) begin
            second_q <= 1'b0;
            if (step_q == 9'd511) begin
              step_q <= '0;
              if (element_q == 3'd5) begin
                element_q    <= '0;
                background_q <= 1'b1;
              end else begin
                element_q <= element_q + 3'd1;
              end
            end else begin
              step_q <= step_q + 9'd1;
            end
          end else begin
            second_q <= 1'b1;
          end
          if (last_op) begin
            phase_q <= TAIL;
            wait_q  <= '0;
          end
        end

        // two idle cycles, A_BIST_EN falls, two more cycles, done
        TAIL: begin
          wait_q <= wait_q + 4'd1;
          if (wait_q == 4'd2) begin
            bist_en <= 1'b0;
          end
          if (wait_q == 4'd4) begin
            phase_q <= IDLE;
            busy_q  <= 1'b0;
            done_q  <= 1'b1;
          end
        end

        default: begin
          phase_q <= IDLE;
          busy_q  <= 1'b0;
          bist_en <= 1'b0;
        end
      endcase
    end
  end

  // operation registers
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_req   <= 1'b0;
      bist_write <= 1'b0;
      bist_addr  <= '0;
      even_q     <= 1'b0;
      odd_q      <= 1'b0;
    end else if (phase_q == MARCH) begin
      bist_req   <= 1'b1;
      bist_write <= ~is_read;
      bist_addr  <= address;
      even_q     <= value ^ (background_q & ~address[0]);
      odd_q      <= value ^ (background_q & address[0]);
    end else begin
      bist_req <= 1'b0;
    end
  end

  assign bist_wdata64 = {32{odd_q, even_q}};
  assign bist_wdata32 = {16{odd_q, even_q}};

  // read data arrive from the wrappers' capture registers two edges after the request
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe_q <= '0;
      even_pipe_q <= '0;
      odd_pipe_q  <= '0;
    end else begin
      read_pipe_q <= {read_pipe_q[0], bist_req & ~bist_write};
      even_pipe_q <= {even_pipe_q[0], even_q};
      odd_pipe_q  <= {odd_pipe_q[0], odd_q};
    end
  end

  // signatures and compare
  logic [63:0] expected64;
  logic [31:0] expected32;

  assign expected64 = {32{odd_pipe_q[1], even_pipe_q[1]}};
  assign expected32 = {16{odd_pipe_q[1], even_pipe_q[1]}};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 6; i++) begin
        buffer_misr_q[i] <= '0;
      end
      for (int i = 0; i < 2; i++) begin
        map_misr_q[i] <= '0;
      end
      mismatch_q <= '0;
      fail_q     <= 1'b0;
    end else if (phase_q == IDLE && start) begin
      for (int i = 0; i < 6; i++) begin
        buffer_misr_q[i] <= '0;
      end
      for (int i = 0; i < 2; i++) begin
        map_misr_q[i] <= '0;
      end
      mismatch_q <= '0;
      fail_q     <= 1'b0;
    end else begin
      if (read_pipe_q[1]) begin
        for (int i = 0; i < 6; i++) begin
          buffer_misr_q[i] <= {buffer_misr_q[i][62:0], 1'b0} ^ (buffer_misr_q[i][63] ? POLY64 : '0) ^ buffer_rdata[64*i +: 64];
        end
        for (int i = 0; i < 2; i++) begin
          map_misr_q[i] <= {map_misr_q[i][30:0], 1'b0} ^ (map_misr_q[i][31] ? POLY32 : '0) ^ map_rdata[32*i +: 32];
        end
      end
      for (int i = 0; i < 6; i++) begin
        mismatch_q[i] <= read_pipe_q[1] && (buffer_rdata[64*i +: 64] != expected64);
      end
      for (int i = 0; i < 2; i++) begin
        mismatch_q[6+i] <= read_pipe_q[1] && (map_rdata[32*i +: 32] != expected32);
      end
      fail_q <= fail_q | (|mismatch_q);
    end
  end

  assign signature = {map_misr_q[1], map_misr_q[0], buffer_misr_q[5], buffer_misr_q[4], buffer_misr_q[3],
                      buffer_misr_q[2], buffer_misr_q[1], buffer_misr_q[0]};

endmodule
