// Channelizer parameters

package dmx_pkg;

  parameter int SECTIONS = 3;

  // widths
  localparam int LANES = 8;
  localparam int SAMPLE_W = 12;
  localparam int STATE_W = 14;
  localparam int COEF_W = 10;
  localparam int OUT_W = 16;

  // pipeline depths in clock edges
  localparam int LOAD_LINE = 2 * SECTIONS - 1;
  localparam int PIPE_SECTIONS = 2 * SECTIONS;
  localparam int PIPE_DFT = 2;
  localparam int LATENCY = 2 * SECTIONS + 4;

endpackage
