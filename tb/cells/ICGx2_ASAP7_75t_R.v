// Behavioural model of the kit clock gate, for the project's own simulations only
module ICGx2_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  // Transparent while the clock is low
  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
