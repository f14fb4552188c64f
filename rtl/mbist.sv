// Memory self-test controller

module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        link_up,
  output logic        acknowledge,
  output logic        busy,
  output logic        hold,
  output logic        done,
  output logic        op_enable,
  output logic        op_write,
  output logic [7:0]  op_address,
  output logic        op_even,
  output logic        op_odd,
  input  logic [9:0]  fail,
  output logic [9:0]  flags,
  output logic [16:0] first_failure
);

  // March C- elements
  localparam logic [2:0] WRITE_ZERO = 3'd0;
  localparam logic [2:0] UP_READ_ZERO = 3'd1;
  localparam logic [2:0] UP_READ_ONE = 3'd2;
  localparam logic [2:0] DOWN_READ_ZERO = 3'd3;
  localparam logic [2:0] DOWN_READ_ONE = 3'd4;
  localparam logic [2:0] FINAL_READ = 3'd5;

  // delay from the operation register to the returning fail bits
  localparam int LINE = 4;

  typedef struct packed {
    logic       enable;
    logic       background;
    logic [2:0] element;
    logic [7:0] address;
  } trace_t;

  logic             start;
  logic             in_reset;
  logic             clk_test;

  logic             running;
  logic             background;
  logic [2:0]       element;
  logic [7:0]       address;
  logic             second;

  logic             paired;
  logic             down;
  logic             element_end;
  logic             last_operation;
  logic [2:0]       element_next;
  logic             down_next;
  logic [7:0]       address_next;
  logic             value;

  logic             op_background;
  logic [2:0]       op_element;
  trace_t [LINE-1:0] line;
  logic             draining;
  logic             finish;
  logic [3:0]       lowest;

  // take a request once, while idle
  assign start = request & ~acknowledge & ~busy & link_up;

  // The gate opens in reset for a simulation that starts from a random state.
  assign in_reset = ~rst_n;

  clock_gate u_gate (
    .clk(clk),
    .enable(start | busy | in_reset),
    .test_enable(scan_en),
    .gated_clk(clk_test)
  );

  // step through the March elements
  assign paired = (element != WRITE_ZERO) && (element != FINAL_READ);
  assign down = (element == DOWN_READ_ZERO) || (element == DOWN_READ_ONE);
  assign element_end = (paired ? second : 1'b1) && (address == (down ? 8'd0 : 8'd255));
  assign last_operation = element_end & (element == FINAL_READ) & background;
  assign element_next = (element == FINAL_READ) ? WRITE_ZERO : element + 3'd1;
  assign down_next = (element_next == DOWN_READ_ZERO) || (element_next == DOWN_READ_ONE);

  always_comb begin
    if (element_end) begin
      address_next = down_next ? 8'd255 : 8'd0;
    end else if (paired && !second) begin
      address_next = address;
    end else if (down) begin
      address_next = address - 8'd1;
    end else begin
      address_next = address + 8'd1;
    end
  end

  // The read of a pair expects the value that the element before wrote,
  // and its write leaves the other value.
  assign value = second ? (element == UP_READ_ZERO || element == DOWN_READ_ZERO)
                        : (element == UP_READ_ONE || element == DOWN_READ_ONE);

  // The sequence runs on after its last operation while the results drain.
  // Nothing is issued then, so it needs no hold.
  always_ff @(posedge clk_test or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      background <= 1'b0;
      element <= WRITE_ZERO;
      address <= 8'd0;
      second <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      background <= 1'b0;
      element <= WRITE_ZERO;
      address <= 8'd0;
      second <= 1'b0;
    end else begin
      running <= running & ~last_operation;
      background <= background ^ (element_end & (element == FINAL_READ));
      element <= element_end ? element_next : element;
      address <= address_next;
      second <= paired & ~second;
    end
  end

  // issue one operation per cycle, with the checkerboard from address bit 0
  always_ff @(posedge clk_test or negedge rst_n) begin
    if (!rst_n) begin
      op_enable <= 1'b0;
      op_write <= 1'b0;
      op_address <= 8'd0;
      op_even <= 1'b0;
      op_odd <= 1'b0;
      op_background <= 1'b0;
      op_element <= WRITE_ZERO;
    end else begin
      op_enable <= running;
      op_write <= (element == WRITE_ZERO) | second;
      op_address <= address;
      op_even <= value ^ (background & address[0]);
      op_odd <= value ^ (background & ~address[0]);
      op_background <= background;
      op_element <= element;
    end
  end

  // Carry each operation along beside the groups' stage, macro, read and
  // compare registers, so that it meets its fail bits.
  always_ff @(posedge clk_test or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else begin
      line[0] <= '{enable: op_enable, background: op_background, element: op_element, address: op_address};
      line[LINE-1:1] <= line[LINE-2:0];
    end
  end

  // stay busy until the last fail bits are in
  always_comb begin
    draining = 1'b0;
    for (int stage = 0; stage < LINE; stage++) begin
      draining = draining | line[stage].enable;
    end
  end

  assign finish = busy & ~running & ~op_enable & ~draining;

  // find the lowest failing macro
  always_comb begin
    lowest = 4'd0;
    for (int macro = 9; macro >= 0; macro--) begin
      if (fail[macro]) begin
        lowest = 4'(macro);
      end
    end
  end

  // Keep the flags and the first failure until the next take. Bit 16 of the
  // record marks it as written, so it is also the OR of the flags.
  always_ff @(posedge clk_test or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      flags <= '0;
      first_failure <= '0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      flags <= '0;
      first_failure <= '0;
    end else begin
      busy <= busy & ~finish;
      done <= done | finish;
      flags <= flags | fail;
      if (!first_failure[16] && fail != 10'd0) begin
        first_failure <= {1'b1, lowest, line[LINE-1].background, line[LINE-1].element, line[LINE-1].address};
      end
    end
  end

  // Acknowledge at the end, and keep a copy of the groups' hold for the
  // fabric. The hold falls one edge after done rises, so the fabric never
  // reads the test as neither busy nor done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      hold <= 1'b0;
    end else begin
      acknowledge <= finish | (acknowledge & request);
      hold <= busy;
    end
  end

endmodule
