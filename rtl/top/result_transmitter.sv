module result_transmitter (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        frame_valid,
  input  logic        frame_beam,
  input  logic [10:0] frame_x,
  input  logic [10:0] frame_y,
  output logic        res_clk,
  output logic        res_frame,
  output logic [7:0]  res_d
);

  logic       divided_clk;
  logic       out_clk;
  logic [1:0] beat;

  // OUT_CLK rises at the start of every even chip cycle
  clock_divider u_out_divider (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .clk_out (divided_clk)
  );

  clock_mux u_out_mux (
    .clk_func  (divided_clk),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (out_clk)
  );

  // forwarded clock in opposite phase, so its rising edge falls in the middle of each beat
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_clk <= 1'b0;
    end else begin
      res_clk <= ~res_clk;
    end
  end

  // the reset state is beat 0 of an empty frame, the frame of slot -8
  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat      <= 2'd0;
      res_frame <= 1'b1;
      res_d     <= 8'd0;
    end else begin
      case (beat)
        2'd0: begin
          beat      <= 2'd1;
          res_frame <= 1'b0;
          res_d     <= {frame_x[4:0], frame_y[10:8]};
        end
        2'd1: begin
          beat      <= 2'd2;
          res_frame <= 1'b0;
          res_d     <= frame_y[7:0];
        end
        default: begin
          beat      <= 2'd0;
          res_frame <= 1'b1;
          res_d     <= {frame_valid, frame_beam, frame_x[10:5]};
        end
      endcase
    end
  end

endmodule
