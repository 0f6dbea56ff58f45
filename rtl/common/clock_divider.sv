module clock_divider (
  input  logic clk,
  input  logic rst_n,
  output logic clk_out
);

  // held high in reset, so the first rising edge comes two periods after release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_out <= 1'b1;
    end else begin
      clk_out <= ~clk_out;
    end
  end

endmodule
