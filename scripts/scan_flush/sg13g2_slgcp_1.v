// sg13g2_slgcp_1 after the statetable in the kit's Liberty, which Yosys does not turn into a model
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
