module register_bus (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            gate_test,
  input  logic            held_write,
  input  logic [14:0]     held_addr,
  input  logic [31:0]     held_wdata,
  input  logic            request_toggle,
  output logic [31:0]     read_data,
  output logic            bus_we,
  output logic [11:0]     bus_addr,
  output logic [31:0]     bus_wdata,
  output logic            top_req,
  input  logic            top_ack,
  input  logic [31:0]     top_rdata,
  output logic [3:0]      part_req,
  input  logic [3:0]      part_ack,
  input  logic [3:0][31:0] part_rdata
);

  logic        request_sync;
  logic        request_seen;
  logic        start;
  logic        waiting;
  logic        answer;
  logic [31:0] answer_data;
  logic        answer_landed;
  logic [31:0] answer_data_landed;
  logic [2:0]  unit;
  logic        command_clk;
  logic        read_load;
  logic        read_clk;

  // the held command is stable for many cycles before its toggle is seen here
  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign start = request_sync ^ request_seen;

  // answer of the addressed unit
  always_comb begin
    answer      = 1'b0;
    answer_data = 32'd0;
    case (unit)
      3'd0: begin
        answer      = top_ack;
        answer_data = top_rdata;
      end
      3'd1: begin
        answer      = part_ack[0];
        answer_data = part_rdata[0];
      end
      3'd2: begin
        answer      = part_ack[1];
        answer_data = part_rdata[1];
      end
      3'd3: begin
        answer      = part_ack[2];
        answer_data = part_rdata[2];
      end
      3'd4: begin
        answer      = part_ack[3];
        answer_data = part_rdata[3];
      end
      default: begin
      end
    endcase
  end

  // the answer lands in a register first, because the partitions sit up to a die width away
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_landed      <= 1'b0;
      answer_data_landed <= 32'd0;
    end else begin
      answer_landed      <= answer;
      answer_data_landed <= answer_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      waiting      <= 1'b0;
      top_req      <= 1'b0;
      part_req     <= 4'd0;
    end else begin
      request_seen <= request_sync;
      top_req      <= 1'b0;
      part_req     <= 4'd0;
      if (start) begin
        waiting <= (held_addr[14:12] <= 3'd4);
        top_req <= (held_addr[14:12] == 3'd0);
        for (int k = 0; k < 4; k++) begin
          part_req[k] <= (held_addr[14:12] == 3'(k + 1));
        end
      end else if (waiting && answer_landed) begin
        waiting <= 1'b0;
      end
    end
  end

  // command, taken at the start of each request
  clock_gate u_command_gate (
    .clk       (clk),
    .enable    (start),
    .test_en   (gate_test),
    .gclk      (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_we    <= 1'b0;
      bus_addr  <= 12'd0;
      unit      <= 3'd0;
      bus_wdata <= 32'd0;
    end else begin
      bus_we    <= held_write;
      bus_addr  <= held_addr[11:0];
      unit      <= held_addr[14:12];
      bus_wdata <= held_wdata;
    end
  end

  // read data, cleared at the start of a read outside the units, else the landed answer
  assign read_load = start ? ((held_addr[14:12] > 3'd4) & ~held_write) : (waiting & answer_landed & ~bus_we);

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_load),
    .test_en   (gate_test),
    .gclk      (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 32'd0;
    end else begin
      read_data <= start ? 32'd0 : answer_data_landed;
    end
  end

endmodule
