module frame_builder (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               gate_test,
  input  logic [2:0]         phase,
  input  logic signed [10:0] quotient,
  input  logic               overrange,
  input  logic signed [19:0] sigma,
  input  logic               full,
  input  logic               beam_b,
  input  logic [7:0]         bucket,
  input  logic               accumulate,
  input  logic               first_turn,
  input  logic               finish,
  input  logic               epoch,
  output logic               frame_valid,
  output logic               frame_beam,
  output logic [10:0]        frame_x,
  output logic [10:0]        frame_y,
  output logic signed [19:0] frame_sigma,
  output logic [7:0]         frame_bucket,
  output logic               frame_accumulate,
  output logic               frame_first_turn,
  output logic               frame_finish,
  output logic               frame_epoch,
  output logic               overrange_event
);

  logic [10:0] x_quotient;
  logic        x_overrange;
  logic        frame_overrange;
  logic        frame_load;
  logic        frame_clk;

  // the divider delivers X in phase 3 and Y in phase 4
  always_ff @(posedge clk) begin
    if (phase == 3'd3) begin
      x_quotient  <= quotient;
      x_overrange <= overrange;
    end
  end

  assign frame_overrange = full & (x_overrange | overrange);

  // frame registers, loaded in phase 4
  assign frame_load = (phase == 3'd4);

  clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (frame_load),
    .test_en   (gate_test),
    .gclk      (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid      <= 1'b0;
      frame_beam       <= 1'b0;
      frame_x          <= 11'd0;
      frame_y          <= 11'd0;
      frame_sigma      <= 20'sd0;
      frame_bucket     <= 8'd0;
      frame_accumulate <= 1'b0;
      frame_first_turn <= 1'b0;
      frame_finish     <= 1'b0;
      frame_epoch      <= 1'b0;
    end else begin
      frame_valid      <= full & ~frame_overrange;
      frame_beam       <= full & beam_b;
      frame_x          <= full ? x_quotient : 11'd0;
      frame_y          <= full ? quotient : 11'd0;
      frame_sigma      <= full ? sigma : 20'sd0;
      frame_bucket     <= bucket;
      frame_accumulate <= accumulate;
      frame_first_turn <= first_turn;
      frame_finish     <= finish;
      frame_epoch      <= epoch;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrange_event <= 1'b0;
    end else begin
      overrange_event <= frame_load & frame_overrange;
    end
  end

endmodule
