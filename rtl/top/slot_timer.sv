module slot_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_test,
  input  logic        turn_mark,
  input  logic        run,
  input  logic [7:0]  last_bucket,
  input  logic [7:0]  turn_offset,
  input  logic        turn_arm,
  input  logic        gate_req,
  input  logic        gate_we,
  input  logic [7:0]  gate_addr,
  input  logic [8:0]  gate_wdata,
  output logic        gate_ack,
  output logic [15:0] gate_rdata,
  output logic [2:0]  phase,
  output logic        slot_end,
  output logic        turn_event,
  output logic        turn_armed,
  output logic        turn_slip,
  output logic [7:0]  next_bucket,
  output logic        next_average,
  output logic        slot_start,
  output logic [7:0]  bucket,
  output logic [7:0]  word,
  output logic        slot_run
);

  logic       turn_synced;
  logic       turn_delayed;
  logic       turn_rise;
  logic       load_pending;
  logic       check_pending;
  logic       turn_load;
  logic       turn_check;
  logic [7:0] count_bucket;
  logic [7:0] offset_bucket;
  logic [7:0] offset_before;
  logic [7:0] offset_after;
  logic       count_near;
  logic [8:0] count_word;
  logic [8:0] offset_word;
  logic [8:0] next_word;
  logic       candidate_load;
  logic       candidate_clk;
  logic       slot_clk;

  // slot phase
  assign slot_end = (phase == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end else if (slot_end) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // turn marker
  sync_bit u_turn_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (turn_mark),
    .q     (turn_synced)
  );

  assign turn_rise  = turn_synced & ~turn_delayed;
  assign turn_load  = load_pending | (turn_rise & turn_armed);
  assign turn_check = check_pending | (turn_rise & ~turn_armed);
  assign turn_event = turn_rise;

  // an edge in the cycle of a TURN_SYNC write sees the marker as it was before the write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_delayed  <= 1'b0;
      turn_armed    <= 1'b1;
      load_pending  <= 1'b0;
      check_pending <= 1'b0;
    end else begin
      turn_delayed <= turn_synced;
      turn_armed   <= turn_arm | (turn_armed & ~turn_rise);
      if (slot_end) begin
        load_pending  <= 1'b0;
        check_pending <= 1'b0;
      end else begin
        if (turn_rise && turn_armed) begin
          load_pending <= 1'b1;
        end
        if (turn_rise && !turn_armed) begin
          check_pending <= 1'b1;
        end
      end
    end
  end

  // slip check against TURN_OFFSET and its neighbours modulo H
  assign offset_before = (offset_bucket == 8'd0) ? last_bucket : offset_bucket - 8'd1;
  assign offset_after  = (offset_bucket == last_bucket) ? 8'd0 : offset_bucket + 8'd1;
  assign count_near    = (count_bucket == offset_bucket) | (count_bucket == offset_before) | (count_bucket == offset_after);
  assign turn_slip     = slot_end & turn_check & ~turn_load & ~count_near;

  // both candidates for the next slot are read, so a marker taken in phase 5 still gets its gate word
  assign candidate_load = (phase == 3'd0);

  clock_gate u_candidate_gate (
    .clk       (clk),
    .enable    (candidate_load),
    .test_en   (gate_test),
    .gclk      (candidate_clk)
  );

  always_ff @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_bucket  <= 8'd0;
      offset_bucket <= 8'd0;
    end else begin
      count_bucket  <= (bucket == last_bucket) ? 8'd0 : bucket + 8'd1;
      offset_bucket <= turn_offset;
    end
  end

  gate_table u_gate_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .gate_test     (gate_test),
    .phase         (phase),
    .count_bucket  (count_bucket),
    .offset_bucket (offset_bucket),
    .count_word    (count_word),
    .offset_word   (offset_word),
    .req           (gate_req),
    .we            (gate_we),
    .addr          (gate_addr),
    .wdata         (gate_wdata),
    .ack           (gate_ack),
    .rdata         (gate_rdata)
  );

  assign next_bucket  = turn_load ? offset_bucket : count_bucket;
  assign next_word    = turn_load ? offset_word : count_word;
  assign next_average = next_word[8];

  // slot registers, slot 0 starts in the release cycle of the reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start <= 1'b1;
    end else begin
      slot_start <= slot_end;
    end
  end

  clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (slot_end),
    .test_en   (gate_test),
    .gclk      (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      bucket   <= 8'd0;
      word     <= 8'd0;
      slot_run <= 1'b0;
    end else begin
      bucket   <= next_bucket;
      word     <= next_word[7:0];
      slot_run <= run;
    end
  end

endmodule
