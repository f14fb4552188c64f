// Two-flop synchronizer with a random first stage

module sync_bit (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic d_before = 1'bx;
  logic d_now = 1'bx;
  realtime changed_at = -1.0e9;
  real window_ns = 5.0;
  int unsigned state = 1;
  int near_changes = 0;
  int late_changes = 0;

  // Seed each instance from the run's seed and its own path, so that the bits draw apart
  initial begin
    automatic int unsigned seed = 1;
    automatic string path = $sformatf("%m");
    void'($value$plusargs("late_seed=%d", seed));
    void'($value$plusargs("late_window_ns=%f", window_ns));
    state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    for (int n = 0; n < path.len(); n++) state = (state ^ path[n]) * 32'h0100_0193;
    if (state == 0) state = 1;
  end

  // Keep the value before the last change of d
  always @(d) begin
    d_before = d_now;
    d_now = d;
    changed_at = $realtime;
  end

  // A change less than window_ns before the edge may resolve to the old value, which delays it by one cycle.
  // The window must stay shorter than either clock period, so that a later change is never taken first.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      q <= 1'b0;
    end else begin
      if ($realtime - changed_at < window_ns && d_before !== d) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        near_changes++;
        if (state[31]) late_changes++;
        first_stage <= state[31] ? d_before : d;
      end else begin
        first_stage <= d;
      end
      q <= first_stage;
    end
  end

  final $display("late sync %m: %0d changes near an edge, %0d taken late", near_changes, late_changes);

endmodule
