module electrode #(parameter int TAPS = 24) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        scan_in,
  output logic        scan_out,
  input  logic        adc_dco,
  input  logic        adc_rst_n,
  input  logic [5:0]  adc_d,
  input  logic        slot_start,
  input  logic [7:0]  slot_bucket,
  input  logic [1:0]  slot_fill,
  input  logic [4:0]  slot_set,
  input  logic        slot_run,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        smp_valid,
  output logic [15:0] smp_u,
  output logic [15:0] smp_d,
  output logic [1:0]  smp_status
);

  if (TAPS < 8 || TAPS > 24 || TAPS % 4 != 0) begin : g_taps_check
    $error("electrode: TAPS must be a multiple of 4 from 8 to 24");
  end

  localparam int COUNT_WIDTH = $clog2(TAPS);
  localparam logic [COUNT_WIDTH-1:0] HISTORY_FULL = COUNT_WIDTH'(TAPS - 1);

  logic        dco_clk;
  logic        slot_clock;
  logic        sample_clock;
  logic        pair_rst_n;
  logic        write_rst_n;
  logic        read_rst_n;
  logic        adc_running;
  logic        gate_test;

  logic        slot_start_q;
  logic [7:0]  slot_bucket_q;
  logic [1:0]  slot_fill_q;
  logic [4:0]  slot_set_q;
  logic        slot_run_q;
  logic        reg_req_q;
  logic        reg_we_q;
  logic [11:0] reg_addr_q;
  logic [31:0] reg_wdata_q;

  logic [18:1] slot_pulse;
  logic [7:0]  slot_bucket_held;
  logic [1:0]  slot_fill_held;
  logic [4:0]  slot_set_held;
  logic        slot_run_held;

  logic [3:0]   write_gray;
  logic [3:0]   read_gray;
  logic [191:0] fifo_data;
  logic [23:0]  pair;
  logic         pair_valid;
  logic [3:0]   level;
  logic         reading;
  logic         underflow_event;
  logic         overflow_event;
  logic [2:0]   strobe_delay;
  logic         strobe;

  logic [23:0] sample;
  logic        sample_present;
  logic        sample_output;
  logic [1:0]  sample_status;
  logic        middle_output;
  logic [1:0]  middle_status;
  logic        late_output;
  logic [1:0]  late_status;
  logic [COUNT_WIDTH-1:0] history_count;

  logic signed [12:0] corrected_u;
  logic signed [12:0] corrected_d;
  logic               corrected_present;
  logic signed [15:0] filtered_u;
  logic signed [15:0] filtered_d;

  logic        adapt_u;
  logic        adapt_d;
  logic        base_update;
  logic        pair_shift;
  logic [2:0]  strobe_phase;
  logic        read_delay;
  logic [3:0]  mu;
  logic [3:0]  base_shift;
  logic        underflow;
  logic        overflow;
  logic        u_larger;
  logic        peak_valid;
  logic [12:0] peak_magnitude;
  logic [7:0]  peak_bucket;
  logic        base_request;
  logic        base_ack;
  logic [31:0] base_rdata;
  logic        tap_request;
  logic        tap_ack;
  logic [31:0] tap_rdata;
  logic        ack_next;
  logic [31:0] rdata_next;

  assign scan_out = 1'b0;

  // clocks and resets of the ADC domain
  clock_mux u_dco_mux (
    .clk_func  (adc_dco),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (dco_clk)
  );

  reset_sync u_pair_reset (
    .clk        (dco_clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_out_n  (pair_rst_n)
  );

  reset_sync u_write_reset (
    .clk        (dco_clk),
    .rst_in_n   (rst_n & adc_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_out_n  (write_rst_n)
  );

  reset_sync u_read_reset (
    .clk        (core_clk),
    .rst_in_n   (rst_n & adc_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_out_n  (read_rst_n)
  );

  sync_bit u_adc_running (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (adc_rst_n),
    .q     (adc_running)
  );

  // input pin registers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start_q  <= 1'b0;
      slot_bucket_q <= '0;
      slot_fill_q   <= '0;
      slot_set_q    <= '0;
      slot_run_q    <= 1'b0;
      reg_req_q     <= 1'b0;
      reg_we_q      <= 1'b0;
      reg_addr_q    <= '0;
      reg_wdata_q   <= '0;
    end else begin
      slot_start_q  <= slot_start;
      slot_bucket_q <= slot_bucket;
      slot_fill_q   <= slot_fill;
      slot_set_q    <= slot_set;
      slot_run_q    <= slot_run;
      reg_req_q     <= reg_req;
      reg_we_q      <= reg_we;
      reg_addr_q    <= reg_addr;
      reg_wdata_q   <= reg_wdata;
    end
  end

  // restart spacing at the ports
  // A CTRL write must keep 16 CORE_CLK cycles from every change of adc_rst_n, because
  // u_adc_running lets PAIR_SHIFT through before the DCO side leaves reset (specification,
  // section Restart boundary). The top's register bus keeps it.
  ctrl_write_apart_from_restart: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0)
    !(reg_req === 1'b1 && reg_we === 1'b1 && reg_addr === 12'h000 && adc_rst_n !== $past(adc_rst_n)));

  // A change seen at distance d lies d to d + 1 cycles before the write, so the write's 16
  // cycles end at distance 15 on that side. The write's own cycle is the check above.
  for (genvar distance = 1; distance <= 16; distance++) begin : g_restart_spacing
    ctrl_write_after_restart: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0)
      !(distance <= 15 && reg_req === 1'b1 && reg_we === 1'b1 && reg_addr === 12'h000
        && $past(adc_rst_n, distance) !== $past(adc_rst_n, distance + 1)));
    restart_after_ctrl_write: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0)
      !(adc_rst_n !== $past(adc_rst_n)
        && $past(reg_req === 1'b1 && reg_we === 1'b1 && reg_addr === 12'h000, distance)));
  end

  // slot cycles: slot_pulse[k] is high in cycle k after the edge that samples slot_start
  assign slot_pulse[1] = slot_start_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_pulse[18:2] <= '0;
    end else begin
      slot_pulse[18:2] <= slot_pulse[17:1];
    end
  end

  // clock gates' test pin, formed once for the partition
  // Scan shift (test_mode and scan_en) opens every gate. In capture (test_mode alone) a gate
  // follows its enable as in the functional mode, and with test_mode low the pin stays at 0.
  assign gate_test = test_mode & scan_en;

  clock_gate u_slot_gate (
    .clk       (core_clk),
    .enable    (slot_pulse[1]),
    .test_en   (gate_test),
    .gclk      (slot_clock)
  );

  // in reset every gate's enable is low by the falling edge, so no gated group loads. the
  // clock's first fall at time zero comes before any reset has acted
  slot_idle_in_reset: assert property (@(negedge core_clk) test_mode || $time == 0 || rst_n !== 1'b0 || (slot_pulse[1]) !== 1'b1);

  always_ff @(posedge slot_clock or negedge rst_n) begin
    if (!rst_n) begin
      slot_bucket_held <= '0;
      slot_fill_held   <= '0;
      slot_set_held    <= '0;
      slot_run_held    <= 1'b0;
    end else begin
      slot_bucket_held <= slot_bucket_q;
      slot_fill_held   <= slot_fill_q;
      slot_set_held    <= slot_set_q;
      slot_run_held    <= slot_run_q;
    end
  end

  // capture and FIFO
  electrode_capture u_capture (
    .dco_clk     (dco_clk),
    .pair_rst_n  (pair_rst_n),
    .write_rst_n (write_rst_n),
    .adc_d       (adc_d),
    .pair_shift  (pair_shift),
    .read_gray   (read_gray),
    .write_gray  (write_gray),
    .fifo_data   (fifo_data)
  );

  // the strobe of a slot is the edge that ends its cycle 2 + STROBE_PHASE
  assign strobe_delay = (strobe_phase > 3'd5) ? 3'd5 : strobe_phase;
  assign strobe       = slot_pulse[5'd2 + 5'(strobe_delay)];

  electrode_fifo_read u_fifo_read (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .read_rst_n      (read_rst_n),
    .strobe          (strobe),
    .run             (slot_run_held),
    .read_delay      (read_delay),
    .write_gray      (write_gray),
    .fifo_data       (fifo_data),
    .read_gray       (read_gray),
    .pair            (pair),
    .pair_valid      (pair_valid),
    .level           (level),
    .reading         (reading),
    .underflow_event (underflow_event),
    .overflow_event  (overflow_event)
  );

  // the pair read at the previous slot's strobe is this slot's sample
  // history_count counts the slots just before this one that had a sample without a gap, up to
  // TAPS - 1. A gap leaves the filter history as it is, because no output or update reads it
  // before TAPS new samples have refilled it.
  clock_gate u_sample_gate (
    .clk       (core_clk),
    .enable    (slot_pulse[2]),
    .test_en   (gate_test),
    .gclk      (sample_clock)
  );

  sample_idle_in_reset: assert property (@(negedge core_clk) test_mode || $time == 0 || rst_n !== 1'b0 || (slot_pulse[2]) !== 1'b1);

  always_ff @(posedge sample_clock or negedge rst_n) begin
    if (!rst_n) begin
      sample         <= '0;
      sample_present <= 1'b0;
      sample_output  <= 1'b0;
      sample_status  <= '0;
      history_count  <= '0;
    end else begin
      sample         <= pair;
      sample_present <= pair_valid;
      sample_output  <= pair_valid && (history_count == HISTORY_FULL);
      sample_status  <= {underflow || overflow, reading};
      if (!pair_valid) begin
        history_count <= '0;
      end else if (history_count != HISTORY_FULL) begin
        history_count <= history_count + 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_output  <= 1'b0;
      middle_status  <= '0;
      late_output    <= 1'b0;
      late_status    <= '0;
    end else begin
      if (slot_pulse[8]) begin
        middle_output <= sample_output;
        middle_status <= sample_status;
      end
      if (slot_pulse[14]) begin
        late_output <= middle_output;
        late_status <= middle_status;
      end
    end
  end

  electrode_baseline u_baseline (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .gate_test         (gate_test),
    .slot_read         (slot_pulse[1]),
    .slot_bucket       (slot_bucket_q),
    .sample_step       (slot_pulse[3]),
    .update_step       (slot_pulse[4]),
    .bucket            (slot_bucket_held),
    .fill              (slot_fill_held),
    .sample            (sample),
    .sample_present    (sample_present),
    .base_update       (base_update),
    .base_shift        (base_shift),
    .access_request    (base_request),
    .access_write      (reg_we_q),
    .access_address    (reg_addr_q[7:0]),
    .access_wdata      (reg_wdata_q),
    .access_ack        (base_ack),
    .access_rdata      (base_rdata),
    .corrected_u       (corrected_u),
    .corrected_d       (corrected_d),
    .corrected_present (corrected_present),
    .u_larger          (u_larger),
    .peak_valid        (peak_valid),
    .peak_magnitude    (peak_magnitude),
    .peak_bucket       (peak_bucket)
  );

  electrode_taps #(.TAPS(TAPS)) u_taps (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .gate_test         (gate_test),
    .window_start      (slot_pulse[3]),
    .slot_set          (slot_set_held),
    .slot_fill         (slot_fill_held),
    .slot_run          (slot_run_held),
    .slot_output       (sample_output),
    .history_step      (slot_pulse[4]),
    .corrected_u       (corrected_u),
    .corrected_d       (corrected_d),
    .corrected_present (corrected_present),
    .adapt_u_enable    (adapt_u),
    .adapt_d_enable    (adapt_d),
    .mu                (mu),
    .access_request    (tap_request),
    .access_write      (reg_we_q),
    .access_address    (reg_addr_q[9:0]),
    .access_wdata      (reg_wdata_q),
    .access_ack        (tap_ack),
    .access_rdata      (tap_rdata),
    .filtered_u        (filtered_u),
    .filtered_d        (filtered_d)
  );

  electrode_regs u_regs (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .gate_test       (gate_test),
    .request         (reg_req_q),
    .write           (reg_we_q),
    .address         (reg_addr_q),
    .wdata           (reg_wdata_q),
    .level           (level),
    .reading         (reading),
    .adc_running     (adc_running),
    .underflow_event (underflow_event),
    .overflow_event  (overflow_event),
    .u_larger        (u_larger),
    .peak_valid      (peak_valid),
    .peak_magnitude  (peak_magnitude),
    .peak_bucket     (peak_bucket),
    .base_ack        (base_ack),
    .base_rdata      (base_rdata),
    .tap_ack         (tap_ack),
    .tap_rdata       (tap_rdata),
    .adapt_u         (adapt_u),
    .adapt_d         (adapt_d),
    .base_update     (base_update),
    .pair_shift      (pair_shift),
    .strobe_phase    (strobe_phase),
    .read_delay      (read_delay),
    .mu              (mu),
    .base_shift      (base_shift),
    .underflow       (underflow),
    .overflow        (overflow),
    .base_request    (base_request),
    .tap_request     (tap_request),
    .ack             (ack_next),
    .rdata           (rdata_next)
  );

  // output pin registers, loaded 18 cycles after the edge that sampled slot_start
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack    <= 1'b0;
      reg_rdata  <= '0;
      smp_valid  <= 1'b0;
      smp_u      <= '0;
      smp_d      <= '0;
      smp_status <= '0;
    end else begin
      reg_ack   <= ack_next;
      reg_rdata <= rdata_next;
      // samples still in the pipeline are dropped while the ADC domain is in reset
      if (slot_pulse[18]) begin
        smp_valid  <= late_output && adc_running;
        smp_u      <= (late_output && adc_running) ? filtered_u : 16'd0;
        smp_d      <= (late_output && adc_running) ? filtered_d : 16'd0;
        smp_status <= late_status;
      end
    end
  end

endmodule
