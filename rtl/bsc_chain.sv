// Chain partition: one receive chain's pilot capture, ramp rotation and layer weights.
// A subcarrier sampled by the input register at edge n leaves out_data at edge
// n + 7. The ramp and layer groups each carry their bank bit with the
// subcarrier, so a commit takes effect exactly at the symbol boundary.
module bsc_chain
  import bsc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     in_valid,
  input  logic [23:0]              in_data,
  input  logic [3:0]               in_symbol,
  input  logic                     in_carrier,
  output logic [71:0]              out_data,

  input  logic                     sol_sel,
  input  logic                     sol_req,
  input  logic                     sol_write,
  input  logic [SOL_ADDR_BITS-1:0] sol_addr,
  input  logic [31:0]              sol_wdata,
  output logic [63:0]              sol_rdata,

  input  logic                     scan_en,
  input  logic                     scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHAIN_SCAN-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHAIN_SCAN-1:0]    scan_out
);

  logic                          valid_s2;
  logic                          carrier_s2;
  logic                          boundary;
  logic                          restart;
  logic                          valid_s3;
  logic                          carrier_s3;
  logic [11:0]                   index_s3;
  logic [23:0]                   data_s3;
  logic [3:0]                    symbol_tag;
  logic                          capture_s3;
  logic                          pilot_bank;

  logic [1:0][PHASE_BITS-1:0]    start_phase;
  logic [PHASE_BITS-1:0]         slope;
  logic [1:0][1:0][31:0]         layer_weight;
  logic                          layer_bank_s3;
  logic                          layer_bank_s4;
  logic                          layer_bank_s5;
  logic                          layer_bank_s6;
  logic                          layer_bank_s7;
  logic [15:0]                   pilot_mask;
  logic [11:0]                   occupied_first;
  logic [11:0]                   occupied_last;

  logic                          snapshot_read;
  logic                          snapshot_carrier;
  logic                          snapshot_bank;
  logic [7:0]                    snapshot_address;
  logic [1:0][1:0][63:0]         snapshot_data;
  logic [1:0][1:0][SUBBANDS-1:0][2*SUM_BITS-1:0] sums;

  logic signed [ROTATED_BITS-1:0] rotated_i;
  logic signed [ROTATED_BITS-1:0] rotated_q;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  bsc_chain_input u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_symbol (in_symbol),
    .in_carrier(in_carrier),
    .pilot_mask(pilot_mask),
    .valid_s2  (valid_s2),
    .carrier_s2(carrier_s2),
    .boundary  (boundary),
    .restart   (restart),
    .valid_s3  (valid_s3),
    .carrier_s3(carrier_s3),
    .index_s3  (index_s3),
    .data_s3   (data_s3),
    .symbol_tag(symbol_tag),
    .capture_s3(capture_s3),
    .pilot_bank(pilot_bank)
  );

  bsc_chain_port u_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sol_sel         (sol_sel),
    .sol_req         (sol_req),
    .sol_write       (sol_write),
    .sol_addr        (sol_addr),
    .sol_wdata       (sol_wdata),
    .sol_rdata       (sol_rdata),
    .boundary        (boundary),
    .pilot_bank      (pilot_bank),
    .start_phase     (start_phase),
    .slope           (slope),
    .layer_weight    (layer_weight),
    .layer_bank      (layer_bank_s3),
    .pilot_mask      (pilot_mask),
    .occupied_first  (occupied_first),
    .occupied_last   (occupied_last),
    .snapshot_read   (snapshot_read),
    .snapshot_carrier(snapshot_carrier),
    .snapshot_bank   (snapshot_bank),
    .snapshot_address(snapshot_address),
    .snapshot_data   (snapshot_data),
    .sums            (sums)
  );

  bsc_pilot u_pilot (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .valid_s3        (valid_s3),
    .carrier_s3      (carrier_s3),
    .index_s3        (index_s3),
    .data_s3         (data_s3),
    .symbol_tag      (symbol_tag),
    .capture_s3      (capture_s3),
    .pilot_bank      (pilot_bank),
    .occupied_first  (occupied_first),
    .occupied_last   (occupied_last),
    .snapshot_read   (snapshot_read),
    .snapshot_carrier(snapshot_carrier),
    .snapshot_bank   (snapshot_bank),
    .snapshot_address(snapshot_address),
    .snapshot_data   (snapshot_data),
    .sums            (sums)
  );

  bsc_rotator u_rotator (
    .clk        (clk),
    .valid_s2   (valid_s2),
    .carrier_s2 (carrier_s2),
    .restart    (restart),
    .start_phase(start_phase),
    .slope      (slope),
    .data_s3    (data_s3),
    .rotated_i  (rotated_i),
    .rotated_q  (rotated_q)
  );

  // Layer bank bit beside the rotator
  always_ff @(posedge clk) begin
    layer_bank_s4 <= layer_bank_s3;
    layer_bank_s5 <= layer_bank_s4;
    layer_bank_s6 <= layer_bank_s5;
    layer_bank_s7 <= layer_bank_s6;
  end

  bsc_layer u_layer (
    .clk         (clk),
    .rotated_i   (rotated_i),
    .rotated_q   (rotated_q),
    .bank        (layer_bank_s7),
    .layer_weight(layer_weight),
    .out_data    (out_data)
  );

endmodule
