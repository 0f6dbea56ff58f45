module bpm_chip (
  input  logic       core_clk,
  input  logic       turn_mark,
  input  logic       rst_n,
  input  logic       adc0_dco,
  input  logic [5:0] adc0_d,
  input  logic       adc1_dco,
  input  logic [5:0] adc1_d,
  input  logic       adc2_dco,
  input  logic [5:0] adc2_d,
  input  logic       adc3_dco,
  input  logic [5:0] adc3_d,
  output logic       res_clk,
  output logic       res_frame,
  output logic [7:0] res_d,
  input  logic       spi_sck,
  input  logic       spi_csn,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [4:0] scan_in,
  output logic [4:0] scan_out
);

  logic       core_clk_core;
  logic       turn_mark_core;
  logic       rst_n_core;
  logic       adc0_dco_core;
  logic [5:0] adc0_d_core;
  logic       adc1_dco_core;
  logic [5:0] adc1_d_core;
  logic       adc2_dco_core;
  logic [5:0] adc2_d_core;
  logic       adc3_dco_core;
  logic [5:0] adc3_d_core;
  logic       spi_sck_core;
  logic       spi_csn_core;
  logic       spi_mosi_core;
  logic       test_mode_core;
  logic       scan_en_core;
  logic [4:0] scan_in_core;
  logic       res_clk_core;
  logic       res_frame_core;
  logic [7:0] res_d_core;
  logic       spi_miso_core;
  logic [4:0] scan_out_core;

  logic [3:0]       partition_rst_n;
  logic [3:0]       adc_rst_n;
  logic             slot_start;
  logic [7:0]       slot_bucket;
  logic [1:0]       slot_fill;
  logic [4:0]       slot_set;
  logic             slot_run;
  logic [3:0]       reg_req;
  logic             reg_we;
  logic [11:0]      reg_addr;
  logic [31:0]      reg_wdata;
  logic [3:0]       reg_ack;
  logic [3:0][31:0] reg_rdata;
  logic [3:0]       smp_valid;
  logic [3:0][15:0] smp_u;
  logic [3:0][15:0] smp_d;
  logic [3:0][1:0]  smp_status;

  // input pads
  (* keep *) sg13g2_IOPadIn pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  (* keep *) sg13g2_IOPadIn pad_turn_mark (.pad(turn_mark), .p2c(turn_mark_core));
  (* keep *) sg13g2_IOPadIn pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  (* keep *) sg13g2_IOPadIn pad_adc0_dco (.pad(adc0_dco), .p2c(adc0_dco_core));
  (* keep *) sg13g2_IOPadIn pad_adc0_d0 (.pad(adc0_d[0]), .p2c(adc0_d_core[0]));
  (* keep *) sg13g2_IOPadIn pad_adc0_d1 (.pad(adc0_d[1]), .p2c(adc0_d_core[1]));
  (* keep *) sg13g2_IOPadIn pad_adc0_d2 (.pad(adc0_d[2]), .p2c(adc0_d_core[2]));
  (* keep *) sg13g2_IOPadIn pad_adc0_d3 (.pad(adc0_d[3]), .p2c(adc0_d_core[3]));
  (* keep *) sg13g2_IOPadIn pad_adc0_d4 (.pad(adc0_d[4]), .p2c(adc0_d_core[4]));
  (* keep *) sg13g2_IOPadIn pad_adc0_d5 (.pad(adc0_d[5]), .p2c(adc0_d_core[5]));
  (* keep *) sg13g2_IOPadIn pad_adc1_dco (.pad(adc1_dco), .p2c(adc1_dco_core));
  (* keep *) sg13g2_IOPadIn pad_adc1_d0 (.pad(adc1_d[0]), .p2c(adc1_d_core[0]));
  (* keep *) sg13g2_IOPadIn pad_adc1_d1 (.pad(adc1_d[1]), .p2c(adc1_d_core[1]));
  (* keep *) sg13g2_IOPadIn pad_adc1_d2 (.pad(adc1_d[2]), .p2c(adc1_d_core[2]));
  (* keep *) sg13g2_IOPadIn pad_adc1_d3 (.pad(adc1_d[3]), .p2c(adc1_d_core[3]));
  (* keep *) sg13g2_IOPadIn pad_adc1_d4 (.pad(adc1_d[4]), .p2c(adc1_d_core[4]));
  (* keep *) sg13g2_IOPadIn pad_adc1_d5 (.pad(adc1_d[5]), .p2c(adc1_d_core[5]));
  (* keep *) sg13g2_IOPadIn pad_adc2_dco (.pad(adc2_dco), .p2c(adc2_dco_core));
  (* keep *) sg13g2_IOPadIn pad_adc2_d0 (.pad(adc2_d[0]), .p2c(adc2_d_core[0]));
  (* keep *) sg13g2_IOPadIn pad_adc2_d1 (.pad(adc2_d[1]), .p2c(adc2_d_core[1]));
  (* keep *) sg13g2_IOPadIn pad_adc2_d2 (.pad(adc2_d[2]), .p2c(adc2_d_core[2]));
  (* keep *) sg13g2_IOPadIn pad_adc2_d3 (.pad(adc2_d[3]), .p2c(adc2_d_core[3]));
  (* keep *) sg13g2_IOPadIn pad_adc2_d4 (.pad(adc2_d[4]), .p2c(adc2_d_core[4]));
  (* keep *) sg13g2_IOPadIn pad_adc2_d5 (.pad(adc2_d[5]), .p2c(adc2_d_core[5]));
  (* keep *) sg13g2_IOPadIn pad_adc3_dco (.pad(adc3_dco), .p2c(adc3_dco_core));
  (* keep *) sg13g2_IOPadIn pad_adc3_d0 (.pad(adc3_d[0]), .p2c(adc3_d_core[0]));
  (* keep *) sg13g2_IOPadIn pad_adc3_d1 (.pad(adc3_d[1]), .p2c(adc3_d_core[1]));
  (* keep *) sg13g2_IOPadIn pad_adc3_d2 (.pad(adc3_d[2]), .p2c(adc3_d_core[2]));
  (* keep *) sg13g2_IOPadIn pad_adc3_d3 (.pad(adc3_d[3]), .p2c(adc3_d_core[3]));
  (* keep *) sg13g2_IOPadIn pad_adc3_d4 (.pad(adc3_d[4]), .p2c(adc3_d_core[4]));
  (* keep *) sg13g2_IOPadIn pad_adc3_d5 (.pad(adc3_d[5]), .p2c(adc3_d_core[5]));
  (* keep *) sg13g2_IOPadIn pad_spi_sck (.pad(spi_sck), .p2c(spi_sck_core));
  (* keep *) sg13g2_IOPadIn pad_spi_csn (.pad(spi_csn), .p2c(spi_csn_core));
  (* keep *) sg13g2_IOPadIn pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  (* keep *) sg13g2_IOPadIn pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  (* keep *) sg13g2_IOPadIn pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  (* keep *) sg13g2_IOPadIn pad_scan_in0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
  (* keep *) sg13g2_IOPadIn pad_scan_in1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
  (* keep *) sg13g2_IOPadIn pad_scan_in2 (.pad(scan_in[2]), .p2c(scan_in_core[2]));
  (* keep *) sg13g2_IOPadIn pad_scan_in3 (.pad(scan_in[3]), .p2c(scan_in_core[3]));
  (* keep *) sg13g2_IOPadIn pad_scan_in4 (.pad(scan_in[4]), .p2c(scan_in_core[4]));

  // output pads
  (* keep *) sg13g2_IOPadOut16mA pad_res_clk (.pad(res_clk), .c2p(res_clk_core));
  (* keep *) sg13g2_IOPadOut16mA pad_res_frame (.pad(res_frame), .c2p(res_frame_core));
  (* keep *) sg13g2_IOPadOut16mA pad_res_d0 (.pad(res_d[0]), .c2p(res_d_core[0]));
  (* keep *) sg13g2_IOPadOut16mA pad_res_d1 (.pad(res_d[1]), .c2p(res_d_core[1]));
  (* keep *) sg13g2_IOPadOut16mA pad_res_d2 (.pad(res_d[2]), .c2p(res_d_core[2]));
  (* keep *) sg13g2_IOPadOut16mA pad_res_d3 (.pad(res_d[3]), .c2p(res_d_core[3]));
  (* keep *) sg13g2_IOPadOut16mA pad_res_d4 (.pad(res_d[4]), .c2p(res_d_core[4]));
  (* keep *) sg13g2_IOPadOut16mA pad_res_d5 (.pad(res_d[5]), .c2p(res_d_core[5]));
  (* keep *) sg13g2_IOPadOut16mA pad_res_d6 (.pad(res_d[6]), .c2p(res_d_core[6]));
  (* keep *) sg13g2_IOPadOut16mA pad_res_d7 (.pad(res_d[7]), .c2p(res_d_core[7]));
  (* keep *) sg13g2_IOPadOut16mA pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
  (* keep *) sg13g2_IOPadOut16mA pad_scan_out0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
  (* keep *) sg13g2_IOPadOut16mA pad_scan_out1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
  (* keep *) sg13g2_IOPadOut16mA pad_scan_out2 (.pad(scan_out[2]), .c2p(scan_out_core[2]));
  (* keep *) sg13g2_IOPadOut16mA pad_scan_out3 (.pad(scan_out[3]), .c2p(scan_out_core[3]));
  (* keep *) sg13g2_IOPadOut16mA pad_scan_out4 (.pad(scan_out[4]), .c2p(scan_out_core[4]));

  bpm_core u_core (
    .core_clk    (core_clk_core),
    .rst_n       (rst_n_core),
    .turn_mark   (turn_mark_core),
    .test_mode   (test_mode_core),
    .scan_en     (scan_en_core),
    .spi_sck     (spi_sck_core),
    .spi_csn     (spi_csn_core),
    .spi_mosi    (spi_mosi_core),
    .spi_miso    (spi_miso_core),
    .res_clk     (res_clk_core),
    .res_frame   (res_frame_core),
    .res_d       (res_d_core),
    .partition_rst_n (partition_rst_n),
    .adc_rst_n   (adc_rst_n),
    .slot_start  (slot_start),
    .slot_bucket (slot_bucket),
    .slot_fill   (slot_fill),
    .slot_set    (slot_set),
    .slot_run    (slot_run),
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

  electrode u_electrode0 (
    .core_clk    (core_clk_core),
    .rst_n       (partition_rst_n[0]),
    .test_mode   (test_mode_core),
    .scan_en     (scan_en_core),
    .scan_in     (scan_in_core[0]),
    .scan_out    (scan_out_core[0]),
    .adc_dco     (adc0_dco_core),
    .adc_rst_n   (adc_rst_n[0]),
    .adc_d       (adc0_d_core),
    .slot_start  (slot_start),
    .slot_bucket (slot_bucket),
    .slot_fill   (slot_fill),
    .slot_set    (slot_set),
    .slot_run    (slot_run),
    .reg_req     (reg_req[0]),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack[0]),
    .reg_rdata   (reg_rdata[0]),
    .smp_valid   (smp_valid[0]),
    .smp_u       (smp_u[0]),
    .smp_d       (smp_d[0]),
    .smp_status  (smp_status[0])
  );

  electrode u_electrode1 (
    .core_clk    (core_clk_core),
    .rst_n       (partition_rst_n[1]),
    .test_mode   (test_mode_core),
    .scan_en     (scan_en_core),
    .scan_in     (scan_in_core[1]),
    .scan_out    (scan_out_core[1]),
    .adc_dco     (adc1_dco_core),
    .adc_rst_n   (adc_rst_n[1]),
    .adc_d       (adc1_d_core),
    .slot_start  (slot_start),
    .slot_bucket (slot_bucket),
    .slot_fill   (slot_fill),
    .slot_set    (slot_set),
    .slot_run    (slot_run),
    .reg_req     (reg_req[1]),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack[1]),
    .reg_rdata   (reg_rdata[1]),
    .smp_valid   (smp_valid[1]),
    .smp_u       (smp_u[1]),
    .smp_d       (smp_d[1]),
    .smp_status  (smp_status[1])
  );

  electrode u_electrode2 (
    .core_clk    (core_clk_core),
    .rst_n       (partition_rst_n[2]),
    .test_mode   (test_mode_core),
    .scan_en     (scan_en_core),
    .scan_in     (scan_in_core[2]),
    .scan_out    (scan_out_core[2]),
    .adc_dco     (adc2_dco_core),
    .adc_rst_n   (adc_rst_n[2]),
    .adc_d       (adc2_d_core),
    .slot_start  (slot_start),
    .slot_bucket (slot_bucket),
    .slot_fill   (slot_fill),
    .slot_set    (slot_set),
    .slot_run    (slot_run),
    .reg_req     (reg_req[2]),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack[2]),
    .reg_rdata   (reg_rdata[2]),
    .smp_valid   (smp_valid[2]),
    .smp_u       (smp_u[2]),
    .smp_d       (smp_d[2]),
    .smp_status  (smp_status[2])
  );

  electrode u_electrode3 (
    .core_clk    (core_clk_core),
    .rst_n       (partition_rst_n[3]),
    .test_mode   (test_mode_core),
    .scan_en     (scan_en_core),
    .scan_in     (scan_in_core[3]),
    .scan_out    (scan_out_core[3]),
    .adc_dco     (adc3_dco_core),
    .adc_rst_n   (adc_rst_n[3]),
    .adc_d       (adc3_d_core),
    .slot_start  (slot_start),
    .slot_bucket (slot_bucket),
    .slot_fill   (slot_fill),
    .slot_set    (slot_set),
    .slot_run    (slot_run),
    .reg_req     (reg_req[3]),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack[3]),
    .reg_rdata   (reg_rdata[3]),
    .smp_valid   (smp_valid[3]),
    .smp_u       (smp_u[3]),
    .smp_d       (smp_d[3]),
    .smp_status  (smp_status[3])
  );

  // chain 4 is stitched through the core by the scan insertion
  assign scan_out_core[4] = 1'b0;

endmodule
