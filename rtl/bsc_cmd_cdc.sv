// Command crossing from the register clock to the core clock.
// A four-phase request and acknowledge with the command held stable in the
// register domain while the request is open. The core copies the command when
// it sees the request, executes it and acknowledges, with a reply word that
// stays stable while the acknowledge is up. A register reset makes the core
// drop a command it has not finished (the status crossing synchronizes that
// reset for both); a core reset makes the register side drop its open request.
module bsc_cmd_cdc
  import bsc_pkg::*;
(
  // Register side
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_down,
  input  logic        command_start,
  input  logic [1:0]  command_op,
  input  logic [11:0] command_addr,
  input  logic [31:0] command_data,
  output logic        command_ready,
  output logic        command_done,
  output logic        command_dropped,
  output logic [23:0] command_reply,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_link_up,
  input  logic        reg_down_core,
  output logic        core_valid,
  output logic [1:0]  core_op,
  output logic [11:0] core_addr,
  output logic [31:0] core_data,
  input  logic        core_done,
  input  logic [23:0] core_reply
);

  localparam int COMMAND_BITS = 2 + 12 + 32;

  logic                    request_q;
  logic [COMMAND_BITS-1:0] command_q;
  logic                    ack_q;
  logic                    ack_reg;
  logic                    request_core;
  logic                    take;
  logic                    valid_q;

  //--------------------------------------------------------------------------
  // Register side
  //--------------------------------------------------------------------------

  bsc_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (ack_q),
    .q     (ack_reg)
  );

  assign command_ready = ~request_q & ~ack_reg & ~core_down;
  assign command_done = request_q & ack_reg & ~core_down;
  assign command_dropped = request_q & core_down;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_q <= 1'b0;
    end else if (command_start & command_ready) begin
      request_q <= 1'b1;
    end else if (command_done | command_dropped) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (command_start & command_ready) begin
      command_q <= {command_op, command_addr, command_data};
    end
  end

  //--------------------------------------------------------------------------
  // Core side
  //--------------------------------------------------------------------------

  bsc_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_core)
  );

  assign take = request_core & ~valid_q & ~ack_q & core_link_up & ~reg_down_core;
  assign core_valid = valid_q & ~reg_down_core;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (reg_down_core) begin
        valid_q <= 1'b0;
      end else if (take) begin
        valid_q <= 1'b1;
      end else if (core_done) begin
        valid_q <= 1'b0;
      end
      if (core_valid & core_done) begin
        ack_q <= 1'b1;
      end else if (~request_core) begin
        ack_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      {core_op, core_addr, core_data} <= command_q;
    end
  end

  // Reply, read by the register side once it sees the acknowledge
  logic [23:0] reply_q;

  always_ff @(posedge clk) begin
    if (core_valid & core_done) begin
      reply_q <= core_reply;
    end
  end

  assign command_reply = reply_q;

endmodule
