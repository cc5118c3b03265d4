// Four-state reset testbench for the synthesized netlist of either level
`timescale 1ps/1ps

// The netlist has no packages, so the revision byte comes from the RTL's own. The path is from the
// project root, where the flow runs the simulator.
`ifdef RESET_LEVEL_TOP
`include "rtl/bsc_revision_pkg.sv"
`endif

module reset_tb;

  localparam int CLK_HALF = 452;
  localparam int REG_CLK_HALF = 4069;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 300;
  localparam int READY_LIMIT = 20000;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  int failures;

  always #(CLK_HALF) clk = ~clk;
  always #(REG_CLK_HALF) reg_clk = ~reg_clk;

  task automatic fail(string message, bit always_show = 1'b0);
    failures++;
    if (failures <= 20 || always_show) begin
      $display("FAIL reset at %0t ps: %s", $time, message);
    end
  endtask

`ifdef RESET_LEVEL_TOP
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h001;
  localparam logic [31:0] BLOCK_ID = {24'h42_5343, bsc_revision_pkg::REVISION};

  wire fft_ready;
  wire layer_valid;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic reg_req = 1'b0;
  logic [11:0] reg_addr = 12'd0;

  bsc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .fft_valid     (1'b0),
    .fft_ready     (fft_ready),
    .fft_data      ('0),
    .fft_symbol    (4'd0),
    .fft_carrier   (1'b0),
    .layer_valid   (layer_valid),
    .layer_ready   (1'b1),
    .layer_data    (),
    .layer_symbol  (),
    .layer_carrier (),
    .reg_req       (reg_req),
    .reg_write     (1'b0),
    .reg_addr      (reg_addr),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // Core outputs, 0 during the reset and known after it
  int core_cycles_after;
  int ready_cycle = -1;

  always @(negedge clk) begin
    if (!rst_n) begin
      if (fft_ready !== 1'b0) fail($sformatf("fft_ready is %b during the core reset", fft_ready));
      if (layer_valid !== 1'b0) fail($sformatf("layer_valid is %b during the core reset", layer_valid));
    end else begin
      core_cycles_after++;
      if ($isunknown(fft_ready)) fail($sformatf("fft_ready is %b, %0d cycles after the core reset", fft_ready,
                                                core_cycles_after));
      if ($isunknown(layer_valid)) fail($sformatf("layer_valid is %b, %0d cycles after the core reset",
                                                  layer_valid, core_cycles_after));
      if (fft_ready === 1'b1 && ready_cycle < 0) ready_cycle = core_cycles_after;
    end
  end

  // Register port
  always @(negedge reg_clk) begin
    if (!reg_rst_n) begin
      if (reg_ack !== 1'b0) fail($sformatf("reg_ack is %b during the register reset", reg_ack));
    end else if ($isunknown(reg_ack)) begin
      fail($sformatf("reg_ack is %b after the register reset", reg_ack));
    end
  end

  // One read; waited counts the reg_clk cycles to reg_ack
  task automatic read_register(input logic [11:0] address, input string name, output logic [31:0] data,
                               output int waited);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_addr = address;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    if (waited >= 200) begin
      fail($sformatf("no reg_ack for a read of %s", name), 1'b1);
      data = 'x;
    end
  endtask

  // After both resets: the resend must end with fft_ready at 1, then ID and STATUS read exactly
  task automatic check_after_resets(input string order, input logic [31:0] status_expected);
    logic [31:0] id;
    logic [31:0] status;
    int id_waited;
    int status_waited;
    wait (rst_n && reg_rst_n);
    while (ready_cycle < 0 && core_cycles_after < READY_LIMIT) @(posedge clk);
    if (ready_cycle < 0) fail($sformatf("fft_ready still not 1 after %0d cycles", READY_LIMIT), 1'b1);
    repeat (CHECK_CYCLES) @(posedge clk);
    read_register(ADDRESS_ID, "ID", id, id_waited);
    if (id !== BLOCK_ID) fail($sformatf("ID reads %h with %s, expected %h", id, order, BLOCK_ID), 1'b1);
    read_register(ADDRESS_STATUS, "STATUS", status, status_waited);
    if (status !== status_expected) begin
      fail($sformatf("STATUS reads %h with %s, expected %h", status, order, status_expected), 1'b1);
    end
    repeat (8) @(posedge reg_clk);
    $display("reset, %s: %s, %0d clk cycles checked after the core reset, ID %h and STATUS %h read in %0d and %0d reg_clk cycles",
             order, ready_cycle < 0 ? "fft_ready never 1" : $sformatf("fft_ready 1 after %0d clk cycles", ready_cycle),
             core_cycles_after, id, status, id_waited, status_waited);
  endtask

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CLK_HALF) rst_n = 1'b1;
  end

  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #(REG_CLK_HALF) reg_rst_n = 1'b1;
    check_after_resets("rst_n released first", 32'h0000_0010);

    // Both resets again, with the core held for a further REG_RESET_CYCLES after reg_rst_n, so that
    // STATUS.core_reset is set
    @(negedge clk);
    #(CLK_HALF / 2);
    ready_cycle = -1;
    core_cycles_after = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #(REG_CLK_HALF) reg_rst_n = 1'b1;
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #(REG_CLK_HALF) rst_n = 1'b1;
    check_after_resets("reg_rst_n released first", 32'h0000_0011);
    finish();
  end

`else
  wire [71:0] out_data;
  wire [63:0] sol_rdata;
  wire [3:0] scan_out;

  bsc_chain dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (1'b0),
    .in_data    (24'd0),
    .in_symbol  (4'd0),
    .in_carrier (1'b0),
    .out_data   (out_data),
    .sol_sel    (1'b0),
    .sol_req    (1'b0),
    .sol_write  (1'b0),
    .sol_addr   ('0),
    .sol_wdata  (32'd0),
    .sol_rdata  (sol_rdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  // No read is selected, so sol_rdata must be 0 once the reset is over
  int core_cycles_after;

  always @(negedge clk) begin
    if (rst_n) begin
      core_cycles_after++;
      if (sol_rdata !== 64'd0) fail($sformatf("sol_rdata is %h, %0d cycles after the reset", sol_rdata,
                                              core_cycles_after));
      if ($isunknown(scan_out)) fail($sformatf("scan_out is %b, %0d cycles after the reset", scan_out,
                                               core_cycles_after));
    end
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CLK_HALF) rst_n = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("reset: %0d clk cycles checked after the reset", core_cycles_after);
    finish();
  end
`endif

  task automatic finish();
    if (failures == 0) begin
      $display("reset: PASS");
    end else begin
      $error("reset: FAIL, %0d failures", failures);
    end
    $finish;
  endtask

endmodule
