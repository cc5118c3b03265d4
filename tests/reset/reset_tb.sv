// Four-state reset testbench for the synthesized netlist of either level
`timescale 1ps/1ps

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

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CLK_HALF) rst_n = 1'b1;
  end

  initial begin
    logic [31:0] id;
    int waited;
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #(REG_CLK_HALF) reg_rst_n = 1'b1;

    // The resend after the core reset must end with fft_ready at 1
    wait (rst_n);
    while (ready_cycle < 0 && core_cycles_after < READY_LIMIT) @(posedge clk);
    if (ready_cycle < 0) fail($sformatf("fft_ready still not 1 after %0d cycles", READY_LIMIT), 1'b1);
    repeat (CHECK_CYCLES) @(posedge clk);

    // One read of ID shows that the register port completes an access
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_addr = 12'h000;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    id = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    if (waited >= 200) fail("no reg_ack for a read of ID", 1'b1);
    else if (id !== 32'h42534301) fail($sformatf("ID reads %h", id), 1'b1);
    repeat (8) @(posedge reg_clk);

    $display("reset: %s, %0d clk cycles checked after the core reset, ID read in %0d reg_clk cycles",
             ready_cycle < 0 ? "fft_ready never 1" : $sformatf("fft_ready 1 after %0d clk cycles", ready_cycle),
             core_cycles_after, waited);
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
