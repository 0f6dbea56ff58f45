// The group's registers have no load enable of their own: this gate is their load enable.
// test_en holds it open: the level's test_mode AND scan_en, so in scan shift alone.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_en),
    .GCLK (gclk)
  );

  // A gated edge without its enable is an error except in scan shift, in functional mode and in
  // capture alike. The latch takes the enable as the property samples it, just before the rising
  // edge. Four-state runs start with unknown enables, so the check waits until the enable is known.
  gated_edge_enabled: assert property (@(posedge gclk) test_en || $isunknown(enable) || enable);

endmodule
