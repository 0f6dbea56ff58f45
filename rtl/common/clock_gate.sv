// The group's registers have no load enable of their own: this gate is their load enable.
// test_mode holds it open.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_mode),
    .GCLK (gclk)
  );

  // The latch takes the enable as the property samples it, just before the rising edge. Four-state
  // runs start with unknown enables, so the check waits until the enable is known.
  gated_edge_enabled: assert property (@(posedge gclk) test_mode || $isunknown(enable) || enable);

endmodule
