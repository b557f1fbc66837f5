module reset_seq (
  input  logic clk,
  input  logic rst_n,
  input  logic restart_request,
  input  logic pixel_fifo_empty,
  input  logic core_stream_active,
  output logic stream_reset,
  output logic stall_hold,
  output logic streaming
);

  typedef enum logic [2:0] {
    STREAMING,
    ALLOWANCE,
    DRAIN,
    IN_RESET,
    RELEASE
  } phase_t;

  localparam int STALL_CYCLES     = 32;
  localparam int ALLOWANCE_CYCLES = 8;
  localparam int RESET_CYCLES     = 4;

  phase_t     phase_q;
  logic [5:0] stall_count_q;
  logic [2:0] phase_count_q;
  logic       stall_long;

  assign stall_long = (stall_count_q == 6'(STALL_CYCLES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q       <= IN_RESET;
      stall_hold    <= 1'b1;
      stream_reset  <= 1'b1;
      streaming     <= 1'b0;
      stall_count_q <= '0;
      phase_count_q <= '0;
    end else begin
      if (stall_hold && !stall_long) begin
        stall_count_q <= stall_count_q + 6'd1;
      end

      case (phase_q)
        STREAMING: begin
          if (restart_request) begin
            phase_q       <= ALLOWANCE;
            stall_hold    <= 1'b1;
            streaming     <= 1'b0;
            stall_count_q <= '0;
            phase_count_q <= '0;
          end
        end

        // words that the link may still send after seeing the stall
        ALLOWANCE: begin
          phase_count_q <= phase_count_q + 3'd1;
          if (phase_count_q == 3'(ALLOWANCE_CYCLES - 1)) begin
            phase_q <= DRAIN;
          end
        end

        DRAIN: begin
          if (pixel_fifo_empty) begin
            phase_q       <= IN_RESET;
            stream_reset  <= 1'b1;
            phase_count_q <= '0;
          end
        end

        IN_RESET: begin
          if (phase_count_q != 3'(RESET_CYCLES - 1)) begin
            phase_count_q <= phase_count_q + 3'd1;
          end else if (!restart_request) begin
            phase_q      <= RELEASE;
            stream_reset <= 1'b0;
          end
        end

        RELEASE: begin
          if (restart_request) begin
            phase_q       <= ALLOWANCE;
            phase_count_q <= '0;
          end else if (core_stream_active && stall_long) begin
            phase_q    <= STREAMING;
            stall_hold <= 1'b0;
            streaming  <= 1'b1;
          end
        end

        default: begin
          phase_q      <= IN_RESET;
          stall_hold   <= 1'b1;
          stream_reset <= 1'b1;
          streaming    <= 1'b0;
        end
      endcase
    end
  end

endmodule
