// Transform, bins 1 to 3

module dft8
  import dmx_pkg::LANES, dmx_pkg::STATE_W, dmx_pkg::OUT_W;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [LANES-1:0][STATE_W-1:0]      branch_y,
  output logic [2:0][OUT_W-1:0]              bin_i,
  output logic [2:0][OUT_W-1:0]              bin_q
);

  // 181/256 for the square root of one half
  localparam int TWIDDLE = 181;

  localparam int DIFF_W = STATE_W + 1;
  localparam int PAIR_W = STATE_W + 2;
  localparam int FULL_W = PAIR_W + 9;

  logic signed [DIFF_W-1:0] difference [4];
  logic signed [DIFF_W-1:0] sum [4];

  logic signed [DIFF_W-1:0] d0;
  logic signed [DIFF_W-1:0] d2;
  logic signed [PAIR_W-1:0] odd_difference;
  logic signed [PAIR_W-1:0] odd_sum;
  logic signed [PAIR_W-1:0] even_real;
  logic signed [PAIR_W-1:0] even_imag;

  // round a sum in units of 1/256 half up and clamp it to 16 bits
  function automatic logic [OUT_W-1:0] round_saturate(logic signed [FULL_W-1:0] value);
    logic signed [FULL_W-1:0] rounded;
    rounded = (value + FULL_W'(128)) >>> 8;
    if (rounded > FULL_W'(2**(OUT_W-1) - 1)) begin
      return {1'b0, {(OUT_W-1){1'b1}}};
    end
    if (rounded < -FULL_W'(2**(OUT_W-1))) begin
      return {1'b1, {(OUT_W-1){1'b0}}};
    end
    return rounded[OUT_W-1:0];
  endfunction

  function automatic logic signed [FULL_W-1:0] scaled(logic signed [DIFF_W-1:0] value);
    return FULL_W'(value) <<< 8;
  endfunction

  function automatic logic signed [FULL_W-1:0] rotated(logic signed [PAIR_W-1:0] value);
    return FULL_W'(value) * FULL_W'(TWIDDLE);
  endfunction

  // form the butterflies
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      difference[n] = DIFF_W'($signed(branch_y[n])) - DIFF_W'($signed(branch_y[n+4]));
      sum[n] = DIFF_W'($signed(branch_y[n])) + DIFF_W'($signed(branch_y[n+4]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d0 <= '0;
      d2 <= '0;
      odd_difference <= '0;
      odd_sum <= '0;
      even_real <= '0;
      even_imag <= '0;
    end else begin
      d0 <= difference[0];
      d2 <= difference[2];
      odd_difference <= PAIR_W'(difference[1]) - PAIR_W'(difference[3]);
      odd_sum <= PAIR_W'(difference[1]) + PAIR_W'(difference[3]);
      even_real <= PAIR_W'(sum[0]) - PAIR_W'(sum[2]);
      even_imag <= PAIR_W'(sum[1]) - PAIR_W'(sum[3]);
    end
  end

  // rotate, round and saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_i <= '0;
      bin_q <= '0;
    end else begin
      bin_i[0] <= round_saturate(scaled(d0) + rotated(odd_difference));
      bin_q[0] <= round_saturate(scaled(d2) + rotated(odd_sum));
      bin_i[1] <= round_saturate(FULL_W'(even_real) <<< 8);
      bin_q[1] <= round_saturate(FULL_W'(even_imag) <<< 8);
      bin_i[2] <= round_saturate(scaled(d0) - rotated(odd_difference));
      bin_q[2] <= round_saturate(rotated(odd_sum) - scaled(d2));
    end
  end

endmodule
