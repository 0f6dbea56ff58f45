module electrode_fifo_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read_rst_n,
  input  logic         strobe,
  input  logic         run,
  input  logic         read_delay,
  input  logic [3:0]   write_gray,
  input  logic [191:0] fifo_data,
  output logic [3:0]   read_gray,
  output logic [23:0]  pair,
  output logic         pair_valid,
  output logic [3:0]   level,
  output logic         reading,
  output logic         underflow_event,
  output logic         overflow_event
);

  logic [3:0] write_gray_sync;
  logic [3:0] write_bin;
  logic [3:0] read_bin;
  logic [3:0] read_bin_next;
  logic [3:0] fill_level;
  logic [3:0] start_level;
  logic       take_pair;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_write_sync
    sync_bit u_write_sync (
      .clk   (clk),
      .rst_n (read_rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_sync[bit_index])
    );
  end

  assign write_bin[3] = write_gray_sync[3];
  assign write_bin[2] = write_bin[3] ^ write_gray_sync[2];
  assign write_bin[1] = write_bin[2] ^ write_gray_sync[1];
  assign write_bin[0] = write_bin[1] ^ write_gray_sync[0];

  assign fill_level  = write_bin - read_bin;
  assign start_level = read_delay ? 4'd5 : 4'd4;

  assign underflow_event = strobe && run && reading && (fill_level == 4'd0);
  assign overflow_event  = strobe && run && reading && (fill_level >= 4'd7);

  // start, underflow and overflow rules at the strobe
  always_comb begin
    take_pair     = 1'b0;
    read_bin_next = read_bin;
    if (!run) begin
      read_bin_next = write_bin;
    end else if (!reading) begin
      take_pair = (fill_level >= start_level);
    end else if (fill_level == 4'd0) begin
      take_pair = 1'b0;
    end else if (fill_level >= 4'd7) begin
      read_bin_next = write_bin;
    end else begin
      take_pair = 1'b1;
    end
    if (take_pair) begin
      read_bin_next = read_bin + 4'd1;
    end
  end

  // read side of the ADC restart
  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
      reading   <= 1'b0;
    end else if (strobe) begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
      reading   <= take_pair;
    end
  end

  // take_pair follows registers that an ADC restart clears at any time, so it stays a load enable
  // and never gates a clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair       <= '0;
      pair_valid <= 1'b0;
      level      <= '0;
    end else if (strobe) begin
      level      <= fill_level;
      pair_valid <= take_pair;
      if (take_pair) begin
        pair <= fifo_data[24*read_bin[2:0] +: 24];
      end
    end
  end

endmodule
