// Input register under the FFT pins, symbol tracking and the tag delay line.
// Every accepted transfer is registered once here (stage 1) and fans out to
// the eight partitions. The pins go straight into registers, and the symbol
// boundary and the pilot decision are made from stage 1 with the partition's
// rules, so symbol_start and start_pass are 1 in the cycle in which the first
// transfer of a symbol stands in stage 1. The valid bit and the tags wait in
// a delay line until the combiner's result for them leaves stage 12.
module bsc_input
  import bsc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // FFT side
  input  logic                    accept,
  input  logic [CHAINS*24-1:0]    fft_data,
  input  logic [3:0]              fft_symbol,
  input  logic                    fft_carrier,

  // Settings
  input  logic [15:0]             pilot_mask,
  input  logic                    solver_enable,

  // Stage 1 towards the partitions
  output logic                    stage1_valid,
  output logic [CHAINS*24-1:0]    stage1_data,
  output logic [3:0]              stage1_symbol,
  output logic                    stage1_carrier,

  // Solver
  output logic                    symbol_start,
  output logic                    start_pass,

  // Stage 12, beside the combiner result
  output logic                    stage12_valid,
  output logic [3:0]              stage12_symbol,
  output logic                    stage12_carrier
);

  // Partition input register, partition pipeline, three combiner stages
  localparam int DELAY = 1 + CHAIN_LATENCY + 3;

  logic       tag_seen_q;
  logic [3:0] tag_q;
  logic       pilot_symbol_q;
  logic       boundary;

  // Stage 1 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= accept;
    end
  end

  // Data and tags are only looked at beside a valid bit, so they need no enable
  always_ff @(posedge clk) begin
    stage1_data <= fft_data;
    stage1_symbol <= fft_symbol;
    stage1_carrier <= fft_carrier;
  end

  // Symbol boundary at stage 1
  // After a reset the tag is unknown, so the first transfer starts no symbol.
  assign boundary = stage1_valid & tag_seen_q & (stage1_symbol != tag_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_seen_q <= 1'b0;
      tag_q <= '0;
    end else if (stage1_valid) begin
      tag_seen_q <= 1'b1;
      tag_q <= stage1_symbol;
    end
  end

  // Pilot capture of the current symbol
  // The partition decides capture one edge after its input register, with a
  // mask that reaches it two edges after ours. We decide at stage 1, one edge
  // before its input register, so we look the tag up in a copy of the mask
  // that is one edge late and get the same answer for every write timing.
  // The partial symbol after a reset captures nothing.
  logic [15:0] pilot_mask_q;

  always_ff @(posedge clk) begin
    pilot_mask_q <= pilot_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_symbol_q <= 1'b0;
    end else if (boundary) begin
      pilot_symbol_q <= pilot_mask_q[stage1_symbol];
    end
  end

  // Solver start for the symbol that the boundary closes
  assign symbol_start = boundary;
  assign start_pass = boundary & pilot_symbol_q & solver_enable;

  // Valid and tag delay line to stage 12
  logic [DELAY-1:0] valid_line_q;
  logic [3:0]       symbol_line_q  [DELAY];
  logic             carrier_line_q [DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line_q <= '0;
    end else begin
      valid_line_q <= {valid_line_q[DELAY-2:0], stage1_valid};
    end
  end

  always_ff @(posedge clk) begin
    symbol_line_q[0] <= stage1_symbol;
    carrier_line_q[0] <= stage1_carrier;
    for (int stage = 1; stage < DELAY; stage++) begin
      symbol_line_q[stage] <= symbol_line_q[stage-1];
      carrier_line_q[stage] <= carrier_line_q[stage-1];
    end
  end

  assign stage12_valid = valid_line_q[DELAY-1];
  assign stage12_symbol = symbol_line_q[DELAY-1];
  assign stage12_carrier = carrier_line_q[DELAY-1];

endmodule
