// Top level of the beam-squint compensating combiner.
// The FFT's subcarriers are registered under the pins and sent to the eight
// chain partitions, whose layer products are summed by the combiner in the
// spine and queued in the output FIFO. The solver reaches the partitions
// through the bus register, and the register file in the register clock
// domain keeps the settings and sends them to the core through the crossings.
module bsc
  import bsc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,

  // FFT
  input  logic                   fft_valid,
  output logic                   fft_ready,
  input  logic [CHAINS*24-1:0]   fft_data,
  input  logic [3:0]             fft_symbol,
  input  logic                   fft_carrier,

  // Equalizer
  output logic                   layer_valid,
  input  logic                   layer_ready,
  output logic [4*LAYER_BITS-1:0] layer_data,
  output logic [3:0]             layer_symbol,
  output logic                   layer_carrier,

  // Registers
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // Test
  input  logic                   scan_en,
  input  logic                   scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int CHAIN_OUT_BITS = 4*PRODUCT_BITS;

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  logic core_rst_n;
  logic reg_domain_rst_n;

  bsc_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n_pin  (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_n)
  );

  bsc_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_n_pin  (reg_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (reg_domain_rst_n)
  );

  // Partition resets, one register stage each
  // Each partition sees the core reset one edge later than the spine. The
  // minimum rst_n length of eight cycles still gives every partition eight
  // reset edges, and nothing enters a partition before the resend is over.
  // The eight registers are equal by design and are placed at their
  // partitions, so they are kept apart in synthesis.
  (* keep *) logic [CHAINS-1:0] chain_rst_n_q;

  always_ff @(posedge clk) begin
    chain_rst_n_q <= {CHAINS{core_rst_n}};
  end

  //--------------------------------------------------------------------------
  // Input stage and partitions
  //--------------------------------------------------------------------------

  logic                        accept;
  logic                        stage1_valid;
  logic [CHAINS*24-1:0]        stage1_data;
  logic [3:0]                  stage1_symbol;
  logic                        stage1_carrier;
  logic                        symbol_start;
  logic                        start_pass;
  logic                        stage12_valid;
  logic [3:0]                  stage12_symbol;
  logic                        stage12_carrier;
  logic [CHAINS*CHAIN_OUT_BITS-1:0] chain_out;

  logic                        solver_enable;
  logic                        solver_slow;
  logic [15:0]                 threshold;
  logic [15:0]                 spacing;
  logic [15:0]                 pilot_mask;
  logic [11:0]                 occupied_first;
  logic [11:0]                 occupied_last;
  logic                        resend_busy;
  logic                        commit_pending;

  bsc_input u_input (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .accept          (accept),
    .fft_data        (fft_data),
    .fft_symbol      (fft_symbol),
    .fft_carrier     (fft_carrier),
    .pilot_mask      (pilot_mask),
    .solver_enable   (solver_enable),
    .stage1_valid    (stage1_valid),
    .stage1_data     (stage1_data),
    .stage1_symbol   (stage1_symbol),
    .stage1_carrier  (stage1_carrier),
    .symbol_start    (symbol_start),
    .start_pass      (start_pass),
    .stage12_valid   (stage12_valid),
    .stage12_symbol  (stage12_symbol),
    .stage12_carrier (stage12_carrier)
  );

  logic [CHAINS-1:0]        sol_sel;
  logic                     sol_req;
  logic                     sol_write;
  logic [SOL_ADDR_BITS-1:0] sol_addr;
  logic [31:0]              sol_wdata;
  logic [CHAINS*64-1:0]     sol_rdata;

  bsc_chain u_chain0 (
    .clk        (clk),
    .rst_n      (chain_rst_n_q[0]),
    .in_valid   (stage1_valid),
    .in_data    (stage1_data[0*24 +: 24]),
    .in_symbol  (stage1_symbol),
    .in_carrier (stage1_carrier),
    .out_data   (chain_out[0*CHAIN_OUT_BITS +: CHAIN_OUT_BITS]),
    .sol_sel    (sol_sel[0]),
    .sol_req    (sol_req),
    .sol_write  (sol_write),
    .sol_addr   (sol_addr),
    .sol_wdata  (sol_wdata),
    .sol_rdata  (sol_rdata[0*64 +: 64]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[0*CHAIN_SCAN +: CHAIN_SCAN]),
    .scan_out   (scan_out[0*CHAIN_SCAN +: CHAIN_SCAN])
  );

  bsc_chain u_chain1 (
    .clk        (clk),
    .rst_n      (chain_rst_n_q[1]),
    .in_valid   (stage1_valid),
    .in_data    (stage1_data[1*24 +: 24]),
    .in_symbol  (stage1_symbol),
    .in_carrier (stage1_carrier),
    .out_data   (chain_out[1*CHAIN_OUT_BITS +: CHAIN_OUT_BITS]),
    .sol_sel    (sol_sel[1]),
    .sol_req    (sol_req),
    .sol_write  (sol_write),
    .sol_addr   (sol_addr),
    .sol_wdata  (sol_wdata),
    .sol_rdata  (sol_rdata[1*64 +: 64]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[1*CHAIN_SCAN +: CHAIN_SCAN]),
    .scan_out   (scan_out[1*CHAIN_SCAN +: CHAIN_SCAN])
  );

  bsc_chain u_chain2 (
    .clk        (clk),
    .rst_n      (chain_rst_n_q[2]),
    .in_valid   (stage1_valid),
    .in_data    (stage1_data[2*24 +: 24]),
    .in_symbol  (stage1_symbol),
    .in_carrier (stage1_carrier),
    .out_data   (chain_out[2*CHAIN_OUT_BITS +: CHAIN_OUT_BITS]),
    .sol_sel    (sol_sel[2]),
    .sol_req    (sol_req),
    .sol_write  (sol_write),
    .sol_addr   (sol_addr),
    .sol_wdata  (sol_wdata),
    .sol_rdata  (sol_rdata[2*64 +: 64]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[2*CHAIN_SCAN +: CHAIN_SCAN]),
    .scan_out   (scan_out[2*CHAIN_SCAN +: CHAIN_SCAN])
  );

  bsc_chain u_chain3 (
    .clk        (clk),
    .rst_n      (chain_rst_n_q[3]),
    .in_valid   (stage1_valid),
    .in_data    (stage1_data[3*24 +: 24]),
    .in_symbol  (stage1_symbol),
    .in_carrier (stage1_carrier),
    .out_data   (chain_out[3*CHAIN_OUT_BITS +: CHAIN_OUT_BITS]),
    .sol_sel    (sol_sel[3]),
    .sol_req    (sol_req),
    .sol_write  (sol_write),
    .sol_addr   (sol_addr),
    .sol_wdata  (sol_wdata),
    .sol_rdata  (sol_rdata[3*64 +: 64]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3*CHAIN_SCAN +: CHAIN_SCAN]),
    .scan_out   (scan_out[3*CHAIN_SCAN +: CHAIN_SCAN])
  );

  bsc_chain u_chain4 (
    .clk        (clk),
    .rst_n      (chain_rst_n_q[4]),
    .in_valid   (stage1_valid),
    .in_data    (stage1_data[4*24 +: 24]),
    .in_symbol  (stage1_symbol),
    .in_carrier (stage1_carrier),
    .out_data   (chain_out[4*CHAIN_OUT_BITS +: CHAIN_OUT_BITS]),
    .sol_sel    (sol_sel[4]),
    .sol_req    (sol_req),
    .sol_write  (sol_write),
    .sol_addr   (sol_addr),
    .sol_wdata  (sol_wdata),
    .sol_rdata  (sol_rdata[4*64 +: 64]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[4*CHAIN_SCAN +: CHAIN_SCAN]),
    .scan_out   (scan_out[4*CHAIN_SCAN +: CHAIN_SCAN])
  );

  bsc_chain u_chain5 (
    .clk        (clk),
    .rst_n      (chain_rst_n_q[5]),
    .in_valid   (stage1_valid),
    .in_data    (stage1_data[5*24 +: 24]),
    .in_symbol  (stage1_symbol),
    .in_carrier (stage1_carrier),
    .out_data   (chain_out[5*CHAIN_OUT_BITS +: CHAIN_OUT_BITS]),
    .sol_sel    (sol_sel[5]),
    .sol_req    (sol_req),
    .sol_write  (sol_write),
    .sol_addr   (sol_addr),
    .sol_wdata  (sol_wdata),
    .sol_rdata  (sol_rdata[5*64 +: 64]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[5*CHAIN_SCAN +: CHAIN_SCAN]),
    .scan_out   (scan_out[5*CHAIN_SCAN +: CHAIN_SCAN])
  );

  bsc_chain u_chain6 (
    .clk        (clk),
    .rst_n      (chain_rst_n_q[6]),
    .in_valid   (stage1_valid),
    .in_data    (stage1_data[6*24 +: 24]),
    .in_symbol  (stage1_symbol),
    .in_carrier (stage1_carrier),
    .out_data   (chain_out[6*CHAIN_OUT_BITS +: CHAIN_OUT_BITS]),
    .sol_sel    (sol_sel[6]),
    .sol_req    (sol_req),
    .sol_write  (sol_write),
    .sol_addr   (sol_addr),
    .sol_wdata  (sol_wdata),
    .sol_rdata  (sol_rdata[6*64 +: 64]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[6*CHAIN_SCAN +: CHAIN_SCAN]),
    .scan_out   (scan_out[6*CHAIN_SCAN +: CHAIN_SCAN])
  );

  bsc_chain u_chain7 (
    .clk        (clk),
    .rst_n      (chain_rst_n_q[7]),
    .in_valid   (stage1_valid),
    .in_data    (stage1_data[7*24 +: 24]),
    .in_symbol  (stage1_symbol),
    .in_carrier (stage1_carrier),
    .out_data   (chain_out[7*CHAIN_OUT_BITS +: CHAIN_OUT_BITS]),
    .sol_sel    (sol_sel[7]),
    .sol_req    (sol_req),
    .sol_write  (sol_write),
    .sol_addr   (sol_addr),
    .sol_wdata  (sol_wdata),
    .sol_rdata  (sol_rdata[7*64 +: 64]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7*CHAIN_SCAN +: CHAIN_SCAN]),
    .scan_out   (scan_out[7*CHAIN_SCAN +: CHAIN_SCAN])
  );

  // The top's own chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:CHAINS*CHAIN_SCAN] = '0;

  //--------------------------------------------------------------------------
  // Combiner and output FIFO
  //--------------------------------------------------------------------------

  logic [4*LAYER_BITS-1:0] layer_result;
  logic                    fft_ready_q;
  logic                    head_valid;

  bsc_combiner u_combiner (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .chain_products (chain_out),
    .layer_result   (layer_result)
  );

  bsc_out_fifo u_out_fifo (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .fft_valid    (fft_valid),
    .hold_ready   (resend_busy),
    .fft_ready_q  (fft_ready_q),
    .accept       (accept),
    .in_valid     (stage12_valid),
    .in_data      (layer_result),
    .in_symbol    (stage12_symbol),
    .in_carrier   (stage12_carrier),
    .layer_ready  (layer_ready),
    .head_valid   (head_valid),
    .head_data    (layer_data),
    .head_symbol  (layer_symbol),
    .head_carrier (layer_carrier)
  );

  // Handshake outputs are gated by the asynchronously asserted reset
  // Each gate is a cell of its own, so that the layout can place it at its pin.
  bsc_port_gate u_fft_ready_gate (
    .value  (fft_ready_q),
    .enable (core_rst_n),
    .gated  (fft_ready)
  );

  bsc_port_gate u_layer_valid_gate (
    .value  (head_valid),
    .enable (core_rst_n),
    .gated  (layer_valid)
  );

  //--------------------------------------------------------------------------
  // Solver and its bus
  //--------------------------------------------------------------------------

  logic                     bus_req;
  logic                     bus_write;
  logic [SOL_ADDR_BITS-1:0] bus_addr;
  logic [31:0]              bus_wdata;
  logic [CHAINS-1:0]        bus_sel;
  logic [63:0]              bus_rdata;
  logic                     solver_busy;
  logic                     pass_done;
  logic [CHAINS-1:0]        accepted;
  logic [CHAINS-1:0]        rejected;
  logic                     overrun;
  logic [CHAINS*PHASE_BITS-1:0] ramp_phase0;
  logic [CHAINS*PHASE_BITS-1:0] ramp_phase1;
  logic [CHAINS*PHASE_BITS-1:0] ramp_slope;

  bsc_solver u_solver (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .symbol_start   (symbol_start),
    .start_pass     (start_pass),
    .slow           (solver_slow),
    .threshold      (threshold),
    .spacing        (spacing),
    .occupied_first (occupied_first),
    .occupied_last  (occupied_last),
    .bus_req        (bus_req),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_sel        (bus_sel),
    .bus_rdata      (bus_rdata),
    .busy           (solver_busy),
    .pass_done      (pass_done),
    .accepted       (accepted),
    .rejected       (rejected),
    .overrun        (overrun),
    .ramp_phase0    (ramp_phase0),
    .ramp_phase1    (ramp_phase1),
    .ramp_slope     (ramp_slope)
  );

  logic                     control_req;
  logic [SOL_ADDR_BITS-1:0] control_addr;
  logic [31:0]              control_wdata;
  logic [CHAINS-1:0]        control_sel;
  logic                     control_grant;

  bsc_bus u_bus (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .solver_req    (bus_req),
    .solver_write  (bus_write),
    .solver_addr   (bus_addr),
    .solver_wdata  (bus_wdata),
    .solver_sel    (bus_sel),
    .solver_rdata  (bus_rdata),
    .control_req   (control_req),
    .control_addr  (control_addr),
    .control_wdata (control_wdata),
    .control_sel   (control_sel),
    .control_grant (control_grant),
    .sol_sel       (sol_sel),
    .sol_req       (sol_req),
    .sol_write     (sol_write),
    .sol_addr      (sol_addr),
    .sol_wdata     (sol_wdata),
    .sol_rdata     (sol_rdata)
  );

  //--------------------------------------------------------------------------
  // Core control
  //--------------------------------------------------------------------------

  logic        core_link_up;
  logic        reg_down_core;
  logic        core_command_valid;
  logic [1:0]  core_command_op;
  logic [11:0] core_command_addr;
  logic [31:0] core_command_data;
  logic        core_command_done;
  logic [23:0] core_command_reply;

  bsc_core_ctrl u_core_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .command_valid  (core_command_valid),
    .command_op     (core_command_op),
    .command_addr   (core_command_addr),
    .command_data   (core_command_data),
    .command_done   (core_command_done),
    .command_reply  (core_command_reply),
    .symbol_start   (symbol_start),
    .ramp_phase0    (ramp_phase0),
    .ramp_phase1    (ramp_phase1),
    .ramp_slope     (ramp_slope),
    .control_req    (control_req),
    .control_addr   (control_addr),
    .control_wdata  (control_wdata),
    .control_sel    (control_sel),
    .control_grant  (control_grant),
    .solver_enable  (solver_enable),
    .solver_slow    (solver_slow),
    .threshold      (threshold),
    .spacing        (spacing),
    .pilot_mask     (pilot_mask),
    .occupied_first (occupied_first),
    .occupied_last  (occupied_last),
    .resend_busy    (resend_busy),
    .commit_pending (commit_pending)
  );

  //--------------------------------------------------------------------------
  // Crossings
  //--------------------------------------------------------------------------

  logic                         core_down;
  logic                         core_held;
  logic                         command_ready;
  logic                         command_start;
  logic [1:0]                   command_op;
  logic [11:0]                  command_addr;
  logic [31:0]                  command_data;
  logic                         command_done;
  logic                         command_dropped;
  logic [23:0]                  command_reply;
  logic                         status_update;
  logic                         status_resend_busy;
  logic                         status_commit_pending;
  logic                         status_solver_busy;
  logic [3:0]                   status_passes;
  logic [3:0]                   status_overruns;
  logic [5:0]                   status_commits;
  logic [5:0]                   status_rejects;
  logic [CHAINS-1:0]            status_last_accepted;
  logic [CHAINS-1:0]            status_last_rejected;

  bsc_cmd_cdc u_cmd_cdc (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_domain_rst_n),
    .core_down       (core_down),
    .command_start   (command_start),
    .command_op      (command_op),
    .command_addr    (command_addr),
    .command_data    (command_data),
    .command_ready   (command_ready),
    .command_done    (command_done),
    .command_dropped (command_dropped),
    .command_reply   (command_reply),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .core_link_up    (core_link_up),
    .reg_down_core   (reg_down_core),
    .core_valid      (core_command_valid),
    .core_op         (core_command_op),
    .core_addr       (core_command_addr),
    .core_data       (core_command_data),
    .core_done       (core_command_done),
    .core_reply      (core_command_reply)
  );

  bsc_status_cdc u_status_cdc (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .resend_busy           (resend_busy),
    .commit_pending        (commit_pending),
    .solver_busy           (solver_busy),
    .pass_done             (pass_done),
    .accepted              (accepted),
    .rejected              (rejected),
    .overrun               (overrun),
    .core_link_up          (core_link_up),
    .reg_down_core         (reg_down_core),
    .reg_clk               (reg_clk),
    .reg_rst_n             (reg_domain_rst_n),
    .core_down             (core_down),
    .core_held             (core_held),
    .status_update         (status_update),
    .status_resend_busy    (status_resend_busy),
    .status_commit_pending (status_commit_pending),
    .status_solver_busy    (status_solver_busy),
    .status_passes         (status_passes),
    .status_overruns       (status_overruns),
    .status_commits        (status_commits),
    .status_rejects        (status_rejects),
    .status_last_accepted  (status_last_accepted),
    .status_last_rejected  (status_last_rejected)
  );

  //--------------------------------------------------------------------------
  // Register file
  //--------------------------------------------------------------------------

  logic reg_ack_q;

  bsc_regfile u_regfile (
    .clk                   (reg_clk),
    .rst_n                 (reg_domain_rst_n),
    .scan_en               (scan_en),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack_q),
    .reg_rdata             (reg_rdata),
    .core_down             (core_down),
    .core_held             (core_held),
    .command_ready         (command_ready),
    .command_start         (command_start),
    .command_op            (command_op),
    .command_addr          (command_addr),
    .command_data          (command_data),
    .command_done          (command_done),
    .command_dropped       (command_dropped),
    .command_reply         (command_reply),
    .status_update         (status_update),
    .status_resend_busy    (status_resend_busy),
    .status_commit_pending (status_commit_pending),
    .status_solver_busy    (status_solver_busy),
    .status_passes         (status_passes),
    .status_overruns       (status_overruns),
    .status_commits        (status_commits),
    .status_rejects        (status_rejects),
    .status_last_accepted  (status_last_accepted),
    .status_last_rejected  (status_last_rejected)
  );

  bsc_port_gate u_reg_ack_gate (
    .value  (reg_ack_q),
    .enable (reg_domain_rst_n),
    .gated  (reg_ack)
  );

endmodule
