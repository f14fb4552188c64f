// Coefficient commit, main side

module coef_ctrl
  import dmx_pkg::LOAD_LINE;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               request,
  input  logic               link_up,
  // The frame start is not used in this revision. Revision B drives coef_load
  // from a pending flop and this input, so the port stays.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               frame_next,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LOAD_LINE:0] load_line,
  output logic               acknowledge
);

  logic                 take;
  logic                 busy;
  logic                 coef_load;
  logic [LOAD_LINE:1]   line;

  // take each request once
  assign take = request & ~busy & link_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      coef_load <= 1'b0;
      line <= '0;
      acknowledge <= 1'b0;
    end else begin
      busy <= take | (busy & ~(acknowledge & ~request));
      coef_load <= take;
      line <= {line[LOAD_LINE-1:1], coef_load};
      acknowledge <= line[LOAD_LINE] | (acknowledge & request);
    end
  end

  assign load_line = {line, coef_load};

endmodule
