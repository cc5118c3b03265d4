// Shared sizes of the combiner and its chain partition
package bsc_pkg;

  // Fit subbands per carrier: 8, 16 or 32
  localparam int SUBBANDS = 32;
  localparam int SUBBAND_BITS = $clog2(SUBBANDS);
  localparam int PILOTS = 512;
  localparam int PILOTS_PER_SUBBAND = PILOTS / SUBBANDS;

  localparam int CHAINS = 8;
  localparam int SAMPLE_BITS = 12;
  localparam int SUM_BITS = 20;
  localparam int PHASE_BITS = 24;
  localparam int ROTATED_BITS = 17;
  localparam int PRODUCT_BITS = 18;
  localparam int WEIGHT_BITS = 16;
  localparam int LAYER_BITS = 16;

  // Scan chains: four per partition, two in clk and one in reg_clk at the top
  localparam int CHAIN_SCAN = 4;
  localparam int SCAN_CHAINS = CHAINS * CHAIN_SCAN + 3;

  // Solver bus
  localparam int SOL_ADDR_BITS = 10;
  localparam int SOL_READ_CYCLES = 3;

  // Partition latency from its input register edge to its output register edge
  localparam int CHAIN_LATENCY = 7;

  // Copy of the new active set into the new shadow bank ends this many cycles after a flip
  localparam int COPY_CYCLES = 16;

  // Commands from the register file to the core control
  localparam logic [1:0] OP_SETTING = 2'd0;
  localparam logic [1:0] OP_ACTIVE = 2'd1;
  localparam logic [1:0] OP_RESEND_DONE = 2'd2;
  localparam logic [1:0] OP_READ_RAMP = 2'd3;

endpackage
