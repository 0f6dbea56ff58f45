module divider (
  input  logic               clk,
  input  logic signed [19:0] dividend,
  input  logic signed [19:0] divisor,
  output logic signed [10:0] quotient,
  output logic               overrange,
  output logic signed [19:0] divisor_out
);

  localparam int BITS = 10;

  logic [19:0]                magnitude;
  logic                       dividend_negative;
  logic signed [19:0]         divisor_delayed;
  logic [BITS-1:0][19:0]      remainder;
  logic [BITS:0]              negative;
  logic [BITS:0]              saturate;
  logic [BITS:0][19:0]        divisor_stage;
  logic [BITS-1:0][20:0]      shifted;
  logic [BITS-1:0][20:0]      next_remainder;

  // magnitude
  always_ff @(posedge clk) begin
    magnitude         <= dividend[19] ? 20'(-dividend) : dividend;
    dividend_negative <= dividend[19];
    divisor_delayed   <= divisor;
  end

  // range check, which also seeds the remainder
  always_ff @(posedge clk) begin
    saturate[0]      <= divisor_delayed[19] | (divisor_delayed == 20'sd0) | (magnitude >= 20'(divisor_delayed));
    remainder[0]     <= {1'b0, magnitude[18:0]};
    negative[0]      <= dividend_negative;
    divisor_stage[0] <= divisor_delayed;
  end

  // non-restoring steps, one quotient bit each: the sign of the remainder
  // comes from a register, so the adder direction is known at the clock edge
  for (genvar i = 0; i < BITS; i++) begin : g_step
    logic [i:0] bits;

    assign shifted[i] = {remainder[i], 1'b0};

    always_comb begin
      if (remainder[i][19]) begin
        next_remainder[i] = shifted[i] + {2'b00, divisor_stage[i][18:0]};
      end else begin
        next_remainder[i] = shifted[i] - {2'b00, divisor_stage[i][18:0]};
      end
    end

    if (i == 0) begin : g_first
      always_ff @(posedge clk) begin
        bits <= ~next_remainder[i][20];
      end
    end else begin : g_next
      always_ff @(posedge clk) begin
        bits <= {g_step[i-1].bits, ~next_remainder[i][20]};
      end
    end

    if (i < BITS - 1) begin : g_remainder
      always_ff @(posedge clk) begin
        remainder[i+1] <= next_remainder[i][19:0];
      end
    end

    always_ff @(posedge clk) begin
      negative[i+1]      <= negative[i];
      saturate[i+1]      <= saturate[i];
      divisor_stage[i+1] <= divisor_stage[i];
    end
  end

  // sign and saturation
  always_ff @(posedge clk) begin
    if (saturate[BITS]) begin
      quotient <= negative[BITS] ? -11'sd1023 : 11'sd1023;
    end else if (negative[BITS]) begin
      quotient <= -$signed({1'b0, g_step[BITS-1].bits});
    end else begin
      quotient <= $signed({1'b0, g_step[BITS-1].bits});
    end
    overrange   <= saturate[BITS];
    divisor_out <= divisor_stage[BITS];
  end

endmodule
