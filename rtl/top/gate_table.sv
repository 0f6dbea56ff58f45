module gate_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_test,
  input  logic [2:0]  phase,
  input  logic [7:0]  count_bucket,
  input  logic [7:0]  offset_bucket,
  output logic [8:0]  count_word,
  output logic [8:0]  offset_word,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [8:0]  wdata,
  output logic        ack,
  output logic [15:0] rdata
);

  logic        pending;
  logic        active;
  logic        access;
  logic        memory_en;
  logic        memory_we;
  logic [7:0]  memory_addr;
  logic [15:0] memory_wdata;
  logic [15:0] memory_rdata;
  logic        read_load;
  logic        read_clk;

  // phase 1 reads the counted bucket, phase 2 the turn offset, phase 3 serves the register bus
  assign access = pending & (phase == 3'd3);

  always_comb begin
    memory_en    = 1'b0;
    memory_we    = 1'b0;
    memory_addr  = addr;
    memory_wdata = {7'd0, wdata};
    if (phase == 3'd1) begin
      memory_en   = 1'b1;
      memory_addr = count_bucket;
    end else if (phase == 3'd2) begin
      memory_en   = 1'b1;
      memory_addr = offset_bucket;
    end else if (access) begin
      memory_en = 1'b1;
      memory_we = we;
    end
  end

  sram_1p_256x16 u_memory (
    .clk   (clk),
    .en    (memory_en),
    .we    (memory_we),
    .addr  (memory_addr),
    .wdata (memory_wdata),
    .rdata (memory_rdata)
  );

  // read data
  always_ff @(posedge clk) begin
    if (phase == 3'd2) begin
      count_word <= memory_rdata[8:0];
    end
    if (phase == 3'd3) begin
      offset_word <= memory_rdata[8:0];
    end
  end

  // register read data
  assign read_load = active & (phase == 3'd4);

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_load),
    .test_en   (gate_test),
    .gclk      (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= memory_rdata;
  end

  // register access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      active  <= 1'b0;
      ack     <= 1'b0;
    end else begin
      ack <= active & (phase == 3'd4);
      if (req) begin
        pending <= 1'b1;
      end else if (access) begin
        pending <= 1'b0;
      end
      if (access) begin
        active <= 1'b1;
      end else if (phase == 3'd4) begin
        active <= 1'b0;
      end
    end
  end

endmodule
