module lag_correlator #(
  parameter int LAGS = 13
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic                 line_start,
  input  logic                 line_end,
  input  logic signed [14:0]   cur_sample,
  input  logic signed [14:0]   prev_sample,
  output logic                 hold_valid,
  output logic [LAGS*36-1:0]   hold_bank
);

  localparam int LAG_HALF = (LAGS - 1) / 2;
  localparam int GROUPS = (LAGS + 2) / 5;

  // input registers
  logic               valid_q;
  logic               start_q;
  logic               end_q;
  logic signed [14:0] cur_q;
  logic signed [14:0] prev_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      start_q <= 1'b0;
      end_q   <= 1'b0;
    end else begin
      valid_q <= in_valid;
      start_q <= in_valid & line_start;
      end_q   <= in_valid & line_end;
    end
  end

  // an idle cycle carries a zero current sample, so its products add nothing
  always_ff @(posedge clk) begin
    cur_q  <= in_valid ? cur_sample : '0;
    prev_q <= prev_sample;
  end

  // tapped delay line, tap i meets lag LAG_HALF - i
  // prev is kept as high x 256 + low with low = prev[7:0] taken as signed, so each half product has an
  // 8-bit signed multiplier. The taps are reset because stale taps meet the zero current samples at the
  // start of a line, and an unknown tap would make that zero product unknown in simulation.
  logic signed [7:0]     prev_high;
  logic [LAGS-1:0][15:0] tap_q;

  assign prev_high = {prev_q[14], prev_q[14:8]} + 8'(prev_q[7]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_q <= '0;
    end else if (valid_q) begin
      tap_q <= {tap_q[LAGS-2:0], prev_high, prev_q[7:0]};
    end
  end

  // current sample fan-out, one copy per group of multipliers
  logic [GROUPS-1:0][14:0] cur_copies;

  for (genvar group = 0; group < GROUPS; group++) begin : g_fanout
    (* keep *) logic [14:0] cur_copy_q;

    always_ff @(posedge clk) begin
      cur_copy_q <= cur_q;
    end

    assign cur_copies[group] = cur_copy_q;
  end

  // start and end markers beside the multiply-accumulate pipeline
  logic start_operand_q;
  logic start_half_q;
  logic end_operand_q;
  logic end_half_q;
  logic end_sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_operand_q <= 1'b0;
      start_half_q    <= 1'b0;
      end_operand_q   <= 1'b0;
      end_half_q      <= 1'b0;
      end_sum_q       <= 1'b0;
      hold_valid      <= 1'b0;
    end else begin
      start_operand_q <= start_q;
      start_half_q    <= start_operand_q;
      end_operand_q   <= end_q;
      end_half_q      <= end_operand_q;
      end_sum_q       <= end_half_q;
      hold_valid      <= end_sum_q;
    end
  end

  // multiply-accumulates
  logic [LAGS-1:0][35:0] sums;

  for (genvar tap = 0; tap < LAGS; tap++) begin : g_mac
    logic signed [14:0] cur_operand;
    logic signed [7:0]  prev_high_operand;
    logic signed [7:0]  prev_low_operand;
    logic signed [21:0] low_q;
    logic signed [21:0] high_q;
    logic signed [35:0] sum_q;

    assign cur_operand       = cur_copies[tap * GROUPS / LAGS];
    assign prev_high_operand = tap_q[tap][15:8];
    assign prev_low_operand  = tap_q[tap][7:0];

    // half products, added in the accumulate stage
    always_ff @(posedge clk) begin
      low_q  <= cur_operand * prev_low_operand;
      high_q <= cur_operand * prev_high_operand;
      sum_q  <= (start_half_q ? 36'sd0 : sum_q) + 36'(high_q) * 256 + 36'(low_q);
    end

    assign sums[tap] = sum_q;
  end

  // hold bank, lag -LAG_HALF in the lowest word
  always_ff @(posedge clk) begin
    if (end_sum_q) begin
      for (int tap = 0; tap < LAGS; tap++) begin
        hold_bank[(2 * LAG_HALF - tap) * 36 +: 36] <= sums[tap];
      end
    end
  end

endmodule
