module electrode_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        gate_test,
  input  logic        request,
  input  logic        write,
  input  logic [11:0] address,
  input  logic [31:0] wdata,
  input  logic [3:0]  level,
  input  logic        reading,
  input  logic        adc_running,
  input  logic        underflow_event,
  input  logic        overflow_event,
  input  logic        u_larger,
  input  logic        peak_valid,
  input  logic [12:0] peak_magnitude,
  input  logic [7:0]  peak_bucket,
  input  logic        base_ack,
  input  logic [31:0] base_rdata,
  input  logic        tap_ack,
  input  logic [31:0] tap_rdata,
  output logic        adapt_u,
  output logic        adapt_d,
  output logic        base_update,
  output logic        pair_shift,
  output logic [2:0]  strobe_phase,
  output logic        read_delay,
  output logic [3:0]  mu,
  output logic [3:0]  base_shift,
  output logic        underflow,
  output logic        overflow,
  output logic        base_request,
  output logic        tap_request,
  output logic        ack,
  output logic [31:0] rdata
);

  logic        local_select;
  logic        base_select;
  logic        tap_select;
  logic        local_ack;
  logic [31:0] local_rdata;
  logic        peak_clear;
  logic [12:0] largest_floor;
  logic [12:0] largest_magnitude;
  logic [7:0]  largest_bucket;
  logic        largest_load;
  logic        largest_clock;

  assign local_select = !base_select && !tap_select;
  assign base_select  = (address[11:8] == 4'h1);
  assign tap_select   = (address[11:10] == 2'b01);
  assign base_request = request && base_select;
  assign tap_request  = request && tap_select;
  assign local_ack    = request && local_select;

  // partition registers
  // PAIR_SHIFT and STROBE_PHASE change only while the ADC domain is held in restart; a write while
  // it runs leaves them at their old values (specification, section Register writes that change
  // the data path)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_u      <= 1'b0;
      adapt_d      <= 1'b0;
      base_update  <= 1'b0;
      pair_shift   <= 1'b0;
      strobe_phase <= '0;
      read_delay   <= 1'b0;
      mu           <= '0;
      base_shift   <= 4'd4;
    end else if (local_ack && write) begin
      case (address)
        12'h000: begin
          adapt_u      <= wdata[0];
          adapt_d      <= wdata[1];
          base_update  <= wdata[2];
          read_delay   <= wdata[7];
          if (!adc_running) begin
            pair_shift   <= wdata[3];
            strobe_phase <= wdata[6:4];
          end
        end
        12'h001: mu         <= wdata[3:0];
        12'h002: base_shift <= wdata[3:0];
        default: ;
      endcase
    end
  end

  // status, sticky bits cleared by writing 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underflow <= 1'b0;
      overflow  <= 1'b0;
    end else begin
      if (underflow_event) begin
        underflow <= 1'b1;
      end else if (local_ack && write && (address == 12'h003) && wdata[4]) begin
        underflow <= 1'b0;
      end
      if (overflow_event) begin
        overflow <= 1'b1;
      end else if (local_ack && write && (address == 12'h003) && wdata[5]) begin
        overflow <= 1'b0;
      end
    end
  end

  // peak, cleared by any write
  // A slot that lands in the cycle of the clearing write counts after it, so it is compared against zero.
  assign peak_clear    = local_ack && write && (address == 12'h004);
  assign largest_floor = peak_clear ? 13'd0 : largest_magnitude;

  assign largest_load = peak_valid && (peak_magnitude > largest_floor);

  clock_gate u_largest_gate (
    .clk       (clk),
    .enable    (largest_load || peak_clear),
    .test_en   (gate_test),
    .gclk      (largest_clock)
  );

  // in reset every gate's enable is low by the falling edge, so no gated group loads. the
  // clock's first fall at time zero comes before any reset has acted
  largest_idle_in_reset: assert property (@(negedge clk) test_mode || $time == 0 || rst_n !== 1'b0 || (largest_load || peak_clear) !== 1'b1);

  always_ff @(posedge largest_clock or negedge rst_n) begin
    if (!rst_n) begin
      largest_magnitude <= '0;
      largest_bucket    <= '0;
    end else if (largest_load) begin
      largest_magnitude <= peak_magnitude;
      largest_bucket    <= peak_bucket;
    end else begin
      largest_magnitude <= '0;
      largest_bucket    <= '0;
    end
  end

  always_comb begin
    case (address)
      12'h000: local_rdata = {24'd0, read_delay, strobe_phase, pair_shift, base_update, adapt_d, adapt_u};
      12'h001: local_rdata = {28'd0, mu};
      12'h002: local_rdata = {28'd0, base_shift};
      12'h003: local_rdata = {24'd0, u_larger, reading, overflow, underflow, level};
      12'h004: local_rdata = {11'd0, largest_magnitude, largest_bucket};
      default: local_rdata = '0;
    endcase
  end

  // answer to the pin register
  assign ack = local_ack || base_ack || tap_ack;

  always_comb begin
    if (local_ack) begin
      rdata = write ? 32'd0 : local_rdata;
    end else if (base_ack) begin
      rdata = base_rdata;
    end else if (tap_ack) begin
      rdata = tap_rdata;
    end else begin
      rdata = '0;
    end
  end

endmodule
