// Core copy of the settings and execution of the register file's commands.
// Each command from the crossing is either taken into a settings register at
// once, answered from the solver's committed ramps, or turned into one write
// on the solver bus in a cycle the solver leaves free. A layer commit is a
// single broadcast arm write. Shadow and arm writes are held back from every
// symbol boundary until the partitions have copied their new active sets,
// and while a commit waits for its boundary.
module bsc_core_ctrl
  import bsc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Commands from the register clock domain
  input  logic                     command_valid,
  input  logic [1:0]               command_op,
  input  logic [11:0]              command_addr,
  input  logic [31:0]              command_data,
  output logic                     command_done,
  output logic [23:0]              command_reply,

  // Symbol boundary at stage 1
  input  logic                     symbol_start,

  // Last committed ramps of the solver
  input  logic [CHAINS*PHASE_BITS-1:0] ramp_phase0,
  input  logic [CHAINS*PHASE_BITS-1:0] ramp_phase1,
  input  logic [CHAINS*PHASE_BITS-1:0] ramp_slope,

  // Solver bus
  output logic                     control_req,
  output logic [SOL_ADDR_BITS-1:0] control_addr,
  output logic [31:0]              control_wdata,
  output logic [CHAINS-1:0]        control_sel,
  input  logic                     control_grant,

  // Settings
  output logic                     solver_enable,
  output logic                     solver_slow,
  output logic [15:0]              threshold,
  output logic [15:0]              spacing,
  output logic [15:0]              pilot_mask,
  output logic [11:0]              occupied_first,
  output logic [11:0]              occupied_last,

  // State
  output logic                     resend_busy,
  output logic                     commit_pending
);

  // Register addresses
  localparam logic [11:0] ADDR_CONTROL = 12'h002;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h003;
  localparam logic [11:0] ADDR_SPACING = 12'h004;
  localparam logic [11:0] ADDR_PILOT_MASK = 12'h005;
  localparam logic [11:0] ADDR_OCCUPIED = 12'h006;

  // Solver bus addresses
  localparam logic [SOL_ADDR_BITS-1:0] SOL_SHADOW_WEIGHT = 10'h004;
  localparam logic [SOL_ADDR_BITS-1:0] SOL_ARM_LAYER = 10'h009;
  localparam logic [SOL_ADDR_BITS-1:0] SOL_ACTIVE_WEIGHT = 10'h00C;
  localparam logic [SOL_ADDR_BITS-1:0] SOL_PILOT_MASK = 10'h010;
  localparam logic [SOL_ADDR_BITS-1:0] SOL_OCCUPIED = 10'h011;

  // The partition flips one edge after it sees the boundary and has copied
  // the new active set COPY_CYCLES later. Our writes reach it two edges
  // after we issue them, and four cycles of margin are kept on top.
  localparam int QUIET_CYCLES = COPY_CYCLES + 4;
  localparam int QUIET_BITS = $clog2(QUIET_CYCLES + 1);

  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_ARMED,
    COMMIT_COPYING
  } commit_state_t;

  commit_state_t          commit_state_q;
  logic [QUIET_BITS-1:0]  quiet_q;
  logic                   quiet;
  logic                   is_weight;
  logic                   is_commit;
  logic                   group_write_allowed;
  logic                   needs_bus;
  logic                   may_issue;
  logic                   arm_issued;
  logic [2:0]             weight_chain;
  logic                   weight_layer;

  // Command decode
  assign is_weight = (command_addr[11:4] == 8'h10);
  assign is_commit = (command_addr == ADDR_CONTROL) & command_data[1];
  assign weight_chain = command_addr[3:1];
  assign weight_layer = command_addr[0];
  assign quiet = (quiet_q != '0);
  assign group_write_allowed = ~quiet & ~symbol_start & (commit_state_q == COMMIT_IDLE);

  always_comb begin
    needs_bus = 1'b0;
    may_issue = 1'b1;
    control_addr = SOL_PILOT_MASK;
    control_wdata = command_data;
    control_sel = '1;
    case (command_op)
      OP_SETTING: begin
        if (is_weight) begin
          needs_bus = 1'b1;
          may_issue = group_write_allowed;
          control_addr = SOL_SHADOW_WEIGHT | SOL_ADDR_BITS'(weight_layer);
          control_sel = CHAINS'(1) << weight_chain;
        end else if (is_commit & ~resend_busy) begin
          needs_bus = 1'b1;
          may_issue = group_write_allowed;
          control_addr = SOL_ARM_LAYER;
        end else if (command_addr == ADDR_PILOT_MASK) begin
          needs_bus = 1'b1;
          control_addr = SOL_PILOT_MASK;
          control_wdata = {16'h0000, command_data[15:0]};
        end else if (command_addr == ADDR_OCCUPIED) begin
          needs_bus = 1'b1;
          control_addr = SOL_OCCUPIED;
          control_wdata = {4'h0, command_data[27:16], 4'h0, command_data[11:0]};
        end
      end
      // Direct active weights are written only while the core holds the
      // FFT off after a reset; a stray one is dropped.
      OP_ACTIVE: begin
        needs_bus = resend_busy;
        control_addr = SOL_ACTIVE_WEIGHT | SOL_ADDR_BITS'(weight_layer);
        control_sel = CHAINS'(1) << weight_chain;
      end
      // Resend end and ramp reads complete at once
      OP_RESEND_DONE, OP_READ_RAMP: begin
        needs_bus = 1'b0;
      end
      default: begin
        needs_bus = 1'b0;
      end
    endcase
  end

  // Ramp read: chain in address bits 4 to 2, item in bits 1 and 0
  logic [2:0] ramp_chain;

  assign ramp_chain = command_addr[4:2];

  always_comb begin
    case (command_addr[1:0])
      2'd0:    command_reply = ramp_phase0[ramp_chain*PHASE_BITS +: PHASE_BITS];
      2'd1:    command_reply = ramp_phase1[ramp_chain*PHASE_BITS +: PHASE_BITS];
      default: command_reply = ramp_slope[ramp_chain*PHASE_BITS +: PHASE_BITS];
    endcase
  end

  assign control_req = command_valid & needs_bus & may_issue;
  assign command_done = command_valid & (needs_bus ? (may_issue & control_grant) : 1'b1);
  assign arm_issued = command_valid & (command_op == OP_SETTING) & is_commit & ~resend_busy & may_issue & control_grant;

  // Settings registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solver_enable <= 1'b1;
      solver_slow <= 1'b0;
      threshold <= 16'h0800;
      spacing <= 16'h0D05;
      pilot_mask <= 16'h0004;
      occupied_first <= 12'd464;
      occupied_last <= 12'd3631;
    end else if (command_done & (command_op == OP_SETTING)) begin
      case (command_addr)
        ADDR_CONTROL: begin
          solver_enable <= command_data[0];
          solver_slow <= command_data[2];
        end
        ADDR_THRESHOLD: begin
          threshold <= command_data[15:0];
        end
        ADDR_SPACING: begin
          spacing <= command_data[15:0];
        end
        ADDR_PILOT_MASK: begin
          pilot_mask <= command_data[15:0];
        end
        ADDR_OCCUPIED: begin
          occupied_first <= command_data[11:0];
          occupied_last <= command_data[27:16];
        end
        default: begin
        end
      endcase
    end
  end

  // Resend after a core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resend_busy <= 1'b1;
    end else if (command_done & (command_op == OP_RESEND_DONE)) begin
      resend_busy <= 1'b0;
    end
  end

  // Quiet window after every boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_q <= '0;
    end else if (symbol_start) begin
      quiet_q <= QUIET_BITS'(QUIET_CYCLES);
    end else if (quiet) begin
      quiet_q <= quiet_q - 1'b1;
    end
  end

  // Layer commit: armed until the next boundary, then wait for the copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_state_q <= COMMIT_IDLE;
    end else begin
      case (commit_state_q)
        COMMIT_IDLE: begin
          if (arm_issued) begin
            commit_state_q <= COMMIT_ARMED;
          end
        end
        COMMIT_ARMED: begin
          if (symbol_start) begin
            commit_state_q <= COMMIT_COPYING;
          end
        end
        default: begin
          if (~quiet & ~symbol_start) begin
            commit_state_q <= COMMIT_IDLE;
          end
        end
      endcase
    end
  end

  assign commit_pending = (commit_state_q != COMMIT_IDLE);

endmodule
