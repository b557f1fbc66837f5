module subpixel_fit #(
  parameter int LAGS = 13
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic [LAGS*36-1:0]  hold_bank,
  output logic                shift_valid,
  output logic signed [10:0]  shift,
  output logic                busy
);

  localparam int LAG_HALF = (LAGS - 1) / 2;
  localparam int INDEX_WIDTH = $clog2(LAGS);
  localparam logic [INDEX_WIDTH-1:0] CENTRE = INDEX_WIDTH'(LAG_HALF);
  localparam logic [INDEX_WIDTH-1:0] LAST = INDEX_WIDTH'(2 * LAG_HALF);

  typedef enum logic [3:0] {
    IDLE,
    SEARCH,
    COMPARE,
    LOWER,
    UPPER,
    DIFFERENCE,
    PREPARE,
    DIVIDE,
    RESULT
  } phase_t;

  phase_t                   phase_q;
  logic [INDEX_WIDTH-1:0]   read_index_q;
  logic [INDEX_WIDTH-1:0]   candidate_index_q;
  logic [INDEX_WIDTH-1:0]   best_index_q;
  logic signed [35:0]       candidate_q;
  logic signed [35:0]       best_q;
  logic signed [35:0]       lower_q;
  logic [41:0]              remainder_q;
  logic [35:0]              divisor_q;
  logic                     negative_q;
  logic [4:0]               quotient_q;
  logic [2:0]               step_q;

  assign busy = (phase_q != IDLE);

  // hold bank read, zero outside the lag range
  function automatic logic [35:0] bank_word(input logic [LAGS*36-1:0] bank, input logic [INDEX_WIDTH-1:0] index);
    bank_word = '0;
    for (int slot = 0; slot < LAGS; slot++) begin
      if (index == INDEX_WIDTH'(slot)) begin
        bank_word = bank[slot*36 +: 36];
      end
    end
  endfunction

  // peak search in the order 0, -1, +1, -2, +2, ...
  logic                   replace;
  logic [INDEX_WIDTH-1:0] winner_index;
  logic [INDEX_WIDTH-1:0] next_index;

  assign replace      = (candidate_q > best_q);
  assign winner_index = replace ? candidate_index_q : best_index_q;
  assign next_index   = (read_index_q >= CENTRE) ? LAST - read_index_q - 1'b1 : LAST - read_index_q;

  // differences around the peak
  logic [35:0] curvature;
  logic        falling;
  logic [35:0] slope;

  assign curvature = 2 * best_q - lower_q - candidate_q;
  assign falling   = (candidate_q < lower_q);
  assign slope     = falling ? lower_q - candidate_q : candidate_q - lower_q;

  // restoring division step against 2D scaled to the top quotient bit
  logic [41:0] scaled_divisor;
  logic        fits;

  assign scaled_divisor = {1'b0, divisor_q, 5'b0};
  assign fits           = (remainder_q >= scaled_divisor);

  // shift from peak lag and fraction
  logic              flat;
  logic signed [5:0] peak_lag;
  logic signed [5:0] fraction;

  assign flat     = (best_index_q == '0) || (best_index_q == LAST) || (divisor_q == '0);
  assign peak_lag = 6'(best_index_q) - 6'(LAG_HALF);
  assign fraction = flat ? 6'sd0 : negative_q ? -$signed({1'b0, quotient_q}) : $signed({1'b0, quotient_q});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q      <= IDLE;
      read_index_q <= CENTRE;
      step_q       <= '0;
      shift_valid  <= 1'b0;
      shift        <= '0;
    end else begin
      shift_valid <= 1'b0;
      case (phase_q)
        IDLE: begin
          if (start) begin
            read_index_q <= next_index;
            phase_q      <= SEARCH;
          end
        end
        SEARCH: begin
          read_index_q <= next_index;
          if (read_index_q == LAST) begin
            phase_q <= COMPARE;
          end
        end
        COMPARE: begin
          read_index_q <= winner_index - 1'b1;
          phase_q      <= LOWER;
        end
        LOWER: begin
          read_index_q <= best_index_q + 1'b1;
          phase_q      <= UPPER;
        end
        UPPER: begin
          phase_q <= DIFFERENCE;
        end
        DIFFERENCE: begin
          phase_q <= PREPARE;
        end
        PREPARE: begin
          step_q  <= '0;
          phase_q <= DIVIDE;
        end
        DIVIDE: begin
          step_q <= step_q + 1'b1;
          if (step_q == 3'd4) begin
            phase_q <= RESULT;
          end
        end
        default: begin
          read_index_q <= CENTRE;
          shift_valid  <= 1'b1;
          shift        <= $signed({peak_lag, 5'b0}) + 11'(fraction);
          phase_q      <= IDLE;
        end
      endcase
    end
  end

  // datapath, qualified by the phase
  always_ff @(posedge clk) begin
    candidate_q       <= bank_word(hold_bank, read_index_q);
    candidate_index_q <= read_index_q;

    // the most negative start value lets lag 0 win the first compare, as |C| < 2^34
    if (phase_q == IDLE) begin
      best_q <= {1'b1, 35'b0};
    end else if ((phase_q == SEARCH || phase_q == COMPARE) && replace) begin
      best_q       <= candidate_q;
      best_index_q <= candidate_index_q;
    end

    if (phase_q == UPPER) begin
      lower_q <= candidate_q;
    end

    case (phase_q)
      DIFFERENCE: begin
        remainder_q <= 42'(slope);
        divisor_q   <= curvature;
        negative_q  <= falling;
      end
      PREPARE: begin
        remainder_q <= {remainder_q[36:0], 5'b0} + 42'(divisor_q);
      end
      DIVIDE: begin
        remainder_q <= (fits ? remainder_q - scaled_divisor : remainder_q) << 1;
        quotient_q  <= {quotient_q[3:0], fits};
      end
      default: begin
      end
    endcase
  end

  // a new A-line may not start a fit that is still running, and the hold bank must stay put meanwhile
  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n) start |-> !busy);
  bank_stable: assert property (@(posedge clk) disable iff (!rst_n) busy |-> $stable(hold_bank));

endmodule
