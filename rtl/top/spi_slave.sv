module spi_slave (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        gate_test,
  input  logic        spi_sck,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic [31:0] read_data,
  output logic        held_write,
  output logic [14:0] held_addr,
  output logic [31:0] held_wdata,
  output logic        request_toggle
);

  logic        sck;
  logic        frame_rst_n;
  logic [5:0]  bit_count;
  logic [46:0] shift_in;
  logic [47:0] received;
  logic        frame_read;
  logic [31:0] shift_out;
  logic        read_phase;
  logic        issue_read;
  logic        issue_write;
  logic        command_clk;
  logic        write_data_clk;

  clock_mux u_sck_mux (
    .clk_func  (spi_sck),
    .clk_test  (core_clk),
    .test_mode (test_mode),
    .clk_out   (sck)
  );

  // spi_csn high clears only the bit counter and the shift registers
  assign frame_rst_n = test_mode ? rst_n : (rst_n & ~spi_csn);

  // receive
  assign received = {shift_in, spi_mosi};

  always_ff @(posedge sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count  <= 6'd0;
      shift_in   <= 47'd0;
      frame_read <= 1'b0;
    end else begin
      shift_in <= received[46:0];
      if (bit_count != 6'd63) begin
        bit_count <= bit_count + 6'd1;
      end
      if (bit_count == 6'd0) begin
        frame_read <= spi_mosi;
      end
    end
  end

  // issue, a read at rising edge 16 and a write at rising edge 48
  assign issue_read  = (bit_count == 6'd15) & received[15];
  assign issue_write = (bit_count == 6'd47) & ~received[47];

  clock_gate u_command_gate (
    .clk       (sck),
    .enable    (issue_read | issue_write),
    .test_en   (gate_test),
    .gclk      (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_write     <= 1'b0;
      held_addr      <= 15'd0;
      request_toggle <= 1'b0;
    end else begin
      held_write     <= ~issue_read;
      held_addr      <= issue_read ? received[14:0] : received[46:32];
      request_toggle <= ~request_toggle;
    end
  end

  clock_gate u_write_data_gate (
    .clk       (sck),
    .enable    (issue_write),
    .test_en   (gate_test),
    .gclk      (write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_wdata <= 32'd0;
    end else begin
      held_wdata <= received[31:0];
    end
  end

  // read data is loaded at falling edge 25 and leaves on falling edges 26 to 57
  assign read_phase = frame_read & (bit_count >= 6'd26) & (bit_count <= 6'd57);

  always_ff @(negedge sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift_out <= 32'd0;
      spi_miso  <= 1'b0;
    end else begin
      if (frame_read && bit_count == 6'd25) begin
        shift_out <= read_data;
      end else if (read_phase) begin
        shift_out <= {shift_out[30:0], 1'b0};
      end
      spi_miso <= read_phase & shift_out[31];
    end
  end

endmodule
