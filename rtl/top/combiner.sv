module combiner (
  input  logic               clk,
  input  logic               gate_test,
  input  logic               capture,
  input  logic               product_load,
  input  logic               beam_b,
  input  logic [3:0][15:0]   smp_u,
  input  logic [3:0][15:0]   smp_d,
  input  logic [3:0][15:0]   gain,
  output logic signed [19:0] sigma,
  output logic signed [19:0] delta_x,
  output logic signed [19:0] delta_y
);

  logic signed [15:0] sample [4];
  logic signed [23:0] product_high [4];
  logic signed [15:0] product_low [4];
  logic signed [24:0] low_full [4];
  logic signed [17:0] electrode [4];
  logic signed [18:0] sum_03;
  logic signed [18:0] sum_12;
  logic signed [18:0] sum_01;
  logic signed [18:0] sum_23;
  logic               sample_clk;
  logic               product_clk;

  // sample of the published beam, once a slot
  clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (capture),
    .test_en   (gate_test),
    .gclk      (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    for (int k = 0; k < 4; k++) begin
      sample[k] <= beam_b ? $signed(smp_d[k]) : $signed(smp_u[k]);
    end
  end

  // gain multiply in two stages, split at the gain's middle byte. the low byte
  // of the low product never reaches bit 14 of the sum, so it is dropped
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      low_full[k] = sample[k] * $signed({1'b0, gain[k][7:0]});
    end
  end

  // The products take the gains once a slot, four cycles ahead of the divider's X.
  // The divider takes X and Y in two cycles, and both must see the same gains.
  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_load),
    .test_en   (gate_test),
    .gclk      (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int k = 0; k < 4; k++) begin
      product_high[k] <= sample[k] * $signed({1'b0, gain[k][15:8]});
      product_low[k]  <= low_full[k][23:8];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      electrode[k] <= 18'((product_high[k] + 24'(product_low[k])) >>> 6);
    end
  end

  // sums and differences
  always_ff @(posedge clk) begin
    sum_03 <= 19'(electrode[0]) + 19'(electrode[3]);
    sum_12 <= 19'(electrode[1]) + 19'(electrode[2]);
    sum_01 <= 19'(electrode[0]) + 19'(electrode[1]);
    sum_23 <= 19'(electrode[2]) + 19'(electrode[3]);
  end

  always_ff @(posedge clk) begin
    sigma   <= 20'(sum_03) + 20'(sum_12);
    delta_x <= 20'(sum_03) - 20'(sum_12);
    delta_y <= 20'(sum_01) - 20'(sum_23);
  end

endmodule
