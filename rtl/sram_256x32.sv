// Single-port SRAM, 256 x 32

module sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic        test_select,
  input  logic        test_enable,
  input  logic        test_write,
  input  logic [7:0]  test_address,
  input  logic        test_even,
  input  logic        test_odd
);

  logic        chosen_enable;
  logic        chosen_write;
  logic [7:0]  chosen_address;
  logic [31:0] chosen_data;

  // let the self-test take the macro while it holds the select
  assign chosen_enable = test_select ? test_enable : enable;
  assign chosen_write = test_select ? test_write : write;
  assign chosen_address = test_select ? test_address : address;
  assign chosen_data = test_select ? {16{test_odd, test_even}} : write_data;

  // Keep the macro disabled while the chains shift, so that shifting never
  // writes it.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(chosen_enable & ~scan_en),
    .A_WEN(chosen_write),
    .A_REN(chosen_enable & ~chosen_write),
    .A_ADDR(chosen_address),
    .A_DIN(chosen_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN({32{1'b0}}),
    .A_BIST_BM({32{1'b0}})
  );

endmodule
