module decorr_lane #(
  parameter int TAG_WIDTH = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [11:0]          current,
  input  logic [11:0]          previous_lo,
  input  logic [11:0]          previous_hi,
  input  logic [4:0]           fraction,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [12:0]          term
);

  localparam int LATENCY = 7;

  // reciprocal seeds r0 = floor(2^23 / (129 + 2t)) and their remainders
  function automatic logic [63:0][15:0] seed_table();
    for (int index = 0; index < 64; index++) begin
      seed_table[index] = 16'((1 << 23) / (129 + 2 * index));
    end
  endfunction

  function automatic logic [63:0][7:0] remainder_table();
    for (int index = 0; index < 64; index++) begin
      remainder_table[index] = 8'((1 << 23) % (129 + 2 * index));
    end
  endfunction

  localparam logic [63:0][15:0] SEEDS = seed_table();
  localparam logic [63:0][7:0] REMAINDERS = remainder_table();

  function automatic logic [4:0] leading_zeros(input logic [24:0] value);
    leading_zeros = '0;
    for (int bit_index = 0; bit_index < 25; bit_index++) begin
      if (value[bit_index]) begin
        leading_zeros = 5'(24 - bit_index);
      end
    end
  endfunction

  // valid and tag beside the data
  logic [LATENCY-1:0]                valid_pipe;
  logic [LATENCY-1:0][TAG_WIDTH-1:0] tag_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe <= {tag_pipe[LATENCY-2:0], in_tag};
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_tag   = tag_pipe[LATENCY-1];

  // 1: inputs
  logic [11:0] a_in;
  logic [11:0] q0_in;
  logic [11:0] q1_in;
  logic [4:0]  g_in;

  always_ff @(posedge clk) begin
    a_in  <= current;
    q0_in <= previous_lo;
    q1_in <= previous_hi;
    g_in  <= fraction;
  end

  // 2: interpolation, then a + b and a - b
  logic [16:0]        weighted;
  logic [11:0]        b_interp;
  logic [12:0]        sum_ab;
  logic signed [12:0] difference_ab;

  assign weighted = q0_in * (17'd32 - 17'(g_in)) + q1_in * g_in + 17'd16;
  assign b_interp = weighted[16:5];

  always_ff @(posedge clk) begin
    sum_ab        <= a_in + b_interp;
    difference_ab <= a_in - b_interp;
  end

  // 3: den = A^2 + B^2 and num = 2AB from the two squares
  // both amplitudes zero give den = num = 1, which normalizes like A = B and so yields 4096
  logic [25:0] sum_square;
  logic [23:0] difference_square;
  logic [25:0] square_total;
  logic [25:0] square_gap;
  logic        both_zero;
  logic [24:0] den;
  logic [24:0] num;

  assign sum_square        = sum_ab * sum_ab;
  assign difference_square = 24'(difference_ab * difference_ab);
  assign square_total      = sum_square + 26'(difference_square);
  assign square_gap        = sum_square - 26'(difference_square);
  assign both_zero         = (sum_ab == '0);

  always_ff @(posedge clk) begin
    den <= square_total[25:1] | 25'(both_zero);
    num <= square_gap[25:1] | 25'(both_zero);
  end

  // 4: normalization, keeping mden[23:8] as mh without its top bit, which is always set
  logic [4:0]  norm_shift;
  logic [24:0] den_shifted;
  logic [24:0] num_shifted;
  logic [15:0] mh;
  logic [16:0] nh;

  assign norm_shift  = leading_zeros(den);
  assign den_shifted = den << norm_shift;
  assign num_shifted = num << norm_shift;

  always_ff @(posedge clk) begin
    mh <= den_shifted[23:8];
    nh <= num_shifted[24:8];
  end

  // 5: seed and Newton product
  // with w = mh[9:0] - 512 and (129 + 2t) x r0 = 2^23 - remainder, mh x r0 = 2^32 - remainder x 2^9 + w x r0,
  // so p = 2^16 + p_offset needs only a 10 x 16 product
  // r0 lies in [2^15, 2^16), so its top bit is not stored
  logic [5:0]         seed_index;
  logic signed [9:0]  midpoint_offset;
  logic [15:0]        r0;
  logic signed [26:0] product_offset;
  logic [14:0]        r0_seed;
  logic signed [10:0] p_offset;
  logic [16:0]        nh_seed;

  assign seed_index      = mh[15:10];
  assign midpoint_offset = {~mh[9], mh[8:0]};
  assign r0              = SEEDS[seed_index];
  assign product_offset  = midpoint_offset * $signed({1'b0, r0}) - $signed({1'b0, REMAINDERS[seed_index], 9'b0});

  always_ff @(posedge clk) begin
    r0_seed  <= r0[14:0];
    p_offset <= product_offset[26:16];
    nh_seed  <= nh;
  end

  // 6: refined reciprocal r1 = (r0 x e) >> 16 with e = 2^16 - p_offset
  logic signed [33:0] r0_e;
  logic [15:0]        r1;
  logic [16:0]        nh_r1;

  assign r0_e = $signed({3'b001, r0_seed, 16'b0}) - $signed({2'b01, r0_seed}) * p_offset;

  always_ff @(posedge clk) begin
    r1    <= r0_e[31:16];
    nh_r1 <= nh_seed;
  end

  // 7: term
  logic [33:0] ratio;
  logic [13:0] rounded;

  assign ratio   = nh_r1 * r1 + 34'h80000;
  assign rounded = ratio[33:20];

  always_ff @(posedge clk) begin
    term <= (rounded > 14'd4096) ? 13'd4096 : rounded[12:0];
  end

endmodule
