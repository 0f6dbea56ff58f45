module bpm_core (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             turn_mark,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic             spi_sck,
  input  logic             spi_csn,
  input  logic             spi_mosi,
  output logic             spi_miso,
  output logic             res_clk,
  output logic             res_frame,
  output logic [7:0]       res_d,
  output logic [3:0]       partition_rst_n,
  output logic [3:0]       adc_rst_n,
  output logic             slot_start,
  output logic [7:0]       slot_bucket,
  output logic [1:0]       slot_fill,
  output logic [4:0]       slot_set,
  output logic             slot_run,
  output logic [3:0]       reg_req,
  output logic             reg_we,
  output logic [11:0]      reg_addr,
  output logic [31:0]      reg_wdata,
  input  logic [3:0]       reg_ack,
  input  logic [3:0][31:0] reg_rdata,
  input  logic [3:0]       smp_valid,
  input  logic [3:0][15:0] smp_u,
  input  logic [3:0][15:0] smp_d,
  input  logic [3:0][1:0]  smp_status
);

  logic               held_write;
  logic [14:0]        held_addr;
  logic [31:0]        held_wdata;
  logic               request_toggle;
  logic [31:0]        read_data;
  logic               bus_we;
  logic [11:0]        bus_addr;
  logic [31:0]        bus_wdata;
  logic               top_req;
  logic               top_ack;
  logic [31:0]        top_rdata;

  logic               run;
  logic [3:0]         adc_restart;
  logic [7:0]         last_bucket;
  logic [7:0]         turn_offset;
  logic [3:0]         turns_log2;
  logic               avg_arm;
  logic               avg_busy;
  logic               avg_done;
  logic               avg_partial;
  logic               turn_arm;
  logic               turn_armed;
  logic               turn_slip;
  logic [3:0][15:0]   gain;
  logic               gate_req;
  logic               gate_ack;
  logic [15:0]        gate_rdata;
  logic               pos_req;
  logic               int_req;
  logic               sums_ack;
  logic [31:0]        sums_rdata;
  logic [3:0]         adc_enable;

  logic [2:0]         phase;
  logic               slot_end;
  logic               turn_event;
  logic [7:0]         next_bucket;
  logic               next_average;
  logic [7:0]         slot_word;
  logic               tag_accumulate;
  logic               tag_first_turn;
  logic               tag_finish;
  logic               tag_epoch;

  logic [14:0]        tags_start;
  logic [14:0]        tags_capture;
  logic [15:0]        tags_late;
  logic [15:0]        tags_frame;
  logic               capture_beam_b;
  logic               capture_full;
  logic               capture_partial;
  logic               frame_beam_b;
  logic [3:0][1:0]    partition_status;

  logic signed [19:0] sigma;
  logic signed [19:0] delta_x;
  logic signed [19:0] delta_y;
  logic signed [19:0] dividend;
  logic signed [10:0] quotient;
  logic               overrange;
  logic signed [19:0] quotient_sigma;

  logic               frame_valid;
  logic               frame_beam;
  logic [10:0]        frame_x;
  logic [10:0]        frame_y;
  logic signed [19:0] frame_sigma;
  logic [7:0]         frame_bucket;
  logic               frame_accumulate;
  logic               frame_first_turn;
  logic               core_rst_n;
  logic               frame_finish;
  logic               frame_epoch;
  logic               overrange_event;
  logic               gate_test;

  // clock gates' test pin, formed once for the top
  // Scan shift (test_mode and scan_en) opens every gate. In capture (test_mode alone) a gate
  // follows its enable as in the functional mode, and with test_mode low the pin stays at 0.
  assign gate_test = test_mode & scan_en;

  // core reset
  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_out_n  (core_rst_n)
  );

  // partition resets
  // Each partition is released one cycle after the core from a register of its own, which
  // placement puts beside the partition's pin, because the partition leaves the top only a
  // quarter of the period for the release.
  (* keep *) logic [3:0] partition_release;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      partition_release <= 4'd0;
    end else begin
      partition_release <= 4'hF;
    end
  end

  assign partition_rst_n = test_mode ? {4{rst_n}} : partition_release;

  // ADC domain resets of the partitions
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      adc_enable <= 4'd0;
    end else begin
      adc_enable <= ~adc_restart;
    end
  end

  assign adc_rst_n = test_mode ? {4{rst_n}} : adc_enable;

  // SPI and register bus
  spi_slave u_spi (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .gate_test      (gate_test),
    .spi_sck        (spi_sck),
    .spi_csn        (spi_csn),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .read_data      (read_data),
    .held_write     (held_write),
    .held_addr      (held_addr),
    .held_wdata     (held_wdata),
    .request_toggle (request_toggle)
  );

  register_bus u_register_bus (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .gate_test      (gate_test),
    .held_write     (held_write),
    .held_addr      (held_addr),
    .held_wdata     (held_wdata),
    .request_toggle (request_toggle),
    .read_data      (read_data),
    .bus_we         (bus_we),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .top_req        (top_req),
    .top_ack        (top_ack),
    .top_rdata      (top_rdata),
    .part_req       (reg_req),
    .part_ack       (reg_ack),
    .part_rdata     (reg_rdata)
  );

  assign reg_we    = bus_we;
  assign reg_addr  = bus_addr;
  assign reg_wdata = bus_wdata;

  top_registers u_registers (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .gate_test       (gate_test),
    .req             (top_req),
    .we              (bus_we),
    .addr            (bus_addr),
    .wdata           (bus_wdata[15:0]),
    .ack             (top_ack),
    .rdata           (top_rdata),
    .bucket          (slot_bucket),
    .avg_done        (avg_done),
    .avg_busy        (avg_busy),
    .avg_partial     (avg_partial),
    .overrange_event (overrange_event),
    .turn_event      (turn_event),
    .turn_slip       (turn_slip),
    .turn_armed      (turn_armed),
    .partition_status (partition_status),
    .run             (run),
    .adc_restart     (adc_restart),
    .last_bucket     (last_bucket),
    .turn_offset     (turn_offset),
    .turns_log2      (turns_log2),
    .avg_arm         (avg_arm),
    .turn_arm        (turn_arm),
    .gain            (gain),
    .gate_req        (gate_req),
    .gate_ack        (gate_ack),
    .gate_rdata      (gate_rdata),
    .pos_req         (pos_req),
    .int_req         (int_req),
    .sums_ack        (sums_ack),
    .sums_rdata      (sums_rdata)
  );

  // slot timer and gate table
  slot_timer u_slot_timer (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .gate_test    (gate_test),
    .turn_mark    (turn_mark),
    .run          (run),
    .last_bucket  (last_bucket),
    .turn_offset  (turn_offset),
    .turn_arm     (turn_arm),
    .gate_req     (gate_req),
    .gate_we      (bus_we),
    .gate_addr    (bus_addr[7:0]),
    .gate_wdata   (bus_wdata[8:0]),
    .gate_ack     (gate_ack),
    .gate_rdata   (gate_rdata),
    .phase        (phase),
    .slot_end     (slot_end),
    .turn_event   (turn_event),
    .turn_armed   (turn_armed),
    .turn_slip    (turn_slip),
    .next_bucket  (next_bucket),
    .next_average (next_average),
    .slot_start   (slot_start),
    .bucket       (slot_bucket),
    .word         (slot_word),
    .slot_run     (slot_run)
  );

  assign slot_fill = slot_word[1:0];
  assign slot_set  = slot_word[6:2];

  // slot tags, from the slot start to the sample capture three slots later and on to the frame
  assign tags_start = {tag_epoch, tag_finish, tag_first_turn, tag_accumulate, slot_word[7], slot_word[1:0], slot_bucket};

  slot_delay #(.WIDTH(15), .DEPTH(3)) u_tags_capture (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .gate_test (gate_test),
    .advance   (slot_end),
    .data_in   (tags_start),
    .data_out  (tags_capture)
  );

  assign capture_beam_b  = (tags_capture[9:8] == 2'b10) | ((tags_capture[9:8] == 2'b11) & tags_capture[10]);
  assign capture_full    = (tags_capture[9:8] != 2'b00) & (&smp_valid);
  assign capture_partial = tags_capture[11] & (tags_capture[9:8] != 2'b00) & ~(&smp_valid);
  assign tags_late       = {capture_full, tags_capture};

  // partition status, taken with the samples
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      partition_status <= '0;
    end else if (slot_end) begin
      partition_status <= smp_status;
    end
  end

  slot_delay #(.WIDTH(16), .DEPTH(4)) u_tags_frame (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .gate_test (gate_test),
    .advance   (slot_end),
    .data_in   (tags_late),
    .data_out  (tags_frame)
  );

  assign frame_beam_b = (tags_frame[9:8] == 2'b10) | ((tags_frame[9:8] == 2'b11) & tags_frame[10]);

  // combiner and divider, products in phase 4, X enters in phase 2 and Y in phase 3
  combiner u_combiner (
    .clk          (core_clk),
    .gate_test    (gate_test),
    .capture      (slot_end),
    .product_load (phase == 3'd4),
    .beam_b       (capture_beam_b),
    .smp_u        (smp_u),
    .smp_d        (smp_d),
    .gain         (gain),
    .sigma        (sigma),
    .delta_x      (delta_x),
    .delta_y      (delta_y)
  );

  assign dividend = (phase == 3'd2) ? delta_x : delta_y;

  divider u_divider (
    .clk         (core_clk),
    .dividend    (dividend),
    .divisor     (sigma),
    .quotient    (quotient),
    .overrange   (overrange),
    .divisor_out (quotient_sigma)
  );

  frame_builder u_frame_builder (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .gate_test        (gate_test),
    .phase            (phase),
    .quotient         (quotient),
    .overrange        (overrange),
    .sigma            (quotient_sigma),
    .full             (tags_frame[15]),
    .beam_b           (frame_beam_b),
    .bucket           (tags_frame[7:0]),
    .accumulate       (tags_frame[11]),
    .first_turn       (tags_frame[12]),
    .finish           (tags_frame[13]),
    .epoch            (tags_frame[14]),
    .frame_valid      (frame_valid),
    .frame_beam       (frame_beam),
    .frame_x          (frame_x),
    .frame_y          (frame_y),
    .frame_sigma      (frame_sigma),
    .frame_bucket     (frame_bucket),
    .frame_accumulate (frame_accumulate),
    .frame_first_turn (frame_first_turn),
    .frame_finish     (frame_finish),
    .frame_epoch      (frame_epoch),
    .overrange_event  (overrange_event)
  );

  // averager
  averager u_averager (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .gate_test        (gate_test),
    .phase            (phase),
    .slot_end         (slot_end),
    .arm              (avg_arm),
    .turns_log2       (turns_log2),
    .next_bucket      (next_bucket),
    .next_average     (next_average),
    .tag_accumulate   (tag_accumulate),
    .tag_first_turn   (tag_first_turn),
    .tag_finish       (tag_finish),
    .tag_epoch        (tag_epoch),
    .busy             (avg_busy),
    .done             (avg_done),
    .partial          (avg_partial),
    .capture_partial  (capture_partial),
    .capture_epoch    (tags_capture[14]),
    .frame_accumulate (frame_accumulate),
    .frame_first_turn (frame_first_turn),
    .frame_finish     (frame_finish),
    .frame_epoch      (frame_epoch),
    .frame_bucket     (frame_bucket),
    .frame_x          (frame_x),
    .frame_y          (frame_y),
    .frame_sigma      (frame_sigma),
    .pos_req          (pos_req),
    .int_req          (int_req),
    .we               (bus_we),
    .addr             (bus_addr[8:0]),
    .wdata            (bus_wdata),
    .ack              (sums_ack),
    .rdata            (sums_rdata)
  );

  // result bus
  result_transmitter u_transmitter (
    .core_clk    (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .frame_valid (frame_valid),
    .frame_beam  (frame_beam),
    .frame_x     (frame_x),
    .frame_y     (frame_y),
    .res_clk     (res_clk),
    .res_frame   (res_frame),
    .res_d       (res_d)
  );

endmodule
