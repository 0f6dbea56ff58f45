module electrode_baseline (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               gate_test,
  input  logic               slot_read,
  input  logic [7:0]         slot_bucket,
  input  logic               sample_step,
  input  logic               update_step,
  input  logic [7:0]         bucket,
  input  logic [1:0]         fill,
  input  logic [23:0]        sample,
  input  logic               sample_present,
  input  logic               base_update,
  input  logic [3:0]         base_shift,
  input  logic               access_request,
  input  logic               access_write,
  input  logic [7:0]         access_address,
  input  logic [31:0]        access_wdata,
  output logic               access_ack,
  output logic [31:0]        access_rdata,
  output logic signed [12:0] corrected_u,
  output logic signed [12:0] corrected_d,
  output logic               corrected_present,
  output logic               u_larger,
  output logic               peak_valid,
  output logic [12:0]        peak_magnitude,
  output logic [7:0]         peak_bucket
);

  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_wdata;
  logic [31:0] memory_rdata;
  logic [31:0] read_data;

  logic        write_pending;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  logic        access_pending;
  logic        access_write_held;
  logic [7:0]  access_address_held;
  logic [31:0] access_wdata_held;
  logic        access_go;
  logic        access_issued;

  logic signed [11:0] sample_u;
  logic signed [11:0] sample_d;
  logic signed [15:0] base_u;
  logic signed [15:0] base_d;
  logic signed [12:0] next_u;
  logic signed [12:0] next_d;
  logic signed [16:0] step_u;
  logic signed [16:0] step_d;
  logic signed [15:0] step_u_held;
  logic signed [15:0] step_d_held;
  logic signed [15:0] base_u_held;
  logic signed [15:0] base_d_held;
  logic signed [15:0] sum_u;
  logic signed [15:0] sum_d;
  logic               update_held;
  logic [7:0]         bucket_held;
  logic [12:0]        magnitude_u;
  logic [12:0]        magnitude_d;
  logic               step_clock;
  logic               update_clock;
  logic               access_clock;

  // bank port: slot read, update write, register access in the other cycles
  assign access_go      = access_pending && !slot_read && !write_pending;
  assign memory_enable  = slot_read || write_pending || access_go;
  assign memory_write   = !slot_read && (write_pending || access_write_held);
  assign memory_address = slot_read ? slot_bucket : (write_pending ? write_address : access_address_held);
  assign memory_wdata   = write_pending ? write_data : access_wdata_held;

  sram_1p_256x32 u_bank (
    .clk   (clk),
    .en    (memory_enable),
    .we    (memory_write),
    .addr  (memory_address),
    .wdata (memory_wdata),
    .rdata (memory_rdata)
  );

  // read data goes straight into a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= memory_rdata;
    end
  end

  // corrected sample and baseline step
  assign sample_u = sample[23:12];
  assign sample_d = sample[11:0];
  assign base_u   = read_data[15:0];
  assign base_d   = read_data[31:16];
  assign next_u   = 13'(sample_u) - 13'(base_u >>> 4);
  assign next_d   = 13'(sample_d) - 13'(base_d >>> 4);
  assign step_u   = ($signed({sample_u, 4'd0}) - 17'(base_u)) >>> base_shift;
  assign step_d   = ($signed({sample_d, 4'd0}) - 17'(base_d)) >>> base_shift;
  assign sum_u    = base_u_held + step_u_held;
  assign sum_d    = base_d_held + step_d_held;

  assign magnitude_u = corrected_u[12] ? 13'(-corrected_u) : 13'(corrected_u);
  assign magnitude_d = corrected_d[12] ? 13'(-corrected_d) : 13'(corrected_d);

  clock_gate u_step_gate (
    .clk       (clk),
    .enable    (sample_step),
    .test_en   (gate_test),
    .gclk      (step_clock)
  );

  // in reset every gate's enable is low by the falling edge, so no gated group loads. the
  // clock's first fall at time zero comes before any reset has acted
  step_idle_in_reset: assert property (@(negedge clk) test_mode || $time == 0 || rst_n !== 1'b0 || (sample_step) !== 1'b1);

  always_ff @(posedge step_clock or negedge rst_n) begin
    if (!rst_n) begin
      corrected_u       <= '0;
      corrected_d       <= '0;
      corrected_present <= 1'b0;
      step_u_held       <= '0;
      step_d_held       <= '0;
      base_u_held       <= '0;
      base_d_held       <= '0;
      update_held       <= 1'b0;
      bucket_held       <= '0;
    end else begin
      corrected_u       <= next_u;
      corrected_d       <= next_d;
      corrected_present <= sample_present;
      step_u_held       <= step_u[15:0];
      step_d_held       <= step_d[15:0];
      base_u_held       <= base_u;
      base_d_held       <= base_d;
      update_held       <= sample_present && base_update && (fill == 2'b00);
      bucket_held       <= bucket;
    end
  end

  // update write in the cycle after the step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      u_larger      <= 1'b0;
      peak_valid    <= 1'b0;
    end else begin
      if (update_step && corrected_present && (fill == 2'b01)) begin
        u_larger <= (magnitude_u > magnitude_d);
      end
      write_pending <= update_step && update_held;
      peak_valid    <= update_step && corrected_present;
    end
  end

  // write data, and the larger magnitude of the slot for the peak register
  clock_gate u_update_gate (
    .clk       (clk),
    .enable    (update_step),
    .test_en   (gate_test),
    .gclk      (update_clock)
  );

  update_idle_in_reset: assert property (@(negedge clk) test_mode || $time == 0 || rst_n !== 1'b0 || (update_step) !== 1'b1);

  always_ff @(posedge update_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_address  <= '0;
      write_data     <= '0;
      peak_magnitude <= '0;
      peak_bucket    <= '0;
    end else begin
      write_address  <= bucket_held;
      write_data     <= {sum_d, sum_u};
      peak_magnitude <= (magnitude_u > magnitude_d) ? magnitude_u : magnitude_d;
      peak_bucket    <= bucket_held;
    end
  end

  // register access
  clock_gate u_access_gate (
    .clk       (clk),
    .enable    (access_request),
    .test_en   (gate_test),
    .gclk      (access_clock)
  );

  access_idle_in_reset: assert property (@(negedge clk) test_mode || $time == 0 || rst_n !== 1'b0 || (access_request) !== 1'b1);

  always_ff @(posedge access_clock or negedge rst_n) begin
    if (!rst_n) begin
      access_write_held   <= 1'b0;
      access_address_held <= '0;
      access_wdata_held   <= '0;
    end else begin
      access_write_held   <= access_write;
      access_address_held <= access_address;
      access_wdata_held   <= access_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_issued  <= 1'b0;
      access_ack     <= 1'b0;
    end else begin
      if (access_request) begin
        access_pending <= 1'b1;
      end else if (access_go) begin
        access_pending <= 1'b0;
      end
      access_issued <= access_go;
      access_ack    <= access_issued;
    end
  end

  assign access_rdata = access_write_held ? 32'd0 : read_data;

endmodule
