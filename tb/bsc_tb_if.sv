// Clocks and resets of the combiner, and its outputs as sampled at the clock edges
interface bsc_tb_if;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic fft_ready_sample;
  logic layer_valid_sample;
  logic [63:0] layer_data_sample;
  logic [3:0] layer_symbol_sample;
  logic layer_carrier_sample;
  logic reg_ack_sample;
  logic [31:0] reg_rdata_sample;
  logic [34:0] scan_out_sample;

  // Second partition, driven at its own ports
  logic part_clock_on;
  logic part_rst_n;
  logic part_valid;
  logic [23:0] part_data;
  logic [3:0] part_symbol;
  logic part_carrier;
  logic part_req;
  logic [9:0] part_addr;
  logic [31:0] part_wdata;
  logic [71:0] part_out;
endinterface
