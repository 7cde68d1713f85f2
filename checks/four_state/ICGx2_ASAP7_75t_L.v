// Clock-gate cell whose unknown enable keeps the gate closed.
module ICGx2_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  // An unknown latch gives no clock edge. The usual model toggles GCLK to X, which Verilog takes
  // as a rising edge, so flops behind a gate that reset never opens would still be reset.
  assign GCLK = CLK & (enable_latch === 1'b1);

endmodule
