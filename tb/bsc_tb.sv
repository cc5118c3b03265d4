// Self-checking top-level testbench of the combiner
module bsc_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import bsc_tb_pkg::*;
  import bsc_tb_tests_pkg::*;

  bsc_tb_if port_if ();

  // Inputs are driven from the clock edges; outputs reach the bench as samples taken there
  logic fft_valid;
  logic [191:0] fft_data;
  logic [3:0] fft_symbol;
  logic fft_carrier;
  logic layer_ready;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic scan_en;
  logic scan_mode;
  logic [34:0] scan_in;
  logic fft_ready;
  logic layer_valid;
  logic [63:0] layer_data;
  logic [3:0] layer_symbol;
  logic layer_carrier;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [34:0] scan_out;

  bsc dut (
    .clk           (port_if.clk),
    .rst_n         (port_if.rst_n),
    .reg_clk       (port_if.reg_clk),
    .reg_rst_n     (port_if.reg_rst_n),
    .fft_valid     (fft_valid),
    .fft_ready     (fft_ready),
    .fft_data      (fft_data),
    .fft_symbol    (fft_symbol),
    .fft_carrier   (fft_carrier),
    .layer_valid   (layer_valid),
    .layer_ready   (layer_ready),
    .layer_data    (layer_data),
    .layer_symbol  (layer_symbol),
    .layer_carrier (layer_carrier),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Second partition, clocked only while the partition test drives it
  logic part_clk;
  logic [63:0] part_rdata;
  logic [3:0] part_scan_out;

  assign part_clk = port_if.clk & port_if.part_clock_on;

  // Partition inputs, moved to the falling edge
  // Class writes through the virtual interface did not always reach the gates ahead of the
  // netlist's input registers in gate-level simulation, so module variables carry them.
  logic part_valid;
  logic [23:0] part_data;
  logic [3:0] part_symbol;
  logic part_carrier;
  logic part_req;
  logic [9:0] part_addr;
  logic [31:0] part_wdata;

  always @(negedge port_if.clk) begin
    part_valid <= port_if.part_valid;
    part_data <= port_if.part_data;
    part_symbol <= port_if.part_symbol;
    part_carrier <= port_if.part_carrier;
    part_req <= port_if.part_req;
    part_addr <= port_if.part_addr;
    part_wdata <= port_if.part_wdata;
  end

  bsc_chain partition (
    .clk        (part_clk),
    .rst_n      (port_if.part_rst_n),
    .in_valid   (part_valid),
    .in_data    (part_data),
    .in_symbol  (part_symbol),
    .in_carrier (part_carrier),
    .out_data   (port_if.part_out),
    .sol_sel    (1'b1),
    .sol_req    (part_req),
    .sol_write  (1'b1),
    .sol_addr   (part_addr),
    .sol_wdata  (part_wdata),
    .sol_rdata  (part_rdata),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (4'b0000),
    .scan_out   (part_scan_out)
  );

  Tests bench;
  bit clocks_on = 1'b0;

  // Clocks
  initial begin : core_clock
    port_if.clk = 1'b0;
    wait (clocks_on);
    forever begin
      #(bench.clk_period / 2.0);
      port_if.clk = ~port_if.clk;
    end
  end

  initial begin : register_clock
    port_if.reg_clk = 1'b0;
    wait (clocks_on);
    #(bench.reg_phase);
    forever begin
      #(bench.reg_period / 2.0);
      port_if.reg_clk = ~port_if.reg_clk;
    end
  end

  // Core clock domain: the bench checks and decides, the inputs change after the edge
  always @(posedge port_if.clk) begin
    if (bench != null) begin
      port_if.fft_ready_sample = fft_ready;
      port_if.layer_valid_sample = layer_valid;
      port_if.layer_data_sample = layer_data;
      port_if.layer_symbol_sample = layer_symbol;
      port_if.layer_carrier_sample = layer_carrier;
      port_if.scan_out_sample = scan_out;
      bench.core_edge();
      fft_valid <= bench.drive_valid;
      fft_data <= bench.drive_data;
      fft_symbol <= bench.drive_symbol;
      fft_carrier <= bench.drive_carrier;
      layer_ready <= bench.drive_ready;
      scan_in <= bench.drive_scan;
    end
  end

  always @(posedge port_if.reg_clk) begin
    if (bench != null) begin
      port_if.reg_ack_sample = reg_ack;
      port_if.reg_rdata_sample = reg_rdata;
      bench.register_edge();
      reg_req <= bench.drive_req;
      reg_write <= bench.drive_write;
      reg_addr <= bench.drive_addr;
      reg_wdata <= bench.drive_wdata;
    end
  end

  // Reset events, and the handshakes gated at once when a reset pin falls
  always @(negedge port_if.rst_n) begin
    if (bench != null && bench.started) begin
      bench.core_reset_begin();
      #0.001;
      if (fft_ready !== 1'b0 || layer_valid !== 1'b0) begin
        bench.fail("fft_ready or layer_valid still 1 after rst_n fell");
      end
    end
  end

  always @(posedge port_if.rst_n) begin
    if (bench != null && bench.started) begin
      bench.core_reset_end();
    end
  end

  always @(negedge port_if.reg_rst_n) begin
    if (bench != null && bench.started) begin
      bench.reg_reset_begin();
      #0.001;
      if (reg_ack !== 1'b0) begin
        bench.fail("reg_ack still 1 after reg_rst_n fell");
      end
    end
  end

  always @(posedge port_if.reg_rst_n) begin
    if (bench != null && bench.started) begin
      bench.reg_reset_end();
    end
  end

  // Watchdog
  initial begin : watchdog
    #120000;
    $display("ERROR: watchdog, the run did not end within 120 us");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    fft_valid = 1'b0;
    fft_data = '0;
    fft_symbol = '0;
    fft_carrier = 1'b0;
    layer_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    port_if.part_clock_on = 1'b0;
    port_if.part_rst_n = 1'b1;
    port_if.part_valid = 1'b0;
    port_if.part_data = '0;
    port_if.part_symbol = '0;
    port_if.part_carrier = 1'b0;
    port_if.part_req = 1'b0;
    port_if.part_addr = '0;
    port_if.part_wdata = '0;
    bench = new(port_if);
    clocks_on = 1'b1;
    bench.run();
  end

endmodule
