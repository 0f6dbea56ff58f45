module top_registers (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             gate_test,
  input  logic             req,
  input  logic             we,
  input  logic [11:0]      addr,
  input  logic [15:0]      wdata,
  output logic             ack,
  output logic [31:0]      rdata,
  input  logic [7:0]       bucket,
  input  logic             avg_done,
  input  logic             avg_busy,
  input  logic             avg_partial,
  input  logic             overrange_event,
  input  logic             turn_event,
  input  logic             turn_slip,
  input  logic             turn_armed,
  input  logic [3:0][1:0]  partition_status,
  output logic             run,
  output logic [3:0]       adc_restart,
  output logic [7:0]       last_bucket,
  output logic [7:0]       turn_offset,
  output logic [3:0]       turns_log2,
  output logic             avg_arm,
  output logic             turn_arm,
  output logic [3:0][15:0] gain,
  output logic             gate_req,
  input  logic             gate_ack,
  input  logic [15:0]      gate_rdata,
  output logic             pos_req,
  output logic             int_req,
  input  logic             sums_ack,
  input  logic [31:0]      sums_rdata
);

  localparam logic [31:0] IDENTIFICATION = 32'h4250_4D31;
  // metal revision of the silicon: release 1.4's metal reads 0 at this address (unmapped)
  localparam logic [7:0]  METAL_REVISION = 8'd1;

  logic        register_space;
  logic        gate_space;
  logic        pos_space;
  logic        int_space;
  logic        write;
  logic        overrange_seen;
  logic        turn_seen;
  logic        turn_slip_seen;
  logic [15:0] overrange_count;
  logic        local_ack;
  logic [31:0] local_rdata;
  logic [31:0] read_value;
  logic        slot_config_write;
  logic        slot_config_clk;
  logic [3:0]  gain_write;
  logic [3:0]  gain_clk;
  logic        count_write;
  logic        count_load;
  logic        count_clk;
  logic [3:0]  partition_reading;
  logic [3:0]  partition_fault;

  // address decode
  assign register_space = (addr[11:4] == 8'h00);
  assign gate_space     = (addr[11:8] == 4'h1);
  assign pos_space      = (addr[11:9] == 3'b001);
  assign int_space      = (addr[11:8] == 4'h4);
  assign write          = req & we & register_space;

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run         <= 1'b0;
      adc_restart <= 4'd0;
      turns_log2  <= 4'd0;
    end else if (write) begin
      case (addr[3:0])
        4'h1: begin
          run         <= wdata[0];
          adc_restart <= wdata[7:4];
        end
        4'h3: turns_log2 <= wdata[3:0];
        default: begin
        end
      endcase
    end
  end

  // slot configuration
  assign slot_config_write = write & (addr[3:0] == 4'h2);

  clock_gate u_slot_config_gate (
    .clk       (clk),
    .enable    (slot_config_write),
    .test_en   (gate_test),
    .gclk      (slot_config_clk)
  );

  always_ff @(posedge slot_config_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_bucket <= 8'hFF;
      turn_offset <= 8'h00;
    end else begin
      last_bucket <= wdata[7:0];
      turn_offset <= wdata[15:8];
    end
  end

  // gains, one gate per electrode
  for (genvar k = 0; k < 4; k++) begin : g_gain
    assign gain_write[k] = write & (addr[3:0] == 4'(8 + k));

    clock_gate u_gain_gate (
      .clk       (clk),
      .enable    (gain_write[k]),
      .test_en   (gate_test),
      .gclk      (gain_clk[k])
    );

    always_ff @(posedge gain_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        gain[k] <= 16'h4000;
      end else begin
        gain[k] <= wdata[15:0];
      end
    end
  end

  // status and counters, an event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avg_arm        <= 1'b0;
      turn_arm       <= 1'b0;
      overrange_seen <= 1'b0;
      turn_seen      <= 1'b0;
      turn_slip_seen <= 1'b0;
    end else begin
      avg_arm  <= write & (addr[3:0] == 4'h4) & wdata[0];
      turn_arm <= write & (addr[3:0] == 4'hC) & wdata[0];
      if (overrange_event) begin
        overrange_seen <= 1'b1;
      end else if (write && addr[3:0] == 4'h5 && wdata[2]) begin
        overrange_seen <= 1'b0;
      end
      if (turn_event) begin
        turn_seen <= 1'b1;
      end else if (write && addr[3:0] == 4'h5 && wdata[3]) begin
        turn_seen <= 1'b0;
      end
      if (turn_slip) begin
        turn_slip_seen <= 1'b1;
      end else if (write && addr[3:0] == 4'h5 && wdata[4]) begin
        turn_slip_seen <= 1'b0;
      end
    end
  end

  // overrange counter, saturating
  assign count_write = write & (addr[3:0] == 4'h7);
  assign count_load  = count_write | (overrange_event & (overrange_count != 16'hFFFF));

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_load),
    .test_en   (gate_test),
    .gclk      (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      overrange_count <= 16'd0;
    end else begin
      overrange_count <= count_write ? {15'd0, overrange_event} : overrange_count + 16'd1;
    end
  end

  // read multiplexer
  for (genvar k = 0; k < 4; k++) begin : g_partition_status
    assign partition_reading[k] = partition_status[k][0];
    assign partition_fault[k]   = partition_status[k][1];
  end

  always_comb begin
    read_value = 32'd0;
    case (addr[3:0])
      4'h0: read_value = IDENTIFICATION;
      4'h1: read_value = {24'd0, adc_restart, 3'd0, run};
      4'h2: read_value = {16'd0, turn_offset, last_bucket};
      4'h3: read_value = {28'd0, turns_log2};
      4'h5: read_value = {16'd0, partition_fault, partition_reading, 1'b0, avg_partial, turn_armed, turn_slip_seen,
                          turn_seen, overrange_seen, avg_busy, avg_done};
      4'h6: read_value = {24'd0, bucket};
      4'h7: read_value = {16'd0, overrange_count};
      4'h8: read_value = {16'd0, gain[0]};
      4'h9: read_value = {16'd0, gain[1]};
      4'hA: read_value = {16'd0, gain[2]};
      4'hB: read_value = {16'd0, gain[3]};
      4'hD: read_value = {24'd0, METAL_REVISION};
      default: read_value = 32'd0;
    endcase
  end

  // registers answer in one cycle, memories when their slot schedule allows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_ack   <= 1'b0;
      local_rdata <= 32'd0;
      gate_req    <= 1'b0;
      pos_req     <= 1'b0;
      int_req     <= 1'b0;
    end else begin
      local_ack   <= req & ~gate_space & ~pos_space & ~int_space;
      local_rdata <= (register_space && !we) ? read_value : 32'd0;
      gate_req    <= req & gate_space;
      pos_req     <= req & pos_space;
      int_req     <= req & int_space;
    end
  end

  always_comb begin
    ack   = local_ack | gate_ack | sums_ack;
    rdata = 32'd0;
    if (local_ack) begin
      rdata = local_rdata;
    end else if (gate_ack) begin
      rdata = {16'd0, gate_rdata};
    end else if (sums_ack) begin
      rdata = sums_rdata;
    end
  end

endmodule
