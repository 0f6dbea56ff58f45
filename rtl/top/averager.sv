module averager (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               gate_test,
  input  logic [2:0]         phase,
  input  logic               slot_end,
  input  logic               arm,
  input  logic [3:0]         turns_log2,
  input  logic [7:0]         next_bucket,
  input  logic               next_average,
  output logic               tag_accumulate,
  output logic               tag_first_turn,
  output logic               tag_finish,
  output logic               tag_epoch,
  output logic               busy,
  output logic               done,
  output logic               partial,
  input  logic               capture_partial,
  input  logic               capture_epoch,
  input  logic               frame_accumulate,
  input  logic               frame_first_turn,
  input  logic               frame_finish,
  input  logic               frame_epoch,
  input  logic [7:0]         frame_bucket,
  input  logic [10:0]        frame_x,
  input  logic [10:0]        frame_y,
  input  logic signed [19:0] frame_sigma,
  input  logic               pos_req,
  input  logic               int_req,
  input  logic               we,
  input  logic [8:0]         addr,
  input  logic [31:0]        wdata,
  output logic               ack,
  output logic [31:0]        rdata
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] ARMED   = 2'd1;
  localparam logic [1:0] RUNNING = 2'd2;

  logic [1:0]  state;
  logic        epoch;
  logic [3:0]  turns_limit;
  logic [12:0] turns;
  logic [12:0] turns_next;
  logic [12:0] turns_target;
  logic        armed;

  logic        pending;
  logic        pending_int;
  logic        active;
  logic        access;
  logic        accumulate_read;
  logic        accumulate_write;
  logic [63:0] pos_old;
  logic [31:0] int_old;
  logic [63:0] pos_new;
  logic [31:0] int_new;
  logic [31:0] x_extended;
  logic [31:0] y_extended;
  logic [31:0] sigma_extended;
  logic        pos_en;
  logic        pos_we;
  logic [7:0]  pos_addr;
  logic [63:0] pos_wdata;
  logic [63:0] pos_rdata;
  logic        int_en;
  logic        int_we;
  logic [7:0]  int_addr;
  logic [31:0] int_wdata;
  logic [31:0] int_rdata;
  logic        old_load;
  logic        old_clk;

  // turn counting at the slot timer, tags travel with the slot
  assign turns_next   = turns + 13'd1;
  assign turns_target = 13'd1 << turns_limit;

  assign armed = arm | (state == ARMED);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      epoch          <= 1'b0;
      turns_limit    <= 4'd0;
      turns          <= 13'd0;
      tag_accumulate <= 1'b0;
      tag_first_turn <= 1'b0;
      tag_finish     <= 1'b0;
      tag_epoch      <= 1'b0;
    end else begin
      if (arm) begin
        state       <= ARMED;
        epoch       <= ~epoch;
        turns_limit <= (turns_log2 > 4'd12) ? 4'd12 : turns_log2;
      end
      if (slot_end) begin
        tag_accumulate <= 1'b0;
        tag_first_turn <= 1'b0;
        tag_finish     <= 1'b0;
        tag_epoch      <= epoch ^ arm;
        if (armed && next_bucket == 8'd0) begin
          state          <= RUNNING;
          turns          <= 13'd0;
          tag_accumulate <= next_average;
          tag_first_turn <= 1'b1;
        end else if (!arm && state == RUNNING) begin
          if (next_bucket != 8'd0) begin
            tag_accumulate <= next_average;
            tag_first_turn <= (turns == 13'd0);
          end else if (turns_next == turns_target) begin
            state      <= IDLE;
            tag_finish <= 1'b1;
          end else begin
            turns          <= turns_next;
            tag_accumulate <= next_average;
          end
        end
      end
    end
  end

  // status, finished when the last slot of the last turn has been written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (arm) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (phase == 3'd2 && frame_finish && frame_epoch == epoch) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

  // partial run, judged at the sample capture
  // The epoch tag keeps slots of an earlier run, still in the pipeline after an arm, from setting it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= 1'b0;
    end else if (arm) begin
      partial <= 1'b0;
    end else if (slot_end && capture_partial && capture_epoch == epoch) begin
      partial <= 1'b1;
    end
  end

  // memory schedule: phases 0 and 2 accumulate, 3 to 5 serve the register bus
  assign accumulate_read  = frame_accumulate & (phase == 3'd0);
  assign accumulate_write = frame_accumulate & (phase == 3'd2);
  assign access           = pending & (phase == 3'd3);

  assign x_extended     = 32'($signed(frame_x));
  assign y_extended     = 32'($signed(frame_y));
  assign sigma_extended = 32'(frame_sigma);

  always_comb begin
    if (frame_first_turn) begin
      pos_new = {y_extended, x_extended};
      int_new = sigma_extended;
    end else begin
      pos_new = {pos_old[63:32] + y_extended, pos_old[31:0] + x_extended};
      int_new = int_old + sigma_extended;
    end
  end

  always_comb begin
    pos_en    = accumulate_read | accumulate_write;
    pos_we    = accumulate_write;
    pos_addr  = frame_bucket;
    pos_wdata = pos_new;
    if (phase == 3'd3 && access && !pending_int) begin
      pos_en   = 1'b1;
      pos_addr = addr[8:1];
    end else if (phase == 3'd5 && active && !pending_int && we) begin
      pos_en    = 1'b1;
      pos_we    = 1'b1;
      pos_addr  = addr[8:1];
      pos_wdata = addr[0] ? {wdata, pos_old[31:0]} : {pos_old[63:32], wdata};
    end
  end

  always_comb begin
    int_en    = accumulate_read | accumulate_write;
    int_we    = accumulate_write;
    int_addr  = frame_bucket;
    int_wdata = int_new;
    if (access && pending_int) begin
      int_en    = 1'b1;
      int_we    = we;
      int_addr  = addr[7:0];
      int_wdata = wdata;
    end
  end

  sram_1p_256x64 u_position_sums (
    .clk   (clk),
    .en    (pos_en),
    .we    (pos_we),
    .addr  (pos_addr),
    .wdata (pos_wdata),
    .rdata (pos_rdata)
  );

  sram_1p_256x32 u_intensity_sums (
    .clk   (clk),
    .en    (int_en),
    .we    (int_we),
    .addr  (int_addr),
    .wdata (int_wdata),
    .rdata (int_rdata)
  );

  // one read register per memory, loaded for the accumulation and for the register bus
  assign old_load = (phase == 3'd1) | (phase == 3'd4);

  clock_gate u_old_gate (
    .clk       (clk),
    .enable    (old_load),
    .test_en   (gate_test),
    .gclk      (old_clk)
  );

  always_ff @(posedge old_clk) begin
    pos_old <= pos_rdata;
    int_old <= int_rdata;
  end

  // register access, a position write merges its half into the word read in phase 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending     <= 1'b0;
      pending_int <= 1'b0;
      active      <= 1'b0;
      ack         <= 1'b0;
    end else begin
      ack <= active & (phase == 3'd5);
      if (pos_req || int_req) begin
        pending     <= 1'b1;
        pending_int <= int_req;
      end else if (access) begin
        pending <= 1'b0;
      end
      if (access) begin
        active <= 1'b1;
      end else if (phase == 3'd5) begin
        active <= 1'b0;
      end
    end
  end

  always_comb begin
    if (pending_int) begin
      rdata = int_old;
    end else if (addr[0]) begin
      rdata = pos_old[63:32];
    end else begin
      rdata = pos_old[31:0];
    end
  end

endmodule
