// Register file in the register clock domain, master copy of every core setting.
// A write to a core setting updates the master copy and is sent to the core
// as one command; the access completes when the core has taken it, or at once
// while the core is in reset. After a core reset the whole set is sent again
// (committed weights to the active set, pending weights to the shadow), and
// after a register reset the reset values are sent as pending settings and
// committed. Status and counters are mirrored from the core's snapshots, and
// a ramp read asks the core for the current value.
module bsc_regfile
  import bsc_pkg::*;
  import bsc_revision_pkg::REVISION;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Register port
  input  logic                         reg_req,
  input  logic                         reg_write,
  input  logic [11:0]                  reg_addr,
  input  logic [31:0]                  reg_wdata,
  output logic                         reg_ack,
  output logic [31:0]                  reg_rdata,

  // Commands to the core
  input  logic                         core_down,
  input  logic                         core_held,
  input  logic                         command_ready,
  output logic                         command_start,
  output logic [1:0]                   command_op,
  output logic [11:0]                  command_addr,
  output logic [31:0]                  command_data,
  input  logic                         command_done,
  input  logic                         command_dropped,
  input  logic [23:0]                  command_reply,

  // Status snapshots from the core
  input  logic                         status_update,
  input  logic                         status_resend_busy,
  input  logic                         status_commit_pending,
  input  logic                         status_solver_busy,
  input  logic [3:0]                   status_passes,
  input  logic [3:0]                   status_overruns,
  input  logic [5:0]                   status_commits,
  input  logic [5:0]                   status_rejects,
  input  logic [CHAINS-1:0]            status_last_accepted,
  input  logic [CHAINS-1:0]            status_last_rejected
);

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h001;
  localparam logic [11:0] ADDR_CONTROL = 12'h002;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h003;
  localparam logic [11:0] ADDR_SPACING = 12'h004;
  localparam logic [11:0] ADDR_PILOT_MASK = 12'h005;
  localparam logic [11:0] ADDR_OCCUPIED = 12'h006;
  localparam logic [11:0] ADDR_PASS_COUNT = 12'h008;
  localparam logic [11:0] ADDR_COMMIT_COUNT = 12'h009;
  localparam logic [11:0] ADDR_REJECT_COUNT = 12'h00A;
  localparam logic [11:0] ADDR_OVERRUN_COUNT = 12'h00B;
  localparam logic [11:0] ADDR_LAST_PASS = 12'h00C;

  // ID: 'BSC' and the revision (bsc_revision_pkg), which tie cells give so a metal
  // revision can change it
  localparam logic [23:0] ID_BASE = 24'h42_5343;
  localparam logic [31:0] WEIGHT_RESET = 32'h0000_4000;
  localparam int WEIGHTS = 2*CHAINS;

  // Resend steps: active weights, shadow weights, then the other settings.
  // A resend after a register reset starts at the shadow weights and ends
  // with a commit instead of the final step.
  localparam logic [5:0] STEP_SHADOW = 6'd16;
  localparam logic [5:0] STEP_THRESHOLD = 6'd32;
  localparam logic [5:0] STEP_SPACING = 6'd33;
  localparam logic [5:0] STEP_PILOT_MASK = 6'd34;
  localparam logic [5:0] STEP_OCCUPIED = 6'd35;
  localparam logic [5:0] STEP_CONTROL = 6'd36;
  localparam logic [5:0] STEP_DONE = 6'd37;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_ACCESS,
    ENGINE_RESEND
  } engine_t;

  // Master copy
  logic [31:0]  pending_q [WEIGHTS];
  logic [31:0]  committed_q [WEIGHTS];
  logic         solver_enable_q;
  logic         solver_slow_q;
  logic [15:0]  threshold_q;
  logic [15:0]  spacing_q;
  logic [15:0]  pilot_mask_q;
  logic [11:0]  occupied_first_q;
  logic [11:0]  occupied_last_q;

  // Status and mirrors
  logic         core_reset_q;
  logic         settings_lost_q;
  logic         commit_pending_q;
  logic         commit_tracking_q;
  logic         commit_skip_q;
  logic         solver_busy_q;
  logic [15:0]  pass_count_q;
  logic [15:0]  commit_count_q;
  logic [15:0]  reject_count_q;
  logic [15:0]  overrun_count_q;
  logic [CHAINS-1:0] last_accepted_q;
  logic [CHAINS-1:0] last_rejected_q;

  // Engine
  engine_t      engine_q;
  logic         need_core_resend_q;
  logic         need_decision_q;
  logic         resend_core_q;
  logic [5:0]   step_q;
  logic         step_waiting_q;
  logic         access_commit_q;
  logic         access_ramp_q;

  //--------------------------------------------------------------------------
  // Address decode
  //--------------------------------------------------------------------------

  logic        is_weight;
  logic        is_ramp;
  logic [3:0]  pending_index;
  logic [31:0] pending_word;
  logic        is_setting;
  logic [3:0]  weight_index;
  logic [1:0]  ramp_item;
  logic [31:0] read_value;
  logic [31:0] status_value;
  logic [7:0]  revision;
  logic        resend_busy;

  assign weight_index = reg_addr[3:0];
  assign ramp_item = reg_addr[1:0];
  assign is_weight = (reg_addr[11:4] == 8'h10);
  assign is_ramp = (reg_addr[11:5] == 7'h10) & (ramp_item != 2'd3);
  assign is_setting = is_weight
                    | (reg_addr == ADDR_CONTROL)
                    | (reg_addr == ADDR_THRESHOLD)
                    | (reg_addr == ADDR_SPACING)
                    | (reg_addr == ADDR_PILOT_MASK)
                    | (reg_addr == ADDR_OCCUPIED);

  assign resend_busy = (engine_q == ENGINE_RESEND) | need_core_resend_q | need_decision_q | core_down;
  assign status_value = {27'd0, settings_lost_q, resend_busy, solver_busy_q, commit_pending_q, core_reset_q};

  // One pending-weight mux serves host reads and the resend
  assign pending_index = (engine_q == ENGINE_RESEND) ? step_q[3:0] : weight_index;
  assign pending_word = pending_q[pending_index];

  // Revision byte of the ID register, from tie cells beside the read path
  bsc_revision #(
    .VALUE (REVISION)
  ) u_revision (
    .revision (revision)
  );

  always_comb begin
    read_value = '0;
    if (is_weight) begin
      read_value = pending_word;
    end else begin
      case (reg_addr)
        ADDR_ID:            read_value = {ID_BASE, revision};
        ADDR_STATUS:        read_value = status_value;
        ADDR_CONTROL:       read_value = {29'd0, solver_slow_q, 1'b0, solver_enable_q};
        ADDR_THRESHOLD:     read_value = {16'd0, threshold_q};
        ADDR_SPACING:       read_value = {16'd0, spacing_q};
        ADDR_PILOT_MASK:    read_value = {16'd0, pilot_mask_q};
        ADDR_OCCUPIED:      read_value = {4'd0, occupied_last_q, 4'd0, occupied_first_q};
        ADDR_PASS_COUNT:    read_value = {16'd0, pass_count_q};
        ADDR_COMMIT_COUNT:  read_value = {16'd0, commit_count_q};
        ADDR_REJECT_COUNT:  read_value = {16'd0, reject_count_q};
        ADDR_OVERRUN_COUNT: read_value = {16'd0, overrun_count_q};
        ADDR_LAST_PASS:     read_value = {16'd0, last_rejected_q, last_accepted_q};
        default:            read_value = '0;
      endcase
    end
  end

  //--------------------------------------------------------------------------
  // Host accesses
  //--------------------------------------------------------------------------

  logic host_turn;
  logic host_to_core;
  logic host_send;
  logic host_local;
  logic host_write_master;
  logic host_commit;
  logic access_finish;

  // Accesses complete in the register file alone only while the core is
  // seen held in reset. Once it is out, they wait for the resend. A ramp
  // read during a core reset returns 0, the solver's reset value.
  assign host_turn = (engine_q == ENGINE_IDLE) & reg_req & ~reg_ack
                   & (core_held | (~core_down & ~need_core_resend_q & ~need_decision_q));
  assign host_to_core = reg_write ? is_setting : is_ramp;
  assign host_send = host_turn & host_to_core & ~core_held;
  assign host_local = host_turn & ~(host_to_core & ~core_held);
  assign host_write_master = ((host_send & command_ready) | host_local) & reg_write & is_setting;
  assign host_commit = host_write_master & (reg_addr == ADDR_CONTROL) & reg_wdata[1];
  assign access_finish = (engine_q == ENGINE_ACCESS) & (command_done | command_dropped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (host_local) begin
      reg_ack <= 1'b1;
      reg_rdata <= reg_write ? 32'd0 : read_value;
    end else if (access_finish) begin
      reg_ack <= 1'b1;
      reg_rdata <= (access_ramp_q & command_done) ? {8'd0, command_reply} : 32'd0;
    end else begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end
  end

  //--------------------------------------------------------------------------
  // Command engine
  //--------------------------------------------------------------------------

  logic       resend_send;
  logic       resend_step_done;
  logic       resend_last;
  logic [1:0] resend_op;
  logic [11:0] resend_addr;
  logic [31:0] resend_data;
  logic       resend_commit;
  logic       start_core_resend;
  logic       decide;

  assign resend_send = (engine_q == ENGINE_RESEND) & ~step_waiting_q & ~core_down;
  assign resend_step_done = (engine_q == ENGINE_RESEND) & step_waiting_q & command_done;
  assign resend_last = resend_core_q ? (step_q == STEP_DONE) : (step_q == STEP_CONTROL);
  assign resend_commit = ~resend_core_q & (step_q == STEP_CONTROL);
  assign start_core_resend = (engine_q == ENGINE_IDLE) & ~core_down & need_core_resend_q;
  assign decide = (engine_q == ENGINE_IDLE) & ~core_down & ~need_core_resend_q & need_decision_q & status_update;

  always_comb begin
    resend_op = OP_SETTING;
    resend_addr = 12'h100 | 12'(step_q[3:0]);
    resend_data = pending_word;
    if (step_q < STEP_SHADOW) begin
      resend_op = OP_ACTIVE;
      resend_data = committed_q[step_q[3:0]];
    end else begin
      case (step_q)
        STEP_THRESHOLD: begin
          resend_addr = ADDR_THRESHOLD;
          resend_data = {16'd0, threshold_q};
        end
        STEP_SPACING: begin
          resend_addr = ADDR_SPACING;
          resend_data = {16'd0, spacing_q};
        end
        STEP_PILOT_MASK: begin
          resend_addr = ADDR_PILOT_MASK;
          resend_data = {16'd0, pilot_mask_q};
        end
        STEP_OCCUPIED: begin
          resend_addr = ADDR_OCCUPIED;
          resend_data = {4'd0, occupied_last_q, 4'd0, occupied_first_q};
        end
        STEP_CONTROL: begin
          resend_addr = ADDR_CONTROL;
          resend_data = {29'd0, solver_slow_q, resend_commit, solver_enable_q};
        end
        STEP_DONE: begin
          resend_op = OP_RESEND_DONE;
          resend_addr = '0;
          resend_data = '0;
        end
        default: begin
        end
      endcase
    end
  end

  assign command_start = resend_send | host_send;
  assign command_op = (engine_q == ENGINE_RESEND) ? resend_op : (reg_write ? OP_SETTING : OP_READ_RAMP);
  assign command_addr = (engine_q == ENGINE_RESEND) ? resend_addr : reg_addr;
  assign command_data = (engine_q == ENGINE_RESEND) ? resend_data : reg_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_q <= ENGINE_IDLE;
      need_core_resend_q <= 1'b0;
      need_decision_q <= 1'b1;
      resend_core_q <= 1'b0;
      step_q <= '0;
      step_waiting_q <= 1'b0;
      access_commit_q <= 1'b0;
      access_ramp_q <= 1'b0;
    end else begin
      if (core_down) begin
        need_core_resend_q <= 1'b1;
        need_decision_q <= 1'b0;
      end

      case (engine_q)
        ENGINE_IDLE: begin
          if (start_core_resend) begin
            engine_q <= ENGINE_RESEND;
            need_core_resend_q <= 1'b0;
            resend_core_q <= 1'b1;
            step_q <= '0;
            step_waiting_q <= 1'b0;
          end else if (decide) begin
            need_decision_q <= 1'b0;
            if (status_resend_busy) begin
              need_core_resend_q <= 1'b1;
            end else begin
              engine_q <= ENGINE_RESEND;
              resend_core_q <= 1'b0;
              step_q <= STEP_SHADOW;
              step_waiting_q <= 1'b0;
            end
          end else if (host_send & command_ready) begin
            engine_q <= ENGINE_ACCESS;
            access_commit_q <= host_commit;
            access_ramp_q <= ~reg_write;
          end
        end

        ENGINE_ACCESS: begin
          if (command_done | command_dropped) begin
            engine_q <= ENGINE_IDLE;
          end
        end

        default: begin
          if (core_down) begin
            engine_q <= ENGINE_IDLE;
            step_waiting_q <= 1'b0;
          end else if (resend_send & command_ready) begin
            step_waiting_q <= 1'b1;
          end else if (resend_step_done) begin
            step_waiting_q <= 1'b0;
            if (resend_last) begin
              engine_q <= ENGINE_IDLE;
            end else begin
              step_q <= step_q + 1'b1;
            end
          end
        end
      endcase
    end
  end

  //--------------------------------------------------------------------------
  // Commit tracking
  //--------------------------------------------------------------------------

  // The snapshot that arrives first after the core took the commit may have
  // been captured before it, so one snapshot is skipped before the core's
  // pending flag is believed.
  logic commit_sent;
  logic commit_taken;

  assign commit_sent = (host_commit & host_send & command_ready)
                     | (resend_send & command_ready & resend_commit);
  assign commit_taken = (access_finish & command_done & access_commit_q)
                      | (resend_step_done & resend_commit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending_q <= 1'b0;
      commit_tracking_q <= 1'b0;
      commit_skip_q <= 1'b0;
    end else if (core_down | command_dropped) begin
      commit_pending_q <= 1'b0;
      commit_tracking_q <= 1'b0;
    end else if (commit_sent) begin
      commit_pending_q <= 1'b1;
      commit_tracking_q <= 1'b0;
    end else if (commit_taken) begin
      commit_tracking_q <= 1'b1;
      commit_skip_q <= 1'b1;
    end else if (status_update & commit_tracking_q) begin
      if (commit_skip_q) begin
        commit_skip_q <= 1'b0;
      end else if (~status_commit_pending) begin
        commit_pending_q <= 1'b0;
        commit_tracking_q <= 1'b0;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Master copy
  //--------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solver_enable_q <= 1'b1;
      solver_slow_q <= 1'b0;
      threshold_q <= 16'h0800;
      spacing_q <= 16'h0D05;
      pilot_mask_q <= 16'h0004;
      occupied_first_q <= 12'd464;
      occupied_last_q <= 12'd3631;
    end else if (host_write_master) begin
      case (reg_addr)
        ADDR_CONTROL: begin
          solver_enable_q <= reg_wdata[0];
          solver_slow_q <= reg_wdata[2];
        end
        ADDR_THRESHOLD: begin
          threshold_q <= reg_wdata[15:0];
        end
        ADDR_SPACING: begin
          spacing_q <= reg_wdata[15:0];
        end
        ADDR_PILOT_MASK: begin
          pilot_mask_q <= reg_wdata[15:0];
        end
        ADDR_OCCUPIED: begin
          occupied_first_q <= reg_wdata[11:0];
          occupied_last_q <= reg_wdata[27:16];
        end
        default: begin
        end
      endcase
    end
  end

  // Pending weights, one clock gate per word
  for (genvar index = 0; index < WEIGHTS; index++) begin : g_pending
    logic        word_clk;
    logic        word_write;
    logic [31:0] word;

    assign word_write = host_write_master & is_weight & (weight_index == 4'(index));

    bsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_write),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        word <= WEIGHT_RESET;
      end else begin
        word <= reg_wdata;
      end
    end

    assign pending_q[index] = word;
  end

  // The committed set changes only at a commit, so it has its own clock gate
  logic committed_clk;

  bsc_clock_gate u_committed_gate (
    .clk         (clk),
    .enable      (host_commit),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    for (int index = 0; index < WEIGHTS; index++) begin
      if (!rst_n) begin
        committed_q[index] <= WEIGHT_RESET;
      end else begin
        committed_q[index] <= pending_q[index];
      end
    end
  end

  //--------------------------------------------------------------------------
  // Status bits
  //--------------------------------------------------------------------------

  logic status_clear;
  logic core_reset_set;

  assign status_clear = host_local & reg_write & (reg_addr == ADDR_STATUS);

  // core_reset records a core reset seen while the register file is out of
  // reset: the core held in reset, or an announcement that starts while no
  // other is open. An announcement that is already up when the register file
  // leaves reset (need_decision_q still set) belongs to a core reset that
  // ended while the register file was in reset, and one that overlaps the
  // announcement before it (need_core_resend_q set) adds nothing. A core
  // found still waiting for its resend sets nothing either, since its reset
  // ended before the register file left reset.
  assign core_reset_set = (core_down & ~need_core_resend_q & ~need_decision_q) | core_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_q <= 1'b0;
      settings_lost_q <= 1'b1;
    end else begin
      if (core_reset_set) begin
        core_reset_q <= 1'b1;
      end else if (status_clear & reg_wdata[0]) begin
        core_reset_q <= 1'b0;
      end
      if (status_clear & reg_wdata[4]) begin
        settings_lost_q <= 1'b0;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Mirrors of the core
  //--------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solver_busy_q <= 1'b0;
      pass_count_q <= '0;
      commit_count_q <= '0;
      reject_count_q <= '0;
      overrun_count_q <= '0;
      last_accepted_q <= '0;
      last_rejected_q <= '0;
    end else if (core_down) begin
      solver_busy_q <= 1'b0;
      pass_count_q <= '0;
      commit_count_q <= '0;
      reject_count_q <= '0;
      overrun_count_q <= '0;
      last_accepted_q <= '0;
      last_rejected_q <= '0;
    end else if (status_update) begin
      solver_busy_q <= status_solver_busy;
      pass_count_q <= pass_count_q + 16'(status_passes);
      commit_count_q <= commit_count_q + 16'(status_commits);
      reject_count_q <= reject_count_q + 16'(status_rejects);
      overrun_count_q <= overrun_count_q + 16'(status_overruns);
      if (status_passes != '0) begin
        last_accepted_q <= status_last_accepted;
        last_rejected_q <= status_last_rejected;
      end
    end
  end

endmodule
