`timescale 1ns / 1ps

// pins of every scan flip-flop and clock gate, sampled by probes bound into the cells
package capture_probes;

  localparam int MOST_FLOPS = 1 << 16;

  typedef enum int {CLOCK_HIGH, CLOCK_LOW, BEFORE_FALL, BEFORE_RISE, AFTER_RISE, NOW} sample_t;

  event    sample;
  sample_t kind;
  event    marker_armed;
  event    gate_sample;
  event    gate_update;
  int      held_gate = -1;

  // a flop's output is held at 0, 1 or unknown, and released with z
  event    flop_update [MOST_FLOPS];
  logic    flop_hold [MOST_FLOPS];

  string   flop_name [$];
  longint  flop_arrival [$];
  logic    clock_high [$];
  logic    clock_low [$];
  logic    clock_after [$];
  logic    d_fall [$];
  logic    q_fall [$];
  logic    scan_fall [$];
  logic    d_rise [$];
  logic    q_rise [$];
  logic    scan_rise [$];
  logic    q_after [$];
  logic    d_now [$];
  logic    q_now [$];

  string   gate_name [$];
  logic    gate_clock_high [$];
  logic    gate_clock_low [$];
  logic    enable_fall [$];
  logic    enable_rise [$];
  logic    enable_now [$];

  function automatic int add_flop(string name);
    flop_name.push_back(name);
    flop_arrival.push_back(-1);
    clock_high.push_back(1'bx);
    clock_low.push_back(1'bx);
    clock_after.push_back(1'bx);
    d_fall.push_back(1'bx);
    q_fall.push_back(1'bx);
    scan_fall.push_back(1'bx);
    d_rise.push_back(1'bx);
    q_rise.push_back(1'bx);
    scan_rise.push_back(1'bx);
    q_after.push_back(1'bx);
    d_now.push_back(1'bx);
    q_now.push_back(1'bx);
    return flop_name.size() - 1;
  endfunction

  function automatic int add_gate(string name);
    gate_name.push_back(name);
    gate_clock_high.push_back(1'bx);
    gate_clock_low.push_back(1'bx);
    enable_fall.push_back(1'bx);
    enable_rise.push_back(1'bx);
    enable_now.push_back(1'bx);
    return gate_name.size() - 1;
  endfunction

endpackage

module capture_flop_probe (
  input wire CLK,
  input wire D,
  input wire Q,
  input wire SCE
);

  import capture_probes::*;

  int id;

  always @(sample) begin
    case (kind)
      CLOCK_HIGH:  clock_high[id] = CLK;
      CLOCK_LOW:   clock_low[id] = CLK;
      BEFORE_FALL: begin
        d_fall[id]    = D;
        q_fall[id]    = Q;
        scan_fall[id] = SCE;
      end
      BEFORE_RISE: begin
        d_rise[id]    = D;
        q_rise[id]    = Q;
        scan_rise[id] = SCE;
      end
      AFTER_RISE: begin
        q_after[id]     = Q;
        clock_after[id] = CLK;
      end
      NOW: begin
        d_now[id] = D;
        q_now[id] = Q;
      end
    endcase
  end

  // The chain holds zeros when the marker is sent, so the first rise of Q is the marker. Forcing
  // the probe's port forces the flop's output net, which the simulator shares with it.
  initial begin
    id = add_flop($sformatf("%m"));
    fork
      begin
        @(marker_armed);
        @(posedge Q);
        flop_arrival[id] = $time;
      end
    join_none
    forever begin
      @(flop_update[id]);
      case (flop_hold[id])
        1'b0:    force Q = 1'b0;
        1'b1:    force Q = 1'b1;
        1'bx:    force Q = 1'bx;
        default: release Q;
      endcase
    end
  end

endmodule

module capture_gate_probe (
  input wire CLK,
  input wire GATE
);

  import capture_probes::*;

  int id;
  bit held;

  initial id = add_gate($sformatf("%m"));

  always @(sample) begin
    case (kind)
      CLOCK_HIGH:  gate_clock_high[id] = CLK;
      CLOCK_LOW:   gate_clock_low[id] = CLK;
      BEFORE_FALL: enable_fall[id] = GATE;
      BEFORE_RISE: enable_rise[id] = GATE;
      default: ;
    endcase
  end

  always @(gate_sample) enable_now[id] = GATE;

  // the upward name reaches the cell that this probe is bound into
  always @(gate_update) begin
    if (held_gate == id) begin
      force sg13g2_slgcp_1.GCLK = 1'b0;
      held = 1'b1;
    end else if (held) begin
      release sg13g2_slgcp_1.GCLK;
      held = 1'b0;
    end
  end

endmodule

bind sg13g2_sdfrbpq_1 capture_flop_probe probe (.CLK(CLK), .D(D), .Q(Q), .SCE(SCE));
bind sg13g2_sdfrbpq_2 capture_flop_probe probe (.CLK(CLK), .D(D), .Q(Q), .SCE(SCE));
bind sg13g2_sdfrbp_1 capture_flop_probe probe (.CLK(CLK), .D(D), .Q(Q), .SCE(SCE));
bind sg13g2_sdfrbp_2 capture_flop_probe probe (.CLK(CLK), .D(D), .Q(Q), .SCE(SCE));
bind sg13g2_sdfbbp_1 capture_flop_probe probe (.CLK(CLK), .D(D), .Q(Q), .SCE(SCE));
bind sg13g2_slgcp_1 capture_gate_probe probe (.CLK(CLK), .GATE(GATE));

module scan_capture_tb;

  import capture_probes::*;

  localparam int CHAINS = 5;
  localparam int PERIOD = 40;
  localparam int FIRST_RISE = PERIOD / 2;
  localparam int FILLS = 4;
  // more fills are drawn while an asked enable value is still missed, up to this many
  localparam int MAX_FILLS = 64;
  localparam string DUT = "scan_capture_tb.dut.";

  logic              core_clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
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
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) core_clk = ~core_clk;

  // structure found in the netlist
  int    expected_length [CHAINS];
  int    expected_gates [2];
  int    chain_of [$];
  int    position_of [$];
  bit    falling [$];
  int    gates_of [$][$];
  bit    gate_falling [$];
  int    gate_flops [$];
  string gate_key [$];
  int    flop_at [CHAINS][];
  int    longest;
  int    structure_errors;

  // scan_en falls and rises at the tester window's edges, 6 and 12 ns after the rising edge
  int    fall_after [4] = '{6, 12, 6, 12};
  int    rise_after [4] = '{6, 12, 12, 6};

  // expected and earlier results
  logic  expected_out [CHAINS][];
  logic  previous_after [$];
  logic  previous_d [$];
  logic  previous_q [$];
  logic  previous_open [$];
  int    captures;
  int    errors;

  // Coverage by gate name within its level, the four partitions together: enable low or high
  // (seen), and the same with a flip-flop behind the gate whose D differs from Q (shown).
  bit    seen [string];
  bit    shown [string];
  bit    fixed [string];
  int    failed_gate [string];

  // the planned load and the enable values it asks for
  logic  planned [$];
  bit    asked [string];

  // flip-flop values that decide an enable alone while every other flip-flop is unknown
  logic  free_enable [$];
  int    low_flop [$][$];
  logic  low_value [$][$];
  int    high_flop [$][$];
  logic  high_value [$][$];

  function automatic bit starts_with(string name, string prefix);
    return name.len() >= prefix.len() && name.substr(0, prefix.len() - 1) == prefix;
  endfunction

  // the instance path below the chip, without the probe
  function automatic string short_name(string name);
    if (starts_with(name, DUT)) name = name.substr(DUT.len(), name.len() - 1);
    if (name.len() > 6 && name.substr(name.len() - 6, name.len() - 1) == ".probe") name = name.substr(0, name.len() - 7);
    return name;
  endfunction

  function automatic int partition_of(string name);
    for (int k = 0; k < 4; k++) begin
      if (starts_with(name, $sformatf("u_electrode%0d.", k))) return k;
    end
    return 4;
  endfunction

  // the name within its level, the same for the four partitions
  function automatic string level_name(string name);
    string prefix = "u_electrode0.";
    return partition_of(name) < 4 ? name.substr(prefix.len(), name.len() - 1) : name;
  endfunction

  function automatic string target(int g, logic value);
    return {gate_key[g], value ? " high" : " low"};
  endfunction

  task automatic take(sample_t what);
    kind = what;
    -> sample;
    #0;
  endtask

  task automatic hold(int f, logic value);
    flop_hold[f] = value;
    -> flop_update[f];
  endtask

  task automatic read_enables();
    -> gate_sample;
    #0;
  endtask

  task automatic tick(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen_out);
    @(posedge core_clk);
    #10;
    seen_out = scan_out;
    scan_in = bits;
  endtask

  // one shift cycle with every gate open, then one with each gate's clock held low
  task automatic find_gates();
    @(posedge core_clk);
    #30;
    for (int step = -1; step < gate_name.size(); step++) begin
      held_gate = step;
      -> gate_update;
      @(posedge core_clk);
      #10 take(CLOCK_HIGH);
      #20 take(CLOCK_LOW);
      if (step < 0) begin
        foreach (flop_name[f]) begin
          if (clock_high[f] === 1'b1 && clock_low[f] === 1'b0) falling[f] = 1'b0;
          else if (clock_high[f] === 1'b0 && clock_low[f] === 1'b1) falling[f] = 1'b1;
          else begin
            structure_errors++;
            $error("flip-flop %s has no clock in scan shift", short_name(flop_name[f]));
          end
        end
        foreach (gate_name[g]) begin
          if (gate_clock_high[g] === 1'b1 && gate_clock_low[g] === 1'b0) gate_falling[g] = 1'b0;
          else if (gate_clock_high[g] === 1'b0 && gate_clock_low[g] === 1'b1) gate_falling[g] = 1'b1;
          else begin
            structure_errors++;
            $error("clock gate %s has no clock in scan shift", short_name(gate_name[g]));
          end
        end
      end else begin
        foreach (flop_name[f]) begin
          if (clock_high[f] === clock_low[f]) begin
            gates_of[f].push_back(step);
            gate_flops[step]++;
          end
        end
      end
    end
    held_gate = -1;
    -> gate_update;
    #0;

    foreach (gate_name[g]) begin
      if (gate_flops[g] == 0) begin
        structure_errors++;
        $error("clock gate %s drives no flip-flop", short_name(gate_name[g]));
      end
    end
    foreach (flop_name[f]) begin
      for (int i = 0; i < gates_of[f].size(); i++) begin
        if (gate_falling[gates_of[f][i]] != falling[f]) begin
          structure_errors++;
          $error("flip-flop %s takes the other clock edge than its gate %s", short_name(flop_name[f]),
                 short_name(gate_name[gates_of[f][i]]));
        end
      end
    end
  endtask

  // A flop's distance from the chain's output follows from when the marker reached it: the
  // output changes at the first rising edge after the chain's last element took it.
  task automatic place_flops();
    longint last [CHAINS];
    int     count [CHAINS];
    bit     taken [CHAINS][];
    for (int k = 0; k < CHAINS; k++) begin
      last[k] = -1;
      count[k] = 0;
    end
    foreach (flop_name[f]) begin
      if (flop_arrival[f] < 0) begin
        structure_errors++;
        $error("flip-flop %s never took the marker", short_name(flop_name[f]));
      end else if (flop_arrival[f] > last[chain_of[f]]) begin
        last[chain_of[f]] = flop_arrival[f];
      end
      count[chain_of[f]]++;
    end
    for (int k = 0; k < CHAINS; k++) begin
      if (count[k] != expected_length[k]) begin
        structure_errors++;
        $error("chain %0d: %0d flip-flops found, the netlist has %0d", k, count[k], expected_length[k]);
      end
      last[k] = FIRST_RISE + PERIOD * ((last[k] - FIRST_RISE + PERIOD - 1) / PERIOD);
      taken[k] = new [expected_length[k]];
      flop_at[k] = new [expected_length[k]];
      expected_out[k] = new [expected_length[k]];
    end
    foreach (flop_name[f]) begin
      int k = chain_of[f];
      int n = flop_arrival[f] < 0 ? -1 : int'((last[k] - flop_arrival[f]) / PERIOD);
      position_of[f] = n;
      if (n < 0 || n >= expected_length[k] || taken[k][n]) begin
        structure_errors++;
        $error("chain %0d: flip-flop %s has no place of its own (%0d)", k, short_name(flop_name[f]), n);
      end else begin
        taken[k][n] = 1'b1;
        flop_at[k][n] = f;
      end
    end
  endtask

  // Capture with scan_en falling and rising the given times after the rising edges. The
  // falling-edge flops capture at the falling edge, the rising-edge flops at the next rising edge.
  task automatic capture(input int fall, input int rise);
    @(posedge core_clk);
    fork
      #(fall) scan_en = 1'b0;
    join_none
    #10 take(CLOCK_HIGH);
    #9  take(BEFORE_FALL);
    #11 take(CLOCK_LOW);
    #9  take(BEFORE_RISE);
    @(posedge core_clk);
    fork
      #(rise) scan_en = 1'b1;
    join_none
    #2 take(AFTER_RISE);
    captures++;
  endtask

  // A flop is expected to load D where its clock is ungated or every gate before it is enabled,
  // and to keep Q where a gate before it is disabled. Its clock pin must pulse exactly then.
  task automatic judge(input int load, input int fall, input int rise, input bit again);
    int    wrong_data = 0;
    int    wrong_clock = 0;
    int    scan_high = 0;
    int    unknown = 0;
    int    loaded = 0;
    int    held = 0;
    int    differ = 0;
    int    same = 0;
    int    other_inputs = 0;
    int    listed = 0;
    int    not_loaded = 0;
    int    hits = 0;
    bit    reached [string];
    string missed = "";
    logic  d, q, open, enable, pulse, expected;

    foreach (flop_name[f]) begin
      d = falling[f] ? d_fall[f] : d_rise[f];
      q = falling[f] ? q_fall[f] : q_rise[f];
      open = 1'b1;
      for (int i = 0; i < gates_of[f].size(); i++) begin
        int g = gates_of[f][i];
        enable = gate_falling[g] ? enable_fall[g] : enable_rise[g];
        open = open & enable;
        if (!$isunknown(enable)) begin
          seen[target(g, enable)] = 1'b1;
          reached[target(g, enable)] = 1'b1;
          if (!$isunknown({d, q}) && d != q) shown[target(g, enable)] = 1'b1;
        end
      end
      expected = open === 1'b1 ? d : open === 1'b0 ? q : (d === q ? q : 1'bx);
      if (planned.size() != 0 && q !== planned[f]) not_loaded++;
      if ($isunknown(expected)) unknown++;
      if (open === 1'b1) loaded++;
      if (open === 1'b0) held++;
      if (position_of[f] >= 0) expected_out[chain_of[f]][position_of[f]] = expected;

      pulse = falling[f] ? clock_high[f] ^ clock_low[f] : clock_low[f] ^ clock_after[f];
      if ((falling[f] ? scan_fall[f] : scan_rise[f]) !== 1'b0) scan_high++;
      if ((!$isunknown(open) && pulse !== open) || q_after[f] !== expected) begin
        if (!$isunknown(open) && pulse !== open) wrong_clock++;
        if (q_after[f] !== expected) wrong_data++;
        for (int i = 0; i < gates_of[f].size(); i++) failed_gate[short_name(gate_name[gates_of[f][i]])]++;
        if (gates_of[f].size() == 0) failed_gate["(none)"]++;
        if (listed++ < 10) begin
          $display("  %s: D %b, Q %b, clock %s, pulsed %b, captured %b", short_name(flop_name[f]), d, q,
                   open === 1'b1 ? "enabled" : open === 1'b0 ? "disabled" : "unknown", pulse, q_after[f]);
        end
      end

      // a load captured again with other window edges, where the flop saw the same inputs
      if (again) begin
        if (previous_d[f] === d && previous_q[f] === q && previous_open[f] === open) begin
          if (previous_after[f] === q_after[f]) same++;
          else differ++;
        end else begin
          other_inputs++;
        end
      end
      previous_d[f] = d;
      previous_q[f] = q;
      previous_open[f] = open;
      previous_after[f] = q_after[f];
    end

    $display("capture %0d: load %0d, scan_en falls %0d ns and rises %0d ns after the edge, %0d flip-flops, %0d loaded, %0d held, %0d expected unknown, %0d captured wrongly, %0d clocked wrongly, %0d with scan enable not low",
             captures, load, fall, rise, flop_name.size(), loaded, held, unknown, wrong_data, wrong_clock, scan_high);
    if (wrong_data != 0 || wrong_clock != 0 || scan_high != 0) begin
      errors++;
      $error("capture %0d does not follow the clock gates' enables", captures);
    end
    if (planned.size() != 0) begin
      foreach (asked[name]) begin
        if (reached.exists(name)) hits++;
        else missed = {missed, "\n  ", name};
      end
      $display("load %0d as loaded: %0d flip-flops differ from the plan, %0d of %0d enable values asked for reached%s", load,
               not_loaded, hits, asked.num(), missed);
      if (not_loaded != 0) begin
        errors++;
        $error("load %0d was not shifted in as planned", load);
      end
    end
    if (again) begin
      $display("capture %0d against capture %0d: %0d flip-flops with the same inputs, %0d of them captured differently, %0d with other inputs",
               captures, captures - 1, same + differ, differ, other_inputs);
      if (differ != 0) begin
        errors++;
        $error("capture %0d differs from capture %0d", captures, captures - 1);
      end
    end
  endtask

  // compare the shifted-out result of the last capture while the next load is shifted in
  task automatic unload(input logic [CHAINS-1:0] bits [$], input bit compare = 1'b1);
    logic [CHAINS-1:0] seen_out;
    int wrong [CHAINS];
    int unknown [CHAINS];
    for (int k = 0; k < CHAINS; k++) begin
      wrong[k] = 0;
      unknown[k] = 0;
    end
    for (int n = 0; n < longest; n++) begin
      if (compare && n == 0) begin
        #8;
        seen_out = scan_out;
        scan_in = bits[n];
      end else begin
        tick(bits[n], seen_out);
      end
      for (int k = 0; k < CHAINS; k++) begin
        if (compare && n < expected_length[k] && seen_out[k] !== expected_out[k][n]) begin
          if ($isunknown(seen_out[k])) unknown[k]++;
          else wrong[k]++;
        end
      end
    end
    if (compare) begin
      string line = "";
      for (int k = 0; k < CHAINS; k++) begin
        line = {line, $sformatf("%s %0d %0d of %0d", k == 0 ? "" : ",", wrong[k], unknown[k], expected_length[k])};
        if (wrong[k] != 0 || unknown[k] != 0) begin
          errors++;
          $error("chain %0d shifts out another result than capture %0d gave", k, captures);
        end
      end
      $display("chains 0 to 4 after capture %0d, bits wrong and unknown of those compared:%s", captures, line);
    end
  endtask

  // Each enable is evaluated with every flop unknown, then with one flop at 0 or 1. The flops
  // are forced in zero time and released, so the loaded state stays as it was.
  task automatic learn_enables();
    logic enable;
    foreach (flop_name[f]) hold(f, 1'bx);
    #0;
    read_enables();
    foreach (gate_name[g]) begin
      free_enable[g] = enable_now[g];
      if (!$isunknown(free_enable[g])) fixed[target(g, !free_enable[g])] = 1'b1;
    end
    foreach (flop_name[f]) begin
      for (int value = 0; value < 2; value++) begin
        hold(f, value[0]);
        #0;
        read_enables();
        foreach (gate_name[g]) begin
          if ($isunknown(free_enable[g])) begin
            enable = enable_now[g];
            if (enable === 1'b0) begin
              low_flop[g].push_back(f);
              low_value[g].push_back(value[0]);
            end else if (enable === 1'b1) begin
              high_flop[g].push_back(f);
              high_value[g].push_back(value[0]);
            end
          end
        end
      end
      hold(f, 1'bx);
    end
    foreach (flop_name[f]) hold(f, 1'bz);
    #0;
  endtask

  // the enables in a loaded state after the falling-edge flops have captured
  task automatic try_state(input logic state [$], output logic enables [$]);
    foreach (flop_name[f]) hold(f, state[f]);
    #0;
    read_enables();
    take(NOW);
    enables = enable_now;
    foreach (flop_name[f]) begin
      logic open = 1'b1;
      for (int i = 0; i < gates_of[f].size(); i++) open = open & enables[gates_of[f][i]];
      if (falling[f] && open === 1'b1) hold(f, d_now[f]);
    end
    #0;
    read_enables();
    foreach (gate_name[g]) if (!gate_falling[g]) enables[g] = enable_now[g];
    foreach (flop_name[f]) hold(f, 1'bz);
    #0;
  endtask

  // A load that asks for enable values not yet seen: each wanted value takes the flops that
  // decide it, where they agree with those taken so far. The other bits repeat their neighbour in
  // the chain and change with a chance of 1 in 8, which keeps the shift quiet, or of 1 in 2. Of
  // the fills the one that reaches the most wanted values is taken, the first of equals.
  // A value that no single flip-flop decides, such as an enable that is an OR of AND terms,
  // is reached only by a fill that happens to set a whole term, so while one is missed more
  // fills of the second kind are drawn, up to MAX_FILLS.
  task automatic plan_load(input int load, output logic [CHAINS-1:0] bits [$]);
    logic plan [$];
    logic state [$];
    logic enables [$];
    logic [CHAINS-1:0] stream [$];
    int   wanted_gate [$];
    logic wanted_value [$];
    bit   wanted [string];
    bit   best_reached [string];
    string missed = "";
    int   fills = 0;

    foreach (flop_name[f]) plan.push_back(1'bx);
    foreach (gate_name[g]) begin
      for (int value = 1; value >= 0; value--) begin
        int   need_flop [$];
        logic need_value [$];
        bit   fits = 1'b1;
        string name = target(g, value[0]);
        if (seen.exists(name) || fixed.exists(name) || wanted.exists(name) && partition_of(short_name(gate_name[g])) == 4) continue;
        if (value == 1 && high_flop[g].size() == 0) begin
          for (int i = 0; i < low_flop[g].size(); i++) begin
            need_flop.push_back(low_flop[g][i]);
            need_value.push_back(!low_value[g][i]);
          end
        end else if (value == 1) begin
          need_flop.push_back(high_flop[g][0]);
          need_value.push_back(high_value[g][0]);
        end else if (low_flop[g].size() != 0) begin
          need_flop.push_back(low_flop[g][0]);
          need_value.push_back(low_value[g][0]);
        end
        foreach (need_flop[i]) begin
          if (!$isunknown(plan[need_flop[i]]) && plan[need_flop[i]] !== need_value[i]) fits = 1'b0;
          foreach (need_flop[j]) if (need_flop[j] == need_flop[i] && need_value[j] !== need_value[i]) fits = 1'b0;
        end
        if (!fits) continue;
        foreach (need_flop[i]) plan[need_flop[i]] = need_value[i];
        wanted[name] = 1'b1;
        wanted_gate.push_back(g);
        wanted_value.push_back(value[0]);
      end
    end

    for (int fill = 0; fill < FILLS || fill < MAX_FILLS && best_reached.num() < wanted.num(); fill++) begin
      bit reached [string];
      fills = fill + 1;
      int rate = fill < 2 ? 8 : 2;
      stream.delete();
      for (int n = 0; n < longest; n++) stream.push_back('0);
      for (int k = 0; k < CHAINS; k++) begin
        logic previous = $urandom % 2;
        for (int n = 0; n < longest; n++) begin
          int p = n - (longest - expected_length[k]);
          if (p >= 0 && !$isunknown(plan[flop_at[k][p]])) stream[n][k] = plan[flop_at[k][p]];
          else stream[n][k] = $urandom % rate == 0 ? !previous : previous;
          previous = stream[n][k];
        end
      end
      state.delete();
      foreach (flop_name[f]) state.push_back(stream[position_of[f] + longest - expected_length[chain_of[f]]][chain_of[f]]);
      try_state(state, enables);
      foreach (wanted_gate[i]) if (enables[wanted_gate[i]] === wanted_value[i]) reached[target(wanted_gate[i], wanted_value[i])] = 1'b1;
      if (fill == 0 || reached.num() > best_reached.num()) begin
        best_reached = reached;
        bits = stream;
        planned = state;
      end
    end
    asked = wanted;
    foreach (wanted[name]) if (!best_reached.exists(name)) missed = {missed, "\n  ", name};
    $display("load %0d: %0d enable values not seen yet asked for, %0d of them reached in the planned state, best of %0d fills%s", load,
             wanted.num(), best_reached.num(), fills, missed);
  endtask

  function automatic void report_coverage(input int level, input int total);
    string names [$];
    int    low = 0, high = 0, both = 0, shown_both = 0, held = 0;
    string missing = "";
    foreach (gate_name[g]) begin
      if ((partition_of(short_name(gate_name[g])) < 4) == (level == 0) && !(gate_key[g] inside {names})) begin
        names.push_back(gate_key[g]);
      end
    end
    foreach (names[i]) begin
      string low_name = {names[i], " low"};
      string high_name = {names[i], " high"};
      if (seen.exists(low_name)) low++;
      if (seen.exists(high_name)) high++;
      if (seen.exists(low_name) && seen.exists(high_name)) both++;
      if (shown.exists(low_name) && shown.exists(high_name)) begin
        shown_both++;
      end else begin
        if ((shown.exists(low_name) || fixed.exists(low_name)) && (shown.exists(high_name) || fixed.exists(high_name))) held++;
        missing = {missing, "\n  ", names[i], ":"};
        if (!shown.exists(low_name)) missing = {missing, seen.exists(low_name) ? " low only where D equals Q" :
                                                fixed.exists(low_name) ? " never low, held by the idle inputs" : " never low"};
        if (!shown.exists(high_name)) missing = {missing, seen.exists(high_name) ? " high only where D equals Q" :
                                                 fixed.exists(high_name) ? " never high, held by the idle inputs" : " never high"};
      end
    end
    $display("%s gates: %0d of %0d seen with enable low and high (low %0d, high %0d), %0d of them with a flip-flop whose D differs from Q both times%s",
             level == 0 ? "electrode" : "bpm_chip", both, total, low, high, shown_both, missing);
    if (names.size() != total) begin
      errors++;
      $error("%0d gates found at %s, the netlist has %0d", names.size(), level == 0 ? "electrode" : "bpm_chip", total);
    end
    if (shown_both + held != names.size()) begin
      errors++;
      $error("%0d gates at %s were not seen with enable low and high, each with a flip-flop whose D differs from Q",
             names.size() - shown_both - held, level == 0 ? "electrode" : "bpm_chip");
    end
  endfunction

  initial begin
    int electrode_length;
    int top_length;
    int loads;
    int load;
    int fall;
    int rise;
    logic [CHAINS-1:0] bits [$];
    logic [CHAINS-1:0] zeros [$];
    logic [CHAINS-1:0] seen_out;

    if (!$value$plusargs("electrode_length=%d", electrode_length)
        || !$value$plusargs("top_length=%d", top_length)
        || !$value$plusargs("electrode_gates=%d", expected_gates[0])
        || !$value$plusargs("top_gates=%d", expected_gates[1])) begin
      $fatal(1, "scan_capture_tb needs +electrode_length, +top_length, +electrode_gates and +top_gates");
    end
    if (!$value$plusargs("loads=%d", loads)) loads = 6;
    if (loads < 1) $fatal(1, "+loads must be 1 or more");
    for (int k = 0; k < CHAINS; k++) expected_length[k] = k < 4 ? electrode_length : top_length;
    longest = electrode_length > top_length ? electrode_length : top_length;
    #1;

    foreach (flop_name[f]) begin
      chain_of.push_back(partition_of(short_name(flop_name[f])));
      position_of.push_back(-1);
      falling.push_back(1'b0);
      gates_of.push_back({});
      previous_after.push_back(1'bx);
      previous_d.push_back(1'bx);
      previous_q.push_back(1'bx);
      previous_open.push_back(1'bx);
    end
    foreach (gate_name[g]) begin
      gate_falling.push_back(1'b0);
      gate_flops.push_back(0);
      gate_key.push_back(level_name(short_name(gate_name[g])));
      free_enable.push_back(1'bx);
      low_flop.push_back({});
      low_value.push_back({});
      high_flop.push_back({});
      high_value.push_back({});
    end
    $display("probes: %0d flip-flops, %0d clock gates", flop_name.size(), gate_name.size());
    if (flop_name.size() > MOST_FLOPS) $fatal(1, "more than %0d flip-flops", MOST_FLOPS);

    find_gates();
    begin
      int gated, edge_fall;
      gated = 0;
      edge_fall = 0;
      foreach (flop_name[f]) begin
        if (gates_of[f].size() != 0) gated++;
        if (falling[f]) edge_fall++;
      end
      $display("clocks: %0d flip-flops behind a clock gate, %0d ungated, %0d on the falling edge", gated,
               flop_name.size() - gated, edge_fall);
    end

    // Every flop's output is held at 0 for one shift cycle, so that each takes 0 from the one
    // before it. The chains then hold zeros without a full shift, ready for the marker.
    foreach (flop_name[f]) hold(f, 1'b0);
    @(posedge core_clk);
    #30;
    foreach (flop_name[f]) hold(f, 1'bz);
    #0;
    take(NOW);
    foreach (flop_name[f]) begin
      if (q_now[f] !== 1'b0) begin
        structure_errors++;
        $error("flip-flop %s did not take 0 from the one before it", short_name(flop_name[f]));
      end
    end

    // the first load, led by a marker that places each flop
    for (int n = 0; n < longest; n++) begin
      zeros.push_back('0);
      bits.push_back('1);
      if (n > 0) bits[n] = $urandom;
    end
    @(posedge core_clk);
    #10;
    -> marker_armed;
    scan_in = bits[0];
    for (int n = 1; n < longest; n++) tick(bits[n], seen_out);

    // The first load is captured twice, the others once, each with another pair of window edges.
    for (int capture_index = 1; capture_index <= loads + 1; capture_index++) begin
      load = capture_index == 1 ? 1 : capture_index - 1;
      fall = fall_after[(capture_index - 1) % 4];
      rise = rise_after[(capture_index - 1) % 4];
      capture(fall, rise);
      if (capture_index == 1) begin
        place_flops();
        learn_enables();
      end
      judge(load, fall, rise, capture_index == 2);
      if (capture_index == loads + 1) bits = zeros;
      else if (capture_index > 1) plan_load(capture_index, bits);
      unload(bits);
    end

    report_coverage(0, expected_gates[0]);
    report_coverage(1, expected_gates[1]);
    foreach (failed_gate[name]) $display("FAIL gate %s: %0d wrong captures of the flip-flops behind it", name, failed_gate[name]);
    errors += structure_errors;
    if (errors == 0) begin
      $display("PASS scan_capture_tb: %0d captures of %0d loads, %0d flip-flops, %0d clock gates", captures, loads,
               flop_name.size(), gate_name.size());
    end else begin
      $display("FAIL scan_capture_tb: %0d errors in %0d captures", errors, captures);
    end
    $finish;
  end

endmodule
