module electrode_fir_word (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [63:0]        taps,
  input  logic [51:0]        samples_next,
  output logic signed [30:0] word_sum
);

  logic [2:0]         code [4][7];
  logic [30:0]        partial [4][8];
  logic [30:0]        level1_sum [4][2];
  logic [30:0]        level1_carry [4][2];
  logic [30:0]        level2_sum [4][2];
  logic [30:0]        level2_carry [4][2];
  logic [30:0]        level3_sum [4];
  logic [30:0]        level3_carry [4];
  logic [30:0]        level4_sum [4];
  logic [30:0]        level4_carry [4];
  logic [30:0]        pair_sum [2];
  logic [30:0]        pair_carry [2];
  logic [30:0]        stage_word [6];
  logic signed [30:0] total;

  // Booth digits of the samples, recoded a cycle ahead of the products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < 4; tap++) begin
        for (int digit = 0; digit < 7; digit++) begin
          code[tap][digit] <= '0;
        end
      end
    end else begin
      for (int tap = 0; tap < 4; tap++) begin
        for (int digit = 0; digit < 7; digit++) begin
          code[tap][digit] <= booth_bits(samples_next[13*tap +: 13], digit);
        end
      end
    end
  end

  // partial products, the +1 of each negative one collected in row 7
  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      partial[tap][7] = '0;
      for (int digit = 0; digit < 7; digit++) begin
        partial[tap][digit]      = booth_row(taps[16*tap +: 16], code[tap][digit]) << (2 * digit);
        partial[tap][7][2*digit] = code[tap][digit][2];
      end
    end
  end

  // first stage: carry-save words only, no carry chain
  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      {level1_carry[tap][0], level1_sum[tap][0]} = compress(partial[tap][0], partial[tap][1], partial[tap][2]);
      {level1_carry[tap][1], level1_sum[tap][1]} = compress(partial[tap][3], partial[tap][4], partial[tap][5]);
      {level2_carry[tap][0], level2_sum[tap][0]} = compress(level1_sum[tap][0], level1_carry[tap][0], level1_sum[tap][1]);
      {level2_carry[tap][1], level2_sum[tap][1]} = compress(level1_carry[tap][1], partial[tap][6], partial[tap][7]);
      {level3_carry[tap], level3_sum[tap]}       = compress(level2_sum[tap][0], level2_carry[tap][0], level2_sum[tap][1]);
      {level4_carry[tap], level4_sum[tap]}       = compress(level3_sum[tap], level3_carry[tap], level2_carry[tap][1]);
    end
    {pair_carry[0], pair_sum[0]} = compress(level4_sum[0], level4_carry[0], level4_sum[1]);
    {pair_carry[1], pair_sum[1]} = compress(level4_carry[1], level4_sum[2], level4_carry[2]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 6; index++) begin
        stage_word[index] <= '0;
      end
    end else begin
      stage_word[0] <= pair_sum[0];
      stage_word[1] <= pair_carry[0];
      stage_word[2] <= pair_sum[1];
      stage_word[3] <= pair_carry[1];
      stage_word[4] <= level4_sum[3];
      stage_word[5] <= level4_carry[3];
    end
  end

  // second stage: add the six words of the four products
  always_comb begin
    total = '0;
    for (int index = 0; index < 6; index++) begin
      total = total + $signed(stage_word[index]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_sum <= '0;
    end else begin
      word_sum <= total;
    end
  end

  // {negative, two, one} of Booth digit for multiplier bits 2d+1, 2d, 2d-1
  function automatic logic [2:0] booth_bits(input logic [12:0] multiplier, input int digit);
    logic [14:0] padded;
    logic [2:0]  window;
    padded = {multiplier[12], multiplier, 1'b0};
    window = padded[2*digit +: 3];
    return {window[2], (window == 3'b011) || (window == 3'b100), window[1] ^ window[0]};
  endfunction

  // row of +-1 or +-2 times the tap, sign extended, inverted when negative
  function automatic logic [30:0] booth_row(input logic [15:0] tap, input logic [2:0] select);
    logic [30:0] magnitude;
    if (select[0]) begin
      magnitude = 31'($signed(tap));
    end else if (select[1]) begin
      magnitude = 31'($signed(tap)) << 1;
    end else begin
      magnitude = '0;
    end
    return select[2] ? ~magnitude : magnitude;
  endfunction

  function automatic logic [61:0] compress(input logic [30:0] first, input logic [30:0] second, input logic [30:0] third);
    logic [30:0] sum;
    logic [30:0] carry;
    sum   = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

endmodule
