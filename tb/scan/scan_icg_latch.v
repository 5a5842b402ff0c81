// ASAP7 ICG behaviour from its Liberty statetable, which read_liberty cannot turn into a model
module scan_icg_latch (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // The latch is open only while CLK is low, so an enable that changes with CLK high
  // cannot cut or stretch the pulse already on GCLK.
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
