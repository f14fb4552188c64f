// ADC input register

module adc_capture
  import dmx_pkg::LANES, dmx_pkg::SAMPLE_W;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [LANES*SAMPLE_W-1:0] adc_data,
  input  logic                      adc_valid,
  output logic [LANES*SAMPLE_W-1:0] word,
  output logic                      word_valid
);

  logic [LANES*SAMPLE_W-1:0] data_pin;
  logic                      valid_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_pin <= '0;
      valid_pin <= 1'b0;
    end else begin
      data_pin <= adc_data;
      valid_pin <= adc_valid;
    end
  end

  // Zero an invalid word behind the pin register, which must stay free of
  // logic on its input side.
  assign word = data_pin & {(LANES*SAMPLE_W){valid_pin}};
  assign word_valid = valid_pin;

endmodule
