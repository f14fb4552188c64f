// Branch 0 delay line

module delay_branch
  import dmx_pkg::SECTIONS, dmx_pkg::SAMPLE_W, dmx_pkg::STATE_W;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [SAMPLE_W-1:0] sample,
  output logic [STATE_W-1:0]  y_out
);

  // SECTIONS branch samples of the filter plus two pipeline stages per section
  localparam int DEPTH = 3 * SECTIONS;

  logic [DEPTH-1:0][SAMPLE_W-1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage[0] <= sample;
      for (int i = 1; i < DEPTH; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  // scale to the branch state, sample x 2
  assign y_out = {stage[DEPTH-1][SAMPLE_W-1], stage[DEPTH-1], 1'b0};

endmodule
