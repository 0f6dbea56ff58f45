`timescale 1ns/1ps

module adc_source #(
  parameter int INDEX = 0
) (
  output logic       dco,
  output logic [5:0] data
);

  localparam int ENTRIES = 65536;

  logic [39:0] pairs [0:ENTRIES-1];
  // first DCO edge of each ADC in ps, then the jitter window of each: early
  // shift in ps, first pair and end pair
  logic [31:0] starts [0:15];
  string test;
  real period_ns = 6.666;
  real half_ns;
  real pair_half_ns;
  real settle_ns;
  int entry;
  int remaining;
  logic [1:0] mode;
  logic [1:0] pair_mode;
  logic [11:0] word_u;
  logic [11:0] word_d;
  logic [11:0] word;
  real early_ns;
  real last_early_ns;

  // the DCO runs at exactly three CORE_CLK periods, as both come from the
  // machine's RF in operation; a free 20 ns clock would slip one slot every
  // 10,000 slots against 6.666 ns and move the pair-to-slot mapping
  initial begin
    dco = 1'b0;
    data = 6'd0;
    test = "workload";
    period_ns = 6.666;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = 1.5 * period_ns;
    for (int i = 0; i < ENTRIES; i++) begin
      pairs[i] = 40'd0;
    end
    for (int i = 0; i < 16; i++) begin
      starts[i] = 32'd0;
    end
    $readmemh($sformatf("tests/cases/%s_adc%0d.hex", test, INDEX), pairs);
    $readmemh($sformatf("tests/cases/%s_dco.hex", test), starts);
    entry = 0;
    remaining = 0;
    mode = 2'd0;
    pair_mode = 2'd0;
    word_u = 12'd0;
    word_d = 12'd0;
    early_ns = 0.0;
    last_early_ns = 0.0;

    // first rising edge at the run's start time for this ADC (in ps, 7.5 ns
    // or later); data changes 2.5 ns after each DCO edge and is sampled at
    // the next.
    // An entry's count carries the pair's mode in bits 15:14: 1 holds the DCO
    // low for the pair's two periods, 2 runs both periods at one CORE_CLK
    // period each, so that three such pairs take exactly two slots. Mode 3
    // packs a pair into a quarter of a CORE_CLK period, to fill the FIFO
    // between two strobes; its data changes half a DCO phase after the edge.
    // In the jitter window every odd pair runs early by the window's shift, so
    // that the pointer change of alternate pairs falls either side of a strobe.
    #(starts[INDEX] / 1000.0 - half_ns + 2.5);
    for (longint j = 0; ; j++) begin
      if (j % 2 == 0) begin
        if (remaining == 0 && entry < ENTRIES && pairs[entry][39:24] != 16'd0) begin
          remaining = pairs[entry][37:24];
          mode = pairs[entry][39:38];
          word_u = pairs[entry][23:12];
          word_d = pairs[entry][11:0];
          entry++;
        end
        if (remaining == 0) begin
          word_u = 12'd0;
          word_d = 12'd0;
          mode = 2'd0;
        end else begin
          remaining--;
        end
        pair_mode = mode;
        word = word_u;
        last_early_ns = early_ns;
        early_ns = 0.0;
        if (mode == 2'd0 && (j / 2) % 2 == 1 && j / 2 >= longint'(starts[8 + INDEX])
            && j / 2 < longint'(starts[12 + INDEX])) begin
          early_ns = $signed(starts[4 + INDEX]) / 1000.0;
        end
      end else begin
        word = word_d;
      end
      if (pair_mode == 2'd3) begin
        pair_half_ns = period_ns / 16.0;
        settle_ns = pair_half_ns / 2.0;
      end else begin
        pair_half_ns = (pair_mode == 2'd2) ? period_ns : half_ns;
        settle_ns = 2.5;
      end
      data = word[11:6];
      if (j % 2 == 0) begin
        #(pair_half_ns - settle_ns - early_ns + last_early_ns);
      end else begin
        #(pair_half_ns - settle_ns);
      end
      dco = (pair_mode != 2'd1);
      #settle_ns;
      data = word[5:0];
      #(pair_half_ns - settle_ns);
      dco = 1'b0;
      #settle_ns;
    end
  end

endmodule
