// Polyphase commutator

module commutator
  import dmx_pkg::LANES, dmx_pkg::SAMPLE_W;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [LANES*SAMPLE_W-1:0]            word,
  output logic [LANES-1:0][SAMPLE_W-1:0]       branch_sample
);

  logic [LANES-1:1][SAMPLE_W-1:0] previous;

  // hold lanes 1 to 7 of the previous word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= '0;
    end else begin
      for (int lane = 1; lane < LANES; lane++) begin
        previous[lane] <= word[lane*SAMPLE_W +: SAMPLE_W];
      end
    end
  end

  // branch n takes x[8k - n]
  always_comb begin
    branch_sample[0] = word[SAMPLE_W-1:0];
    for (int branch = 1; branch < LANES; branch++) begin
      branch_sample[branch] = previous[LANES-branch];
    end
  end

endmodule
