module electrode_capture (
  input  logic         dco_clk,
  input  logic         pair_rst_n,
  input  logic         write_rst_n,
  input  logic [5:0]   adc_d,
  input  logic         pair_shift,
  input  logic [3:0]   read_gray,
  output logic [3:0]   write_gray,
  output logic [191:0] fifo_data
);

  logic [5:0]  high_half;
  logic        high_valid;
  logic        pair_phase;
  logic        pair_shift_sync;
  logic [11:0] u_word;
  logic        u_valid;
  logic [3:0]  write_bin;
  logic [3:0]  write_bin_next;
  logic [3:0]  read_gray_sync;
  logic        fifo_full;
  logic        word_is_u;
  logic [23:0] entry [8];

  // rising edge carries bits 11:6
  always_ff @(posedge dco_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      high_half  <= '0;
      high_valid <= 1'b0;
    end else begin
      high_half  <= adc_d;
      high_valid <= 1'b1;
    end
  end

  // pairing flip-flop survives an ADC restart because only rst_n clears it
  always_ff @(negedge dco_clk or negedge pair_rst_n) begin
    if (!pair_rst_n) begin
      pair_phase <= 1'b0;
    end else begin
      pair_phase <= ~pair_phase;
    end
  end

  sync_bit u_pair_shift_sync (
    .clk   (dco_clk),
    .rst_n (pair_rst_n),
    .d     (pair_shift),
    .q     (pair_shift_sync)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_read_sync
    sync_bit u_read_sync (
      .clk   (dco_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_sync[bit_index])
    );
  end

  assign word_is_u = (pair_phase == pair_shift_sync);
  assign fifo_full = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
  assign write_bin_next = write_bin + 4'd1;

  // falling edge completes a word and writes the pair
  always_ff @(negedge dco_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      u_word     <= '0;
      u_valid    <= 1'b0;
      write_bin  <= '0;
      write_gray <= '0;
      for (int index = 0; index < 8; index++) begin
        entry[index] <= '0;
      end
    end else if (word_is_u) begin
      // a word whose rising edge came before the reset release has no high half
      u_word  <= {high_half, adc_d};
      u_valid <= high_valid;
    end else begin
      u_valid <= 1'b0;
      if (u_valid && !fifo_full) begin
        entry[write_bin[2:0]] <= {u_word, high_half, adc_d};
        write_bin             <= write_bin_next;
        write_gray            <= write_bin_next ^ (write_bin_next >> 1);
      end
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_fifo_data
    assign fifo_data[24*index +: 24] = entry[index];
  end

endmodule
