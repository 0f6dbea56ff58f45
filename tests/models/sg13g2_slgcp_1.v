// model of the kit's clock gate from its Liberty function, for four-state RTL runs and
// zero-delay netlist runs, where cells read from Liberty leave it out
`timescale 1ns/1ps
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg open;

  always @(CLK or GATE or SCE) begin
    if (!CLK) open <= GATE | SCE;
  end

  assign GCLK = CLK & open;

endmodule
