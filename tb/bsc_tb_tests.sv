// Test sequences of the combiner testbench
package bsc_tb_tests_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import bsc_tb_pkg::*;

  class Tests extends Bench;

    function new(virtual bsc_tb_if vif);
      super.new(vif);
    endfunction

    task test_workload();
      weight_set_t weights;
      int pilot_symbol;
      reset_both_at_start();
      tracker_on = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        set_profile(0, chain, 600.0, 0.1 * chain + 0.05, 0.00002 * (chain - 4) + 0.0001);
      end
      weights = random_weights(2, 9000);
      write_weights(weights);
      commit_weights(1'b0);
      settle();
      ready_required = 1'b1;
      window_open = 1'b1;
      source_rate = 100;

      // Partial symbol, pilot symbol (tag 2 of fourteen), then two more
      plan_symbol(1, 48, 48, 4048, 4048, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_NONE, 0);
      plan_full(2, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_CHANNEL, 0);
      pilot_symbol = symbol_index + 1;
      plan_full(3, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_NONE, 0);
      plan_full(4, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_NONE, 0);
      plan_symbol(5, 64, 64, 0, 0, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_NONE, 0);
      finish_traffic();
      window_open = 1'b0;
      ready_required = 1'b0;

      if (pass_state[pilot_symbol] != PASS_DONE || pass_accepted[pilot_symbol] == 0) begin
        fail("the pilot symbol of the workload committed no ramp");
      end
      check_counters("workload end");
      $display("FIGURE subcarriers_per_kcycle %0d", (1000 * window_transfers) / (window_last - window_first + 1));
      $display("FIGURE latency_cycles %0d", latency_max);
      if (pass_state[pilot_symbol] == PASS_DONE) begin
        for (int j = pilot_symbol + 1; j <= symbol_index; j++) begin
          if (symbol_ramp[j] != symbol_ramp[pilot_symbol]) begin
            $display("FIGURE commit_boundaries %0d", j - pilot_symbol);
            break;
          end
        end
      end
    endtask

    // Power virus: full-scale data, pilots every symbol, a solver pass and a layer commit every symbol
    task test_virus();
      int first;
      reset_both_at_start();
      tracker_on = 1'b1;
      stimulus_first = 0;
      stimulus_last = SUBCARRIERS - 1;
      reg_write_value(ADDRESS_OCCUPIED, 32'h0FFF_0000);
      reg_write_value(ADDRESS_PILOT_MASK, 32'h0000_FFFF);
      for (int profile = 0; profile < 8; profile++) begin
        random_profile(profile, 2040.0);
      end

      // Chain 6 of the second pilot symbol has its even pilots twisted by +/-0.35 rad in turn. Its sums and
      // fit are clean but its residual is twice the threshold, so a snapshot word with a wrong even pilot
      // lets it through.
      profile_pair_twist[2][6] = 0.35;

      // Chain 7 turns half a turn from the second to the third pilot symbol, so a sum of bank 0 that the
      // third symbol overwrites during the second pass pulls that fit off its channel
      set_profile(3, 7, profile_amplitude[2][7], profile_phase[2][7] + 0.5, profile_slope[2][7]);
      write_weights(random_weights(2, 32767));
      commit_weights(1'b0);
      settle();
      source_rate = 100;
      plan_symbol(0, 32, 32, 4064, 4064, ORDER_RANDOM, DATA_FULL, PILOTS_NONE, 0);
      for (int tag = 1; tag <= 4; tag++) begin
        plan_full(tag, ORDER_RANDOM, DATA_FULL, PILOTS_CHANNEL, tag);
      end
      plan_symbol(5, 48, 48, 0, 0, ORDER_RANDOM, DATA_FULL, PILOTS_CHANNEL, 5);
      first = symbol_index + 1;
      for (int j = first; j < first + 4; j++) begin
        wait_into_symbol(j, 100);
        write_weights(random_weights(2, 32767));
        if (symbol_index == j && transfers_left_in_symbol() > 1500) begin
          commit_weights(1'b0);
        end else begin
          fail($sformatf("no time left for the layer commit of symbol %0d", j));
        end
      end
      finish_traffic();
      check_counters("virus end");

      // Every bin is occupied, so each sum register of both banks takes part in a fit
      for (int n = 0; n < 4; n++) begin
        check_pass_ideal(first + n, n + 1, $sformatf("virus pass %0d", n + 1), n == 1 ? 8'hBF : 8'hFF);
      end
    endtask

    // Random layer_ready, stalls and an idle FIFO, with the solver disabled for a pilot symbol
    task test_backpressure();
      int first;
      reset_both_at_start();
      tracker_on = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        set_profile(6, chain, 900.0, 0.05 * chain, 0.0002 - 0.00005 * chain);
      end
      write_weights(random_weights(2, 20000));
      commit_weights(1'b0);
      reg_write_value(ADDRESS_CONTROL, 32'h0);
      settle();
      source_rate = 85;
      ready_mode = READY_RANDOM;
      ready_rate = 50;
      plan_symbol(5, 300, 300, 3796, 3796, ORDER_RANDOM, DATA_TYPICAL, PILOTS_NONE, 0);
      plan_full(2, ORDER_RANDOM, DATA_FULL, PILOTS_CHANNEL, 6);
      plan_symbol(7, 700, 500, 0, 0, ORDER_SEQUENTIAL, DATA_TYPICAL, PILOTS_NONE, 0);
      first = symbol_index + 1;
      wait_cycles(2500);

      // Long stall from an empty FIFO: it fills and fft_ready must fall before anything is lost
      ready_mode = READY_ALWAYS;
      wait_cycles(100);
      ready_mode = READY_LOW;
      source_rate = 100;
      begin
        int waited;
        waited = 0;
        while (vif.fft_ready_sample === 1'b1 && waited < 2000) begin
          wait_core_sample();
          waited++;
        end
        if (vif.fft_ready_sample !== 1'b0) begin
          fail("fft_ready never fell with layer_ready held low");
        end
        $display("fft_ready fell %0d cycles into the stall", waited);
      end
      wait_cycles(50);
      ready_mode = READY_BURST;
      wait_cycles(3000);
      ready_mode = READY_RANDOM;
      ready_rate = 90;
      wait_cycles(2000);

      // Idle input with the FIFO drained: fft_ready depends on free space alone
      source_rate = 0;
      wait_drained();
      ready_mode = READY_LOW;
      wait_cycles(4);
      repeat (60) begin
        wait_core_sample();
        if (vif.fft_ready_sample !== 1'b1) begin
          fail("fft_ready low with an empty FIFO");
        end
      end
      ready_mode = READY_BURST;
      source_rate = 95;

      // The pilot symbol has ended with solver_enable at 0, so no pass may start
      wait_into_symbol(first + 1, 20);
      reg_idle(STATUS_LAG);
      check_status(32'h0000_0000, 32'h0000_0004, "solver_busy after a pilot symbol with the solver disabled");
      finish_traffic();
      check_counters("backpressure end");
    endtask

    task test_registers();
      logic [31:0] data;
      logic [31:0] pattern;
      logic [11:0] address;
      logic [11:0] unlisted [$];
      weight_set_t weights;
      int first;
      longint flip_cycle;
      reset_both_at_start();

      // Reset values
      reg_expect(ADDRESS_ID, BLOCK_ID, 32'hFFFF_FFFF, "reset value");
      check_status(model_status(), model_status_mask(), "reset value");
      check_settings("reset value");
      check_counters("reset value");
      check_ramp_registers("reset value");

      // STATUS is read-only apart from its sticky bits
      reg_write_value(ADDRESS_STATUS, 32'h0000_0000);
      check_status(model_status(), model_status_mask(), "STATUS after writing 0");
      reg_write_value(ADDRESS_STATUS, 32'hFFFF_FFEF);
      check_status(32'h0000_0010, 32'hFFFF_FFFF, "STATUS after clearing core_reset");
      reg_write_value(ADDRESS_STATUS, 32'h0000_0010);
      check_status(32'h0000_0000, 32'hFFFF_FFFF, "STATUS after clearing settings_lost");

      // Read-only registers ignore writes
      reg_write_value(ADDRESS_ID, random32(2));
      reg_write_value(ADDRESS_PASS_COUNT, random32(2));
      reg_write_value(ADDRESS_COMMIT_COUNT, random32(2));
      reg_write_value(ADDRESS_REJECT_COUNT, random32(2));
      reg_write_value(ADDRESS_OVERRUN_COUNT, random32(2));
      reg_write_value(ADDRESS_LAST_PASS, random32(2));
      for (int n = 0; n < 32; n++) begin
        reg_write_value(ADDRESS_RAMP + n[11:0], random32(2));
      end
      reg_expect(ADDRESS_ID, BLOCK_ID, 32'hFFFF_FFFF, "ID after a write");
      reg_idle(STATUS_LAG);
      check_counters("counters after writes");
      check_ramp_registers("RAMP after writes");

      // Read-write registers: all field bits, then random values
      for (int n = 3; n <= 6; n++) begin
        reg_write_value(n[11:0], 32'hFFFF_FFFF);
        check_setting(n[11:0], 32'hFFFF_FFFF, "all ones");
        pattern = random32(2);
        reg_write_value(n[11:0], pattern);
        check_setting(n[11:0], pattern, "random value");
      end
      reg_write_value(ADDRESS_CONTROL, 32'hFFFF_FFFD);
      check_setting(ADDRESS_CONTROL, 32'hFFFF_FFFD, "CONTROL all ones");
      reg_write_value(ADDRESS_CONTROL, 32'h0000_0000);
      check_setting(ADDRESS_CONTROL, 32'h0000_0000, "CONTROL zero");
      for (int n = 0; n < 16; n++) begin
        reg_write_value(ADDRESS_WEIGHT + n[11:0], n[0] ? 32'hFFFF_FFFF : 32'h0000_0000);
      end
      for (int n = 0; n < 16; n++) begin
        reg_expect(ADDRESS_WEIGHT + n[11:0], model_value(ADDRESS_WEIGHT + n[11:0]), 32'hFFFF_FFFF, "weight pattern");
      end
      write_weights(random_weights(2, 32768));
      check_settings("random weights");

      // Unlisted addresses read 0 and ignore writes
      foreach (UNLISTED[n]) begin
        unlisted.push_back(UNLISTED[n]);
      end
      for (int n = 0; n < 12; n++) begin
        pattern = random32(2);
        address = pattern[11:0];
        if (address > 12'h00C && !(address >= 12'h100 && address < 12'h110)
            && !(address >= 12'h200 && address < 12'h220 && address[1:0] != 2'b11)) begin
          unlisted.push_back(address);
        end
      end
      foreach (unlisted[n]) begin
        reg_expect(unlisted[n], 32'h0, 32'hFFFF_FFFF, "unlisted address");
        reg_write_value(unlisted[n], unlisted[n][1] ? 32'hFFFF_FFFF : random32(2));
        reg_expect(unlisted[n], 32'h0, 32'hFFFF_FFFF, "unlisted address after a write");
      end
      check_settings("after writes to unlisted addresses");
      check_status(32'h0000_0000, 32'hFFFF_FFFF, "STATUS after writes to unlisted addresses");
      check_counters("counters after writes to unlisted addresses");

      // Traffic for weight commits, R1 and both groups apart
      reg_write_value(ADDRESS_THRESHOLD, RESET_THRESHOLD);
      reg_write_value(ADDRESS_SPACING, RESET_SPACING);
      reg_write_value(ADDRESS_OCCUPIED, RESET_OCCUPIED);
      reg_write_value(ADDRESS_PILOT_MASK, 32'h0000_0006);
      reg_write_value(ADDRESS_CONTROL, 32'h0000_0001);
      settle();
      tracker_on = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        set_profile(1, chain, 800.0, 0.13 * chain, 0.0003 - 0.00007 * chain);
        set_profile(2, chain, 700.0, 0.9 - 0.11 * chain, -0.0002 + 0.00005 * chain);
      end
      source_rate = 100;
      plan_symbol(0, 40, 40, 4056, 4056, ORDER_SEQUENTIAL, DATA_TYPICAL, PILOTS_NONE, 0);
      plan_full(1, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_CHANNEL, 1);
      plan_full(2, ORDER_SEQUENTIAL, DATA_TYPICAL, PILOTS_CHANNEL, 2);
      plan_full(3, ORDER_RANDOM, DATA_TYPICAL, PILOTS_NONE, 0);
      plan_symbol(4, 100, 100, 0, 0, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_NONE, 0);
      first = symbol_index + 1;

      // Symbol 1: commit, then a weight write that must wait for the flip and copy
      wait_into_symbol(first, 300);
      weights = random_weights(2, 30000);
      write_weights(weights);
      commit_weights(1'b0);
      reg_idle(STATUS_LAG);
      check_status(32'h0000_0002, 32'h0000_0002, "commit_pending while a commit is pending");
      reg_write_value(ADDRESS_WEIGHT + 12'h0, random32(2));
      flip_cycle = symbol_start_cycle[first + 1];
      if (symbol_index < first + 1 || access_done_cycle < flip_cycle + 16) begin
        fail($sformatf("weight write during a pending commit completed at cycle %0d, the flip was at %0d",
                       access_done_cycle, symbol_index < first + 1 ? -1 : flip_cycle));
      end
      reg_idle(STATUS_LAG);
      check_status(32'h0000_0000, 32'h0000_0002, "commit_pending after the flip");

      // Symbol 2: half a layer-weight write while the ramp commit of symbol 1's pass is on its way
      wait_into_symbol(first + 1, 400);
      reg_write_value(ADDRESS_WEIGHT + 12'(2 * 3), random32(2));

      // Symbol 3: finish the write and commit it on the same boundary as the ramp of symbol 2's pass
      wait_into_symbol(first + 2, 200);
      reg_write_value(ADDRESS_WEIGHT + 12'(2 * 3 + 1), random32(2));
      if (symbol_index == first + 2 && transfers_left_in_symbol() > 1000) begin
        commit_weights(1'b0);
      end else begin
        fail("no time left in symbol 3 for the layer commit");
      end

      finish_traffic();
      if (pass_state[first] != PASS_DONE || pass_state[first + 1] != PASS_DONE
          || pass_accepted[first] == 0 || pass_accepted[first + 1] == 0) begin
        fail("the ramp commits that R1 needs did not happen");
      end
      reg_idle(STATUS_LAG);
      check_counters("registers end");
      check_settings("registers end");
      test_partition_ramp();
    endtask

    // Partition driven at its own ports

    // One edge of the partition: inputs change a quarter period after it, out_data is sampled there
    task partition_edge(output logic [71:0] sample);
      @(posedge vif.clk);
      #(clk_period / 4.0);
      sample = vif.part_out;
    endtask

    task partition_idle(int cycles);
      logic [71:0] sample;
      vif.part_valid = 1'b0;
      vif.part_req = 1'b0;
      repeat (cycles) partition_edge(sample);
    endtask

    task partition_write(logic [9:0] address, logic [31:0] data);
      logic [71:0] sample;
      vif.part_valid = 1'b0;
      vif.part_req = 1'b1;
      vif.part_addr = address;
      vif.part_wdata = data;
      partition_edge(sample);
      vif.part_req = 1'b0;
    endtask

    // Expected out_data with both layer weights at 1.0
    function logic [71:0] partition_expected(logic [23:0] data, bit carrier, int k, logic [71:0] ramp);
      logic [23:0] phi;
      logic [63:0] rotated;
      logic [63:0] product;
      phi = Reference::ramp_phase(carrier ? ramp[47:24] : ramp[71:48], ramp[23:0], k);
      rotated = Reference::rotate(data[11:0], data[23:12], phi);
      product = Reference::layer_product(int'($signed(rotated[63:32])), int'($signed(rotated[31:0])), WEIGHT_ONE);
      return {2{product[17:0], product[49:32]}};
    endfunction

    // One symbol of 12 subcarriers per carrier, alternating, then the pipeline drains
    task partition_symbol(logic [3:0] tag, logic [71:0] ramp, string what);
      logic [71:0] sample;
      logic [71:0] expected [$];
      logic [23:0] data;
      int sent;
      sent = 0;
      for (int n = 0; n < 24 + PARTITION_LATENCY; n++) begin
        if (n < 24) begin
          data = {12'(random_range(2, -1800, 1800)), 12'(random_range(2, -1800, 1800))};
          vif.part_valid = 1'b1;
          vif.part_data = data;
          vif.part_symbol = tag;
          vif.part_carrier = n[0];
          expected.push_back(partition_expected(data, n[0], n / 2, ramp));
        end else begin
          vif.part_valid = 1'b0;
        end
        partition_edge(sample);
        if (n >= PARTITION_LATENCY) begin
          if (sample !== expected[0]) begin
            fail($sformatf("partition %s: out_data %018h, expected %018h (carrier %0d k %0d)", what, sample,
                           expected[0], sent % 2, sent / 2));
          end
          void'(expected.pop_front());
          sent++;
        end
      end
    endtask

    // Shadow, arm and copy of the ramp group, seen in out_data
    task test_partition_ramp();
      logic [71:0] ramp;
      ramp = {24'h2A_1C3F, 24'hD4_0711, 24'h00_1E35};
      @(negedge vif.clk);
      vif.part_clock_on = 1'b1;
      vif.part_rst_n = 1'b0;
      partition_idle(10);
      vif.part_rst_n = 1'b1;
      partition_idle(2);
      partition_symbol(4'd5, '0, "after reset");

      // A ramp written to the shadow stays there through a flip of the layer group alone
      partition_write(10'h000, {8'h00, ramp[71:48]});
      partition_write(10'h001, {8'h00, ramp[47:24]});
      partition_write(10'h002, {8'h00, ramp[23:0]});
      partition_write(10'h009, 32'h0);
      partition_idle(4);
      partition_symbol(4'd6, '0, "after a layer flip");
      partition_idle(COPY_CYCLES);
      partition_write(10'h008, 32'h0);
      partition_idle(4);
      partition_symbol(4'd7, ramp, "after the ramp flip");

      // The copy after the flip makes a second arm without writes keep the ramp
      partition_idle(COPY_CYCLES);
      partition_write(10'h008, 32'h0);
      partition_idle(4);
      partition_symbol(4'd8, ramp, "after an arm without writes");
      partition_idle(4);
      @(negedge vif.clk);
      vif.part_clock_on = 1'b0;
    endtask

    // Solver decisions and ramps against the model's
    task check_pass_against_model(int pilot, int pass);
      logic [7:0] accepted;
      logic [75:0] entry;
      int difference;
      accepted = '0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        accepted[chain] = solver_expected[pass * CHAINS + chain][72];
      end
      if (pass_state[pilot] != PASS_DONE) begin
        fail($sformatf("solver pass %0d did not finish", pass + 1));
        return;
      end
      if (pass_accepted[pilot] !== accepted) begin
        fail($sformatf("pass %0d accepted chains %08b, the model accepts %08b", pass + 1, pass_accepted[pilot], accepted));
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        entry = solver_expected[pass * CHAINS + chain];
        if (accepted[chain] && pass_accepted[pilot][chain]) begin
          for (int field = 0; field < 3; field++) begin
            difference = int'($signed(Reference::ramp_field(pass_ramps[pilot], chain, field) - entry[48 - 24 * field +: 24]));
            if (difference < 0) begin
              difference = -difference;
            end
            if (field == 2 ? difference > 16 : difference > 65536) begin
              fail($sformatf("pass %0d chain %0d ramp field %0d is %06h, the model's %06h", pass + 1, chain, field,
                             Reference::ramp_field(pass_ramps[pilot], chain, field), entry[48 - 24 * field +: 24]));
            end
          end
        end
      end
    endtask

    // A pass over noise-free channels must accept every chain. The ramps are held to the specification's
    // tolerances with some room added for the rounding of the 12-bit samples.
    task check_pass_ideal(int pilot, int profile, string what, logic [7:0] expected = 8'hFF);
      real phase;
      real slope;
      longint ideal [3];
      int difference;
      int worst [2];
      worst = '{0, 0};
      if (pass_state[pilot] != PASS_DONE) begin
        fail($sformatf("%s: the pass did not finish", what));
        return;
      end
      if (pass_accepted[pilot] !== expected) begin
        fail($sformatf("%s: accepted chains %08b, expected %08b from the noise-free channels", what,
                       pass_accepted[pilot], expected));
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        phase = profile_phase[profile][chain];
        slope = profile_slope[profile][chain];
        ideal[0] = longint'($floor(phase * 16777216.0 + 0.5));
        ideal[1] = longint'($floor((phase + slope * STIMULUS_SPACING) * 16777216.0 + 0.5));
        ideal[2] = longint'($floor(slope * 16777216.0 + 0.5));
        if (!pass_accepted[pilot][chain]) begin
          continue;
        end
        for (int field = 0; field < 3; field++) begin
          difference = int'($signed(Reference::ramp_field(pass_ramps[pilot], chain, field) - 24'(ideal[field])));
          if (difference < 0) begin
            difference = -difference;
          end
          if (difference > worst[field / 2]) begin
            worst[field / 2] = difference;
          end
          if (field == 2 ? difference > 20 : difference > 65536 + 8192) begin
            fail($sformatf("%s: chain %0d ramp field %0d is %06h, the channel's %06h", what, chain, field,
                           Reference::ramp_field(pass_ramps[pilot], chain, field), 24'(ideal[field])));
          end
        end
      end
      $display("%s: ramps within %0d LSB of the channel's phases and %0d LSB of its slopes", what, worst[0], worst[1]);
    endtask

    task test_solver();
      logic [31:0] status;
      int first;
      $readmemh("tests/cases/solver_pilots_a.hex", case_pilots_a);
      $readmemh("tests/cases/solver_pilots_b.hex", case_pilots_b);
      $readmemh("tests/cases/solver_expected.hex", solver_expected);
      reset_both_at_start();
      tracker_on = 1'b1;
      reg_write_value(ADDRESS_PILOT_MASK, 32'h0000_000C);
      write_weights(random_weights(2, 16384));
      commit_weights(1'b0);
      settle();
      source_rate = 100;
      plan_symbol(1, 64, 64, 4032, 4032, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_NONE, 0);
      plan_full(2, ORDER_SEQUENTIAL, DATA_TYPICAL, PILOTS_CASE_A, 0);
      plan_full(3, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_CASE_B, 0);
      plan_full(4, ORDER_RANDOM, DATA_TYPICAL, PILOTS_NONE, 0);
      plan_symbol(5, 200, 200, 0, 0, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_NONE, 0);
      first = symbol_index + 1;

      // Threshold written while the first pass runs applies from the second pass
      wait_into_symbol(first + 1, 150);
      reg_write_value(ADDRESS_THRESHOLD, 32'h0000_4000);
      reg_idle(STATUS_LAG);
      reg_read(ADDRESS_STATUS);
      status = access_read;
      if (!status[2]) begin
        fail("STATUS.solver_busy is 0 during a pass");
      end
      finish_traffic();
      check_pass_against_model(first, 0);
      check_pass_against_model(first + 1, 1);
      reg_idle(STATUS_LAG);
      reg_read(ADDRESS_STATUS);
      status = access_read;
      if (status[2]) begin
        fail("STATUS.solver_busy is 1 after the passes");
      end
      check_counters("solver end");
      check_ramp_registers("solver end");

      // Noise-free channels in both banks against a threshold of 64. Chain 0's carriers are a quarter turn
      // apart at equal pilot indices and chain 4's half a turn, so a word or sum taken from the other carrier
      // shows. In the second pass chain 2 stands at half a turn in subband 25, where a lost sum reads 0.
      // Guard bins carry pilots too, and the first occupied pilot is odd, so its word also holds the
      // guard pilot before it.
      set_profile(5, 0, 1900.0, 0.10, 0.000075);
      set_profile(5, 1, 300.0, 0.62, -0.00022);
      set_profile(5, 2, 1200.0, 0.7714, 0.00011);
      set_profile(5, 3, 800.0, 0.80, -0.00013);
      set_profile(5, 4, 1500.0, -0.047, 0.00015);
      set_profile(5, 5, 2000.0, 0.45, -0.00006);
      set_profile(5, 6, 600.0, 0.15, 0.00026);
      set_profile(5, 7, 1700.0, 0.70, -0.00009);
      for (int chain = 0; chain < CHAINS; chain++) begin
        set_profile(7, chain, profile_amplitude[5][chain], profile_phase[5][chain] + (chain == 4 ? 0.5 : 0.37),
                    profile_slope[5][chain]);
      end
      reg_write_value(ADDRESS_THRESHOLD, 32'h0000_0040);
      reg_write_value(ADDRESS_OCCUPIED, {4'h0, 12'd3631, 4'h0, 12'd449});
      settle();
      stimulus_first = 0;
      stimulus_last = SUBCARRIERS - 1;
      guard_twist = 1'b1;
      plan_full(2, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_CHANNEL, 5);
      plan_full(3, ORDER_RANDOM, DATA_TYPICAL, PILOTS_CHANNEL, 7);
      plan_full(6, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_NONE, 0);
      plan_symbol(7, 100, 100, 0, 0, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_NONE, 0);
      first = symbol_index + 1;
      finish_traffic();
      guard_twist = 1'b0;
      stimulus_first = int'(RESET_OCCUPIED[11:0]);
      stimulus_last = int'(RESET_OCCUPIED[27:16]);
      check_pass_ideal(first, 5, "first noise-free pass");
      check_pass_ideal(first + 1, 7, "second noise-free pass");

      // One occupied subband per carrier: no chain can be fitted, whatever the threshold
      reg_write_value(ADDRESS_OCCUPIED, {4'h0, 12'd1144, 4'h0, 12'd1024});
      reg_write_value(ADDRESS_THRESHOLD, 32'h0000_FFFF);
      settle();
      plan_full(2, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_CHANNEL, 5);
      plan_full(6, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_NONE, 0);
      plan_symbol(7, 100, 100, 0, 0, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_NONE, 0);
      first = symbol_index + 1;
      finish_traffic();
      if (pass_state[first] != PASS_DONE || pass_accepted[first] !== 8'h00) begin
        fail($sformatf("a pass with one occupied subband accepted chains %08b", pass_accepted[first]));
      end
      reg_idle(STATUS_LAG);
      check_counters("solver end, one occupied subband");
      check_ramp_registers("solver end, one occupied subband");
    endtask

    // A slow residual pass overruns, and the next symbol's pass starts at the same boundary
    task test_overrun();
      logic [31:0] status;
      int first;
      reset_both_at_start();
      tracker_on = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        set_profile(3, chain, 900.0, 0.07 * chain, 0.0001 * (chain - 3));
      end
      reg_write_value(ADDRESS_PILOT_MASK, 32'h0000_000C);
      reg_write_value(ADDRESS_CONTROL, 32'h0000_0005);
      settle();
      source_rate = 100;
      plan_symbol(1, 32, 32, 4064, 4064, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_NONE, 0);
      plan_full(2, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_CHANNEL, 3);
      plan_full(3, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_CHANNEL, 3);
      plan_symbol(4, 1500, 1500, 0, 0, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_NONE, 3);
      first = symbol_index + 1;
      wait_into_symbol(first + 2, 1200);
      if (pass_state[first] != PASS_OVERRUN) begin
        reg_idle(4 * STATUS_LAG);
      end
      if (pass_state[first] != PASS_OVERRUN) begin
        fail("the slow pass did not overrun");
      end
      reg_read(ADDRESS_STATUS);
      status = access_read;
      if (!status[2]) begin
        fail("no pass running after the overrun although the ended symbol carried pilots");
      end
      check_counters("after the overrun");
      check_ramp_registers("after the overrun");
      wait_plan_done();
      wait_drained();
      wait_deferred();

      // Boundary among the commit writes
      // The next symbol starts after chain 0's shadow ramp is written but before the arm, so the pass is
      // stopped and chain 0 must keep its ramp although its shadow already holds the new one. The gap was
      // measured on the RTL, and the check below fails if the pass ever finishes first.
      for (int chain = 0; chain < CHAINS; chain++) begin
        set_profile(6, chain, 900.0, 0.31 + 0.05 * chain, -0.0001 * (chain - 4));
      end
      plan_full(2, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_CHANNEL, 6);
      plan_full(4, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_NONE, 0);
      first = symbol_index + 1;
      wait_plan_done();
      wait_cycles(COMMIT_GAP);
      plan_symbol(5, 300, 300, 1000, 1000, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_NONE, 0);
      wait_plan_done();
      wait_drained();
      wait_deferred();
      if (pass_state[first] != PASS_OVERRUN) begin
        fail($sformatf("the pass over symbol %0d finished before the boundary %0d cycles after its data",
                       first, COMMIT_GAP));
      end
      check_counters("after the stopped commit");

      // A core reset alone clears the counters and LAST_PASS, which are copies of the core
      if (expected_overrun_count == 0) begin
        fail("no overrun counted before the core reset, so the counter check below proves nothing");
      end
      core_reset_pulse(0.5, 12, 0.5);
      reg_idle(STATUS_LAG);
      check_counters("counters after a core reset alone");
    endtask

    // rst_n alone in mid-traffic at several phases of the clock
    task test_reset_phase();
      int tag;
      reset_both_at_start();
      reg_write_value(ADDRESS_STATUS, 32'h11);
      write_weights(random_weights(2, 25000));
      commit_weights(1'b0);
      settle();
      source_rate = 90;
      ready_mode = READY_RANDOM;
      ready_rate = 70;
      plan_symbol(2, 30, 30, 4066, 4066, ORDER_ALTERNATE, DATA_FULL, PILOTS_NONE, 0);
      tag = 3;
      for (int n = 0; n < 6; n++) begin
        plan_full(tag, ORDER_RANDOM, DATA_FULL, PILOTS_NONE, 0);
        tag++;
      end

      // The committed set is in force from the first boundary, and a pending set waits in the shadow
      wait_boundary(symbol_index + 1);
      reg_idle(4);
      write_weights(random_weights(2, 25000));
      for (int n = 0; n < 6; n++) begin
        wait_cycles(random_range(3, 150, 400));

        // A commit still pending when the core is reset is in force after it
        if (n == 3) begin
          commit_weights(1'b0);
        end
        core_reset_pulse((n + 0.5) / 6.0, random_range(3, 8, 12), random_real(3) * 0.8 + 0.1);
        @(posedge vif.reg_clk);
        if (n % 2 == 0) begin
          reg_write_value(ADDRESS_THRESHOLD, random32(2) & 32'hFFFF);
          reg_expect(ADDRESS_THRESHOLD, model_value(ADDRESS_THRESHOLD), 32'hFFFF_FFFF, "first access after a core reset");
        end else begin
          reg_expect(ADDRESS_WEIGHT + 12'(n), model_value(ADDRESS_WEIGHT + 12'(n)), 32'hFFFF_FFFF,
                     "first access after a core reset");
        end
        reg_idle(STATUS_LAG);
        check_status(32'h0000_0001, 32'h0000_0001, "core_reset after rst_n");
        reg_write_value(ADDRESS_STATUS, 32'h0000_0001);
        check_status(32'h0000_0000, 32'h0000_0001, "core_reset after W1C");
        check_counters("counters after a core reset");
      end
      source_rate = 0;
      ready_mode = READY_ALWAYS;
      wait_drained();
    endtask

    // Resets in each cycle of a register-to-core crossing
    task test_reset_crossing();
      int length;
      int address;
      int tag;
      logic [31:0] value;
      reset_both_at_start();
      reg_write_value(ADDRESS_STATUS, 32'h11);
      reg_write_value(ADDRESS_PILOT_MASK, 32'h0);
      settle();
      source_rate = 100;

      // Length of a core-setting write in reg_clk cycles
      reg_access(1'b1, ADDRESS_WEIGHT, 32'h1234_5678);
      length = access_reg_cycles;
      $display("a weight write takes %0d reg_clk cycles", length);
      tag = 1;
      for (int offset = 0; offset <= length; offset++) begin

        // Register reset in this cycle of a setting write: the register file returns to its reset values
        reg_resets_expected = 1'b1;
        fork
          reg_access(1'b1, ADDRESS_THRESHOLD, random32(3) & 32'hFFFF);
          begin
            @(posedge vif.reg_clk);
            reg_idle(offset);
            #(reg_period * random_real(3));
            vif.reg_rst_n = 1'b0;
            reg_idle(4);
            #(reg_period * 0.3);
            vif.reg_rst_n = 1'b1;
          end
        join
        @(posedge vif.reg_clk);
        reg_expect(ADDRESS_THRESHOLD, RESET_THRESHOLD, 32'hFFFF_FFFF, "first access after a register reset");
        reg_resets_expected = 1'b0;
        check_status(32'h0000_0010, 32'h0000_0011, "settings_lost after reg_rst_n");
        check_settings("after a register reset");

        // Core reset in the same cycle of a weight write: the write completes and reaches the shadow.
        // The reset also drops the layer commit that the register reset's resend left pending.
        address = random_range(3, 0, 15);
        value = random32(3);
        fork
          reg_write_value(ADDRESS_WEIGHT + 12'(address), value);
          begin
            @(posedge vif.reg_clk);
            reg_idle(offset);
            #(reg_period * random_real(3));
            vif.rst_n = 1'b0;
            wait_cycles(8);
            #(clk_period * 0.5);
            vif.rst_n = 1'b1;
          end
        join
        reg_expect(ADDRESS_WEIGHT + 12'(address), value, 32'hFFFF_FFFF, "weight written across a core reset");
        plan_symbol(tag, 12, 12, 100, 100, ORDER_ALTERNATE, DATA_FULL, PILOTS_NONE, 0);
        wait_plan_done();
        commit_weights(1'b0);
        settle();
        plan_symbol((tag + 1) % 16, 12, 12, 0, 0, ORDER_ALTERNATE, DATA_FULL, PILOTS_NONE, 0);
        wait_plan_done();
        wait_drained();
        tag = (tag + 2) % 16;
      end
    endtask

    // Core reset in mid-symbol, and settings written while the core is in reset
    task test_reset_symbol();
      weight_set_t weights;
      int first;
      int after;
      reset_both_at_start();
      tracker_on = 1'b1;
      reg_write_value(ADDRESS_STATUS, 32'h11);
      for (int chain = 0; chain < CHAINS; chain++) begin
        set_profile(4, chain, 1000.0, 0.2 + 0.05 * chain, -0.0001 * chain);
      end
      reg_write_value(ADDRESS_PILOT_MASK, 32'h0000_000C);
      settle();
      source_rate = 100;

      // The pilot symbol after the reset is a quarter turn off the one the reset cuts, so a word or sum
      // left from before the reset pulls its fit away from the channel
      for (int chain = 0; chain < CHAINS; chain++) begin
        set_profile(5, chain, 1000.0, 0.45 + 0.05 * chain, -0.0001 * chain);
      end
      plan_symbol(1, 20, 20, 4076, 4076, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_NONE, 4);
      plan_full(2, ORDER_SEQUENTIAL, DATA_TYPICAL, PILOTS_CHANNEL, 4);
      plan_full(3, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_CHANNEL, 5);
      plan_symbol(4, 3000, 3000, 0, 0, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_NONE, 4);
      first = symbol_index + 1;
      wait_into_symbol(first, 5000);

      // Core reset in the pilot symbol after carrier 0 has ended, programmed while it is held
      @(posedge vif.clk);
      #(clk_period * random_real(3));
      vif.rst_n = 1'b0;
      weights = random_weights(3, 30000);
      write_weights(weights);
      commit_weights(1'b0);
      write_weights(random_weights(3, 30000));
      reg_write_value(ADDRESS_THRESHOLD, 32'h40);
      reg_idle(STATUS_LAG);
      check_status(32'h0000_0001, 32'h0000_0001, "core_reset while rst_n is low");
      @(posedge vif.clk);
      #(clk_period * random_real(3));
      vif.rst_n = 1'b1;
      after = symbol_index;
      @(posedge vif.reg_clk);
      reg_expect(ADDRESS_THRESHOLD, 32'h40, 32'hFFFF_FFFF, "first access after the core reset");
      reg_idle(STATUS_LAG);
      check_counters("counters after the core reset");
      check_ramp_registers("RAMP after the core reset");

      // The partial pilot symbol must start no pass at its end
      wait_into_symbol(after + 1, 6000);
      if (pass_state[after] != PASS_NONE) begin
        fail("bench expected a pass over a partial symbol");
      end
      reg_idle(STATUS_LAG);
      check_counters("no pass over the partial symbol");
      check_status(32'h0000_0000, 32'h0000_0004, "solver_busy after the partial symbol");

      // The partial symbol held carrier 1 only. The boundary after it synchronizes both carriers, so the
      // next pilot symbol is captured on both and every chain commits the channel's ramp.
      finish_traffic();
      check_pass_ideal(after + 1, 5, "pass after a partial symbol of carrier 1");
      check_counters("after the pass");

      // The same with the carriers swapped
      // Carrier 1 is sent first and both resets fall in carrier 0, so the partial symbol holds carrier 0
      // only. Both resets are pulsed so that the counters start again from zero, and tag 2 carries pilots
      // after them.
      plan_symbol(3, 0, SUBCARRIERS, 0, 0, ORDER_SEQUENTIAL, DATA_TYPICAL, PILOTS_CHANNEL, 5);
      plan_symbol(3, SUBCARRIERS, 0, 0, 0, ORDER_SEQUENTIAL, DATA_TYPICAL, PILOTS_CHANNEL, 5);
      plan_full(2, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_CHANNEL, 4);
      plan_symbol(4, 100, 100, 1000, 1000, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_NONE, 4);
      while (plan.size() > 3) begin
        @(posedge vif.clk);
      end
      wait_cycles(900);
      reg_resets_expected = 1'b1;
      #(clk_period * random_real(3));
      vif.rst_n = 1'b0;
      vif.reg_rst_n = 1'b0;
      fork
        begin
          #(8.0 * clk_period);
          vif.rst_n = 1'b1;
        end
        begin
          #(4.0 * reg_period);
          vif.reg_rst_n = 1'b1;
        end
      join
      after = symbol_index;
      @(posedge vif.reg_clk);
      reg_expect(ADDRESS_ID, BLOCK_ID, 32'hFFFF_FFFF, "first access after both resets");
      reg_resets_expected = 1'b0;
      finish_traffic();
      if (pass_state[after] != PASS_NONE) begin
        fail("bench expected a pass over the second partial symbol");
      end
      check_pass_ideal(after + 1, 4, "pass after a partial symbol of carrier 0");
      check_counters("after the second reset");
    endtask

    // Core reset that leaves one carrier's transfers, or a single transfer, in the partial symbol
    // Each round ends tag 5 after its reset with the given bins of one carrier and nothing of the other,
    // then sends the pilot symbol (tag 6 alone carries pilots) with clean ramps and two symbols after it.
    // The last round puts a full symbol of tag 9 between the partial symbol and the pilot symbol.
    task test_reset_one_carrier();
      int carrier_left [4] = '{0, 1, 0, 1};
      int bins_left [4] = '{25, 25, 1, 1};
      int cut;
      int ahead;
      int pilot;
      string what;
      reset_both_at_start();
      tracker_on = 1'b1;
      reg_write_value(ADDRESS_STATUS, 32'h11);
      reg_write_value(ADDRESS_PILOT_MASK, 32'h0000_0040);
      stimulus_first = 0;
      stimulus_last = SUBCARRIERS - 1;
      settle();
      source_rate = 100;
      foreach (carrier_left[round]) begin
        cut = SUBCARRIERS - bins_left[round];
        what = $sformatf("carrier %0d alone in the partial symbol from bin %0d", carrier_left[round], cut);
        if (round == 3) begin
          what = {what, ", then a full symbol"};
        end

        // Clean ramps, 1,000 LSB of slope in the first round. The later rounds move off the earlier
        // channels, so pilot words left in a bank from them do not fit.
        for (int chain = 0; chain < CHAINS; chain++) begin
          set_profile(round, chain, 1000.0, 0.1 * chain + 0.3 * round, (1000.0 - 900.0 * round) / 16777216.0);
        end

        // Tag 5 up to the cut, the rest of it after the reset, then the symbols after the partial one
        // Only 100 bins go ahead of the cut. Tag 5 carries no pilots and the reset clears the core, so
        // more of the symbol before the reset would leave nothing behind.
        if (carrier_left[round] == 0) begin
          plan_symbol(5, 100, 0, cut - 100, 0, ORDER_SEQUENTIAL, DATA_TYPICAL, PILOTS_NONE, 0);
          plan_symbol(5, bins_left[round], 0, cut, 0, ORDER_SEQUENTIAL, DATA_TYPICAL, PILOTS_NONE, 0);
        end else begin
          plan_symbol(5, 0, 100, 0, cut - 100, ORDER_SEQUENTIAL, DATA_TYPICAL, PILOTS_NONE, 0);
          plan_symbol(5, 0, bins_left[round], 0, cut, ORDER_SEQUENTIAL, DATA_TYPICAL, PILOTS_NONE, 0);
        end
        if (round == 3) begin
          plan_full(9, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_NONE, 0);
        end
        plan_full(6, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_CHANNEL, round);
        if (round == 0) begin
          plan_full(7, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_NONE, 0);
          plan_full(8, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_NONE, 0);
        end else begin
          plan_symbol(7, 200, 200, 0, 0, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_NONE, 0);
        end
        ahead = plan.size() - 1;

        // rst_n falls just after the edge that takes the last bin before the cut, so the rest of tag 5
        // waits for the reset to end
        while (plan.size() > ahead) begin
          wait_core_sample();
        end
        vif.rst_n = 1'b0;
        #(8.0 * clk_period);
        vif.rst_n = 1'b1;
        pilot = symbol_index + (round == 3 ? 2 : 1);
        finish_traffic();

        // After the first round the pass ends while the FFT idles, and a short symbol shows its ramps.
        // This keeps the run's time within the watchdog.
        if (round != 0) begin
          plan_symbol(8, 200, 200, 0, 0, ORDER_ALTERNATE, DATA_TYPICAL, PILOTS_NONE, 0);
          finish_traffic();
        end

        if (expected_pass_count != 1) begin
          fail($sformatf("%s: %0d passes after the core reset, expected one", what, expected_pass_count));
        end
        check_pass_ideal(pilot, round, what);
        reg_idle(STATUS_LAG);
        check_counters(what);
      end
    endtask

    // reg_rst_n alone while the core runs, in the crossing of a weight write
    task test_reg_reset();
      int first;
      reset_both_at_start();
      reg_write_value(ADDRESS_STATUS, 32'h11);
      reg_write_value(ADDRESS_PILOT_MASK, 32'h0);
      write_weights(random_weights(3, 30000));
      commit_weights(1'b0);
      settle();
      ready_required = 1'b1;
      source_rate = 100;
      plan_symbol(1, 20, 20, 4076, 4076, ORDER_ALTERNATE, DATA_FULL, PILOTS_NONE, 0);
      plan_full(2, ORDER_ALTERNATE, DATA_FULL, PILOTS_NONE, 0);
      plan_full(3, ORDER_RANDOM, DATA_FULL, PILOTS_NONE, 0);
      plan_symbol(4, 30, 30, 0, 0, ORDER_ALTERNATE, DATA_FULL, PILOTS_NONE, 0);
      first = symbol_index + 1;

      // Settings apart from the reset values, and a pending set in the shadow
      wait_into_symbol(first, 200);
      reg_write_value(ADDRESS_THRESHOLD, 32'h1234);
      reg_write_value(ADDRESS_SPACING, 32'h0D00);
      reg_write_value(ADDRESS_OCCUPIED, 32'h0E00_0200);
      reg_write_value(ADDRESS_CONTROL, 32'h0);
      write_weights(random_weights(3, 30000));
      wait_into_symbol(first, 2500);

      reg_resets_expected = 1'b1;
      fork
        reg_access(1'b1, ADDRESS_WEIGHT + 12'(random_range(3, 0, 15)), random32(3));
        begin
          @(posedge vif.reg_clk);
          reg_idle(random_range(3, 0, 5));
          #(reg_period * random_real(3));
          vif.reg_rst_n = 1'b0;
          reg_idle(random_range(3, 4, 6));
          #(reg_period * (random_real(3) * 0.8 + 0.1));
          vif.reg_rst_n = 1'b1;
        end
        begin
          // A read held from inside the reset is acknowledged only after the resend
          @(negedge vif.reg_rst_n);
          host_keep_in_reset = 1'b1;
          reg_access(1'b0, ADDRESS_CONTROL, '0);
          host_keep_in_reset = 1'b0;
          if (!access_completed || access_read !== RESET_CONTROL) begin
            fail($sformatf("CONTROL reads %08h in the first access after reg_rst_n", access_read));
          end
        end
      join
      reg_resets_expected = 1'b0;
      reg_idle(STATUS_LAG);
      check_status(32'h0000_0012, 32'hFFFF_FFFF, "STATUS before the boundary after reg_rst_n");
      check_settings("after reg_rst_n");
      finish_traffic();
      ready_required = 1'b0;
      reg_idle(STATUS_LAG);
      check_status(32'h0000_0010, 32'hFFFF_FFFF, "STATUS after the boundary");
      reg_write_value(ADDRESS_STATUS, 32'h10);
      check_status(32'h0000_0000, 32'hFFFF_FFFF, "STATUS after W1C");
    endtask

    // Both resets at their minimum lengths from a random state
    task test_reset_both();
      int tag;
      tag = random_range(3, 0, 15);
      reset_both_at_start();
      tracker_on = 1'b1;
      for (int round = 0; round < 3; round++) begin
        random_profile(round, 1500.0);
        reg_write_value(ADDRESS_PILOT_MASK, random32(3) & 32'hFFFF);
        reg_write_value(ADDRESS_THRESHOLD, random32(3) & 32'hFFFF);
        write_weights(random_weights(3, 32767));
        commit_weights(1'b0);
        reg_write_value(ADDRESS_CONTROL, random32(3) & 32'h5);
        settle();
        source_rate = random_range(3, 60, 100);
        ready_mode = READY_RANDOM;
        ready_rate = random_range(3, 40, 100);
        drop_plan();
        plan_symbol(tag, random_range(3, 1, 4096), random_range(3, 1, 4096), 0, 0, ORDER_RANDOM, DATA_FULL,
                    PILOTS_CHANNEL, round);
        plan_full((tag + 1) % 16, ORDER_RANDOM, DATA_FULL, PILOTS_CHANNEL, round);
        plan_full((tag + 2) % 16, ORDER_RANDOM, DATA_FULL, PILOTS_CHANNEL, round);
        wait_cycles(random_range(3, 500, 6000));
        reg_resets_expected = 1'b1;
        fork
          reg_write_value(ADDRESS_WEIGHT + 12'(random_range(3, 0, 15)), random32(3));
        join_none
        wait_cycles(random_range(3, 0, 20));
        #(clk_period * random_real(3));
        vif.rst_n = 1'b0;
        vif.reg_rst_n = 1'b0;
        fork
          begin
            #(8.0 * clk_period);
            vif.rst_n = 1'b1;
          end
          begin
            #(4.0 * reg_period);
            vif.reg_rst_n = 1'b1;
          end
        join
        drop_plan();
        ready_mode = READY_ALWAYS;
        source_rate = 100;
        @(posedge vif.reg_clk);
        reg_expect(ADDRESS_ID, BLOCK_ID, 32'hFFFF_FFFF, "first access after both resets");
        reg_resets_expected = 1'b0;
        reg_idle(STATUS_LAG);
        check_status(model_status(), model_status_mask(), "STATUS after both resets");
        check_settings("after both resets");
        check_counters("after both resets");
        check_ramp_registers("after both resets");
        tag = (tag + 5) % 16;
        plan_symbol(tag, 150, 150, 1000, 3000, ORDER_RANDOM, DATA_FULL, PILOTS_NONE, 0);
        wait_plan_done();
        wait_drained();
        reg_write_value(ADDRESS_STATUS, 32'h11);
        tag = (tag + 1) % 16;
      end
    endtask

    // STATUS.core_reset around both resets

    // STATUS must read exactly this, and the bench's own model must agree
    task check_status_exact(logic [31:0] expected, string what);
      if (model_core_reset_unknown || model_status() !== expected) begin
        fail($sformatf("%s: the bench model gives STATUS %08h%s, the test %08h", what, model_status(),
                       model_core_reset_unknown ? " with core_reset unknown" : "", expected));
      end
      check_status(expected, 32'hFFFF_FFFF, what);
    endtask

    // A short symbol shows that data passes after the resets
    task short_symbol(int tag);
      source_rate = 100;
      plan_symbol(tag % 16, 12, 12, 100, 100, ORDER_ALTERNATE, DATA_FULL, PILOTS_NONE, 0);
      wait_plan_done();
      wait_drained();
    endtask

    // Both resets at their minimum lengths or longer, falling in either order or together, then released in
    // the order given. One round releases rst_n less than two reg_clk cycles ahead of reg_rst_n.
    task both_resets(bit core_first, int round);
      real core_low;
      reg_resets_expected = 1'b1;
      @(posedge vif.clk);
      #(clk_period * random_real(3));
      if (round % 3 == 1) begin
        vif.rst_n = 1'b0;
        #(random_real(3) * 3.0 * clk_period);
        vif.reg_rst_n = 1'b0;
      end else if (round % 3 == 2) begin
        vif.reg_rst_n = 1'b0;
        #(random_real(3) * 3.0 * clk_period);
        vif.rst_n = 1'b0;
      end else begin
        vif.rst_n = 1'b0;
        vif.reg_rst_n = 1'b0;
      end
      if (core_first) begin
        core_low = round == 3 ? reg_period * (4.0 + random_real(3)) : clk_period * (8.0 + random_real(3) * 4.0);
        #(core_low);
        vif.rst_n = 1'b1;
        #((core_low < 4.0 * reg_period ? 4.0 * reg_period - core_low : 0.0) + reg_period * (0.2 + random_real(3) * 1.5));
        vif.reg_rst_n = 1'b1;
      end else begin
        #(reg_period * (4.0 + random_real(3)));
        vif.reg_rst_n = 1'b1;
        #(reg_period * (4.0 + random_real(3) * 4.0));
        vif.rst_n = 1'b1;
      end
      after_reset_access();
      reg_resets_expected = 1'b0;
    endtask

    // Minimum core reset, starting this far into a reg_clk cycle
    task short_core_reset(real offset);
      #(offset);
      vif.rst_n = 1'b0;
      #(8.0 * clk_period);
      vif.rst_n = 1'b1;
    endtask

    // Both release orders at several phases: 0x10 with rst_n released first, 0x11 with reg_rst_n
    task test_reset_order();
      bit core_first;
      reset_both_at_start();
      check_status_exact(32'h0000_0010, "STATUS after the first resets, rst_n released first");
      for (int round = 0; round < 6; round++) begin
        core_first = round % 2 == 1;
        both_resets(core_first, round);
        if (core_first) begin
          check_status_exact(32'h0000_0010, "STATUS after both resets, rst_n released first");
        end else begin
          check_status_exact(32'h0000_0011, "STATUS after both resets, reg_rst_n released first");
        end
        reg_write_value(ADDRESS_STATUS, 32'h11);
        check_status_exact(32'h0000_0000, "STATUS after W1C of both sticky bits");
        check_settings("after both resets");
        short_symbol(round);
      end
    endtask

    // rst_n alone sets core_reset, which a write of 1 clears only once the core is out of reset
    task test_core_reset_alone();
      reset_both_at_start();
      check_status_exact(32'h0000_0010, "STATUS after the first resets, rst_n released first");
      for (int round = 0; round < 4; round++) begin
        @(posedge vif.reg_clk);
        #(reg_period * (round + random_real(3)) / 4.0);
        vif.rst_n = 1'b0;
        if (round == 2) begin
          reg_idle(6);
          reg_write_value(ADDRESS_STATUS, 32'h01);
          check_status(32'h0000_0001, 32'h0000_0011, "core_reset after W1C while rst_n is low");
        end
        #(clk_period * (8.0 + random_range(3, 0, 8 * round)));
        vif.rst_n = 1'b1;
        after_reset_access();
        check_status_exact(round < 2 ? 32'h0000_0011 : 32'h0000_0001, "STATUS after a core reset alone");
        reg_write_value(ADDRESS_STATUS, 32'h01);
        check_status_exact(round < 2 ? 32'h0000_0010 : 32'h0000_0000, "STATUS after W1C of core_reset");
        if (round == 1) begin
          reg_write_value(ADDRESS_STATUS, 32'hFFFF_FFFE);
          check_status_exact(32'h0000_0000, "STATUS after W1C of settings_lost");
        end
        short_symbol(round);
      end
    endtask

    // Minimum core reset during the resend that follows a register reset
    // The resend ran from the 6th to the 129th reg_clk edge after the release when measured on the RTL, and
    // the core resets land inside it.
    task test_core_reset_resend();
      int landing [5] = '{8, 30, 60, 90, 120};
      reset_both_at_start();
      check_status_exact(32'h0000_0010, "STATUS after the first resets, rst_n released first");
      reg_write_value(ADDRESS_STATUS, 32'h10);
      source_rate = 100;
      foreach (landing[n]) begin
        reg_resets_expected = 1'b1;
        @(posedge vif.reg_clk);
        #(reg_period * random_real(3));
        vif.reg_rst_n = 1'b0;
        #(reg_period * (4.0 + random_real(3)));
        vif.reg_rst_n = 1'b1;
        repeat (landing[n]) @(posedge vif.reg_clk);
        short_core_reset(reg_period * (n + random_real(3)) / 5.0);
        after_reset_access();
        reg_resets_expected = 1'b0;
        check_status_exact(32'h0000_0011, $sformatf("STATUS after a minimum core reset %0d reg_clk cycles into the resend",
                                                   landing[n]));
        reg_write_value(ADDRESS_STATUS, 32'h11);
        check_status_exact(32'h0000_0000, "STATUS after W1C of both sticky bits");
        short_symbol(n);
      end
    endtask

    // Minimum core reset as the announcement left over from both resets ends, rst_n released first
    // The register file's core_down fell after the 8th reg_clk edge after the release of reg_rst_n when
    // measured on the RTL. The core resets start in the cycle before that edge or in the one after it.
    task test_core_reset_leftover();
      reset_both_at_start();
      check_status_exact(32'h0000_0010, "STATUS after the first resets, rst_n released first");
      for (int round = 0; round < 6; round++) begin
        reg_resets_expected = 1'b1;
        @(posedge vif.clk);
        #(clk_period * random_real(3));
        vif.rst_n = 1'b0;
        vif.reg_rst_n = 1'b0;
        #(8.0 * clk_period);
        vif.rst_n = 1'b1;
        #(reg_period * (4.0 + random_real(3)) - 8.0 * clk_period);
        vif.reg_rst_n = 1'b1;
        repeat (7 + round % 2) @(posedge vif.reg_clk);
        short_core_reset(reg_period * (round / 2 + random_real(3)) / 3.0);
        after_reset_access();
        reg_resets_expected = 1'b0;
        check_status_exact(32'h0000_0011, $sformatf("STATUS after a minimum core reset from reg_clk edge %0d",
                                                   7 + round % 2));
        reg_write_value(ADDRESS_STATUS, 32'h01);
        check_status_exact(32'h0000_0010, "STATUS after W1C of core_reset");
        short_symbol(round);
      end
    endtask

    // Register reset after a core reset, while the core's resend runs, and both resets with reg_rst_n
    // falling just before rst_n rises. Each time the core reset ends before the register file leaves
    // reset, so core_reset must stay clear.
    // The core's resend ended at the 230th reg_clk edge after the release of rst_n when measured on the
    // RTL in this test with no register reset. The register resets start from the 2nd edge to the 200th.
    task test_core_reset_then_reg_reset();
      int landing [4] = '{2, 30, 100, 200};
      int tag;
      real lead;
      reset_both_at_start();
      reg_write_value(ADDRESS_PILOT_MASK, 32'h0);
      settle();

      // Register reset into the resend, with traffic at full rate
      // Tag 2 carries pilots again after each register reset, so the traffic keeps off it.
      tag = 3;
      foreach (landing[n]) begin
        reg_write_value(ADDRESS_STATUS, 32'h11);
        check_status_exact(32'h0000_0000, "STATUS cleared before the core reset");
        source_rate = 100;
        plan_symbol(tag, 1000, 1000, 0, 0, ORDER_ALTERNATE, DATA_FULL, PILOTS_NONE, 0);
        plan_symbol(tag + 1, 100, 100, 0, 0, ORDER_ALTERNATE, DATA_FULL, PILOTS_NONE, 0);
        while (plan.size() == 2 && plan_sent[0] + plan_sent[1] < 500) begin
          wait_core_sample();
        end
        reg_resets_expected = 1'b1;
        #(clk_period * random_real(3));
        vif.rst_n = 1'b0;
        #(8.0 * clk_period);
        vif.rst_n = 1'b1;
        repeat (landing[n]) @(posedge vif.reg_clk);
        #(reg_period * random_real(3));
        if (vif.fft_ready_sample !== 1'b0) begin
          fail($sformatf("the core's resend had ended %0d reg_clk cycles after rst_n", landing[n]));
        end
        vif.reg_rst_n = 1'b0;
        #(reg_period * (4.0 + random_real(3)));
        vif.reg_rst_n = 1'b1;
        after_reset_access();
        reg_resets_expected = 1'b0;
        check_status_exact(32'h0000_0010, $sformatf("STATUS after a register reset %0d reg_clk cycles into the core's resend",
                                                   landing[n]));
        reg_write_value(ADDRESS_STATUS, 32'h10);
        check_status_exact(32'h0000_0000, "STATUS after W1C of settings_lost");
        short_symbol(tag + 2);
        tag = tag + 3;
      end

      // Both resets, reg_rst_n falling 0.6 to 3 ns before rst_n rises, at random phases of reg_clk
      // The register file has taken the core reset just before its own reset begins.
      for (int round = 0; round < 16; round++) begin
        lead = 0.6 + 2.4 * random_real(3);
        reg_resets_expected = 1'b1;
        @(posedge vif.reg_clk);
        #(reg_period * random_real(3));
        vif.rst_n = 1'b0;
        #(clk_period * random_range(3, 60, 200) - lead);
        vif.reg_rst_n = 1'b0;
        #(lead);
        vif.rst_n = 1'b1;
        #(60.0 + 50.0 * random_real(3));
        vif.reg_rst_n = 1'b1;
        after_reset_access();
        reg_resets_expected = 1'b0;
        check_status_exact(32'h0000_0010, "STATUS after both resets, reg_rst_n falling just before rst_n rises");
        reg_write_value(ADDRESS_STATUS, 32'h10);
        check_status_exact(32'h0000_0000, "STATUS after W1C of settings_lost");
        short_symbol(round);
      end
    endtask

    // A second test in the same run starts from the bench's idle settings with its own random streams
    task restart(string name);
      tracker_on = 1'b0;
      while (tracker_busy || reg_lock) begin
        wait_reg_sample();
      end
      drop_plan();
      source_rate = 0;
      ready_mode = READY_ALWAYS;
      ready_rate = 100;
      ready_required = 1'b0;
      window_open = 1'b0;
      guard_twist = 1'b0;
      stimulus_first = int'(RESET_OCCUPIED[11:0]);
      stimulus_last = int'(RESET_OCCUPIED[27:16]);
      wait_drained();
      seed_streams(name);
      $display("test %s seed %0d", name, seed);
    endtask

    task run_test(string name);
      case (name)
        "workload": test_workload();
        "virus": test_virus();
        "backpressure": test_backpressure();
        "registers": test_registers();
        "solver": test_solver();
        "overrun": test_overrun();
        "reset_phase": test_reset_phase();
        "reset_crossing": test_reset_crossing();
        "reset_symbol": test_reset_symbol();
        "reset_one_carrier": test_reset_one_carrier();
        "reg_reset": test_reg_reset();
        "reset_both": test_reset_both();
        "reset_order": test_reset_order();
        "core_reset_alone": test_core_reset_alone();
        "core_reset_resend": test_core_reset_resend();
        "core_reset_leftover": test_core_reset_leftover();
        "core_reset_then_reg_reset": test_core_reset_then_reg_reset();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

    task run();
      Reference::build();
      check_arithmetic();
      $display("test %s seed %0d clk %0.4f ns reg_clk phase %0.3f ns", test_name, seed, clk_period, reg_phase);
      fork
        run_tracker();
      join_none
      run_test(test_name);
      if (next_test != "") begin
        restart(next_test);
        run_test(next_test);
      end
      $display("checked %0d results, %0d lost to resets, %0d clk cycles", outputs_checked, outputs_dropped, cycle);
      if (outputs_checked == 0) begin
        fail("no result was checked");
      end
      finish_run();
    endtask
  endclass

endpackage
