// the kit's Liberty gives the clock gate as a state table, which the cell models leave out
module sg13g2_slgcp_1 (CLK, GATE, GCLK, SCE);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
  reg enable;

  // enable latch, open while the clock is low
  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
