// Frame counter and markers

module frame_timing
  import dmx_pkg::SECTIONS, dmx_pkg::PIPE_SECTIONS, dmx_pkg::PIPE_DFT;
(
  input  logic clk,
  input  logic rst_n,
  input  logic frame_sync,
  input  logic word_valid,
  input  logic clear_error,
  input  logic clear_missed,
  output logic marker,
  output logic frame_next,
  output logic marker_aligned,
  output logic clean_aligned,
  output logic sync_error,
  output logic sync_missed
);

  // edges to the frame-buffer staging
  localparam int ALIGN = PIPE_SECTIONS + PIPE_DFT;

  logic                sync_pin;
  logic [7:0]          expected;
  logic                wrap;
  logic [7:0]          position;
  logic                locked;
  logic                error_event;
  logic                missed_event;
  logic [SECTIONS:0]   valid_history;
  logic                clean;
  logic [ALIGN-1:0]    marker_line;
  logic [ALIGN-1:0]    clean_line;

  // place the captured word
  assign position = sync_pin ? 8'd0 : expected;

  // Take the marker from the wrap flag, not from a zero count, so that the
  // word held in the input register at reset carries none.
  assign marker = sync_pin | wrap;
  assign frame_next = position == 8'd255;

  // check syncs once locked
  assign error_event = locked & sync_pin & ~wrap;
  assign missed_event = locked & ~sync_pin & wrap;

  // flag clean samples
  assign clean = &valid_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_pin <= 1'b0;
      expected <= 8'd0;
      wrap <= 1'b0;
      locked <= 1'b0;
      sync_error <= 1'b0;
      sync_missed <= 1'b0;
    end else begin
      sync_pin <= frame_sync;
      expected <= position + 8'd1;
      wrap <= position == 8'd255;
      locked <= locked | sync_pin;
      sync_error <= error_event | (sync_error & ~clear_error);
      sync_missed <= missed_event | (sync_missed & ~clear_missed);
    end
  end

  // delay marker and clean flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_history <= '0;
      marker_line <= '0;
      clean_line <= '0;
    end else begin
      valid_history <= {valid_history[SECTIONS-1:0], word_valid};
      marker_line <= {marker_line[ALIGN-2:0], marker};
      clean_line <= {clean_line[ALIGN-2:0], clean};
    end
  end

  assign marker_aligned = marker_line[ALIGN-1];
  assign clean_aligned = clean_line[ALIGN-1];

endmodule
