// Sub-band frame buffer

module frame_buffer
  import dmx_pkg::OUT_W;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,
  input  logic [7:0]         delay,
  input  logic [OUT_W-1:0]   sample_i,
  input  logic [OUT_W-1:0]   sample_q,
  input  logic               marker,
  input  logic               clean,
  output logic [2*OUT_W-1:0] write_data,
  output logic [OUT_W-1:0]   out_i,
  output logic [OUT_W-1:0]   out_q,
  output logic               out_valid,
  output logic               out_start,
  input  logic               test_busy,
  input  logic               test_enable,
  input  logic               test_write,
  input  logic [7:0]         test_address,
  input  logic               test_even,
  input  logic               test_odd,
  output logic [1:0]         test_fail
);

  // ring and clean counter sizes
  localparam int WORD_W = 2 * OUT_W;
  localparam int COUNT_W = 10;
  localparam logic [COUNT_W-1:0] VALID_BASE = 10'd257;

  logic               enable_last;
  logic [7:0]         delay_last;
  logic               changed;
  logic               odd;
  logic [7:0]         offset;
  logic [COUNT_W-1:0] threshold;

  logic [8:0]         write_address;
  logic [8:0]         write_next;
  logic [7:0]         read_half;
  logic               realign;
  logic               stage_count;
  logic               sram_enable;
  logic [1:0]         sram_write;
  logic [1:0][7:0]    sram_address;
  logic [1:0][WORD_W-1:0] sram_read;

  logic [COUNT_W-1:0] count;
  logic               at_threshold;

  logic               read_select;
  logic               read_start;
  logic               data_select;
  logic               data_start;
  logic [1:0][WORD_W-1:0] read_data;
  logic [WORD_W-1:0]  word;
  logic [WORD_W-1:0]  extra;
  logic               extra_start;
  logic [WORD_W-1:0]  path_word;
  logic               path_start;
  logic               in_reset;
  logic               clk_read;

  logic               hold;
  logic               stage_enable;
  logic               stage_write;
  logic [7:0]         stage_address;
  logic               stage_even;
  logic               stage_odd;
  logic [1:0]         check_read;
  logic [1:0]         check_even;
  logic [1:0]         check_odd;
  logic [WORD_W-1:0]  expected;
  logic               clk_test;

  // Clear the clean count on a new enable or delay. The copies taken below
  // are the settings in force inside the buffer from the next edge on.
  assign changed = (enable != enable_last) | (delay != delay_last);

  // The read distance is 256 + d for odd d and 255 + d for even d, always
  // odd. The offset -distance mod 512 has bit 0 set, so only bits 8:1 are kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_last <= 1'b0;
      delay_last <= 8'd0;
      odd <= 1'b0;
      offset <= 8'd128;
      threshold <= VALID_BASE;
    end else begin
      enable_last <= enable;
      delay_last <= delay;
      odd <= delay_last[0];
      offset <= {1'b0, ~delay_last[7:1]} + {7'd0, ~delay_last[0]};
      threshold <= VALID_BASE + {2'd0, delay_last};
    end
  end

  // A marked sample goes to the first address of the next half. The read
  // address is write_next + {offset, 1}, of which only bits 8:1 are needed.
  assign write_next = marker ? {~write_address[8], 8'h00} : write_address + 9'd1;
  assign realign = marker & (write_address[7:0] != 8'hff);
  assign read_half = write_next[8:1] + offset + {7'd0, write_next[0]};

  // Stage the write beside the macros. Every cycle one macro is written and
  // the other read, because the read distance is odd.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
      write_address <= 9'd0;
      stage_count <= 1'b0;
      sram_enable <= 1'b0;
      sram_write <= 2'b00;
      sram_address <= '0;
    end else begin
      write_data <= {sample_q, sample_i};
      write_address <= write_next;
      stage_count <= enable_last & clean & ~realign;
      sram_enable <= enable_last;
      sram_write[0] <= enable_last & ~write_next[0];
      sram_write[1] <= enable_last & write_next[0];
      sram_address[0] <= write_next[0] ? read_half : write_next[8:1];
      sram_address[1] <= write_next[0] ? write_next[8:1] : read_half;
    end
  end

  // Open the gates in reset, so that the registers behind them reach their
  // reset value in a simulation that starts from a random state.
  assign in_reset = ~rst_n;

  // Register the self-test operation beside the macros. The copy of the
  // controller's busy is the hold that hands the macros to the test.
  clock_gate u_gate_test (
    .clk(clk),
    .enable(test_busy | hold | in_reset),
    .test_enable(scan_en),
    .gated_clk(clk_test)
  );

  always_ff @(posedge clk_test or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
      stage_enable <= 1'b0;
      stage_write <= 1'b0;
      stage_address <= 8'd0;
      stage_even <= 1'b0;
      stage_odd <= 1'b0;
    end else begin
      hold <= test_busy;
      stage_enable <= test_enable;
      stage_write <= test_write;
      stage_address <= test_address;
      stage_even <= test_even;
      stage_odd <= test_odd;
    end
  end

  // interleave by address bit 0
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_256x32 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .enable(sram_enable),
      .write(sram_write[bank]),
      .address(sram_address[bank]),
      .write_data(write_data),
      .read_data(sram_read[bank]),
      .test_select(hold),
      .test_enable(stage_enable),
      .test_write(stage_write),
      .test_address(stage_address),
      .test_even(stage_even),
      .test_odd(stage_odd)
    );
  end

  // Count clean writes. A write that the self-test took is lost, so the
  // count restarts after the hold.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      at_threshold <= 1'b0;
    end else begin
      if (changed | ~stage_count | hold) begin
        count <= '0;
      end else if (!count[COUNT_W-1]) begin
        count <= count + 1'b1;
      end
      // Qualify with the enable, so that a disabled sub-band's outputs are
      // known while its delay has never been written.
      at_threshold <= enable_last & (count >= threshold);
    end
  end

  // Stop the read path of a disabled sub-band once its outputs are zero. It
  // runs again from the edge after the enable returns, at least 257 edges
  // before the outputs are valid, and also while the self-test holds the
  // macros, because the test compares read_data.
  clock_gate u_gate_read (
    .clk(clk),
    .enable(enable_last | at_threshold | out_valid | in_reset | hold),
    .test_enable(scan_en),
    .gated_clk(clk_read)
  );

  // Register each macro output directly, since little of the cycle is left
  // after the access. The select and the start flag follow two edges behind,
  // and the read goes to macro 0 when the write goes to macro 1.
  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= 1'b0;
      read_start <= 1'b0;
      data_select <= 1'b0;
      data_start <= 1'b0;
      read_data <= '0;
    end else begin
      read_select <= ~write_address[0];
      read_start <= write_address[0] & (sram_address[0][6:0] == 7'd0);
      data_select <= read_select;
      data_start <= read_start;
      read_data <= sram_read;
    end
  end

  assign word = read_data[data_select];

  // Compare each macro's read register with the expected word. The read
  // flag and the expected bits follow the operation to that register.
  assign expected = {OUT_W{check_odd[1], check_even[1]}};

  always_ff @(posedge clk_test or negedge rst_n) begin
    if (!rst_n) begin
      check_read <= 2'b00;
      check_even <= 2'b00;
      check_odd <= 2'b00;
      test_fail <= 2'b00;
    end else begin
      check_read <= {check_read[0], stage_enable & ~stage_write};
      check_even <= {check_even[0], stage_even};
      check_odd <= {check_odd[0], stage_odd};
      for (int bank = 0; bank < 2; bank++) begin
        test_fail[bank] <= check_read[1] & (read_data[bank] != expected);
      end
    end
  end

  // delay once more for even d
  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      extra <= '0;
      extra_start <= 1'b0;
    end else begin
      extra <= word;
      extra_start <= data_start;
    end
  end

  assign path_word = odd ? word : extra;
  assign path_start = odd ? data_start : extra_start;

  // drive the ports, zero while not valid
  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_i <= at_threshold ? path_word[OUT_W-1:0] : '0;
      out_q <= at_threshold ? path_word[WORD_W-1:OUT_W] : '0;
      out_valid <= at_threshold;
      out_start <= at_threshold & path_start;
    end
  end

endmodule
