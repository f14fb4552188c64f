// Kit cells for lint

// Declared by their ports alone, since lint builds no cell of the kit.
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);
endmodule
