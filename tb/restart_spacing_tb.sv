`timescale 1ns / 1ps

module restart_spacing_tb #(parameter int TAPS = 24);

  localparam real CORE_PERIOD = 6.666;
  localparam real DCO_PERIOD = 20.0;
  localparam int SPACING = 16;
  localparam int ANSWER_CYCLES = 40;

  // CTRL fields that a write while the ADC domain runs leaves as they were
  localparam logic [7:0] HELD_FIELDS = 8'h78;

  logic        core_clk = 1'b0;
  logic        adc_dco = 1'b0;
  logic        rst_n = 1'b0;
  logic        adc_rst_n = 1'b0;
  logic [5:0]  adc_d = 6'd0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        scan_out;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        smp_valid;
  logic [15:0] smp_u;
  logic [15:0] smp_d;
  logic [1:0]  smp_status;

  logic [7:0] ctrl = 8'd0;
  int errors = 0;
  int cases = 0;

  electrode #(.TAPS(TAPS)) dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (1'b0),
    .scan_out    (scan_out),
    .adc_dco     (adc_dco),
    .adc_rst_n   (adc_rst_n),
    .adc_d       (adc_d),
    .slot_start  (1'b0),
    .slot_bucket (8'd0),
    .slot_fill   (2'd0),
    .slot_set    (5'd0),
    .slot_run    (1'b0),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .smp_valid   (smp_valid),
    .smp_u       (smp_u),
    .smp_d       (smp_d),
    .smp_status  (smp_status)
  );

  // clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(DCO_PERIOD / 2) adc_dco = ~adc_dco;
  end

  task automatic fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  // one request, driven 1 ns after an edge and sampled by the pin register at the next
  task automatic request(input logic write, input logic [31:0] data);
    #1.0;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = 12'h000;
    reg_wdata = data;
    @(posedge core_clk);
    #1.0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_wdata = 32'd0;
  endtask

  task automatic answer(input string what, output logic [31:0] data);
    for (int cycle = 0; cycle < ANSWER_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (reg_ack === 1'b1) begin
        data = reg_rdata;
        return;
      end
    end
    data = 'x;
    fail($sformatf("%s: no answer within %0d cycles", what, ANSWER_CYCLES));
  endtask

  // the write's answer, then a read of CTRL against the fields that the write may set
  task automatic check_ctrl(input string what, input logic [7:0] value, input logic running);
    logic [31:0] data;
    answer({what, ", write"}, data);
    ctrl = running ? (value & ~HELD_FIELDS) | (ctrl & HELD_FIELDS) : value;
    @(posedge core_clk);
    request(1'b0, 32'd0);
    answer({what, ", read"}, data);
    if (data[7:0] !== ctrl) begin
      fail($sformatf("%s: CTRL reads %h, expected %h", what, data[7:0], ctrl));
    end
  endtask

  // adc_rst_n changes delay_ns after edge e0, and the pin register samples the write at e0 + edges
  task automatic write_after_change(input string what, input logic level, input real delay_ns,
                                    input int edges, input logic [7:0] value);
    realtime change_time;
    @(posedge core_clk);
    #delay_ns;
    adc_rst_n = level;
    change_time = $realtime;
    repeat (edges - 1) @(posedge core_clk);
    request(1'b1, {24'd0, value});
    $display("%s: write sampled %0d edges and %0.3f ns after the change at %0.3f ns",
             what, edges, $realtime - 1.0 - change_time, change_time);
    cases++;
    check_ctrl(what, value, level);
  endtask

  // the pin register samples the write at edge w, and adc_rst_n changes delay_ns after edge w + edges
  task automatic write_before_change(input string what, input logic level, input real delay_ns,
                                     input int edges, input logic [7:0] value);
    realtime write_time;
    @(posedge core_clk);
    request(1'b1, {24'd0, value});
    write_time = $realtime - 1.0;
    fork
      begin
        repeat (edges) @(posedge core_clk);
        #delay_ns;
        adc_rst_n = level;
        $display("%s: change %0d edges and %0.3f ns after the write sampled at %0.3f ns",
                 what, edges, $realtime - write_time, write_time);
      end
      check_ctrl(what, value, !level);
    join
    cases++;
  endtask

  task automatic quiet();
    repeat (3 * SPACING) @(posedge core_clk);
  endtask

  initial begin
    // reset, released 1 ns after an edge, and the ADC domain released four cycles later
    #100.0;
    @(posedge core_clk);
    #1.0;
    rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    #1.0;
    adc_rst_n = 1'b1;
    quiet();

    write_after_change("write 17 edges after a fall", 1'b0, 2.0, SPACING + 1, 8'h5A);
    quiet();
    write_after_change("write 17 edges after a rise", 1'b1, 2.0, SPACING + 1, 8'hA5);
    quiet();
    write_before_change("write 16 edges before a fall", 1'b0, 2.0, SPACING, 8'h06);
    quiet();
    write_before_change("write 16 edges before a rise", 1'b1, 2.0, SPACING, 8'h39);
    quiet();

`ifdef RESTART_SPACING_INSIDE_BAD
    // bad input, a write just inside the spacing that the partition's check must reject
    #1.0;
    adc_rst_n = 1'b0;
    quiet();
    write_after_change("bad input, write 16 edges after a rise", 1'b1, 0.5, SPACING, 8'hC3);
    quiet();
`endif

    if (errors == 0) begin
      $display("PASS restart_spacing_tb: TAPS = %0d, %0d cases", TAPS, cases);
    end else begin
      $display("FAIL restart_spacing_tb: TAPS = %0d, %0d errors", TAPS, errors);
    end
    $finish;
  end

  initial begin
    #20_000;
    fail("watchdog");
    $finish;
  end

endmodule
