// Solver of the combiner: fits a phase ramp to each chain's pilots and commits the good ones
//
// A pass fits chain 0 from its subband sums (angles from CORDIC lane 0), then
// reads that chain's 512 snapshot words through both lanes for the residual
// test while the sums of the next chain are slipped in as the fit asks for
// them. With 16 subbands a chain's fit (about 390 cycles) hides behind its
// 544 bus cycles, so a pass ends after about 4,900 cycles with the commit
// writes (6,300 with 32 subbands). Angles are in 2^-16 turns, phases in 2^-24
// turns and the slope in 2^-24 turns per bin. Every register but the pass
// state sits behind one of six clock gates, which open at the start of a pass
// and close DRAIN_CYCLES after its end, so an idle solver draws no clock.
module bsc_solver
  import bsc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    symbol_start,
  input  logic                    start_pass,
  input  logic                    slow,
  input  logic [15:0]             threshold,
  input  logic [15:0]             spacing,
  input  logic [11:0]             occupied_first,
  input  logic [11:0]             occupied_last,
  output logic                    bus_req,
  output logic                    bus_write,
  output logic [9:0]              bus_addr,
  output logic [31:0]             bus_wdata,
  output logic [7:0]              bus_sel,
  input  logic [63:0]             bus_rdata,
  output logic                    busy,
  output logic                    pass_done,
  output logic [7:0]              accepted,
  output logic [7:0]              rejected,
  output logic                    overrun,
  output logic [8*24-1:0]         ramp_phase0,
  output logic [8*24-1:0]         ramp_phase1,
  output logic [8*24-1:0]         ramp_slope
);

  localparam int P_SHIFT = $clog2(PILOTS_PER_SUBBAND);
  localparam int SUM_CREDITS = 4;
  localparam int READ_LATENCY = SOL_READ_CYCLES + 3;
  localparam int LANE_WIDTH = 17;
  localparam int LANE_ANGLE_BITS = 16;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    CHECK,
    RUN,
    COMMIT,
    ARM,
    CLOSE
  } state_t;

  state_t state_q;

  logic start_now;
  logic abort;
  logic clear_units;

  assign busy = state_q != IDLE;
  assign start_now = symbol_start && start_pass;
  assign abort = symbol_start && busy;
  assign clear_units = start_now || abort;

  // Clock gates of the pass
  // The gates stay open DRAIN_CYCLES after a pass ends, so that after an
  // abort the divider (32 cycles) and the lanes run down as they did with a
  // free clock, and the status pulses return to 0.
  localparam int DRAIN_CYCLES = 48;

  logic [5:0] drain_q;
  logic       clock_open;
  logic       lane0_clk;
  logic       lane1_clk;
  logic       fit_clk;
  logic       residual_clk;
  logic       sequencer_clk;
  logic       ramp_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_q <= 6'd0;
    end else if (busy) begin
      drain_q <= 6'(DRAIN_CYCLES);
    end else if (drain_q != 6'd0) begin
      drain_q <= drain_q - 6'd1;
    end
  end

  assign clock_open = start_now || busy || drain_q != 6'd0;

  bsc_clock_gate u_lane0_gate (
    .clk         (clk),
    .enable      (clock_open),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane0_clk)
  );

  bsc_clock_gate u_lane1_gate (
    .clk         (clk),
    .enable      (clock_open),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane1_clk)
  );

  bsc_clock_gate u_fit_gate (
    .clk         (clk),
    .enable      (clock_open),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (fit_clk)
  );

  bsc_clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (clock_open),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  bsc_clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (clock_open),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  bsc_clock_gate u_ramp_gate (
    .clk         (clk),
    .enable      (clock_open),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (ramp_clk)
  );

  // Settings of the pass
  logic [15:0] threshold_q;
  logic [15:0] spacing_q;
  logic [11:0] first_bin_q;
  logic [11:0] last_bin_q;
  logic [9:0]  pilot_first_q;
  logic [9:0]  pilot_last_q;

  always_ff @(posedge sequencer_clk) begin
    if (start_now) begin
      threshold_q <= threshold;
      spacing_q <= spacing;
      first_bin_q <= occupied_first;
      last_bin_q <= occupied_last;
    end
    if (state_q == SETUP) begin
      pilot_first_q <= 10'(({1'b0, first_bin_q} + 13'd7) >> 3);
      pilot_last_q <= 10'(last_bin_q >> 3);
    end
  end

  logic [SUBBAND_BITS-1:0] band_first;
  logic [SUBBAND_BITS-1:0] band_last;
  logic                    fit_possible;

  assign band_first = pilot_first_q[P_SHIFT +: SUBBAND_BITS];
  assign band_last = pilot_last_q[P_SHIFT +: SUBBAND_BITS];
  assign fit_possible = pilot_first_q <= pilot_last_q && band_last != band_first;

  // Units
  logic        fit_start_q;
  logic        angle_pop;
  logic        chain_fitted;
  logic [23:0] fit_phase0;
  logic [23:0] fit_phase1;
  logic [23:0] fit_slope;
  logic        decision_valid;
  logic        decision_accept;

  logic                    arrival_valid;
  logic                    arrival_sum;
  logic [LANE_ANGLE_BITS-1:0] angle_even;
  logic [LANE_ANGLE_BITS-1:0] angle_odd;
  logic                    used_even;
  logic                    used_odd;
  logic                    word_last;
  logic                    lane0_valid;
  logic                    lane0_rotate;
  logic [LANE_WIDTH-1:0]      lane0_x;
  logic [LANE_WIDTH-1:0]      lane0_y;
  logic [LANE_ANGLE_BITS-1:0] lane0_angle;
  logic [2:0]              lane0_tag;
  logic [LANE_WIDTH-1:0]      lane1_x;
  logic [LANE_WIDTH-1:0]      lane1_y;

  // Lane 1 runs in step with lane 0 and only rotates
  /* verilator lint_off UNUSEDSIGNAL */
  logic                    lane1_valid;
  logic                    lane1_rotate;
  logic [LANE_ANGLE_BITS-1:0] lane1_angle;
  logic                    lane1_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  bsc_cordic #(
    .TAG_BITS   (3),
    .WIDTH      (LANE_WIDTH),
    .ANGLE_BITS (LANE_ANGLE_BITS)
  ) u_lane0 (
    .clk        (lane0_clk),
    .rst_n      (rst_n),
    .clear      (clear_units),
    .in_valid   (arrival_valid),
    .in_rotate  (!arrival_sum),
    .in_x       (arrival_sum ? bus_rdata[19:0] : 20'($signed(bus_rdata[15:0]))),
    .in_y       (arrival_sum ? bus_rdata[51:32] : 20'($signed(bus_rdata[31:16]))),
    .in_angle   (angle_even),
    .in_tag     ({used_even, used_odd, word_last}),
    .out_valid  (lane0_valid),
    .out_rotate (lane0_rotate),
    .out_x      (lane0_x),
    .out_y      (lane0_y),
    .out_angle  (lane0_angle),
    .out_tag    (lane0_tag)
  );

  bsc_cordic #(
    .TAG_BITS   (1),
    .WIDTH      (LANE_WIDTH),
    .ANGLE_BITS (LANE_ANGLE_BITS)
  ) u_lane1 (
    .clk        (lane1_clk),
    .rst_n      (rst_n),
    .clear      (clear_units),
    .in_valid   (arrival_valid && !arrival_sum),
    .in_rotate  (1'b1),
    .in_x       (20'($signed(bus_rdata[47:32]))),
    .in_y       (20'($signed(bus_rdata[63:48]))),
    .in_angle   (angle_odd),
    .in_tag     (1'b0),
    .out_valid  (lane1_valid),
    .out_rotate (lane1_rotate),
    .out_x      (lane1_x),
    .out_y      (lane1_y),
    .out_angle  (lane1_angle),
    .out_tag    (lane1_tag)
  );

  bsc_fit u_fit (
    .clk         (fit_clk),
    .rst_n       (rst_n),
    .clear       (clear_units),
    .start       (fit_start_q),
    .pilot_first (pilot_first_q),
    .pilot_last  (pilot_last_q),
    .spacing     (spacing_q),
    .angle_valid (lane0_valid && !lane0_rotate),
    .angle       (16'({lane0_angle, 16'd0} >> LANE_ANGLE_BITS)),
    .angle_pop   (angle_pop),
    .chain_done  (chain_fitted),
    .phase0      (fit_phase0),
    .phase1      (fit_phase1),
    .slope       (fit_slope)
  );

  bsc_residual #(
    .WIDTH      (LANE_WIDTH),
    .ANGLE_BITS (LANE_ANGLE_BITS)
  ) u_residual (
    .clk               (residual_clk),
    .rst_n             (rst_n),
    .clear             (clear_units),
    .threshold         (threshold_q),
    .pilot_first       (pilot_first_q),
    .pilot_last        (pilot_last_q),
    .phase0            (fit_phase0),
    .phase1            (fit_phase1),
    .slope             (fit_slope),
    .word_valid        (arrival_valid && !arrival_sum),
    .angle_even        (angle_even),
    .angle_odd         (angle_odd),
    .used_even         (used_even),
    .used_odd          (used_odd),
    .word_last         (word_last),
    .rotated_valid     (lane0_valid && lane0_rotate),
    .even_x            (lane0_x),
    .even_y            (lane0_y),
    .odd_x             (lane1_x),
    .odd_y             (lane1_y),
    .rotated_even_used (lane0_tag[2]),
    .rotated_odd_used  (lane0_tag[1]),
    .rotated_last      (lane0_tag[0]),
    .decision_valid    (decision_valid),
    .decision_accept   (decision_accept)
  );

  // Sum reads, as the fit frees its angle queue
  logic [3:0]              sum_chain_q;
  logic                    sum_carrier_q;
  logic [SUBBAND_BITS-1:0] sum_band_q;
  logic [2:0]              credits_used_q;
  logic                    sum_request;

  // Word reads, one chain after another once its ramp is known
  logic [3:0] word_chain_q;
  logic       word_active_q;
  logic [8:0] word_index_q;
  logic [3:0] words_started_q;
  logic       gap_q;
  logic       word_request;

  logic [3:0] fits_done_q;
  logic [3:0] decided_q;
  logic [7:0] accept_q;

  always_comb begin
    sum_request = state_q == RUN && sum_chain_q < 4'(CHAINS) && sum_chain_q <= words_started_q
      && credits_used_q < 3'(SUM_CREDITS);
    word_request = state_q == RUN && word_active_q && !gap_q && !sum_request;
  end

  // Chain sequencing
  always_ff @(posedge sequencer_clk) begin
    if (!rst_n || clear_units) begin
      sum_chain_q <= 4'd0;
      sum_carrier_q <= 1'b0;
      credits_used_q <= 3'd0;
      word_chain_q <= 4'd0;
      word_active_q <= 1'b0;
      words_started_q <= 4'd0;
      gap_q <= 1'b0;
      fits_done_q <= 4'd0;
      decided_q <= 4'd0;
      accept_q <= 8'd0;
    end else begin
      if (state_q == CHECK) begin
        sum_band_q <= band_first;
      end
      if (sum_request) begin
        if (sum_band_q != band_last) begin
          sum_band_q <= sum_band_q + 1'b1;
        end else begin
          sum_band_q <= band_first;
          sum_carrier_q <= !sum_carrier_q;
          if (sum_carrier_q) begin
            sum_chain_q <= sum_chain_q + 4'd1;
          end
        end
      end
      credits_used_q <= credits_used_q + 3'(sum_request) - 3'(angle_pop);

      gap_q <= word_request && slow;
      if (!word_active_q && state_q == RUN && word_chain_q < 4'(CHAINS) && fits_done_q > word_chain_q) begin
        word_active_q <= 1'b1;
        word_index_q <= 9'd0;
        words_started_q <= word_chain_q + 4'd1;
      end else if (word_request) begin
        word_index_q <= word_index_q + 9'd1;
        if (word_index_q == 9'd511) begin
          word_active_q <= 1'b0;
          word_chain_q <= word_chain_q + 4'd1;
        end
      end

      if (chain_fitted) begin
        fits_done_q <= fits_done_q + 4'd1;
      end
      if (decision_valid) begin
        accept_q[decided_q[2:0]] <= decision_accept;
        decided_q <= decided_q + 4'd1;
      end
    end
  end

  // Commit writes, then the arm
  logic [2:0]  commit_chain_q;
  logic [1:0]  commit_item_q;
  logic        commit_write;
  logic        commit_next_chain;
  logic [23:0] commit_value;

  // Fitted ramps shift in as the chains are fitted and turn once round
  // during the commit, so the chain being written is always at entry 0
  logic [23:0] pending_phase0_q [CHAINS];
  logic [23:0] pending_phase1_q [CHAINS];
  logic [23:0] pending_slope_q [CHAINS];

  always_ff @(posedge ramp_clk) begin
    if (chain_fitted || commit_next_chain) begin
      for (int c = 0; c < CHAINS - 1; c++) begin
        pending_phase0_q[c] <= pending_phase0_q[c+1];
        pending_phase1_q[c] <= pending_phase1_q[c+1];
        pending_slope_q[c] <= pending_slope_q[c+1];
      end
      pending_phase0_q[CHAINS-1] <= chain_fitted ? fit_phase0 : pending_phase0_q[0];
      pending_phase1_q[CHAINS-1] <= chain_fitted ? fit_phase1 : pending_phase1_q[0];
      pending_slope_q[CHAINS-1] <= chain_fitted ? fit_slope : pending_slope_q[0];
    end
  end

  always_comb begin
    commit_write = state_q == COMMIT && accept_q[commit_chain_q];
    commit_next_chain = state_q == COMMIT && (!accept_q[commit_chain_q] || commit_item_q == 2'd2);
    case (commit_item_q)
      2'd0: commit_value = pending_phase0_q[0];
      2'd1: commit_value = pending_phase1_q[0];
      default: commit_value = pending_slope_q[0];
    endcase
  end

  // Pass sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      fit_start_q <= 1'b0;
    end else begin
      fit_start_q <= 1'b0;
      if (start_now) begin
        state_q <= SETUP;
      end else if (abort) begin
        state_q <= IDLE;
      end else begin
        case (state_q)
          SETUP: begin
            state_q <= CHECK;
          end
          CHECK: begin
            if (fit_possible) begin
              fit_start_q <= 1'b1;
              state_q <= RUN;
            end else begin
              state_q <= ARM;
            end
          end
          RUN: begin
            if (decided_q == 4'(CHAINS)) begin
              state_q <= COMMIT;
            end
          end
          COMMIT: begin
            if (commit_next_chain && commit_chain_q == 3'(CHAINS - 1)) begin
              state_q <= ARM;
            end
          end
          ARM: begin
            state_q <= CLOSE;
          end
          CLOSE: begin
            state_q <= IDLE;
          end
          default: begin
            state_q <= IDLE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge sequencer_clk) begin
    if (state_q == RUN) begin
      commit_chain_q <= 3'd0;
      commit_item_q <= 2'd0;
    end else if (commit_next_chain) begin
      commit_chain_q <= commit_chain_q + 3'd1;
      commit_item_q <= 2'd0;
    end else if (commit_write) begin
      commit_item_q <= commit_item_q + 2'd1;
    end
  end

  // Bus register
  logic bus_req_q;

  assign bus_req = bus_req_q && !symbol_start;

  always_ff @(posedge sequencer_clk) begin
    if (!rst_n || clear_units) begin
      bus_req_q <= 1'b0;
    end else begin
      bus_req_q <= sum_request || word_request || commit_write || (state_q == ARM && accept_q != 8'd0);
    end
    bus_write <= 1'b0;
    bus_wdata <= 32'd0;
    if (sum_request) begin
      bus_addr <= {1'b1, 3'd0, sum_carrier_q, 5'(sum_band_q)};
      bus_sel <= 8'd1 << sum_chain_q[2:0];
    end else if (word_request) begin
      bus_addr <= {1'b0, word_index_q};
      bus_sel <= 8'd1 << word_chain_q[2:0];
    end else if (state_q == COMMIT) begin
      bus_write <= 1'b1;
      bus_addr <= {8'd0, commit_item_q};
      bus_wdata <= {8'd0, commit_value};
      bus_sel <= 8'd1 << commit_chain_q;
    end else begin
      bus_write <= 1'b1;
      bus_addr <= 10'h008;
      bus_sel <= accept_q;
    end
  end

  // Read returns, READ_LATENCY cycles after the request
  logic [READ_LATENCY-1:0] return_valid_q;
  logic [READ_LATENCY-1:0] return_sum_q;

  always_ff @(posedge sequencer_clk) begin
    if (!rst_n || clear_units) begin
      return_valid_q <= '0;
    end else begin
      return_valid_q <= {return_valid_q[READ_LATENCY-2:0], bus_req && !bus_write};
    end
    return_sum_q <= {return_sum_q[READ_LATENCY-2:0], bus_addr[9]};
  end

  assign arrival_valid = return_valid_q[READ_LATENCY-1];
  assign arrival_sum = return_sum_q[READ_LATENCY-1];

  // Pass results and committed ramps
  logic [23:0] committed_phase0_q [CHAINS];
  logic [23:0] committed_phase1_q [CHAINS];
  logic [23:0] committed_slope_q [CHAINS];
  logic        finish;

  assign finish = state_q == CLOSE && !symbol_start;

  always_ff @(posedge ramp_clk) begin
    if (!rst_n) begin
      pass_done <= 1'b0;
      overrun <= 1'b0;
      accepted <= 8'd0;
      rejected <= 8'd0;
      for (int c = 0; c < CHAINS; c++) begin
        committed_phase0_q[c] <= 24'd0;
        committed_phase1_q[c] <= 24'd0;
        committed_slope_q[c] <= 24'd0;
      end
    end else begin
      pass_done <= finish;
      overrun <= abort;
      if (finish) begin
        accepted <= accept_q;
        rejected <= ~accept_q;
        for (int c = 0; c < CHAINS; c++) begin
          if (accept_q[c]) begin
            committed_phase0_q[c] <= pending_phase0_q[c];
            committed_phase1_q[c] <= pending_phase1_q[c];
            committed_slope_q[c] <= pending_slope_q[c];
          end
        end
      end
    end
  end

  for (genvar c = 0; c < CHAINS; c++) begin : g_ramp
    assign ramp_phase0[24*c +: 24] = committed_phase0_q[c];
    assign ramp_phase1[24*c +: 24] = committed_phase1_q[c];
    assign ramp_slope[24*c +: 24] = committed_slope_q[c];
  end

endmodule
