`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 5;
  localparam real SHIFT_PERIOD = 40.0;

  logic              core_clk = 1'b0;
  logic              rst_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              res_clk;
  logic              res_frame;
  logic [7:0]        res_d;
  logic              spi_miso;

  bpm_chip dut (
    .core_clk  (core_clk),
    .turn_mark (1'b0),
    .rst_n     (rst_n),
    .adc0_dco  (1'b0),
    .adc0_d    (6'd0),
    .adc1_dco  (1'b0),
    .adc1_d    (6'd0),
    .adc2_dco  (1'b0),
    .adc2_d    (6'd0),
    .adc3_dco  (1'b0),
    .adc3_d    (6'd0),
    .res_clk   (res_clk),
    .res_frame (res_frame),
    .res_d     (res_d),
    .spi_sck   (1'b0),
    .spi_csn   (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;

  int expected_length [CHAINS];
  int measured_length [CHAINS];
  int mismatches [CHAINS];
  int measured_mismatches [CHAINS];
  int unknowns [CHAINS];
  bit sent [CHAINS][$];
  int marker_cycle;
  int longest;
  int patterns;
  int errors;

  initial begin
    int electrode_length;
    int top_length;
    int cycle;
    int phase_end;

    if (!$value$plusargs("electrode_length=%d", electrode_length)
        || !$value$plusargs("top_length=%d", top_length)) begin
      $fatal(1, "scan_shift_tb needs +electrode_length=N and +top_length=N");
    end
    if (!$value$plusargs("patterns=%d", patterns)) begin
      patterns = 2;
    end
    for (int k = 0; k < CHAINS; k++) begin
      expected_length[k] = k < 4 ? electrode_length : top_length;
      measured_length[k] = -1;
    end
    longest = electrode_length > top_length ? electrode_length : top_length;

    // zeros fill every chain, then one marker bit measures each length
    cycle = 0;
    phase_end = longest + 8;
    while (cycle < phase_end) shift_cycle(cycle, '0);
    marker_cycle = cycle;
    shift_cycle(cycle, '1);
    phase_end = cycle + longest + 8;
    while (cycle < phase_end) shift_cycle(cycle, '0);

    // every flip-flop holds 1, resets and their synchronizers included, then random patterns
    phase_end = cycle + longest + 8;
    while (cycle < phase_end) shift_cycle(cycle, '1);
    phase_end = cycle + patterns * longest;
    while (cycle < phase_end) shift_cycle(cycle, CHAINS'($urandom));

    // flush the last pattern out
    phase_end = cycle + longest + 8;
    while (cycle < phase_end) shift_cycle(cycle, '0);

    errors = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: length %0d, expected %0d, %0d bits compared, %0d wrong, %0d unknown, %0d wrong at the measured length",
               k, measured_length[k], expected_length[k], cycle - marker_cycle - expected_length[k],
               mismatches[k], unknowns[k], measured_mismatches[k]);
      if (measured_length[k] != expected_length[k] || mismatches[k] != 0 || unknowns[k] != 0) begin
        errors++;
        $error("chain %0d does not shift intact", k);
      end
    end
    if (errors == 0) begin
      $display("PASS scan_shift_tb: %0d chains, %0d shift cycles", CHAINS, cycle);
    end else begin
      $display("FAIL scan_shift_tb: %0d of %0d chains broken", errors, CHAINS);
    end
    $finish;
  end

  // Outputs are sampled and inputs driven a quarter period after the rising edge, clear of
  // both edges, because falling-edge flip-flops may stand anywhere in a chain.
  task automatic shift_cycle(inout int cycle, input logic [CHAINS-1:0] bits);
    @(posedge core_clk);
    #(SHIFT_PERIOD / 4);
    for (int k = 0; k < CHAINS; k++) begin
      if (cycle > marker_cycle && measured_length[k] < 0 && marker_cycle > 0 && scan_out[k] === 1'b1) begin
        measured_length[k] = cycle - marker_cycle;
      end
      if (marker_cycle > 0 && cycle - expected_length[k] >= marker_cycle) begin
        if ($isunknown(scan_out[k])) begin
          unknowns[k]++;
        end else if (scan_out[k] != sent[k][cycle - expected_length[k]]) begin
          mismatches[k]++;
        end
      end
      if (measured_length[k] > 0 && cycle - measured_length[k] >= marker_cycle
          && scan_out[k] !== sent[k][cycle - measured_length[k]]) begin
        measured_mismatches[k]++;
      end
      sent[k].push_back(bits[k]);
    end
    scan_in = bits;
    cycle++;
  endtask

endmodule
