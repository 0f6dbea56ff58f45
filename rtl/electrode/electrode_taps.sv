module electrode_taps #(parameter int TAPS = 24) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                gate_test,
  input  logic                window_start,
  input  logic [4:0]          slot_set,
  input  logic [1:0]          slot_fill,
  input  logic                slot_run,
  input  logic                slot_output,
  input  logic                history_step,
  input  logic signed [12:0]  corrected_u,
  input  logic signed [12:0]  corrected_d,
  input  logic                corrected_present,
  input  logic                adapt_u_enable,
  input  logic                adapt_d_enable,
  input  logic [3:0]          mu,
  input  logic                access_request,
  input  logic                access_write,
  input  logic [9:0]          access_address,
  input  logic [31:0]         access_wdata,
  output logic                access_ack,
  output logic [31:0]         access_rdata,
  output logic signed [15:0]  filtered_u,
  output logic signed [15:0]  filtered_d
);

  localparam int WORDS = TAPS / 4;
  localparam int DELAY = 7;

  // adapt: the slot may adapt that filter, so its taps and steps travel down the delay
  typedef struct packed {
    logic       live;
    logic [1:0] adapt;
    logic [4:0] set;
    logic [2:0] word;
  } tag_t;

  // filter 0 is FIR U (banks 0 and 1), filter 1 is FIR D (banks 2 and 3)
  logic [31:0] port_a_rdata [4];
  logic [31:0] port_b_rdata [4];
  logic        port_b_enable [4];
  logic        port_b_write [4];
  logic [7:0]  port_b_address [2];
  logic [31:0] port_b_wdata [4];

  logic        port_a_enable;
  logic [4:0]  address_set;
  logic [2:0]  address_word;
  logic        address_live;
  logic [1:0]  address_adapt;
  tag_t        address_tag;
  tag_t        tag [1:10];

  logic signed [12:0] history_u [TAPS];
  logic signed [12:0] history_d [TAPS];

  logic [63:0] read_word [2];
  logic [51:0] sample_word [2];
  logic [51:0] sample_select [2];
  logic [63:0] product_taps [2];
  logic [63:0] tap_delay [2][DELAY];
  logic [51:0] step_delay [2][DELAY];
  logic [63:0] tap_keep [2];
  logic [67:0] tap_plus [2];
  logic [67:0] tap_minus [2];
  logic [16:0] tap_chosen [2][4];
  logic [51:0] step_shifted [2];
  logic signed [30:0] word_sum [2];

  logic signed [33:0] accumulator [2];
  logic signed [33:0] accumulator_next [2];
  logic signed [33:0] accumulator_base [2];
  logic               error_positive [2];
  logic               error_negative [2];
  logic               adapt [2];
  logic               adapt_now [2];
  logic               access_bound [2];
  logic               access_pending [2];

  logic [1:0] context_fill [2];
  logic       context_run [2];
  logic       context_output [2];

  logic        access_write_held;
  logic [9:0]  access_address_held;
  logic [31:0] access_wdata_held;
  logic [2:0]  access_cycle;
  logic        access_active;
  logic        access_wait;
  logic [63:0] new_taps [2];
  logic        update_now [2];
  logic        access_now [2];
  logic        bypass_hit [4];
  logic [31:0] port_b_rdata_held [4];

  logic        history_clock;
  logic        delay_clock [2][DELAY];
  logic        sum_clock [2];
  logic        port_b_clock [2];
  logic        rdata_clock;
  logic        access_clock;
  logic        output_clock;

  logic first_word;
  logic final_word;
  logic output_word;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_2p_256x32 u_bank (
      .clk     (clk),
      .a_en    (port_a_enable),
      .a_addr  ({address_set, address_word}),
      .a_rdata (port_a_rdata[bank]),
      .b_en    (port_b_enable[bank]),
      .b_we    (port_b_write[bank]),
      .b_addr  (port_b_address[bank / 2]),
      .b_wdata (port_b_wdata[bank]),
      .b_rdata (port_b_rdata[bank])
    );
  end

  // window address, word w in window cycle w
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_live  <= 1'b0;
      address_adapt <= '0;
      address_set   <= '0;
      address_word  <= '0;
    end else if (window_start) begin
      address_live  <= 1'b1;
      address_adapt <= {slot_output && slot_run && (slot_fill == 2'b01),
                        slot_output && slot_run && (slot_fill == 2'b10)};
      address_set   <= slot_set;
      address_word  <= '0;
    end else if (address_live) begin
      if (address_word == 3'd5) begin
        address_live <= 1'b0;
      end else begin
        address_word <= address_word + 3'd1;
      end
    end
  end

  assign port_a_enable = address_live && (address_word < 3'(WORDS));
  assign address_tag   = '{live: address_live, adapt: address_adapt & {2{address_live}}, set: address_set, word: address_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage < 11; stage++) begin
        tag[stage] <= '0;
      end
    end else begin
      tag[1] <= address_tag;
      for (int stage = 2; stage < 11; stage++) begin
        tag[stage] <= tag[stage - 1];
      end
    end
  end

  // slot context for the decision in window cycle 9
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 2; stage++) begin
        context_fill[stage]    <= '0;
        context_run[stage]     <= 1'b0;
        context_output[stage]  <= 1'b0;
      end
    end else begin
      if (window_start) begin
        context_fill[0]    <= slot_fill;
        context_run[0]     <= slot_run;
        context_output[0]  <= slot_output;
      end
      if (address_tag.live && (address_tag.word == 3'd5)) begin
        context_fill[1]    <= context_fill[0];
        context_run[1]     <= context_run[0];
        context_output[1]  <= context_output[0];
      end
    end
  end

  // sample history, newest first
  clock_gate u_history_gate (
    .clk       (clk),
    .enable    (history_step && corrected_present),
    .test_en   (gate_test),
    .gclk      (history_clock)
  );

  // in reset every gate's enable is low by the falling edge, so no gated group loads. the
  // clock's first fall at time zero comes before any reset has acted
  history_idle_in_reset: assert property (@(negedge clk) test_mode || $time == 0 || rst_n !== 1'b0 || (history_step && corrected_present) !== 1'b1);

  always_ff @(posedge history_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int position = 0; position < TAPS; position++) begin
        history_u[position] <= '0;
        history_d[position] <= '0;
      end
    end else begin
      history_u[0] <= corrected_u;
      history_d[0] <= corrected_d;
      for (int position = 1; position < TAPS; position++) begin
        history_u[position] <= history_u[position - 1];
        history_d[position] <= history_d[position - 1];
      end
    end
  end

  // samples of word w: FIR U takes d, FIR D takes u
  always_comb begin
    for (int filter = 0; filter < 2; filter++) begin
      sample_select[filter] = '0;
    end
    for (int word = 0; word < WORDS; word++) begin
      if (tag[1].word == 3'(word)) begin
        for (int tap = 0; tap < 4; tap++) begin
          sample_select[0][13*tap +: 13] = history_d[4*word + tap];
          sample_select[1][13*tap +: 13] = history_u[4*word + tap];
        end
      end
    end
  end

  // tap bank read data goes straight into a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int filter = 0; filter < 2; filter++) begin
        read_word[filter]   <= '0;
        sample_word[filter] <= '0;
      end
    end else begin
      for (int filter = 0; filter < 2; filter++) begin
        read_word[filter]   <= {port_a_rdata[2*filter + 1], port_a_rdata[2*filter]};
        sample_word[filter] <= sample_select[filter];
      end
    end
  end

  // multiply and sum, window cycles w+2 and w+3
  for (genvar filter = 0; filter < 2; filter++) begin : g_filter
    if (WORDS < 6) begin : g_mask
      assign product_taps[filter] = (tag[2].word < 3'(WORDS)) ? read_word[filter] : 64'd0;
    end else begin : g_full
      assign product_taps[filter] = read_word[filter];
    end

    electrode_fir_word u_word (
      .clk      (clk),
      .rst_n    (rst_n),
      .taps         (product_taps[filter]),
      .samples_next (sample_select[filter]),
      .word_sum (word_sum[filter])
    );

    for (genvar tap = 0; tap < 4; tap++) begin : g_step
      assign step_shifted[filter][13*tap +: 13] = $signed(sample_word[filter][13*tap +: 13]) >>> mu;
    end
  end

  // slot sum and error sign, window cycle w+4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_word  <= 1'b0;
      final_word  <= 1'b0;
      output_word <= 1'b0;
    end else begin
      first_word  <= (tag[3].word == 3'd0);
      final_word  <= tag[3].live && (tag[3].word == 3'd5);
      output_word <= final_word;
    end
  end

  always_comb begin
    for (int filter = 0; filter < 2; filter++) begin
      if (first_word) begin
        accumulator_base[filter] = (filter == 0) ? (34'(history_u[0]) <<< 15) : (34'(history_d[0]) <<< 15);
      end else begin
        accumulator_base[filter] = accumulator[filter];
      end
      accumulator_next[filter] = accumulator_base[filter] - 34'(word_sum[filter]);
    end
  end

  assign adapt_now[0] = context_output[1] && context_run[1] && (context_fill[1] == 2'b10) && adapt_u_enable;
  assign adapt_now[1] = context_output[1] && context_run[1] && (context_fill[1] == 2'b01) && adapt_d_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int filter = 0; filter < 2; filter++) begin
        accumulator[filter]    <= '0;
        error_positive[filter] <= 1'b0;
        error_negative[filter] <= 1'b0;
        adapt[filter]          <= 1'b0;
        access_bound[filter]   <= 1'b0;
      end
    end else begin
      for (int filter = 0; filter < 2; filter++) begin
        accumulator[filter] <= accumulator_next[filter];
        if (final_word) begin
          error_positive[filter] <= !accumulator_next[filter][33] && (accumulator_next[filter][32:13] != '0);
          error_negative[filter] <= accumulator_next[filter][33];
          adapt[filter]          <= adapt_now[filter] && !access_pending[filter];
          access_bound[filter]   <= access_pending[filter];
        end
      end
    end
  end

  // filter outputs, window cycle 10
  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_word),
    .test_en   (gate_test),
    .gclk      (output_clock)
  );

  output_idle_in_reset: assert property (@(negedge clk) test_mode || $time == 0 || rst_n !== 1'b0 || (output_word) !== 1'b1);

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      filtered_u <= '0;
      filtered_d <= '0;
    end else begin
      filtered_u <= saturate(accumulator[0][33:13]);
      filtered_d <= saturate(accumulator[1][33:13]);
    end
  end

  // tap and step delay from the multiply to the update
  // Stage s holds the word of tag[s + 3] and loads only words of slots that may adapt its filter:
  // no other word reaches an update.
  for (genvar filter = 0; filter < 2; filter++) begin : g_delay
    for (genvar stage = 0; stage < DELAY; stage++) begin : g_stage
      clock_gate u_gate (
        .clk       (clk),
        .enable    (tag[stage + 2].adapt[filter]),
        .test_en   (gate_test),
        .gclk      (delay_clock[filter][stage])
      );

      // a stale tag must not open the stage while the partition is in reset
      stage_idle_in_reset: assert property (@(negedge clk) test_mode || $time == 0 || rst_n !== 1'b0 || (tag[stage + 2].adapt[filter]) !== 1'b1);

      logic [63:0] tap_in;
      logic [51:0] step_in;

      if (stage == 0) begin : g_first
        assign tap_in  = read_word[filter];
        assign step_in = step_shifted[filter];
      end else if (stage == 3) begin : g_bypass
        // a word written to port B while this one moves takes its place
        for (genvar half = 0; half < 2; half++) begin : g_half
          assign tap_in[32*half +: 32] = bypass_hit[2*filter + half] ? port_b_wdata[2*filter + half] : tap_delay[filter][stage - 1][32*half +: 32];
        end
        assign step_in = step_delay[filter][stage - 1];
      end else begin : g_next
        assign tap_in  = tap_delay[filter][stage - 1];
        assign step_in = step_delay[filter][stage - 1];
      end

      logic [63:0] tap_stage;
      logic [51:0] step_stage;

      always_ff @(posedge delay_clock[filter][stage] or negedge rst_n) begin
        if (!rst_n) begin
          tap_stage  <= '0;
          step_stage <= '0;
        end else begin
          tap_stage  <= tap_in;
          step_stage <= step_in;
        end
      end

      assign tap_delay[filter][stage]  = tap_stage;
      assign step_delay[filter][stage] = step_stage;
    end

    // both candidate sums one cycle ahead, so the update only chooses and saturates
    clock_gate u_sum_gate (
      .clk       (clk),
      .enable    (tag[9].adapt[filter]),
      .test_en   (gate_test),
      .gclk      (sum_clock[filter])
    );

    sum_idle_in_reset: assert property (@(negedge clk) test_mode || $time == 0 || rst_n !== 1'b0 || (tag[9].adapt[filter]) !== 1'b1);

    logic [63:0] keep_word;
    logic [67:0] plus_word;
    logic [67:0] minus_word;

    always_ff @(posedge sum_clock[filter] or negedge rst_n) begin
      if (!rst_n) begin
        keep_word  <= '0;
        plus_word  <= '0;
        minus_word <= '0;
      end else begin
        keep_word <= tap_delay[filter][DELAY - 1];
        for (int tap = 0; tap < 4; tap++) begin
          plus_word[17*tap +: 17]  <= 17'($signed(tap_delay[filter][DELAY - 1][16*tap +: 16])) + 17'($signed(step_delay[filter][DELAY - 1][13*tap +: 13]));
          minus_word[17*tap +: 17] <= 17'($signed(tap_delay[filter][DELAY - 1][16*tap +: 16])) - 17'($signed(step_delay[filter][DELAY - 1][13*tap +: 13]));
        end
      end
    end

    assign tap_keep[filter]  = keep_word;
    assign tap_plus[filter]  = plus_word;
    assign tap_minus[filter] = minus_word;
  end

  // the next slot read this word before the write, so the written word replaces its copy
  for (genvar bank = 0; bank < 4; bank++) begin : g_bypass
    assign bypass_hit[bank] = port_b_enable[bank] && port_b_write[bank] && (port_b_address[bank / 2] == {tag[5].set, tag[5].word});
  end

  // new taps, window cycle w+10
  always_comb begin
    for (int filter = 0; filter < 2; filter++) begin
      for (int tap = 0; tap < 4; tap++) begin
        if (error_positive[filter]) begin
          tap_chosen[filter][tap] = tap_plus[filter][17*tap +: 17];
        end else if (error_negative[filter]) begin
          tap_chosen[filter][tap] = tap_minus[filter][17*tap +: 17];
        end else begin
          tap_chosen[filter][tap] = 17'($signed(tap_keep[filter][16*tap +: 16]));
        end
        new_taps[filter][16*tap +: 16] = saturate_tap(tap_chosen[filter][tap]);
      end
      update_now[filter] = tag[10].live && adapt[filter] && (tag[10].word < 3'(WORDS));
      access_now[filter] = tag[10].live && access_bound[filter] && (tag[10].word == access_cycle) && (access_address_held[9] == 1'(filter));
    end
  end

  // register access takes the port B cycle of its word in the cancelled update, words 6 and 7 those of words 0 and 1
  assign access_cycle = (access_address_held[2:0] > 3'd5) ? access_address_held[2:0] - 3'd6 : access_address_held[2:0];

  // port B controls in every cycle, write data and address only for an update or an access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        port_b_enable[bank] <= 1'b0;
        port_b_write[bank]  <= 1'b0;
      end
    end else begin
      for (int filter = 0; filter < 2; filter++) begin
        if (update_now[filter]) begin
          port_b_enable[2*filter]      <= 1'b1;
          port_b_enable[2*filter + 1]  <= 1'b1;
          port_b_write[2*filter]       <= 1'b1;
          port_b_write[2*filter + 1]   <= 1'b1;
        end else if (access_now[filter]) begin
          port_b_enable[2*filter]      <= !access_address_held[8];
          port_b_enable[2*filter + 1]  <= access_address_held[8];
          port_b_write[2*filter]       <= access_write_held;
          port_b_write[2*filter + 1]   <= access_write_held;
        end else begin
          port_b_enable[2*filter]      <= 1'b0;
          port_b_enable[2*filter + 1]  <= 1'b0;
          port_b_write[2*filter]       <= 1'b0;
          port_b_write[2*filter + 1]   <= 1'b0;
        end
      end
    end
  end

  for (genvar filter = 0; filter < 2; filter++) begin : g_port_b
    clock_gate u_gate (
      .clk       (clk),
      .enable    (update_now[filter] || access_now[filter]),
      .test_en   (gate_test),
      .gclk      (port_b_clock[filter])
    );

    write_idle_in_reset: assert property (@(negedge clk) test_mode || $time == 0 || rst_n !== 1'b0 || (update_now[filter] || access_now[filter]) !== 1'b1);

    logic [7:0]  write_address;
    logic [63:0] write_data;

    always_ff @(posedge port_b_clock[filter] or negedge rst_n) begin
      if (!rst_n) begin
        write_address <= '0;
        write_data    <= '0;
      end else if (update_now[filter]) begin
        write_address <= {tag[10].set, tag[10].word};
        write_data    <= new_taps[filter];
      end else begin
        write_address <= access_address_held[7:0];
        write_data    <= {2{access_wdata_held}};
      end
    end

    assign port_b_address[filter]     = write_address;
    assign port_b_wdata[2*filter]     = write_data[31:0];
    assign port_b_wdata[2*filter + 1] = write_data[63:32];
  end

  // register access to the tap banks
  clock_gate u_access_gate (
    .clk       (clk),
    .enable    (access_request),
    .test_en   (gate_test),
    .gclk      (access_clock)
  );

  access_idle_in_reset: assert property (@(negedge clk) test_mode || $time == 0 || rst_n !== 1'b0 || (access_request) !== 1'b1);

  always_ff @(posedge access_clock or negedge rst_n) begin
    if (!rst_n) begin
      access_write_held   <= 1'b0;
      access_address_held <= '0;
      access_wdata_held   <= '0;
    end else begin
      access_write_held   <= access_write;
      access_address_held <= access_address;
      access_wdata_held   <= access_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending[0] <= 1'b0;
      access_pending[1] <= 1'b0;
      access_active     <= 1'b0;
      access_wait       <= 1'b0;
      access_ack        <= 1'b0;
    end else begin
      if (access_request) begin
        access_pending[access_address[9]] <= 1'b1;
      end else if (final_word) begin
        access_pending[0] <= 1'b0;
        access_pending[1] <= 1'b0;
      end
      access_active <= access_now[0] || access_now[1];
      access_wait   <= access_active;
      access_ack    <= access_wait;
    end
  end

  assign access_rdata = access_write_held ? 32'd0 : port_b_rdata_held[access_address_held[9:8]];

  // port B read data, held from the cycle that an access reads it
  clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (access_wait),
    .test_en   (gate_test),
    .gclk      (rdata_clock)
  );

  rdata_idle_in_reset: assert property (@(negedge clk) test_mode || $time == 0 || rst_n !== 1'b0 || (access_wait) !== 1'b1);

  always_ff @(posedge rdata_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        port_b_rdata_held[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        port_b_rdata_held[bank] <= port_b_rdata[bank];
      end
    end
  end

  function automatic logic signed [15:0] saturate(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'sh7fff;
    end else if (value < -21'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] saturate_tap(input logic [16:0] sum);
    if (sum[16] == sum[15]) begin
      return sum[15:0];
    end
    return sum[16] ? 16'h8000 : 16'h7fff;
  endfunction

endmodule
