// Reference arithmetic, scoreboard, register host and tests of the combiner testbench
package bsc_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int SUBCARRIERS = 4096;
  localparam int PILOTS = 512;

  // Ramp of all chains: chain c phase0 at [72c+71:72c+48], phase1 at [72c+47:72c+24], slope at [72c+23:72c]
  typedef logic [CHAINS*72-1:0] ramp_set_t;

  // Layer weights of all chains: chain c layer l at [64c+32l+31:64c+32l]
  typedef logic [CHAINS*64-1:0] weight_set_t;

  localparam logic [31:0] WEIGHT_ONE = 32'h0000_4000;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h001;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h002;
  localparam logic [11:0] ADDRESS_THRESHOLD = 12'h003;
  localparam logic [11:0] ADDRESS_SPACING = 12'h004;
  localparam logic [11:0] ADDRESS_PILOT_MASK = 12'h005;
  localparam logic [11:0] ADDRESS_OCCUPIED = 12'h006;
  localparam logic [11:0] ADDRESS_PASS_COUNT = 12'h008;
  localparam logic [11:0] ADDRESS_COMMIT_COUNT = 12'h009;
  localparam logic [11:0] ADDRESS_REJECT_COUNT = 12'h00A;
  localparam logic [11:0] ADDRESS_OVERRUN_COUNT = 12'h00B;
  localparam logic [11:0] ADDRESS_LAST_PASS = 12'h00C;
  localparam logic [11:0] ADDRESS_WEIGHT = 12'h100;
  localparam logic [11:0] ADDRESS_RAMP = 12'h200;

  localparam logic [31:0] BLOCK_ID = {24'h42_5343, bsc_revision_pkg::REVISION};
  localparam logic [31:0] RESET_CONTROL = 32'h0000_0001;
  localparam logic [31:0] RESET_THRESHOLD = 32'h0000_0800;
  localparam logic [31:0] RESET_SPACING = 32'h0000_0D05;
  localparam logic [31:0] RESET_PILOT_MASK = 32'h0000_0004;
  localparam logic [31:0] RESET_OCCUPIED = 32'h0E2F_01D0;

  // Latency from the accepting edge to the first edge with the result, FIFO empty
  localparam int LATENCY = 13;
  localparam int LATENCY_LIMIT = 15;

  // Partition: edges from the input register to out_data, and from a flip to the end of the copy
  localparam int PARTITION_LATENCY = 7;
  localparam int COPY_CYCLES = 16;

  // Idle cycles after a full symbol that put the next boundary among the commit writes of a slow pass
  localparam int COMMIT_GAP = 887;

  // A setting must reach the core within this many clk cycles of its access completing
  localparam int SETTLE_CYCLES = 200;

  // Status and counters may be this many reg_clk cycles old
  localparam int STATUS_LAG = 20;

  // reg_clk edges after the release of reg_rst_n, counted from 1. The register file samples the core reset
  // from the third. A minimum core reset that starts before the second can merge with the announcement
  // left over from an earlier one, so STATUS.core_reset may stay 0 (a known limit of the register file).
  localparam int HELD_SAMPLE_EDGE = 3;
  localparam int ANNOUNCE_EDGE = 2;

  localparam int STIMULUS_SPACING = 3333;
  localparam int MAX_SYMBOLS = 1024;
  localparam real DRIVE_SKEW = 0.2;
  localparam real SAMPLE_DELAY = 0.01;

  localparam int CHANGE_MASK = 0;
  localparam int CHANGE_ENABLE = 1;
  localparam int CHANGE_LAYER = 2;

  localparam int PASS_NONE = 0;
  localparam int PASS_RUNNING = 1;
  localparam int PASS_DONE = 2;
  localparam int PASS_OVERRUN = 3;
  localparam int PASS_DISCARDED = 4;

  localparam int ORDER_ALTERNATE = 0;
  localparam int ORDER_SEQUENTIAL = 1;
  localparam int ORDER_RANDOM = 2;
  localparam int DATA_TYPICAL = 0;
  localparam int DATA_FULL = 1;
  localparam int PILOTS_NONE = 0;
  localparam int PILOTS_CHANNEL = 1;
  localparam int PILOTS_CASE_A = 2;
  localparam int PILOTS_CASE_B = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_BURST = 3;

  // Unlisted register addresses, among them one-bit aliases of listed ones
  localparam logic [11:0] UNLISTED [40] = '{
    12'h007, 12'h00D, 12'h00E, 12'h00F, 12'h010, 12'h012, 12'h022, 12'h042, 12'h082, 12'h0FF,
    12'h110, 12'h111, 12'h11F, 12'h180, 12'h1FF, 12'h203, 12'h207, 12'h21F, 12'h220, 12'h221,
    12'h23F, 12'h240, 12'h2FF, 12'h300, 12'h302, 12'h400, 12'h402, 12'h403, 12'h406, 12'h500,
    12'h502, 12'h600, 12'h800, 12'h802, 12'h900, 12'hA00, 12'hC02, 12'hFFF, 12'h301, 12'h501};

  typedef struct packed {
    int kind;
    weight_set_t value;
    longint window_start;
    longint window_end;
  } change_t;

  typedef struct packed {
    logic [191:0] data;
    logic [3:0] tag;
    logic carrier;
    int k;
    int symbol;
    longint accepted;
  } transfer_t;

  typedef struct packed {
    transfer_t transfer;
    logic [63:0] result;
  } result_t;

  typedef struct packed {
    logic [3:0] tag;
    logic [12:0] count0;
    logic [12:0] count1;
    logic [12:0] first0;
    logic [12:0] first1;
    logic [1:0] order;
    logic [1:0] data_mode;
    logic [2:0] pilot_source;
    logic [2:0] profile;
    logic [2*2*PILOTS-1:0] pilots;
  } plan_t;

  // Bit-true data path of the specification's Arithmetic section
  class Reference;
    static int sine_table [0:256];

    static function void build();
      for (int i = 0; i <= 256; i++) begin
        sine_table[i] = int'($floor(32767.0 * $sin(3.141592653589793 * i / 512.0) + 0.5));
      end
    endfunction

    static function int quarter_sine(int m);
      int index;
      int fraction;
      index = m >>> 8;
      fraction = m & 255;
      if (index == 256) begin
        return sine_table[256];
      end
      return sine_table[index] + (((sine_table[index + 1] - sine_table[index]) * fraction) >>> 8);
    endfunction

    static function int sin24(logic [23:0] phase);
      int m;
      int value;
      m = phase[22] ? 65536 - int'(phase[21:6]) : int'(phase[21:6]);
      value = quarter_sine(m);
      return phase[23] ? -value : value;
    endfunction

    static function int cos24(logic [23:0] phase);
      return sin24(phase + 24'h40_0000);
    endfunction

    static function longint saturate(longint value, int width);
      longint high;
      high = (longint'(1) <<< (width - 1)) - 1;
      if (value > high) begin
        return high;
      end
      if (value < -high - 1) begin
        return -high - 1;
      end
      return value;
    endfunction

    static function logic [23:0] ramp_phase(logic [23:0] start, logic [23:0] slope, int k);
      longint product;
      product = longint'(k) * longint'($signed(slope));
      return start + product[23:0];
    endfunction

    // Rotated sample, I in [63:32] and Q in [31:0]
    static function logic [63:0] rotate(logic [11:0] sample_i, logic [11:0] sample_q, logic [23:0] phi);
      int c;
      int s;
      int x_i;
      int x_q;
      int r_i;
      int r_q;
      c = cos24(phi);
      s = sin24(phi);
      x_i = int'($signed(sample_i));
      x_q = int'($signed(sample_q));
      r_i = (x_i * c + x_q * s) >>> 11;
      r_q = (x_q * c - x_i * s) >>> 11;
      return {r_i, r_q};
    endfunction

    // Layer product, I in [63:32] and Q in [31:0]
    static function logic [63:0] layer_product(int r_i, int r_q, logic [31:0] weight);
      longint w_i;
      longint w_q;
      longint p_i;
      longint p_q;
      w_i = longint'($signed(weight[15:0]));
      w_q = longint'($signed(weight[31:16]));
      p_i = saturate((r_i * w_i - r_q * w_q) >>> 14, 18);
      p_q = saturate((r_i * w_q + r_q * w_i) >>> 14, 18);
      return {p_i[31:0], p_q[31:0]};
    endfunction

    static function logic [15:0] combine(longint total);
      longint value;
      value = saturate((total + 4) >>> 3, 16);
      return value[15:0];
    endfunction

    static function logic [23:0] ramp_field(ramp_set_t ramps, int chain, int field);
      return ramps[chain * 72 + 48 - field * 24 +: 24];
    endfunction

    // Expected layer_data of one subcarrier
    static function logic [63:0] expected_layers(logic [191:0] data, bit carrier, int k,
                                                 ramp_set_t ramps, weight_set_t weights);
      longint total [4];
      logic [63:0] rotated;
      logic [63:0] product;
      logic [23:0] phi;
      logic [23:0] start;
      for (int n = 0; n < 4; n++) begin
        total[n] = 0;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        start = ramp_field(ramps, chain, carrier ? 1 : 0);
        phi = ramp_phase(start, ramp_field(ramps, chain, 2), k);
        rotated = rotate(data[24 * chain +: 12], data[24 * chain + 12 +: 12], phi);
        for (int l = 0; l < 2; l++) begin
          product = layer_product(int'($signed(rotated[63:32])), int'($signed(rotated[31:0])),
                                  weights[64 * chain + 32 * l +: 32]);
          total[2 * l] += longint'($signed(product[63:32]));
          total[2 * l + 1] += longint'($signed(product[31:0]));
        end
      end
      return {combine(total[3]), combine(total[2]), combine(total[1]), combine(total[0])};
    endfunction

    static function int popcount8(logic [7:0] value);
      int count;
      count = 0;
      for (int n = 0; n < 8; n++) begin
        count += int'(value[n]);
      end
      return count;
    endfunction

    // QPSK pilots of one carrier and tag, b0 of pilot n at [2n] and b1 at [2n+1]
    static function logic [2*PILOTS-1:0] pilot_bits(bit carrier, logic [3:0] tag);
      logic [14:0] state;
      logic [2*PILOTS-1:0] bits;
      state = {1'b1, carrier, tag, 9'h0A5};
      for (int n = 0; n < 2 * PILOTS; n++) begin
        bits[n] = state[14];
        state = {state[13:0], state[14] ^ state[13]};
      end
      return bits;
    endfunction

    static function weight_set_t default_weights();
      weight_set_t value;
      for (int n = 0; n < 2 * CHAINS; n++) begin
        value[32 * n +: 32] = WEIGHT_ONE;
      end
      return value;
    endfunction
  endclass

  class Bench;
    virtual bsc_tb_if vif;

    // Run control
    string test_name;
    string next_test;
    int seed;
    int max_errors;
    int error_count;
    real clk_period;
    real reg_period;
    real reg_phase;
    bit started;
    bit finishing;

    // Random streams: 0 stimulus, 1 layer_ready, 2 test sequence, 3 reset timing
    logic [63:0] random_state [4];

    // Cycle counters
    longint cycle;
    longint reg_cycle;

    // Register file model
    logic [31:0] model_control;
    logic [15:0] model_threshold;
    logic [15:0] model_spacing;
    logic [15:0] model_pilot_mask;
    logic [31:0] model_occupied;
    weight_set_t model_weights;
    weight_set_t model_committed;
    bit model_core_reset;
    bit model_core_reset_unknown;
    bit model_settings_lost;
    real core_release_time;

    // Settings in force in the core, and changes on their way to it
    change_t changes [$];
    logic [15:0] force_mask;
    bit force_enable;
    int force_weight_version;
    weight_set_t weight_versions [$];
    ramp_set_t ramp_versions [$];

    // Symbols as the core sees them
    int symbol_index;
    longint symbol_start_cycle [MAX_SYMBOLS];
    bit symbol_synced [MAX_SYMBOLS];
    bit symbol_pilots [MAX_SYMBOLS];
    int symbol_weight [MAX_SYMBOLS];
    int symbol_ramp [MAX_SYMBOLS];
    int ramp_known_upto;

    // Solver passes, indexed by the pilot symbol
    int pass_state [MAX_SYMBOLS];
    logic [7:0] pass_accepted [MAX_SYMBOLS];
    ramp_set_t pass_ramps [MAX_SYMBOLS];
    int expected_pass_count;
    int expected_commit_count;
    int expected_reject_count;
    int expected_overrun_count;
    logic [15:0] expected_last_pass;
    ramp_set_t last_committed;
    int core_generation;
    bit tracker_on;
    bit tracker_busy;
    int tracker_polls;

    // Tag and subcarrier tracking
    bit have_tag;
    logic [3:0] current_tag;
    bit carrier_known [2];
    logic [3:0] carrier_tag [2];
    int carrier_k [2];
    longint last_boundary_cycle;
    bit in_core_reset;
    bit in_reg_reset;
    longint reg_release_cycle;
    longint core_release_reg_cycle;
    longint reg_release_reg_cycle;
    bit resend_changes_pending;
    int core_edges_since_release;
    int reg_edges_since_release;
    bit core_reset_seen;
    bit reg_reset_seen;

    // Transfers in flight and results waiting for a ramp decision
    transfer_t inflight [$];
    result_t deferred [$];
    longint outputs_checked;
    longint outputs_dropped;
    longint head_valid_cycle;
    longint last_output_cycle;
    int latency_max;
    bit latency_exact;
    bit hold_valid;
    logic [68:0] hold_value;

    // Figures of the measured window
    bit window_open;
    longint window_first;
    longint window_last;
    longint window_transfers;
    bit ready_required;

    // Stimulus
    plan_t plan [$];
    int plan_sent [2];
    int source_rate;
    int stimulus_first;
    int stimulus_last;
    real profile_amplitude [8][CHAINS];
    real profile_phase [8][CHAINS];
    real profile_slope [8][CHAINS];
    real profile_pair_twist [8][CHAINS];
    logic [191:0] case_pilots_a [0:2*PILOTS-1];
    logic [191:0] case_pilots_b [0:2*PILOTS-1];
    logic [75:0] solver_expected [0:2*CHAINS-1];
    bit guard_twist;
    int ready_mode;
    int ready_rate;
    int burst_left;
    bit burst_level;

    // Values the module puts on the inputs at each edge: until the next edge they are the pins' values
    logic drive_valid;
    logic [191:0] drive_data;
    logic [3:0] drive_symbol;
    logic drive_carrier;
    logic drive_ready;
    logic [34:0] drive_scan;

    // Register host: the task posts an access, register_edge puts it on the port
    bit host_pending;
    bit host_active;
    bit host_done;
    bit host_completed;
    bit host_keep_in_reset;
    bit host_keep_active;
    bit host_keep_pending;
    bit host_write;
    logic [11:0] host_address;
    logic [31:0] host_data;
    logic [31:0] host_read;
    longint host_issue_cycle;
    longint host_done_cycle;
    int host_waited;
    logic drive_req;
    logic drive_write;
    logic [11:0] drive_addr;
    logic [31:0] drive_wdata;
    bit reg_lock;
    longint access_issue_cycle;
    longint access_done_cycle;
    int access_reg_cycles;
    bit reg_resets_expected;
    bit access_ended;
    bit access_completed;
    logic [31:0] access_read;
    bit commit_expect_wait;
    bit trace_registers;

    function new(virtual bsc_tb_if vif);
      this.vif = vif;
      if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
      end
      if (!$value$plusargs("then=%s", next_test)) begin
        next_test = "";
      end
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      if (!$value$plusargs("max_errors=%d", max_errors)) begin
        max_errors = 3;
      end
      if (!$value$plusargs("period_ns=%f", clk_period)) begin
        clk_period = 0.9042;
      end
      trace_registers = $test$plusargs("trace_registers");
      reg_period = 8.138;
      seed_streams(test_name);
      reg_phase = 0.5 + random_real(3) * 7.0;

      error_count = 0;
      started = 1'b0;
      finishing = 1'b0;
      cycle = 0;
      reg_cycle = 0;
      reset_register_model();
      core_release_time = 0.0;
      weight_versions.push_back(Reference::default_weights());
      ramp_versions.push_back('0);
      force_mask = RESET_PILOT_MASK[15:0];
      force_enable = 1'b1;
      force_weight_version = 0;
      symbol_index = 0;
      symbol_synced[0] = 1'b0;
      symbol_weight[0] = 0;
      symbol_ramp[0] = 0;
      pass_state[0] = PASS_NONE;
      ramp_known_upto = 0;
      core_generation = 0;
      tracker_on = 1'b0;
      tracker_busy = 1'b0;
      tracker_polls = 0;
      expected_pass_count = 0;
      expected_commit_count = 0;
      expected_reject_count = 0;
      expected_overrun_count = 0;
      expected_last_pass = '0;
      last_committed = '0;
      have_tag = 1'b0;
      carrier_known[0] = 1'b0;
      carrier_known[1] = 1'b0;
      last_boundary_cycle = -1;
      in_core_reset = 1'b0;
      in_reg_reset = 1'b0;
      reg_release_cycle = 0;
      core_release_reg_cycle = 0;
      reg_release_reg_cycle = 0;
      resend_changes_pending = 1'b0;
      core_edges_since_release = 0;
      reg_edges_since_release = 0;
      core_reset_seen = 1'b0;
      reg_reset_seen = 1'b0;
      outputs_checked = 0;
      outputs_dropped = 0;
      head_valid_cycle = -1;
      last_output_cycle = -100;
      latency_max = 0;
      latency_exact = 1'b1;
      hold_valid = 1'b0;
      hold_value = '0;
      window_open = 1'b0;
      window_first = 0;
      window_last = 0;
      window_transfers = 0;
      ready_required = 1'b0;
      plan_sent[0] = 0;
      plan_sent[1] = 0;
      source_rate = 0;
      stimulus_first = 464;
      stimulus_last = 3631;
      ready_mode = READY_ALWAYS;
      ready_rate = 100;
      burst_left = 0;
      burst_level = 1'b0;
      drive_valid = 1'b0;
      drive_data = '0;
      drive_symbol = '0;
      drive_carrier = 1'b0;
      drive_ready = 1'b1;
      drive_scan = '0;
      host_pending = 1'b0;
      host_active = 1'b0;
      host_done = 1'b0;
      host_completed = 1'b0;
      host_keep_in_reset = 1'b0;
      host_keep_active = 1'b0;
      host_keep_pending = 1'b0;
      host_write = 1'b0;
      host_address = '0;
      host_data = '0;
      host_read = '0;
      host_issue_cycle = 0;
      host_done_cycle = 0;
      host_waited = 0;
      drive_req = 1'b0;
      drive_write = 1'b0;
      drive_addr = '0;
      drive_wdata = '0;
      reg_lock = 1'b0;
      access_issue_cycle = 0;
      access_done_cycle = 0;
      access_reg_cycles = 0;
      reg_resets_expected = 1'b0;
      access_ended = 1'b0;
      access_completed = 1'b0;
      access_read = '0;
      commit_expect_wait = 1'b0;
      for (int profile = 0; profile < 8; profile++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          set_profile(profile, chain, 600.0, 0.0, 0.0);
        end
      end
    endfunction

    // Random streams from the seed and the test's name
    function void seed_streams(string name);
      logic [63:0] seed_mix;
      seed_mix = 64'h9E37_79B9_7F4A_7C15 * (seed + 1);
      for (int n = 0; n < name.len(); n++) begin
        seed_mix = (seed_mix ^ name[n]) * 64'h0000_0100_0000_01B3;
      end
      for (int n = 0; n < 4; n++) begin
        random_state[n] = seed_mix ^ (64'hD1B5_4A32_D192_ED03 * (n + 1));
        if (random_state[n] == 0) begin
          random_state[n] = 64'h1;
        end
        void'(random32(n));
      end
    endfunction

    function void finish_run();
      finishing = 1'b1;
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    function void fail(string message);
      if (finishing) begin
        return;
      end
      error_count++;
      $display("ERROR at %0.3f ns, clk cycle %0d: %s", $realtime, cycle, message);
      if (error_count >= max_errors) begin
        finish_run();
      end
    endfunction

    function logic [31:0] random32(int stream);
      logic [63:0] x;
      x = random_state[stream];
      x = x ^ (x << 13);
      x = x ^ (x >> 7);
      x = x ^ (x << 17);
      random_state[stream] = x;
      return x[63:32] ^ x[31:0];
    endfunction

    function int random_range(int stream, int low, int high);
      return low + int'(random32(stream) % (high - low + 1));
    endfunction

    function real random_real(int stream);
      return real'(random32(stream)) / 4294967296.0;
    endfunction

    function void reset_register_model();
      model_control = RESET_CONTROL;
      model_threshold = RESET_THRESHOLD[15:0];
      model_spacing = RESET_SPACING[15:0];
      model_pilot_mask = RESET_PILOT_MASK[15:0];
      model_occupied = RESET_OCCUPIED;
      model_weights = Reference::default_weights();
      model_committed = Reference::default_weights();
      model_settings_lost = 1'b1;
      model_core_reset = 1'b0;
      model_core_reset_unknown = 1'b0;
    endfunction

    // Settings on their way to the core

    function int ramp_version_of(ramp_set_t ramps);
      ramp_versions.push_back(ramps);
      return ramp_versions.size() - 1;
    endfunction

    function int weight_version_of(weight_set_t weights);
      if (weight_versions[weight_versions.size() - 1] == weights) begin
        return weight_versions.size() - 1;
      end
      weight_versions.push_back(weights);
      return weight_versions.size() - 1;
    endfunction

    function void apply_change(change_t change);
      case (change.kind)
        CHANGE_MASK: force_mask = change.value[15:0];
        CHANGE_ENABLE: force_enable = change.value[0];
        default: force_weight_version = weight_version_of(change.value);
      endcase
    endfunction

    // A change takes effect at the first boundary after its window, never inside it
    function void register_change(int kind, weight_set_t value, longint window_start);
      change_t change;
      if (in_core_reset) begin
        return;
      end
      if (last_boundary_cycle >= window_start) begin
        fail($sformatf("a symbol boundary at cycle %0d fell inside a setting access that started at cycle %0d",
                       last_boundary_cycle, window_start));
      end
      change.kind = kind;
      change.value = value;
      change.window_start = window_start;
      change.window_end = cycle + SETTLE_CYCLES;
      changes.push_back(change);
    endfunction

    function void apply_changes_at_boundary();
      change_t keep [$];
      foreach (changes[n]) begin
        if (changes[n].window_end < cycle) begin
          apply_change(changes[n]);
        end else begin
          if (changes[n].window_start <= cycle) begin
            fail($sformatf("symbol boundary within %0d cycles of a setting access", SETTLE_CYCLES));
          end
          keep.push_back(changes[n]);
        end
      end
      changes = keep;
    endfunction

    // Ramp in force for each symbol, as far as the passes are known
    function void update_ramps();
      int j;
      int pilot;
      ramp_set_t ramps;
      while (ramp_known_upto < symbol_index) begin
        j = ramp_known_upto + 1;
        pilot = j - 2;
        if (!symbol_synced[j]) begin
          symbol_ramp[j] = 0;
        end else if (pilot >= 0 && symbol_synced[j - 1] && pass_state[pilot] != PASS_NONE) begin
          if (pass_state[pilot] == PASS_RUNNING) begin
            break;
          end
          if (pass_state[pilot] == PASS_DONE) begin
            ramps = ramp_versions[symbol_ramp[j - 1]];
            for (int chain = 0; chain < CHAINS; chain++) begin
              if (pass_accepted[pilot][chain]) begin
                ramps[72 * chain +: 72] = pass_ramps[pilot][72 * chain +: 72];
              end
            end
            symbol_ramp[j] = ramp_version_of(ramps);
          end else begin
            symbol_ramp[j] = symbol_ramp[j - 1];
          end
        end else begin
          symbol_ramp[j] = symbol_ramp[j - 1];
        end
        ramp_known_upto = j;
      end
    endfunction

    function void start_symbol(bit synced);
      if (symbol_index + 1 >= MAX_SYMBOLS) begin
        fail("too many symbols for the scoreboard");
        finish_run();
      end
      symbol_index++;
      symbol_synced[symbol_index] = synced;
      symbol_start_cycle[symbol_index] = cycle;
      symbol_ramp[symbol_index] = -1;
      symbol_weight[symbol_index] = force_weight_version;
      pass_state[symbol_index] = PASS_NONE;
    endfunction

    // Symbol boundary at the transfer accepted in this cycle
    function void boundary(logic [3:0] tag);
      int ended;
      ended = symbol_index;
      apply_changes_at_boundary();
      start_symbol(1'b1);
      last_boundary_cycle = cycle;
      symbol_pilots[symbol_index] = force_mask[tag];
      if (symbol_synced[ended] && symbol_pilots[ended] && force_enable) begin
        pass_state[ended] = PASS_RUNNING;
      end
      update_ramps();
    endfunction

    // Scoreboard

    function void accept_transfer(logic [191:0] data, logic [3:0] tag, logic carrier);
      transfer_t transfer;
      if (!have_tag) begin
        have_tag = 1'b1;
        current_tag = tag;
      end else if (tag != current_tag) begin
        current_tag = tag;
        boundary(tag);
      end
      if (!carrier_known[carrier] || carrier_tag[carrier] != tag) begin
        carrier_known[carrier] = 1'b1;
        carrier_tag[carrier] = tag;
        carrier_k[carrier] = 0;
      end else begin
        carrier_k[carrier]++;
      end
      transfer.data = data;
      transfer.tag = tag;
      transfer.carrier = carrier;
      transfer.k = carrier_k[carrier];
      transfer.symbol = symbol_index;
      transfer.accepted = cycle;
      inflight.push_back(transfer);
      if (window_open) begin
        if (window_transfers == 0) begin
          window_first = cycle;
        end
        window_last = cycle;
        window_transfers++;
      end
    endfunction

    function bit symbol_known(int symbol);
      return symbol <= ramp_known_upto;
    endfunction

    function void check_result(transfer_t transfer, logic [63:0] result);
      logic [63:0] expected;
      expected = Reference::expected_layers(transfer.data, transfer.carrier, transfer.k,
                                            ramp_versions[symbol_ramp[transfer.symbol]],
                                            weight_versions[symbol_weight[transfer.symbol]]);
      outputs_checked++;
      if (result !== expected) begin
        fail($sformatf("layer_data %016h, expected %016h (symbol %0d tag %0d carrier %0d k %0d, ramp version %0d, weight version %0d)",
                       result, expected, transfer.symbol, transfer.tag, transfer.carrier, transfer.k,
                       symbol_ramp[transfer.symbol], symbol_weight[transfer.symbol]));
      end
    endfunction

    function void drain_deferred();
      result_t entry;
      while (deferred.size() > 0 && symbol_known(deferred[0].transfer.symbol)) begin
        entry = deferred.pop_front();
        check_result(entry.transfer, entry.result);
      end
    endfunction

    function void receive_output();
      transfer_t transfer;
      result_t entry;
      int latency;
      if (inflight.size() == 0) begin
        fail("layer transfer without an accepted input");
        return;
      end
      transfer = inflight.pop_front();
      if (vif.layer_symbol_sample !== transfer.tag || vif.layer_carrier_sample !== transfer.carrier) begin
        fail($sformatf("layer tags symbol %0h carrier %0b, expected %0h %0b (k %0d)",
                       vif.layer_symbol_sample, vif.layer_carrier_sample, transfer.tag, transfer.carrier, transfer.k));
      end
      latency = int'(head_valid_cycle - transfer.accepted);
      if (last_output_cycle <= transfer.accepted + LATENCY - 3 && latency != LATENCY) begin
        fail($sformatf("latency %0d cycles with the FIFO empty, expected %0d", latency, LATENCY));
      end
      if (latency_exact && latency > LATENCY_LIMIT) begin
        fail($sformatf("latency %0d cycles with layer_ready held at 1", latency));
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
      last_output_cycle = cycle;
      head_valid_cycle = -1;
      drain_deferred();
      if (deferred.size() > 0 || !symbol_known(transfer.symbol)) begin
        entry.transfer = transfer;
        entry.result = vif.layer_data_sample;
        deferred.push_back(entry);
      end else begin
        check_result(transfer, vif.layer_data_sample);
      end
    endfunction

    // Stimulus

    function void plan_symbol(int tag, int count0, int count1, int first0, int first1,
                              int order, int data_mode, int pilot_source, int profile);
      plan_t item;
      item.tag = tag[3:0];
      item.count0 = count0[12:0];
      item.count1 = count1[12:0];
      item.first0 = first0[12:0];
      item.first1 = first1[12:0];
      item.order = order[1:0];
      item.data_mode = data_mode[1:0];
      item.pilot_source = pilot_source[2:0];
      item.profile = profile[2:0];
      item.pilots = {Reference::pilot_bits(1'b1, tag[3:0]), Reference::pilot_bits(1'b0, tag[3:0])};
      plan.push_back(item);
    endfunction

    function void plan_full(int tag, int order, int data_mode, int pilot_source, int profile);
      plan_symbol(tag, SUBCARRIERS, SUBCARRIERS, 0, 0, order, data_mode, pilot_source, profile);
    endfunction

    function logic [11:0] clip12(real value);
      int rounded;
      rounded = int'(value);
      if (rounded > 2047) begin
        rounded = 2047;
      end
      if (rounded < -2048) begin
        rounded = -2048;
      end
      return rounded[11:0];
    endfunction

    function logic [191:0] make_sample(plan_t item, bit carrier, int bin);
      logic [191:0] word;
      logic [31:0] full;
      real theta;
      real scale;
      real a;
      real b;
      int pilot;
      int level;
      word = '0;
      if (bin < stimulus_first || bin > stimulus_last) begin
        return word;
      end
      pilot = bin / 8;
      if (bin % 8 == 0 && item.pilot_source == PILOTS_CASE_A) begin
        return case_pilots_a[carrier * PILOTS + pilot];
      end
      if (bin % 8 == 0 && item.pilot_source == PILOTS_CASE_B) begin
        return case_pilots_b[carrier * PILOTS + pilot];
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (bin % 8 == 0 && item.pilot_source == PILOTS_CHANNEL) begin
          a = item.pilots[carrier * 2 * PILOTS + 2 * pilot] ? -1.0 : 1.0;
          b = item.pilots[carrier * 2 * PILOTS + 2 * pilot + 1] ? -1.0 : 1.0;
          theta = 6.283185307179586 * (profile_phase[item.profile][chain]
                  + profile_slope[item.profile][chain] * (bin + (carrier ? STIMULUS_SPACING : 0)));

          // Guard pilots a quarter turn off the ramp: any of them in a sum or the residual shows
          if (guard_twist && (bin < int'(model_occupied[11:0]) || bin > int'(model_occupied[27:16]))) begin
            theta = theta + 1.5707963267948966;
          end

          // Even pilots turned by +/- the pair twist in turn, so the subband sums keep their angle
          if (pilot % 2 == 0) begin
            theta = theta + ((pilot / 2) % 2 == 0 ? 1.0 : -1.0) * profile_pair_twist[item.profile][chain];
          end
          scale = profile_amplitude[item.profile][chain] / 1.4142135623730951;
          word[24 * chain +: 12] = clip12(scale * (a * $cos(theta) - b * $sin(theta)));
          word[24 * chain + 12 +: 12] = clip12(scale * (a * $sin(theta) + b * $cos(theta)));
        end else if (item.data_mode == DATA_FULL) begin
          full = random32(0);
          word[24 * chain +: 24] = full[23:0];
        end else begin
          level = random_range(0, 0, 15);
          word[24 * chain +: 12] = 12'(((level & 3) * 2 - 3) * 190);
          word[24 * chain + 12 +: 12] = 12'(((level >> 2) * 2 - 3) * 190);
        end
      end
      return word;
    endfunction

    // Next offer of the FFT source, held until it is accepted
    function void source_next();
      plan_t item;
      int left0;
      int left1;
      bit carrier;
      if (plan.size() == 0 || random_range(0, 0, 99) >= source_rate) begin
        drive_valid = 1'b0;
        return;
      end
      item = plan[0];
      left0 = int'(item.count0) - plan_sent[0];
      left1 = int'(item.count1) - plan_sent[1];
      if (left0 == 0) begin
        carrier = 1'b1;
      end else if (left1 == 0) begin
        carrier = 1'b0;
      end else begin
        case (int'(item.order))
          ORDER_SEQUENTIAL: carrier = 1'b0;
          ORDER_RANDOM: carrier = random_range(0, 0, 1) == 1;
          default: carrier = plan_sent[0] > plan_sent[1];
        endcase
      end
      drive_valid = 1'b1;
      drive_carrier = carrier;
      drive_symbol = item.tag;
      drive_data = make_sample(item, carrier, int'(carrier ? item.first1 : item.first0) + plan_sent[carrier]);
    endfunction

    function void source_accepted();
      if (plan.size() == 0) begin
        return;
      end
      plan_sent[drive_carrier]++;
      if (plan_sent[0] >= int'(plan[0].count0) && plan_sent[1] >= int'(plan[0].count1)) begin
        void'(plan.pop_front());
        plan_sent[0] = 0;
        plan_sent[1] = 0;
      end
    endfunction

    function void drop_plan();
      plan.delete();
      plan_sent[0] = 0;
      plan_sent[1] = 0;
    endfunction

    function logic ready_next();
      case (ready_mode)
        READY_ALWAYS: return 1'b1;
        READY_LOW: return 1'b0;
        READY_RANDOM: return random_range(1, 0, 99) < ready_rate;
        default: begin
          if (burst_left == 0) begin
            burst_level = !burst_level;
            burst_left = burst_level ? random_range(1, 1, 24) : random_range(1, 1, 40);
          end
          burst_left--;
          return burst_level;
        end
      endcase
    endfunction

    function void set_profile(int profile, int chain, real amplitude, real phase, real slope);
      profile_amplitude[profile][chain] = amplitude;
      profile_phase[profile][chain] = phase;
      profile_slope[profile][chain] = slope;
      profile_pair_twist[profile][chain] = 0.0;
    endfunction

    function void random_profile(int profile, real amplitude);
      for (int chain = 0; chain < CHAINS; chain++) begin
        set_profile(profile, chain, amplitude, random_real(2), (random_real(2) - 0.5) * 0.004);
      end
    endfunction

    // Core clock edge: checks, scoreboard and the next stimulus
    function void core_edge();
      logic fft_fire;
      logic layer_fire;
      bit core_window;
      logic [63:0] scan_random;
      cycle = cycle + 1;
      if (vif.rst_n === 1'b1 && core_edges_since_release < 1000) begin
        core_edges_since_release++;
      end
      core_window = vif.rst_n !== 1'b1 || core_edges_since_release <= 2;
      fft_fire = drive_valid && vif.fft_ready_sample === 1'b1;
      layer_fire = vif.layer_valid_sample === 1'b1 && drive_ready;

      if (started && core_reset_seen) begin
        if ($isunknown(vif.fft_ready_sample) || $isunknown(vif.layer_valid_sample)) begin
          fail($sformatf("handshake output unknown: fft_ready %b layer_valid %b", vif.fft_ready_sample, vif.layer_valid_sample));
        end
        if (vif.layer_valid_sample === 1'b1
            && ($isunknown(vif.layer_data_sample) || $isunknown(vif.layer_symbol_sample) || $isunknown(vif.layer_carrier_sample))) begin
          fail("layer output unknown while layer_valid is 1");
        end
        if (core_window && (vif.fft_ready_sample !== 1'b0 || vif.layer_valid_sample !== 1'b0)) begin
          fail($sformatf("fft_ready %b layer_valid %b while the core reset is in force", vif.fft_ready_sample, vif.layer_valid_sample));
        end
        if (hold_valid && vif.rst_n === 1'b1
            && (vif.layer_valid_sample !== 1'b1 || {vif.layer_data_sample, vif.layer_symbol_sample, vif.layer_carrier_sample} !== hold_value)) begin
          fail("layer output changed or withdrawn before it was taken");
        end
        if (ready_required && !in_core_reset && vif.fft_ready_sample !== 1'b1) begin
          fail("fft_ready fell with layer_ready held at 1");
        end
      end

      if (fft_fire && started) begin
        accept_transfer(drive_data, drive_symbol, drive_carrier);
        source_accepted();
      end
      if (vif.layer_valid_sample === 1'b1 && head_valid_cycle < 0) begin
        head_valid_cycle = cycle;
      end
      if (layer_fire && started) begin
        receive_output();
      end
      hold_valid = vif.layer_valid_sample === 1'b1 && !drive_ready;
      hold_value = {vif.layer_data_sample, vif.layer_symbol_sample, vif.layer_carrier_sample};
      if (drive_ready !== 1'b1) begin
        latency_exact = 1'b0;
      end

      if (!drive_valid || fft_fire) begin
        source_next();
      end
      drive_ready = ready_next();
      scan_random = {random32(0), random32(0)};
      drive_scan = scan_random[34:0];
    endfunction

    // Register clock edge checks
    function void register_edge();
      bit reg_window;
      reg_cycle = reg_cycle + 1;
      if (vif.reg_rst_n === 1'b1 && reg_edges_since_release < 1000) begin
        reg_edges_since_release++;
      end
      reg_window = vif.reg_rst_n !== 1'b1 || reg_edges_since_release <= 2;

      // Core reset seen by the register file
      // The core's synchronized reset ends up to two clk cycles after the pin, so a release just before
      // this edge leaves the bit open.
      if (started && vif.reg_rst_n === 1'b1 && reg_edges_since_release >= HELD_SAMPLE_EDGE) begin
        if (vif.rst_n !== 1'b1) begin
          model_core_reset = 1'b1;
          model_core_reset_unknown = 1'b0;
        end else if (!model_core_reset && core_reset_seen && $realtime - core_release_time < 2.0 * clk_period + 0.1) begin
          model_core_reset_unknown = 1'b1;
        end
      end
      if (started && reg_reset_seen) begin
        if ($isunknown(vif.reg_ack_sample)) begin
          fail("reg_ack unknown");
        end
        if (reg_window && vif.reg_ack_sample !== 1'b0) begin
          fail("reg_ack while the register reset is in force");
        end
        if (vif.reg_ack_sample === 1'b1 && drive_req !== 1'b1) begin
          fail("reg_ack without a request");
        end
        if (vif.reg_ack_sample === 1'b1 && drive_write === 1'b1 && vif.reg_rdata_sample !== '0) begin
          fail($sformatf("reg_rdata %h with the acknowledge of a write", vif.reg_rdata_sample));
        end
        if (vif.reg_ack_sample === 1'b1 && $isunknown(vif.reg_rdata_sample)) begin
          fail("reg_rdata unknown with reg_ack");
        end
      end

      // Host: an access completes at the edge that samples reg_ack at 1
      if (host_active) begin
        host_waited++;
        if (vif.reg_rst_n !== 1'b1 && !host_keep_active) begin
          host_active = 1'b0;
          host_completed = 1'b0;
          host_done = 1'b1;
          host_done_cycle = cycle;
        end else if (vif.reg_ack_sample === 1'b1) begin
          host_active = 1'b0;
          host_completed = 1'b1;
          host_read = vif.reg_rdata_sample;
          host_done = 1'b1;
          host_done_cycle = cycle;
        end
      end
      if (!host_active && host_pending && (vif.reg_rst_n === 1'b1 || host_keep_pending)) begin
        host_active = 1'b1;
        host_keep_active = host_keep_pending;
        host_pending = 1'b0;
        host_issue_cycle = cycle;
        host_waited = 0;
      end
      drive_req = host_active;
      drive_write = host_active && host_write;
      drive_addr = host_active ? host_address : host_address ^ 12'hA5A;
      drive_wdata = host_active ? host_data : ~host_data;
    endfunction

    // Reset events

    function void core_reset_begin();
      in_core_reset = 1'b1;
      core_reset_seen = 1'b1;
      core_edges_since_release = 0;
      core_generation++;
      outputs_dropped += inflight.size() + deferred.size();
      inflight.delete();
      deferred.delete();
      head_valid_cycle = -1;
      hold_valid = 1'b0;
      for (int j = 0; j <= symbol_index; j++) begin
        if (pass_state[j] == PASS_RUNNING) begin
          pass_state[j] = PASS_DISCARDED;
        end
      end
      expected_pass_count = 0;
      expected_commit_count = 0;
      expected_reject_count = 0;
      expected_overrun_count = 0;
      expected_last_pass = '0;
      last_committed = '0;
      start_symbol(1'b0);
      have_tag = 1'b0;
      carrier_known[0] = 1'b0;
      carrier_known[1] = 1'b0;
      changes.delete();

      // STATUS.core_reset, left open where the register file's known limit applies
      if (!in_reg_reset && reg_edges_since_release >= ANNOUNCE_EDGE) begin
        model_core_reset = 1'b1;
        model_core_reset_unknown = 1'b0;
      end else if (!in_reg_reset && !model_core_reset) begin
        model_core_reset_unknown = 1'b1;
      end
    endfunction

    function void core_reset_end();
      in_core_reset = 1'b0;
      core_release_reg_cycle = reg_cycle;
      core_release_time = $realtime;
      force_mask = model_pilot_mask;
      force_enable = model_control[0];
      force_weight_version = weight_version_of(model_committed);
      symbol_weight[symbol_index] = force_weight_version;
      update_ramps();
    endfunction

    function void reg_reset_begin();
      in_reg_reset = 1'b1;
      reg_reset_seen = 1'b1;
      reg_edges_since_release = 0;
      reset_register_model();
      resend_changes_pending = 1'b0;
    endfunction

    function void reg_reset_end();
      in_reg_reset = 1'b0;
      reg_release_cycle = cycle;
      reg_release_reg_cycle = reg_cycle;
      resend_changes_pending = 1'b1;
    endfunction

    // Register host

    // One access; access_completed is 0 when a register reset ended it
    task reg_access(input bit write, input logic [11:0] address, input logic [31:0] data);
      int waited;
      while (reg_lock) begin
        wait_reg_sample();
      end
      reg_lock = 1'b1;
      host_write = write;
      host_address = address;
      host_data = data;
      host_done = 1'b0;
      host_keep_pending = host_keep_in_reset;
      host_pending = 1'b1;
      waited = 0;
      while (!host_done) begin
        wait_reg_sample();
        waited++;
        if (waited > 40000) begin
          fail($sformatf("register access to %03h not acknowledged", address));
          host_pending = 1'b0;
          host_active = 1'b0;
          break;
        end
      end
      access_read = host_read;
      access_completed = host_completed;
      access_issue_cycle = host_issue_cycle;
      access_done_cycle = host_done_cycle;
      access_reg_cycles = host_waited;
      if (trace_registers) begin
        $display("register %s %03h data %08h read %08h, %0d reg_clk cycles, done %0b at %0.3f ns",
                 write ? "write" : "read", address, data, access_read, access_reg_cycles, access_completed, $realtime);
      end
      if (access_completed) begin
        note_access(write, address, data, access_issue_cycle);
      end
      reg_lock = 1'b0;
    endtask

    // Register file model update at an acknowledge
    function void note_access(bit write, logic [11:0] address, logic [31:0] data, longint issued);
      int index;
      if (resend_changes_pending) begin
        resend_changes_pending = 1'b0;
        register_change(CHANGE_MASK, weight_set_t'(RESET_PILOT_MASK), reg_release_cycle);
        register_change(CHANGE_ENABLE, weight_set_t'(1), reg_release_cycle);
        register_change(CHANGE_LAYER, Reference::default_weights(), reg_release_cycle);
      end
      if (!write) begin
        return;
      end
      if (address == ADDRESS_STATUS) begin
        // A core reset in force sets core_reset again over the clear, and one just ended may do so
        if (data[0] && !in_core_reset) begin
          model_core_reset = 1'b0;
          model_core_reset_unknown = $realtime - core_release_time < 4.0 * reg_period;
        end
        if (data[4]) begin
          model_settings_lost = 1'b0;
        end
      end else if (address == ADDRESS_CONTROL) begin
        model_control = data & 32'h5;
        register_change(CHANGE_ENABLE, weight_set_t'(data[0]), issued);
        if (data[1]) begin
          model_committed = model_weights;
          register_change(CHANGE_LAYER, model_weights, commit_issue_window(issued));
        end
      end else if (address == ADDRESS_THRESHOLD) begin
        model_threshold = data[15:0];
      end else if (address == ADDRESS_SPACING) begin
        model_spacing = data[15:0];
      end else if (address == ADDRESS_PILOT_MASK) begin
        model_pilot_mask = data[15:0];
        register_change(CHANGE_MASK, weight_set_t'(data[15:0]), issued);
      end else if (address == ADDRESS_OCCUPIED) begin
        model_occupied = data & 32'h0FFF_0FFF;
      end else if (address >= ADDRESS_WEIGHT && address < ADDRESS_WEIGHT + 16) begin
        index = int'(address - ADDRESS_WEIGHT);
        model_weights[32 * index +: 32] = data;
      end
    endfunction

    // A commit that waited for an earlier one starts its window after that flip
    function longint commit_issue_window(longint issued);
      if (commit_expect_wait && last_boundary_cycle >= issued) begin
        return last_boundary_cycle + 1;
      end
      return issued;
    endfunction

    task reg_write_value(input logic [11:0] address, input logic [31:0] data);
      reg_access(1'b1, address, data);
      access_ended = !access_completed;
      if (!access_completed && !reg_resets_expected) begin
        fail($sformatf("write to %03h ended by a reset", address));
      end
    endtask

    // The value read is left in access_read
    task reg_read(input logic [11:0] address);
      reg_access(1'b0, address, '0);
      access_ended = !access_completed;
      if (!access_completed && !reg_resets_expected) begin
        fail($sformatf("read of %03h ended by a reset", address));
      end
    endtask

    task reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                    input string what);
      logic [31:0] data;
      reg_read(address);
      data = access_read;
      if ((data & mask) !== (expected & mask)) begin
        fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address, data, expected, mask));
      end
    endtask

    // Outputs are sampled into the interface at each edge: read them just after it
    task wait_reg_sample();
      @(posedge vif.reg_clk);
      #(SAMPLE_DELAY);
    endtask

    task wait_core_sample();
      @(posedge vif.clk);
      #(SAMPLE_DELAY);
    endtask

    task reg_idle(int cycles);
      repeat (cycles) @(posedge vif.reg_clk);
    endtask

    task commit_weights(bit expect_wait);
      commit_expect_wait = expect_wait;
      reg_write_value(ADDRESS_CONTROL, model_control | 32'h2);
      commit_expect_wait = 1'b0;
    endtask

    task write_weights(weight_set_t weights);
      for (int n = 0; n < 2 * CHAINS; n++) begin
        reg_write_value(ADDRESS_WEIGHT + 12'(n), weights[32 * n +: 32]);
      end
    endtask

    function weight_set_t random_weights(int stream, int magnitude);
      weight_set_t weights;
      for (int n = 0; n < 4 * CHAINS; n++) begin
        weights[16 * n +: 16] = 16'(random_range(stream, -magnitude, magnitude));
      end
      return weights;
    endfunction

    // Expected register value from the model
    function logic [31:0] model_value(logic [11:0] address);
      if (address == ADDRESS_ID) begin
        return BLOCK_ID;
      end
      if (address == ADDRESS_CONTROL) begin
        return model_control;
      end
      if (address == ADDRESS_THRESHOLD) begin
        return {16'h0, model_threshold};
      end
      if (address == ADDRESS_SPACING) begin
        return {16'h0, model_spacing};
      end
      if (address == ADDRESS_PILOT_MASK) begin
        return {16'h0, model_pilot_mask};
      end
      if (address == ADDRESS_OCCUPIED) begin
        return model_occupied;
      end
      if (address >= ADDRESS_WEIGHT && address < ADDRESS_WEIGHT + 16) begin
        return model_weights[32 * int'(address - ADDRESS_WEIGHT) +: 32];
      end
      return '0;
    endfunction

    function logic [31:0] field_mask(logic [11:0] address);
      case (address)
        ADDRESS_CONTROL: return 32'h0000_0007;
        ADDRESS_THRESHOLD, ADDRESS_SPACING, ADDRESS_PILOT_MASK: return 32'h0000_FFFF;
        ADDRESS_OCCUPIED: return 32'h0FFF_0FFF;
        default: return 32'hFFFF_FFFF;
      endcase
    endfunction

    // Bits outside the fields read 0 or what was written
    task check_setting(input logic [11:0] address, input logic [31:0] written, input string what);
      logic [31:0] data;
      logic [31:0] mask;
      reg_read(address);
      data = access_read;
      mask = field_mask(address);
      if ((data & mask) !== (model_value(address) & mask)) begin
        fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, model_value(address)));
      end
      if ((data & ~mask) !== 0 && (data & ~mask) !== (written & ~mask)) begin
        fail($sformatf("%s: register %03h reads %08h outside its fields", what, address, data));
      end
    endtask

    task check_settings(input string what);
      for (int n = 2; n <= 6; n++) begin
        check_setting(12'(n), model_value(12'(n)), what);
      end
      for (int n = 0; n < 16; n++) begin
        reg_expect(ADDRESS_WEIGHT + 12'(n), model_value(ADDRESS_WEIGHT + 12'(n)), 32'hFFFF_FFFF, what);
      end
    endtask

    task check_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
      logic [31:0] data;
      reg_read(ADDRESS_STATUS);
      data = access_read;
      if ((data & mask) !== (expected & mask)) begin
        fail($sformatf("%s: STATUS reads %08h, expected %08h (mask %08h)", what, data, expected, mask));
      end
    endtask

    // Sticky status bits as the model has them
    function logic [31:0] model_status();
      return {27'h0, model_settings_lost, 3'b000, model_core_reset};
    endfunction

    function logic [31:0] model_status_mask();
      return model_core_reset_unknown ? 32'hFFFF_FFFE : 32'hFFFF_FFFF;
    endfunction

    task check_counters(input string what);
      reg_expect(ADDRESS_PASS_COUNT, expected_pass_count, 32'hFFFF_FFFF, what);
      reg_expect(ADDRESS_COMMIT_COUNT, expected_commit_count, 32'hFFFF_FFFF, what);
      reg_expect(ADDRESS_REJECT_COUNT, expected_reject_count, 32'hFFFF_FFFF, what);
      reg_expect(ADDRESS_OVERRUN_COUNT, expected_overrun_count, 32'hFFFF_FFFF, what);
      reg_expect(ADDRESS_LAST_PASS, expected_last_pass, 32'hFFFF_FFFF, what);
    endtask

    task check_ramp_registers(input string what);
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int field = 0; field < 4; field++) begin
          reg_expect(ADDRESS_RAMP + 12'(4 * chain + field),
                     field < 3 ? {8'h0, Reference::ramp_field(last_committed, chain, field)} : 32'h0,
                     32'hFFFF_FFFF, what);
        end
      end
    endtask

    // Solver pass tracker: reads the counters until each started pass has ended

    function int oldest_running_pass();
      for (int j = 0; j <= symbol_index; j++) begin
        if (pass_state[j] == PASS_RUNNING) begin
          return j;
        end
      end
      return -1;
    endfunction

    task resolve_pass(int pilot, bit done, int generation);
      logic [31:0] last_pass;
      logic [31:0] value;
      ramp_set_t ramps;
      logic [7:0] accepted;
      logic [7:0] rejected;
      if (!done) begin
        $display("solver pass over symbol %0d stopped, seen at cycle %0d", pilot, cycle);
        expected_overrun_count++;
        pass_state[pilot] = PASS_OVERRUN;
        update_ramps();
        drain_deferred();
        return;
      end
      reg_idle(STATUS_LAG);
      reg_read(ADDRESS_LAST_PASS);
      last_pass = access_read;
      if (access_ended || generation != core_generation) begin
        return;
      end
      accepted = last_pass[7:0];
      rejected = last_pass[15:8];
      if (last_pass[31:16] !== 0 || (accepted ^ rejected) !== 8'hFF) begin
        fail($sformatf("LAST_PASS %08h: every chain must be either accepted or rejected", last_pass));
      end
      ramps = last_committed;
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int field = 0; field < 3; field++) begin
          reg_read(ADDRESS_RAMP + 12'(4 * chain + field));
          value = access_read;
          if (value[31:24] !== 0) begin
            fail($sformatf("RAMP chain %0d field %0d reads %08h", chain, field, value));
          end
          ramps[72 * chain + 48 - 24 * field +: 24] = value[23:0];
        end
        if (!accepted[chain] && ramps[72 * chain +: 72] !== last_committed[72 * chain +: 72]) begin
          fail($sformatf("RAMP of rejected chain %0d changed", chain));
        end
      end
      if (generation != core_generation) begin
        return;
      end
      expected_pass_count++;
      expected_commit_count += Reference::popcount8(accepted);
      expected_reject_count += Reference::popcount8(rejected);
      expected_last_pass = last_pass[15:0];
      reg_expect(ADDRESS_COMMIT_COUNT, expected_commit_count, 32'hFFFF_FFFF, "commits after a pass");
      reg_expect(ADDRESS_REJECT_COUNT, expected_reject_count, 32'hFFFF_FFFF, "rejects after a pass");
      if (generation != core_generation) begin
        return;
      end
      $display("solver pass over symbol %0d accepted %08b, seen at cycle %0d, %0d cycles into symbol %0d",
               pilot, accepted, cycle, cycle - symbol_start_cycle[symbol_index], symbol_index);
      last_committed = ramps;
      pass_accepted[pilot] = accepted;
      pass_ramps[pilot] = ramps;
      pass_state[pilot] = PASS_DONE;
      update_ramps();
      drain_deferred();
    endtask

    task tracker_poll();
      logic [31:0] passes;
      logic [31:0] overruns;
      int pilot;
      int generation;
      generation = core_generation;
      reg_read(ADDRESS_PASS_COUNT);
      passes = access_read;
      if (access_ended) begin
        return;
      end
      reg_read(ADDRESS_OVERRUN_COUNT);
      overruns = access_read;
      tracker_polls++;
      if (access_ended || generation != core_generation || in_core_reset || in_reg_reset
          || reg_cycle < core_release_reg_cycle + STATUS_LAG || reg_cycle < reg_release_reg_cycle + STATUS_LAG) begin
        return;
      end
      pilot = oldest_running_pass();
      if (passes[15:0] == 16'(expected_pass_count) && overruns[15:0] == 16'(expected_overrun_count)) begin
        return;
      end
      if (pilot < 0) begin
        fail($sformatf("solver counters moved with no pass expected: PASS_COUNT %0d OVERRUN_COUNT %0d, expected %0d %0d",
                       passes, overruns, expected_pass_count, expected_overrun_count));
        expected_pass_count = int'(passes[15:0]);
        expected_overrun_count = int'(overruns[15:0]);
        return;
      end
      if (passes[15:0] == 16'(expected_pass_count + 1) && overruns[15:0] == 16'(expected_overrun_count)) begin
        resolve_pass(pilot, 1'b1, generation);
      end else if (passes[15:0] == 16'(expected_pass_count) && overruns[15:0] == 16'(expected_overrun_count + 1)) begin
        resolve_pass(pilot, 1'b0, generation);
      end else begin
        fail($sformatf("PASS_COUNT %0d OVERRUN_COUNT %0d after expecting %0d %0d", passes, overruns,
                       expected_pass_count, expected_overrun_count));
        expected_pass_count = int'(passes[15:0]);
        expected_overrun_count = int'(overruns[15:0]);
      end
    endtask

    task run_tracker();
      forever begin
        reg_idle(16);
        if (tracker_on && !in_reg_reset && vif.reg_rst_n === 1'b1
            && (oldest_running_pass() >= 0 || tracker_polls % 8 == 0)) begin
          tracker_busy = 1'b1;
          tracker_poll();
          tracker_busy = 1'b0;
        end else if (tracker_on) begin
          tracker_polls++;
        end
      end
    endtask

    // Waiting helpers

    task wait_cycles(int cycles);
      repeat (cycles) @(posedge vif.clk);
    endtask

    // Settings written before traffic reach the core before its first boundary
    task settle();
      wait_cycles(SETTLE_CYCLES + 20);
    endtask

    task wait_plan_done();
      while (plan.size() != 0) begin
        @(posedge vif.clk);
      end
    endtask

    // Wait until the given symbol has taken this many transfers
    task wait_into_symbol(int symbol, int transfers);
      while (symbol_index < symbol || symbol_index == symbol && plan.size() != 0
             && plan_sent[0] + plan_sent[1] < transfers) begin
        @(posedge vif.clk);
      end
    endtask

    task wait_boundary(int symbol);
      while (symbol_index < symbol) begin
        @(posedge vif.clk);
      end
    endtask

    function int transfers_left_in_symbol();
      if (plan.size() == 0) begin
        return 0;
      end
      return int'(plan[0].count0) + int'(plan[0].count1) - plan_sent[0] - plan_sent[1];
    endfunction

    task wait_drained();
      int waited;
      waited = 0;
      while (inflight.size() != 0) begin
        @(posedge vif.clk);
        waited++;
        if (waited > 200000) begin
          fail("outputs never drained");
          break;
        end
      end
    endtask

    task wait_passes_resolved(int limit_cycles);
      int waited;
      waited = 0;
      while (oldest_running_pass() >= 0) begin
        @(posedge vif.clk);
        waited++;
        if (waited > limit_cycles) begin
          fail($sformatf("solver pass over symbol %0d neither finished nor stopped", oldest_running_pass()));
          break;
        end
      end
      wait_cycles(4);
    endtask

    task wait_deferred();
      int waited;
      waited = 0;
      while (deferred.size() != 0) begin
        @(posedge vif.clk);
        waited++;
        if (waited > 100000) begin
          fail($sformatf("%0d results never checked: their ramp stayed unknown", deferred.size()));
          break;
        end
      end
    endtask

    task finish_traffic();
      wait_plan_done();
      wait_drained();
      wait_passes_resolved(40000);
      wait_deferred();
    endtask

    // Resets

    task reset_both_at_start();
      vif.rst_n = 1'b1;
      vif.reg_rst_n = 1'b1;
      #1.3;
      started = 1'b1;
      vif.rst_n = 1'b0;
      vif.reg_rst_n = 1'b0;
      wait_cycles(20);
      #(clk_period * 0.37);
      vif.rst_n = 1'b1;
      reg_idle(4);
      #(reg_period * 0.41);
      vif.reg_rst_n = 1'b1;
      after_reset_access();
    endtask

    // An access in the first reg_clk cycle after a reset ends waits for the resend, then completes
    task after_reset_access();
      logic [31:0] data;
      @(posedge vif.reg_clk);
      reg_read(ADDRESS_ID);
      data = access_read;
      if (data !== BLOCK_ID) begin
        fail($sformatf("ID reads %08h after a reset", data));
      end
    endtask

    // Core reset at a phase of the clk period, held for a number of cycles
    task core_reset_pulse(real phase, int cycles, real release_phase);
      @(posedge vif.clk);
      #(clk_period * phase);
      vif.rst_n = 1'b0;
      repeat (cycles) @(posedge vif.clk);
      #(clk_period * release_phase);
      vif.rst_n = 1'b1;
    endtask

    task reg_reset_pulse(real phase, int cycles, real release_phase);
      @(posedge vif.reg_clk);
      #(reg_period * phase);
      vif.reg_rst_n = 1'b0;
      repeat (cycles) @(posedge vif.reg_clk);
      #(reg_period * release_phase);
      vif.reg_rst_n = 1'b1;
    endtask

    // Bench arithmetic against the model's vectors
    task check_arithmetic();
      logic [159:0] arith_vectors [0:511];
      logic [1359:0] transfer_vectors [0:63];
      logic [159:0] vector;
      logic [1359:0] transfer;
      logic [23:0] phi;
      logic [63:0] rotated;
      logic [63:0] product;
      int wrong;
      for (int n = 0; n < 512; n++) begin
        arith_vectors[n] = '1;
      end
      for (int n = 0; n < 64; n++) begin
        transfer_vectors[n] = '1;
      end
      $readmemh("tests/cases/arith_vectors.hex", arith_vectors);
      $readmemh("tests/cases/transfer_vectors.hex", transfer_vectors);
      wrong = 0;
      for (int n = 0; n < 512; n++) begin
        vector = arith_vectors[n];
        phi = vector[147:124];
        rotated = Reference::rotate(vector[123:112], vector[111:100], phi);
        product = Reference::layer_product(int'($signed(rotated[63:32])), int'($signed(rotated[31:0])), vector[99:68]);
        if (16'(Reference::sin24(phi)) !== vector[67:52] || 16'(Reference::cos24(phi)) !== vector[51:36]
            || product[49:32] !== vector[35:18] || product[17:0] !== vector[17:0]) begin
          wrong++;
        end
      end
      for (int n = 0; n < 64; n++) begin
        transfer = transfer_vectors[n];
        if (Reference::expected_layers(transfer[1359:1168], transfer[1164], int'(transfer[1163:1152]),
                                       transfer[1151:576], transfer[575:64]) !== transfer[63:0]) begin
          wrong++;
        end
      end
      if (wrong != 0) begin
        fail($sformatf("bench arithmetic differs from the model in %0d vectors", wrong));
      end
    endtask

  endclass

endpackage
