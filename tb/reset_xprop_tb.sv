`timescale 1ns / 1ps

module reset_xprop_tb;

  localparam real CORE_PERIOD = 6.666;
  localparam real DCO_PERIOD = 20.0;
  localparam real SCK_HALF = 20.0;
  localparam real RESET_LENGTH = 100.0;
  localparam int WATCH_CYCLES = 3000;

  logic       core_clk = 1'b0;
  logic       turn_mark = 1'b0;
  logic       rst_n = 1'b1;
  logic [3:0] adc_dco = 4'b0;
  logic [5:0] adc_d [4];
  logic       res_clk;
  logic       res_frame;
  logic [7:0] res_d;
  logic       spi_sck = 1'b0;
  logic       spi_csn = 1'b1;
  logic       spi_mosi = 1'b0;
  logic       spi_miso;
  logic [4:0] scan_out;

  int errors = 0;
  bit watching = 1'b0;

  bpm_chip dut (
    .core_clk  (core_clk),
    .turn_mark (turn_mark),
    .rst_n     (rst_n),
    .adc0_dco  (adc_dco[0]),
    .adc0_d    (adc_d[0]),
    .adc1_dco  (adc_dco[1]),
    .adc1_d    (adc_d[1]),
    .adc2_dco  (adc_dco[2]),
    .adc2_d    (adc_d[2]),
    .adc3_dco  (adc_dco[3]),
    .adc3_d    (adc_d[3]),
    .res_clk   (res_clk),
    .res_frame (res_frame),
    .res_d     (res_d),
    .spi_sck   (spi_sck),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (5'b0),
    .scan_out  (scan_out)
  );

  // partition pins
  wire [3:0] reg_ack = {dut.u_electrode3.reg_ack, dut.u_electrode2.reg_ack,
                        dut.u_electrode1.reg_ack, dut.u_electrode0.reg_ack};
  wire [3:0] smp_valid = {dut.u_electrode3.smp_valid, dut.u_electrode2.smp_valid,
                          dut.u_electrode1.smp_valid, dut.u_electrode0.smp_valid};

  // clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // each ADC runs on its own phase and drives new data after each DCO edge
  for (genvar k = 0; k < 4; k++) begin : g_adc
    initial begin
      adc_d[k] = 6'($urandom);
      #(1.3 + 4.1 * k);
      forever begin
        #(DCO_PERIOD / 2) adc_dco[k] = ~adc_dco[k];
        #1.0 adc_d[k] = 6'($urandom);
      end
    end
  end

  task automatic check_known(input string when);
    if ($isunknown({res_clk, res_frame, res_d, spi_miso, reg_ack, smp_valid})) begin
      errors++;
      if (errors <= 10) begin
        $error("%s at %0.3f ns: res_clk %b res_frame %b res_d %b spi_miso %b reg_ack %b smp_valid %b",
               when, $realtime, res_clk, res_frame, res_d, spi_miso, reg_ack, smp_valid);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (watching) begin
      check_known("unknown control output");
    end
  end

  task automatic spi_read(input logic [14:0] address, output logic [31:0] data);
    logic [15:0] header = {1'b1, address};
    spi_csn = 1'b0;
    spi_mosi = header[15];
    for (int edge_number = 1; edge_number <= 58; edge_number++) begin
      #SCK_HALF spi_sck = 1'b1;
      if (edge_number >= 27) begin
        data = {data[30:0], spi_miso};
      end
      #SCK_HALF spi_sck = 1'b0;
      spi_mosi = edge_number < 16 ? header[15 - edge_number] : 1'b0;
    end
    #SCK_HALF spi_csn = 1'b1;
    #(2 * SCK_HALF);
  endtask

  task automatic expect_read(input logic [14:0] address, input logic [31:0] value);
    logic [31:0] data;
    spi_read(address, data);
    if (data !== value) begin
      errors++;
      $error("read of 0x%04h gave %h, expected %h", address, data, value);
    end
  endtask

  initial begin
    // registers and memories start unknown, then rst_n is low for exactly its minimum length
    #(5 * CORE_PERIOD + 1.7);
    rst_n = 1'b0;
    #RESET_LENGTH;
    if (res_frame !== 1'b1 || res_d !== 8'd0) begin
      errors++;
      $error("in reset res_frame is %b and res_d is %b, expected 1 and 0", res_frame, res_d);
    end
    check_known("unknown control output in reset");
    rst_n = 1'b1;
    watching = 1'b1;

    // an access to the top and to each partition, 100 ns after the release
    #100.0;
    expect_read(15'h0000, 32'h4250_4D31);
    for (int k = 0; k < 4; k++) begin
      expect_read(15'h1002 + 15'(k * 15'h1000), 32'd4);
    end

    repeat (WATCH_CYCLES) @(posedge core_clk);
    if (errors == 0) begin
      $display("PASS reset_xprop_tb: no unknown control output after a reset of %0.1f ns, %0d cycles watched",
               RESET_LENGTH, WATCH_CYCLES);
    end else begin
      $display("FAIL reset_xprop_tb: %0d unknown or wrong samples", errors);
    end
    $finish;
  end

  initial begin
    #200_000;
    $error("watchdog");
    $finish;
  end

endmodule
