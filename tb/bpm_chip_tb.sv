`timescale 1ns/1ps

module bpm_chip_tb;

  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_WRITE_QUICK = 3;
  localparam int OP_ABORT = 4;
  localparam int OP_TURN = 5;
  localparam int OP_RESET = 6;
  localparam int OP_DISCOVER = 7;
  localparam int OP_CANDIDATES = 8;
  localparam int OP_END = 9;
  localparam int OP_TEST_MODE = 11;
  localparam int OP_RESET_HOLD = 12;
  localparam int OP_PHASE = 13;
  localparam int COMMANDS = 8192;
  localparam int FRAME_LINES = 65536;
  localparam int READS = 2048;
  localparam int CANDIDATES = 4;

  logic       core_clk;
  logic       turn_mark;
  logic       rst_n;
  logic       adc0_dco;
  logic [5:0] adc0_d;
  logic       adc1_dco;
  logic [5:0] adc1_d;
  logic       adc2_dco;
  logic [5:0] adc2_d;
  logic       adc3_dco;
  logic [5:0] adc3_d;
  logic       res_clk;
  logic       res_frame;
  logic [7:0] res_d;
  logic       spi_sck;
  logic       spi_csn;
  logic       spi_mosi;
  logic       spi_miso;
  logic [4:0] scan_out;
  logic       test_mode;

  adc_source #(.INDEX(0)) u_adc0 (.dco(adc0_dco), .data(adc0_d));
  adc_source #(.INDEX(1)) u_adc1 (.dco(adc1_dco), .data(adc1_d));
  adc_source #(.INDEX(2)) u_adc2 (.dco(adc2_dco), .data(adc2_d));
  adc_source #(.INDEX(3)) u_adc3 (.dco(adc3_dco), .data(adc3_d));

  bpm_chip dut (
    .core_clk  (core_clk),
    .turn_mark (turn_mark),
    .rst_n     (rst_n),
    .adc0_dco  (adc0_dco),
    .adc0_d    (adc0_d),
    .adc1_dco  (adc1_dco),
    .adc1_d    (adc1_d),
    .adc2_dco  (adc2_dco),
    .adc2_d    (adc2_d),
    .adc3_dco  (adc3_dco),
    .adc3_d    (adc3_d),
    .res_clk   (res_clk),
    .res_frame (res_frame),
    .res_d     (res_d),
    .spi_sck   (spi_sck),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .test_mode (test_mode),
    .scan_en   (1'b0),
    .scan_in   (5'd0),
    .scan_out  (scan_out)
  );

  logic [127:0] commands [0:COMMANDS-1];
  logic [127:0] frame_lines [0:FRAME_LINES-1];
  logic [255:0] read_lines [0:READS-1];

  string test;
  real period_ns = 6.666;
  int trace_edges = 0;
  bit show_reads = 1'b0;
  real trace_from = 0.0;
  int errors = 0;
  int max_errors = 10;
  bit finished = 1'b0;
  int reads_done = 0;
  logic [CANDIDATES-1:0] alive = '1;
  logic [3:0] pair_shift = 4'd0;
  // STROBE_PHASE last written to each partition, and the LEVEL values read at each step
  logic [2:0] search_step [4];
  logic [3:0] level_low [4][6];
  logic [3:0] level_high [4][6];

  // result monitor state
  // the bench's state starts known, as gate-level runs fill the rest at random
  bit in_epoch = 1'b0;
  longint epoch_base;
  real epoch_start;
  int epoch_frames;
  int beat = 0;
  longint frame_index;
  longint last_index;
  real beat0_time;
  real last_edge = 0.0;
  real last_change = 0.0;
  logic [23:0] beats;
  longint epoch_expected = 0;
  longint first_frame_cycle;
  longint last_frame_cycle;
  int frame_line;
  int run_left;
  longint run_first;
  longint cycles = 0;
  longint beat0_cycle;
  longint frames_seen = 0;

  function automatic real now_ns();
    return $realtime;
  endfunction

  task automatic wait_until(input longint time_ps);
    real target;
    target = time_ps / 1000.0;
    if (target > now_ns()) begin
      #(target - now_ns());
    end
  endtask

  task automatic fail(input string message);
    errors++;
    $display("%0.3f ns: error: %s", now_ns(), message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
      forever #1000;
    end
  endtask

  // clocks

  initial begin
    core_clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycles++;
  end

  // SPI master, mode 0 at 25 MHz

  task automatic spi_shift_out(input logic [47:0] bits, input int count, input int abort_after,
                               input longint csn_lag_ps, input longint gap_ps);
    spi_csn = 1'b0;
    spi_mosi = bits[47];
    for (int edge_number = 1; edge_number <= count; edge_number++) begin
      #20;
      spi_sck = 1'b1;
      if (spi_miso !== 1'b0) begin
        fail($sformatf("spi_miso is %b outside read data", spi_miso));
      end
      if (edge_number == abort_after) begin
        #20;
        spi_sck = 1'b0;
        #20;
        spi_csn = 1'b1;
        #40;
        return;
      end
      if (edge_number == count && csn_lag_ps >= 0) begin
        if (csn_lag_ps < 20000) begin
          #(csn_lag_ps / 1000.0);
          spi_csn = 1'b1;
          #((20000 - csn_lag_ps) / 1000.0);
          spi_sck = 1'b0;
          #((gap_ps - 20000 + csn_lag_ps) / 1000.0);
        end else begin
          #20;
          spi_sck = 1'b0;
          #((csn_lag_ps - 20000) / 1000.0);
          spi_csn = 1'b1;
          #(gap_ps / 1000.0);
        end
        return;
      end
      #20;
      spi_sck = 1'b0;
      if (edge_number < 48) begin
        spi_mosi = bits[47 - edge_number];
      end
    end
    #10;
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    #50;
  endtask

  task automatic spi_write(input logic [14:0] address, input logic [31:0] data);
    spi_shift_out({1'b0, address, data}, 48, 0, -1, 0);
  endtask

  task automatic spi_read(input logic [14:0] address, output logic [31:0] data);
    logic [15:0] header;
    header = {1'b1, address};
    data = 32'd0;
    spi_csn = 1'b0;
    spi_mosi = header[15];
    for (int edge_number = 1; edge_number <= 58; edge_number++) begin
      #20;
      spi_sck = 1'b1;
      if (edge_number >= 27) begin
        data = {data[30:0], spi_miso};
      end else if (spi_miso !== 1'b0) begin
        fail($sformatf("spi_miso is %b before read data", spi_miso));
      end
      #20;
      spi_sck = 1'b0;
      spi_mosi = edge_number < 16 ? header[15 - edge_number] : 1'b0;
    end
    #10;
    spi_csn = 1'b1;
    #50;
  endtask

  task automatic check_read(input logic [14:0] address, input logic [31:0] value);
    logic [255:0] entry;
    logic [31:0] mask;
    logic [31:0] expected;
    logic [CANDIDATES-1:0] hits;
    entry = read_lines[reads_done];
    if (show_reads) begin
      $display("%0.3f ns: read %0d of 0x%04h gave 0x%08h", now_ns(), reads_done, address, value);
    end
    hits = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      mask = entry[255 - 64 * c -: 32];
      expected = entry[223 - 64 * c -: 32];
      hits[c] = ((value ^ expected) & mask) == 32'd0;
    end
    if ((hits & alive) == '0) begin
      mask = entry[255 -: 32];
      expected = entry[223 -: 32];
      fail($sformatf("read %0d of 0x%04h gave 0x%08h, expected 0x%08h under mask 0x%08h",
                     reads_done, address, value, expected, mask));
    end else begin
      alive = alive & hits;
    end
    reads_done++;
  endtask

  function automatic bit partition_ctrl(input logic [14:0] address);
    return address[14:12] >= 3'd1 && address[14:12] <= 3'd4 && address[11:0] == 12'd0;
  endfunction

  task automatic clear_search(input int k);
    for (int step = 0; step < 6; step++) begin
      level_low[k][step] = 4'hF;
      level_high[k][step] = 4'h0;
    end
  endtask

  task automatic note_level(input int k, input logic [3:0] level);
    if (search_step[k] < 3'd6) begin
      if (level < level_low[k][search_step[k]]) begin
        level_low[k][search_step[k]] = level;
      end
      if (level > level_high[k][search_step[k]]) begin
        level_high[k][search_step[k]] = level;
      end
    end
  endtask

  // the step at which LEVEL changed between reads has the pointer change in the
  // synchronizer window; the phase three steps away is half a slot from it
  task automatic search_result(input int k, output logic [2:0] phase);
    int found = -1;
    int steps = 0;
    for (int step = 0; step < 6; step++) begin
      if (level_high[k][step] > level_low[k][step]) begin
        found = step;
        steps++;
      end
    end
    if (steps != 1) begin
      fail($sformatf("phase search of partition %0d: LEVEL changed at %0d steps", k, steps));
      found = 0;
    end
    phase = 3'((found + 3) % 6);
    $display("partition %0d: LEVEL changes at STROBE_PHASE %0d, set to %0d", k, found, phase);
    clear_search(k);
  endtask

  // result monitor

  task automatic expected_frame(input longint index, output logic [111:0] columns);
    while (run_first + run_left <= index && frame_line < FRAME_LINES - 1 && run_left != 0) begin
      run_first = run_first + run_left;
      frame_line++;
      run_left = frame_lines[frame_line][127:112];
    end
    if (run_left == 0 || run_first + run_left <= index) begin
      columns = '0;
    end else begin
      columns = frame_lines[frame_line][111:0];
    end
  endtask

  task automatic check_frame(input longint index, input logic [23:0] received);
    logic [111:0] columns;
    logic [CANDIDATES-1:0] hits;
    logic [27:0] column;
    if (index >= epoch_expected) begin
      return;
    end
    expected_frame(epoch_base + index, columns);
    for (int c = 0; c < CANDIDATES; c++) begin
      column = columns[111 - 28 * c -: 28];
      hits[c] = !column[24] || column[23:0] == received;
    end
    if ((hits & alive) == '0) begin
      column = columns[111 -: 28];
      fail($sformatf("frame %0d (slot %0d): VALID %b BEAM %b X %0d Y %0d, expected VALID %b BEAM %b X %0d Y %0d",
                     epoch_base + index, index - 8, received[23], received[22],
                     $signed(received[21:11]), $signed(received[10:0]), column[23], column[22],
                     $signed(column[21:11]), $signed(column[10:0])));
    end else begin
      alive = alive & hits;
    end
  endtask

  always @(res_d or res_frame) begin
    if (in_epoch && now_ns() > epoch_start) begin
      if (now_ns() - last_edge < 1.0) begin
        fail("result bus changed less than 1.0 ns after the res_clk edge");
      end
    end
    last_change = now_ns();
  end

  always @(posedge res_clk) begin
    if (trace_edges > 0 && now_ns() >= trace_from) begin
      trace_edges--;
      $display("%0.3f ns: res_clk rises, res_frame %b res_d %02h, epoch %b from %0.3f",
               now_ns(), res_frame, res_d, in_epoch, epoch_start);
    end
    if (in_epoch && now_ns() > epoch_start) begin
      if (now_ns() - last_change < 5.0) begin
        fail("result bus settled less than 5.0 ns before the res_clk edge");
      end
      if (beat != 0 && res_frame === 1'b1) begin
        fail($sformatf("res_frame high in beat %0d", beat));
        beat = 0;
      end
      if (beat == 0 && res_frame !== 1'b1 && frame_index >= 0) begin
        fail("gap in the result frames");
      end
      if (beat == 0 && res_frame === 1'b1) begin
        beat0_time = now_ns();
        beat0_cycle = cycles;
        frame_index = longint'((now_ns() - epoch_start - period_ns) / (6.0 * period_ns));
        if (frame_index != last_index + 1) begin
          fail($sformatf("frame %0d follows frame %0d", frame_index, last_index));
        end
        if (now_ns() <= epoch_start + 6.0 * period_ns * frame_index
            || now_ns() >= epoch_start + 6.0 * period_ns * frame_index + 2.0 * period_ns) begin
          fail($sformatf("frame %0d starts at the wrong time", frame_index));
        end
        beats[23:16] = res_d;
        beat = 1;
      end else if (beat == 1) begin
        beats[15:8] = res_d;
        beat = 2;
      end else if (beat == 2) begin
        beats[7:0] = res_d;
        beat = 0;
        last_index = frame_index;
        check_frame(frame_index, {beats[23], beats[22], beats[21:16], beats[15:11],
                                  beats[10:8], beats[7:0]});
        epoch_frames++;
        frames_seen++;
        if (frames_seen == 1) begin
          first_frame_cycle = beat0_cycle;
        end
        last_frame_cycle = beat0_cycle;
      end
    end
    last_edge = now_ns();
  end

  task automatic close_epoch();
    in_epoch = 1'b0;
    if (epoch_frames < epoch_expected) begin
      fail($sformatf("%0d result frames in the epoch, expected %0d", epoch_frames, epoch_expected));
    end
  endtask

`ifdef RESTART_SPACING_BAD
  // bad input of the partitions' restart spacing check, never in a normal run: a CTRL write
  // forced onto partition 1's ports five cycles after its second ADC release
  initial begin
    repeat (2) @(posedge dut.u_electrode1.adc_rst_n);
    repeat (5) @(posedge core_clk);
    #1;
    force dut.u_electrode1.reg_req = 1'b1;
    force dut.u_electrode1.reg_we = 1'b1;
    force dut.u_electrode1.reg_addr = 12'h000;
    @(posedge core_clk);
    #1;
    release dut.u_electrode1.reg_req;
    release dut.u_electrode1.reg_we;
    release dut.u_electrode1.reg_addr;
  end
`endif

  // rst_n falls; the pairing found and the phase search start again
  task automatic assert_reset();
    if (in_epoch) begin
      close_epoch();
    end
    rst_n = 1'b0;
    pair_shift = 4'd0;
    for (int k = 0; k < 4; k++) begin
      clear_search(k);
    end
    #1;
    spi_csn = 1'b1;
  endtask

  // turn marker, on its own schedule

  initial begin
    turn_mark = 1'b0;
    #1;
    for (int i = 0; i < COMMANDS; i++) begin
      if (commands[i][127:120] == 8'd0) begin
        break;
      end
      if (commands[i][127:120] == OP_TURN) begin
        wait_until(commands[i][119:80]);
        turn_mark = 1'b1;
        #30;
        turn_mark = 1'b0;
      end
    end
  end

  // command interpreter

  initial begin
    logic [127:0] command;
    logic [7:0] op;
    logic [14:0] address;
    logic [31:0] data;
    logic [31:0] aux;
    logic [31:0] value;
    longint last_time;

    test = "workload";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_errors=%d", max_errors));
    show_reads = $test$plusargs("show_reads");
    void'($value$plusargs("trace_edges=%d", trace_edges));
    void'($value$plusargs("trace_from=%f", trace_from));
    // power-up: the clocks run with rst_n high and spi_csn low until the first
    // command, so every asynchronous reset net is driven high and then falls.
    // A reset net that starts low never falls in simulation, and registers whose
    // clock stops in reset (OUT_CLK, SCK) would keep their start value.
    rst_n = 1'b1;
    test_mode = 1'b0;
    spi_sck = 1'b0;
    spi_csn = 1'b0;
    spi_mosi = 1'b0;
    epoch_base = 0;
    for (int k = 0; k < 4; k++) begin
      search_step[k] = 3'd0;
      clear_search(k);
    end
    for (int i = 0; i < COMMANDS; i++) begin
      commands[i] = '0;
    end
    for (int i = 0; i < FRAME_LINES; i++) begin
      frame_lines[i] = '0;
    end
    $readmemh($sformatf("tests/cases/%s_cmd.hex", test), commands);
    $readmemh($sformatf("tests/cases/%s_frames.hex", test), frame_lines);
    $readmemh($sformatf("tests/cases/%s_reads.hex", test), read_lines);
    if (commands[0][127:120] == 8'd0) begin
      $display("BENCH FAIL: no commands for test %s", test);
      $finish;
    end
    if (period_ns < 6.665 || period_ns > 6.667) begin
      $display("BENCH FAIL: the cases are generated for a CORE_CLK period of 6.666 ns, not %0.3f", period_ns);
      $finish;
    end
    frame_line = 0;
    run_first = 0;
    run_left = frame_lines[0][127:112];
    last_time = 0;
    for (int i = 0; i < COMMANDS && commands[i][127:120] != 8'd0; i++) begin
      last_time = commands[i][119:80];
    end

    fork
      begin
        wait_until(last_time + 200000000);
        $display("BENCH FAIL: watchdog at %0.1f us", now_ns() / 1000.0);
        $finish;
        forever #1000;
      end
    join_none

    for (int i = 0; i < COMMANDS && commands[i][127:120] != 8'd0 && !finished; i++) begin
      command = commands[i];
      op = command[127:120];
      address = command[78:64];
      data = command[63:32];
      aux = command[31:0];
      if (op == OP_TURN) begin
        continue;
      end
      wait_until(command[119:80]);
      case (op)
        OP_WRITE: begin
          // a partition's CTRL carries PAIR_SHIFT against the value found after rst_n
          if (partition_ctrl(address)) begin
            data[3] = data[3] ^ pair_shift[address[13:12] - 2'd1];
            search_step[address[13:12] - 2'd1] = data[6:4];
          end
          spi_write(address, data);
        end
        OP_READ: begin
          spi_read(address, value);
          if (partition_ctrl(address)) begin
            value[3] = value[3] ^ pair_shift[address[13:12] - 2'd1];
          end
          if (address[14:12] >= 3'd1 && address[14:12] <= 3'd4 && address[11:0] == 12'd3) begin
            note_level(address[13:12] - 2'd1, value[3:0]);
          end
          check_read(address, value);
        end
        OP_PHASE: begin
          logic [2:0] phase;
          search_result(address[13:12] - 2'd1, phase);
          data[6:4] = phase;
          data[3] = data[3] ^ pair_shift[address[13:12] - 2'd1];
          search_step[address[13:12] - 2'd1] = phase;
          spi_write(address, data);
        end
        OP_WRITE_QUICK: spi_shift_out({1'b0, address, data}, 48, 0, aux[31:16], aux[15:0]);
        OP_ABORT: spi_shift_out({1'b0, address, data}, 48, aux, -1, 0);
        OP_DISCOVER: begin
          spi_read(address + 15'd3, value);
          $display("partition %0d: U_LARGER %b, PAIR_SHIFT found %b", address[14:12] - 1, value[7], !value[7]);
          pair_shift[address[13:12] - 2'd1] = !value[7];
        end
        OP_CANDIDATES: alive = '1;
        // scan_en stays low, so the chip runs its function with every domain on CORE_CLK.
        // The result bus is not checked again before the next reset.
        OP_TEST_MODE: begin
          if (in_epoch) begin
            close_epoch();
          end
          test_mode = 1'b1;
          #(data);
          test_mode = 1'b0;
          #100;
        end
        OP_RESET_HOLD: assert_reset();
        OP_RESET: begin
          if (rst_n) begin
            assert_reset();
            #(address - 1);
          end else begin
            #(address);
          end
          rst_n = 1'b1;
          epoch_base = data;
          epoch_expected = aux;
          @(posedge core_clk);
          @(posedge core_clk);
          epoch_start = now_ns();
          epoch_frames = 0;
          beat = 0;
          frame_index = -1;
          last_index = -1;
          in_epoch = 1'b1;
        end
        OP_END: begin
          close_epoch();
          if (reads_done == 0 || frames_seen == 0) begin
            fail("nothing was checked");
          end
          if (aux[0]) begin
            $display("FIGURE cycles_per_slot %0.1f",
                     real'(last_frame_cycle - first_frame_cycle) / real'(frames_seen - 1));
          end
          $display("%0d frames and %0d reads checked, candidates %b", frames_seen, reads_done, alive);
          if (errors != 0) begin
            $display("BENCH FAIL with %0d errors", errors);
          end else begin
            $display("BENCH PASS");
          end
          finished = 1'b1;
          $finish;
        end
        default: fail($sformatf("unknown command %0d", op));
      endcase
    end
    if (!finished) begin
      $display("BENCH FAIL: the commands end without END");
      $finish;
    end
  end

endmodule
