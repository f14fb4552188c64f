// First-order all-pass section

module apf_section
  import dmx_pkg::STATE_W, dmx_pkg::COEF_W;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [STATE_W-1:0] x_in,
  input  logic               load_first,
  input  logic               load_second,
  input  logic [COEF_W-1:0]  coef_shadow,
  output logic [STATE_W-1:0] y_out,
  output logic [COEF_W-1:0]  coef_active
);

  // arithmetic sizes
  localparam int DIGITS = COEF_W / 2;
  localparam int ROW_W = STATE_W + 1;
  localparam int SHIFT = COEF_W - 1;
  localparam int COPIES = 2;
  localparam int SPLIT = 8;

  // |a (x - y)| < 2^23 and |512 x[k-1]| <= 2^22, so every sum fits 25 signed
  // bits and the rows can be added modulo 2^25.
  localparam int SUM_W = STATE_W + COEF_W + 1;

  // One radix-4 Booth digit: magnitude one or two, and its sign
  typedef struct packed {
    logic one;
    logic two;
    logic negative;
  } booth_t;

  typedef struct packed {
    logic [SUM_W-1:0] sum;
    logic [SUM_W-1:0] carry;
  } pair_t;

  // encode digit i of a coefficient
  function automatic booth_t booth_digit(logic [COEF_W-1:0] coef, int i);
    logic [2:0] bits;
    booth_t digit;
    bits = {coef[2*i+1], coef[2*i], (i == 0) ? 1'b0 : coef[2*i-1]};
    digit.one = bits[1] ^ bits[0];
    digit.two = (~bits[2] & bits[1] & bits[0]) | (bits[2] & ~bits[1] & ~bits[0]);
    digit.negative = bits[2] & ~(bits[1] & bits[0]);
    return digit;
  endfunction

  function automatic booth_t negate(booth_t digit);
    booth_t result;
    result.one = digit.one;
    result.two = digit.two;
    result.negative = (digit.one | digit.two) & ~digit.negative;
    return result;
  endfunction

  // Select one bit of digit times value. A negative digit gives the one's
  // complement, and its missing +1 is carried in the folded constant.
  function automatic logic select_bit(booth_t digit, logic single, logic double);
    return ((digit.one & single) | (digit.two & double)) ^ digit.negative;
  endfunction

  // add three rows in carry-save form
  function automatic pair_t add_3to2(logic [SUM_W-1:0] a, logic [SUM_W-1:0] b, logic [SUM_W-1:0] c);
    pair_t result;
    result.sum = a ^ b ^ c;
    result.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // Compress four rows to two. The inner carry depends on a, b and c alone,
  // so it does not ripple along the row.
  function automatic pair_t add_4to2(logic [SUM_W-1:0] a, logic [SUM_W-1:0] b, logic [SUM_W-1:0] c, logic [SUM_W-1:0] d);
    logic [SUM_W-1:0] first_sum;
    logic [SUM_W-1:0] inner_carry;
    pair_t result;
    first_sum = a ^ b ^ c;
    inner_carry = ((a & b) | (a & c) | (b & c)) << 1;
    result.sum = first_sum ^ d ^ inner_carry;
    result.carry = ((first_sum & d) | (first_sum & inner_carry) | (d & inner_carry)) << 1;
    return result;
  endfunction

  // Place a partial product row at 4^i with its sign bit inverted. The
  // inversion turns the row into an unsigned value that is 2^14 too large.
  function automatic logic [SUM_W-1:0] place_row(logic [ROW_W-1:0] row, int i);
    logic [SUM_W-1:0] wide;
    wide = SUM_W'({~row[ROW_W-1], row[ROW_W-2:0]});
    return wide << (2 * i);
  endfunction

  // Collect the coefficient-only part of the sum: the rounding half, the +1
  // of every negative digit in both stages, and the offsets of the inverted
  // sign bits.
  function automatic logic [SUM_W-1:0] folded_constant(booth_t [DIGITS-1:0] digits);
    logic [SUM_W-1:0] constant;
    constant = SUM_W'(1 << (SHIFT - 1));
    constant = constant - SUM_W'(1 << (STATE_W - 1 + SHIFT));
    for (int i = 0; i < DIGITS; i++) begin
      constant = constant - (SUM_W'(1) << (2 * i + STATE_W + 1));
      if (digits[i].one | digits[i].two) begin
        constant = constant + (SUM_W'(1) << (2 * i));
      end
    end
    return constant;
  endfunction

  // compute the first-stage sum of zero input, state and coefficient
  function automatic logic [SUM_W-1:0] zero_sum();
    logic [SUM_W-1:0] sum;
    sum = folded_constant('0) + (SUM_W'(1) << (STATE_W - 1 + SHIFT));
    for (int i = 0; i < DIGITS; i++) begin
      sum = sum + (SUM_W'(1) << (2 * i + STATE_W));
    end
    return sum;
  endfunction

  localparam logic [SUM_W-1:0] SUM_AT_RESET = zero_sum();

  logic                      clk_first;
  logic                      clk_second;
  booth_t [DIGITS-1:0]       select_first;
  booth_t [DIGITS-1:0]       select_first_high;
  booth_t [COPIES-1:0][DIGITS-1:0] select_second;

  logic [STATE_W-1:0]        x_previous;
  logic [SUM_W-1:0]          first_next;
  logic [SUM_W-1:0]          first_stored;
  logic [SUM_W-1:0]          first_sum;

  logic [STATE_W-1:0]        y;
  logic [STATE_W-1:0]        y_feedback;
  logic [SUM_W-1:0]          total;
  logic [STATE_W-1:0]        y_next;

  // Open both gates while the reset is asserted. The registers behind them
  // then see clock edges during reset, so they reach their reset value in a
  // simulation that starts from a random state with the reset already low.
  logic in_reset;
  assign in_reset = ~rst_n;

  // gate the coefficient clocks
  clock_gate u_gate_first (
    .clk(clk),
    .enable(load_first | in_reset),
    .test_enable(scan_en),
    .gated_clk(clk_first)
  );

  clock_gate u_gate_second (
    .clk(clk),
    .enable(load_second | in_reset),
    .test_enable(scan_en),
    .gated_clk(clk_second)
  );

  always_ff @(posedge clk_first or negedge rst_n) begin
    if (!rst_n) begin
      select_first <= '0;
    end else begin
      for (int i = 0; i < DIGITS; i++) begin
        select_first[i] <= booth_digit(coef_shadow, i);
      end
    end
  end

  // Store the first-stage digits twice in the fast grade, behind the same
  // gate, so that each copy drives half of every row as in the second stage.
  if (dmx_grade::FAST) begin : g_first_high
    always_ff @(posedge clk_first or negedge rst_n) begin
      if (!rst_n) begin
        select_first_high <= '0;
      end else begin
        for (int i = 0; i < DIGITS; i++) begin
          select_first_high[i] <= booth_digit(coef_shadow, i);
        end
      end
    end
  end else begin : g_first_shared
    assign select_first_high = select_first;
  end

  // Store the negated digits twice, so that no select line drives more
  // than eight bits of a row.
  always_ff @(posedge clk_second or negedge rst_n) begin
    if (!rst_n) begin
      select_second <= '0;
    end else begin
      for (int copy = 0; copy < COPIES; copy++) begin
        for (int i = 0; i < DIGITS; i++) begin
          select_second[copy][i] <= negate(booth_digit(coef_shadow, i));
        end
      end
    end
  end

  // Rebuild the coefficient from its digits for read-back. A zero digit
  // comes from bits that all equal the top bit of the digit below.
  always_comb begin
    logic below;
    below = 1'b0;
    for (int i = 0; i < DIGITS; i++) begin
      coef_active[2*i] = select_first[i].one ^ below;
      if (select_first[i].one | select_first[i].two) begin
        coef_active[2*i+1] = select_first[i].negative;
      end else begin
        coef_active[2*i+1] = below;
      end
      below = coef_active[2*i+1];
    end
  end

  // form a x[k] + 512 x[k-1] + constant in stage 1
  always_comb begin
    logic [STATE_W:0]   single;
    logic [STATE_W:0]   double;
    logic [ROW_W-1:0]   row;
    logic [SUM_W-1:0]   rows [DIGITS];
    logic [SUM_W-1:0]   previous_row;
    pair_t              low;
    pair_t              high;
    pair_t              last;
    single = {x_in[STATE_W-1], x_in};
    double = {x_in, 1'b0};

    for (int i = 0; i < DIGITS; i++) begin
      for (int bit_index = 0; bit_index < ROW_W; bit_index++) begin
        if (dmx_grade::FAST && bit_index >= SPLIT) begin
          row[bit_index] = select_bit(select_first_high[i], single[bit_index], double[bit_index]);
        end else begin
          row[bit_index] = select_bit(select_first[i], single[bit_index], double[bit_index]);
        end
      end
      rows[i] = place_row(row, i);
    end

    previous_row = SUM_W'({~x_previous[STATE_W-1], x_previous[STATE_W-2:0]}) << SHIFT;

    low = add_4to2(rows[0], rows[1], rows[2], rows[3]);
    high = add_3to2(rows[4], previous_row, folded_constant(select_first));
    last = add_4to2(low.sum, low.carry, high.sum, high.carry);
    first_next = last.sum + last.carry;
  end

  // Store the sum XORed with its reset value, so that every flop resets to
  // zero and the first output after reset is zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_previous <= '0;
      first_stored <= '0;
    end else begin
      x_previous <= x_in;
      first_stored <= first_next ^ SUM_AT_RESET;
    end
  end

  assign first_sum = first_stored ^ SUM_AT_RESET;

  // close the recursion, y[k] = sat14((first_sum - a y[k-1]) >> 9)
  always_comb begin
    logic [STATE_W:0]   single;
    logic [STATE_W:0]   double;
    logic [ROW_W-1:0]   row;
    logic [SUM_W-1:0]   rows [DIGITS];
    pair_t              low;
    pair_t              high;
    pair_t              last;
    int                 copy;
    single = {y_feedback[STATE_W-1], y_feedback};
    double = {y_feedback, 1'b0};

    for (int i = 0; i < DIGITS; i++) begin
      for (int bit_index = 0; bit_index < ROW_W; bit_index++) begin
        copy = (bit_index < SPLIT) ? 0 : 1;
        row[bit_index] = select_bit(select_second[copy][i], single[bit_index], double[bit_index]);
      end
      rows[i] = place_row(row, i);
    end

    low = add_3to2(rows[0], rows[1], rows[2]);
    high = add_3to2(rows[3], rows[4], first_sum);
    last = add_4to2(low.sum, low.carry, high.sum, high.carry);
    total = last.sum + last.carry;
  end

  // saturate to 14 bits
  always_comb begin
    if (total[SUM_W-1:STATE_W+SHIFT-1] == '0 || total[SUM_W-1:STATE_W+SHIFT-1] == '1) begin
      y_next = total[STATE_W+SHIFT-1:SHIFT];
    end else if (total[SUM_W-1]) begin
      y_next = {1'b1, {(STATE_W-1){1'b0}}};
    end else begin
      y_next = {1'b0, {(STATE_W-1){1'b1}}};
    end
  end

  // Give the loop its own copy of y, so that the next section's load stays
  // off the recursion.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y <= '0;
      y_feedback <= '0;
    end else begin
      y <= y_next;
      y_feedback <= y_next;
    end
  end

  assign y_out = y;

endmodule
