// Status crossing from the core clock to the register clock.
// The core captures a snapshot of its status and the solver's event counts
// since the last snapshot into a holding register, then raises a request; the register side copies the held data and acknowledges.
// A core reset is announced by a flag that stays set until the register side
// has seen it, because the shortest core reset can fall between two register
// clock edges. The core starts no transfer, and takes no command, until that
// exchange is over.
module bsc_status_cdc
  import bsc_pkg::*;
(
  // Core side
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          resend_busy,
  input  logic                          commit_pending,
  input  logic                          solver_busy,
  input  logic                          pass_done,
  input  logic [CHAINS-1:0]             accepted,
  input  logic [CHAINS-1:0]             rejected,
  input  logic                          overrun,
  output logic                          core_link_up,
  output logic                          reg_down_core,

  // Register side
  input  logic                          reg_clk,
  input  logic                          reg_rst_n,
  output logic                          core_down,
  output logic                          core_held,
  output logic                          status_update,
  output logic                          status_resend_busy,
  output logic                          status_commit_pending,
  output logic                          status_solver_busy,
  output logic [3:0]                    status_passes,
  output logic [3:0]                    status_overruns,
  output logic [5:0]                    status_commits,
  output logic [5:0]                    status_rejects,
  output logic [CHAINS-1:0]             status_last_accepted,
  output logic [CHAINS-1:0]             status_last_rejected
);

  // Handshake state of both sides
  logic down_flag_q;
  logic request_q;
  logic down_ack_q;
  logic ack_q;

  //--------------------------------------------------------------------------
  // Core side
  //--------------------------------------------------------------------------

  logic down_ack_core;
  logic ack_core;
  logic start;

  bsc_sync u_reg_down_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~reg_rst_n),
    .q     (reg_down_core)
  );

  bsc_sync u_down_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (down_ack_q),
    .q     (down_ack_core)
  );

  bsc_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_q),
    .q     (ack_core)
  );

  // Core reset announcement
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_flag_q <= 1'b1;
    end else if (down_ack_core) begin
      down_flag_q <= 1'b0;
    end
  end

  assign core_link_up = ~down_flag_q & ~down_ack_core;

  // Event counts since the last snapshot
  logic                  pass_done_q;
  logic [CHAINS-1:0]     accepted_q;
  logic [CHAINS-1:0]     rejected_q;
  logic [3:0]            pass_count_q;
  logic [3:0]            overrun_count_q;
  logic [5:0]            commit_count_q;
  logic [5:0]            reject_count_q;
  logic [CHAINS-1:0]     last_accepted_q;
  logic [CHAINS-1:0]     last_rejected_q;
  logic [3:0]            accepted_ones;
  logic [3:0]            rejected_ones;
  logic [3:0]            pass_add;
  logic [3:0]            overrun_add;
  logic [5:0]            commit_add;
  logic [5:0]            reject_add;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_done_q <= 1'b0;
      accepted_q <= '0;
      rejected_q <= '0;
    end else begin
      pass_done_q <= pass_done;
      if (pass_done) begin
        accepted_q <= accepted;
        rejected_q <= rejected;
      end
    end
  end

  always_comb begin
    accepted_ones = '0;
    rejected_ones = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      accepted_ones = accepted_ones + 4'(accepted_q[chain]);
      rejected_ones = rejected_ones + 4'(rejected_q[chain]);
    end
  end

  assign pass_add = {3'b000, pass_done_q};
  assign overrun_add = {3'b000, overrun};
  assign commit_add = pass_done_q ? {2'b00, accepted_ones} : 6'd0;
  assign reject_add = pass_done_q ? {2'b00, rejected_ones} : 6'd0;

  // Events seen while the register side is in reset are not counted
  always_ff @(posedge clk) begin
    if (!rst_n || reg_down_core) begin
      pass_count_q <= '0;
      overrun_count_q <= '0;
      commit_count_q <= '0;
      reject_count_q <= '0;
      last_accepted_q <= '0;
      last_rejected_q <= '0;
    end else begin
      if (start) begin
        pass_count_q <= pass_add;
        overrun_count_q <= overrun_add;
        commit_count_q <= commit_add;
        reject_count_q <= reject_add;
      end else begin
        pass_count_q <= pass_count_q + pass_add;
        overrun_count_q <= overrun_count_q + overrun_add;
        commit_count_q <= commit_count_q + commit_add;
        reject_count_q <= reject_count_q + reject_add;
      end
      if (pass_done_q) begin
        last_accepted_q <= accepted_q;
        last_rejected_q <= rejected_q;
      end
    end
  end

  // Transfer request
  assign start = ~request_q & ~ack_core & core_link_up & ~reg_down_core;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else if (start) begin
      request_q <= 1'b1;
    end else if (ack_core | reg_down_core) begin
      request_q <= 1'b0;
    end
  end

  // Holding register, stable while the request is open
  localparam int HOLD_BITS = 3 + 4 + 4 + 6 + 6 + 2*CHAINS;

  logic                 hold_clk;
  logic [HOLD_BITS-1:0] hold_q;

  bsc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (start),
    .rst_n       (1'b1),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= {resend_busy, commit_pending, solver_busy,
               pass_count_q, overrun_count_q, commit_count_q, reject_count_q,
               last_accepted_q, last_rejected_q};
  end

  //--------------------------------------------------------------------------
  // Register side
  //--------------------------------------------------------------------------

  logic down_flag_reg;
  logic request_reg;

  bsc_sync u_down_flag_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (down_flag_q),
    .q     (down_flag_reg)
  );

  bsc_sync u_request_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (request_q),
    .q     (request_reg)
  );

  // Core reset acknowledgement
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      down_ack_q <= 1'b0;
    end else begin
      down_ack_q <= down_flag_reg;
    end
  end

  assign core_down = down_flag_reg | down_ack_q;

  // Level of the core reset itself, which a short reset can slip past
  bsc_sync u_core_held_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (~rst_n),
    .q     (core_held)
  );

  // Snapshot acknowledgement
  assign status_update = request_reg & ~ack_q & ~core_down;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ack_q <= 1'b0;
    end else if (core_down) begin
      ack_q <= 1'b0;
    end else if (status_update) begin
      ack_q <= 1'b1;
    end else if (~request_reg) begin
      ack_q <= 1'b0;
    end
  end

  assign {status_resend_busy, status_commit_pending, status_solver_busy,
          status_passes, status_overruns, status_commits, status_rejects,
          status_last_accepted, status_last_rejected} = hold_q;

endmodule
