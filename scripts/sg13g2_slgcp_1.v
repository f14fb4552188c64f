// Clock gate model for netlist simulation

// Liberty describes this cell by a statetable, which the Liberty reader turns
// into no model, so the latch is written out here: it is open while CLK is low
// and passes GATE or SCE.
module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);
  output GCLK;
  input CLK;
  input GATE;
  input SCE;

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
