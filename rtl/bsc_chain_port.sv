// Solver bus port of the chain partition.
// Bus writes go to the shadow bank of the ramp or layer group, and an armed group
// flips its active-bank bit at the next symbol boundary, so the new bank travels
// with the first subcarrier of the new symbol. A fixed time after the flip the
// new active set is copied into the new shadow. Reads of snapshot words and
// subband sums come back on sol_rdata exactly three edges after they are sampled.
module bsc_chain_port
  import bsc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     sol_sel,
  input  logic                     sol_req,
  input  logic                     sol_write,
  input  logic [SOL_ADDR_BITS-1:0] sol_addr,
  input  logic [31:0]              sol_wdata,
  output logic [63:0]              sol_rdata,

  // Symbol boundary at the input register and the pilot bank of stage 3
  input  logic                     boundary,
  input  logic                     pilot_bank,

  // Ramp for the phase accumulators: start phases from the bank that the
  // subcarrier at the input register carries, slope from the active bank
  output logic [1:0][PHASE_BITS-1:0] start_phase,
  output logic [PHASE_BITS-1:0]    slope,

  // Layer weights of both banks and the layer bank bit of stage 3
  output logic [1:0][1:0][31:0]    layer_weight,
  output logic                     layer_bank,

  // Pilot settings
  output logic [15:0]              pilot_mask,
  output logic [11:0]              occupied_first,
  output logic [11:0]              occupied_last,

  // Snapshot read towards the SRAMs, one edge after the port register
  output logic                     snapshot_read,
  output logic                     snapshot_carrier,
  output logic                     snapshot_bank,
  output logic [7:0]               snapshot_address,
  input  logic [1:0][1:0][63:0]    snapshot_data,
  input  logic [1:0][1:0][SUBBANDS-1:0][2*SUM_BITS-1:0] sums
);

  localparam logic [SOL_ADDR_BITS-1:0] ADDR_LAYER0 = 10'h004;
  localparam logic [SOL_ADDR_BITS-1:0] ADDR_ARM_RAMP = 10'h008;
  localparam logic [SOL_ADDR_BITS-1:0] ADDR_ARM_LAYER = 10'h009;
  localparam logic [SOL_ADDR_BITS-1:0] ADDR_ACTIVE_LAYER0 = 10'h00C;
  localparam logic [SOL_ADDR_BITS-1:0] ADDR_PILOT_MASK = 10'h010;
  localparam logic [SOL_ADDR_BITS-1:0] ADDR_OCCUPIED = 10'h011;

  localparam logic [31:0] WEIGHT_ONE = 32'h0000_4000;

  // The last subcarrier with the old layer bank leaves the layer multipliers
  // four edges after the flip. We copy seven edges after the flip, well inside
  // the window in which the top holds back shadow and arm writes.
  localparam int COPY_DELAY = 7;
  localparam int TIMER_BITS = $clog2(COPY_DELAY + 1);

  if (COPY_DELAY >= COPY_CYCLES) begin : g_copy_check
    $error("copy after the flip ends later than COPY_CYCLES");
  end

  logic                     access;
  logic                     write;
  logic [SOL_ADDR_BITS-1:0] address;
  logic [31:0]              write_data;
  logic                     bus_write;
  logic                     bus_read;

  logic                     ramp_armed;
  logic                     ramp_arm_now;
  logic                     ramp_flip;
  logic                     ramp_bank;
  logic                     ramp_bank_next;
  logic                     layer_armed;
  logic                     layer_arm_now;
  logic                     layer_flip;

  logic [TIMER_BITS-1:0]    copy_timer;
  logic                     copy_now;
  logic                     ramp_copy_pending;
  logic                     layer_copy_pending;
  logic                     ramp_copy;
  logic                     layer_copy;

  logic [1:0][2:0][PHASE_BITS-1:0] ramp_word;
  logic [1:0][2:0]          ramp_load;
  logic [1:0][2:0][PHASE_BITS-1:0] ramp_next;
  logic [1:0][2:0]          ramp_clk;
  logic [1:0][1:0]          layer_load;
  logic [1:0][1:0][31:0]    layer_next;
  logic [1:0][1:0]          layer_clk;

  logic                     word_read_r1;
  logic                     sum_read_r1;
  logic                     read_carrier_r1;
  logic                     read_bank_r1;
  logic [SUBBAND_BITS-1:0]  read_subband_r1;
  logic                     word_read_r2;
  logic                     sum_read_r2;
  logic                     read_carrier_r2;
  logic                     read_bank_r2;
  logic [SUBBAND_BITS-1:0]  read_subband_r2;
  logic [2*SUM_BITS-1:0]    sum_word;
  logic [63:0]              read_word;

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= sol_req & sol_sel;
    end
  end

  always_ff @(posedge clk) begin
    write <= sol_write;
    address <= sol_addr;
    write_data <= sol_wdata;
  end

  assign bus_write = access & write;
  assign bus_read = access & ~write;

  // Arm and flip
  assign ramp_arm_now = ramp_armed | (bus_write & address == ADDR_ARM_RAMP);
  assign layer_arm_now = layer_armed | (bus_write & address == ADDR_ARM_LAYER);
  assign ramp_flip = boundary & ramp_arm_now;
  assign layer_flip = boundary & layer_arm_now;
  assign ramp_bank_next = ramp_bank ^ ramp_flip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ramp_armed <= 1'b0;
      layer_armed <= 1'b0;
      ramp_bank <= 1'b0;
      layer_bank <= 1'b0;
    end else begin
      ramp_armed <= ramp_arm_now & ~boundary;
      layer_armed <= layer_arm_now & ~boundary;
      ramp_bank <= ramp_bank_next;
      layer_bank <= layer_bank ^ layer_flip;
    end
  end

  // Copy of the new active set into the new shadow
  assign copy_now = copy_timer == TIMER_BITS'(1);
  assign ramp_copy = copy_now & ramp_copy_pending;
  assign layer_copy = copy_now & layer_copy_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_timer <= '0;
      ramp_copy_pending <= 1'b0;
      layer_copy_pending <= 1'b0;
    end else begin
      if (ramp_flip || layer_flip) begin
        copy_timer <= TIMER_BITS'(COPY_DELAY);
      end else if (copy_timer != '0) begin
        copy_timer <= copy_timer - TIMER_BITS'(1);
      end
      ramp_copy_pending <= ramp_flip | (ramp_copy_pending & ~copy_now);
      layer_copy_pending <= layer_flip | (layer_copy_pending & ~copy_now);
    end
  end

  // Ramp banks: phase 0, phase 1 and slope at addresses 0 to 2, each behind its own clock gate
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 3; i++) begin
        ramp_load[b][i] = (1'(b) != ramp_bank) & (ramp_copy | (bus_write & address == SOL_ADDR_BITS'(i)));
        ramp_next[b][i] = ramp_copy ? ramp_word[1-b][i] : write_data[PHASE_BITS-1:0];
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_ramp_bank
    for (genvar i = 0; i < 3; i++) begin : g_ramp_word
      bsc_clock_gate u_gate (
        .clk        (clk),
        .enable     (ramp_load[b][i]),
        .rst_n      (rst_n),
        .test_enable(scan_en),
        .gated_clk  (ramp_clk[b][i])
      );

      logic [PHASE_BITS-1:0] value;

      always_ff @(posedge ramp_clk[b][i]) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= ramp_next[b][i];
        end
      end

      assign ramp_word[b][i] = value;
    end
  end

  assign start_phase[0] = ramp_word[ramp_bank_next][0];
  assign start_phase[1] = ramp_word[ramp_bank_next][1];
  assign slope = ramp_word[ramp_bank][2];

  // Layer banks: shadow writes, direct writes to the active bank and the copy
  // Layer l is at ADDR_LAYER0 + l in the shadow and ADDR_ACTIVE_LAYER0 + l in the active bank.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int l = 0; l < 2; l++) begin
        if (1'(b) == layer_bank) begin
          layer_load[b][l] = bus_write & address == (ADDR_ACTIVE_LAYER0 + SOL_ADDR_BITS'(l));
        end else begin
          layer_load[b][l] = layer_copy | (bus_write & address == (ADDR_LAYER0 + SOL_ADDR_BITS'(l)));
        end
        layer_next[b][l] = layer_copy ? layer_weight[1-b][l] : write_data;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_layer_bank
    for (genvar l = 0; l < 2; l++) begin : g_layer_word
      bsc_clock_gate u_gate (
        .clk        (clk),
        .enable     (layer_load[b][l]),
        .rst_n      (rst_n),
        .test_enable(scan_en),
        .gated_clk  (layer_clk[b][l])
      );

      logic [31:0] value;

      always_ff @(posedge layer_clk[b][l]) begin
        if (!rst_n) begin
          value <= WEIGHT_ONE;
        end else begin
          value <= layer_next[b][l];
        end
      end

      assign layer_weight[b][l] = value;
    end
  end

  // Pilot settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_mask <= 16'h0004;
      occupied_first <= 12'd464;
      occupied_last <= 12'd3631;
    end else if (bus_write) begin
      if (address == ADDR_PILOT_MASK) begin
        pilot_mask <= write_data[15:0];
      end
      if (address == ADDR_OCCUPIED) begin
        occupied_first <= write_data[11:0];
        occupied_last <= write_data[27:16];
      end
    end
  end

  // Read request, one edge after the port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_read_r1 <= 1'b0;
      sum_read_r1 <= 1'b0;
    end else begin
      word_read_r1 <= bus_read & ~address[9];
      sum_read_r1 <= bus_read & (address[9:6] == 4'b1000) & ({1'b0, address[4:0]} < 6'(SUBBANDS));
    end
  end

  always_ff @(posedge clk) begin
    read_carrier_r1 <= address[9] ? address[5] : address[8];
    read_bank_r1 <= ~pilot_bank;
    read_subband_r1 <= address[SUBBAND_BITS-1:0];
    snapshot_address <= address[7:0];
  end

  assign snapshot_read = word_read_r1;
  assign snapshot_carrier = read_carrier_r1;
  assign snapshot_bank = read_bank_r1;

  // The SRAM is clocked at the second edge, so its data is muxed at the third
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_read_r2 <= 1'b0;
      sum_read_r2 <= 1'b0;
    end else begin
      word_read_r2 <= word_read_r1;
      sum_read_r2 <= sum_read_r1;
    end
  end

  always_ff @(posedge clk) begin
    read_carrier_r2 <= read_carrier_r1;
    read_bank_r2 <= read_bank_r1;
    read_subband_r2 <= read_subband_r1;
  end

  assign sum_word = sums[read_bank_r2][read_carrier_r2][read_subband_r2];

  always_comb begin
    read_word = '0;
    if (word_read_r2) begin
      read_word = snapshot_data[read_carrier_r2][read_bank_r2];
    end else if (sum_read_r2) begin
      read_word[31:0] = {{(32 - SUM_BITS){sum_word[SUM_BITS-1]}}, sum_word[SUM_BITS-1:0]};
      read_word[63:32] = {{(32 - SUM_BITS){sum_word[2*SUM_BITS-1]}}, sum_word[2*SUM_BITS-1:SUM_BITS]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sol_rdata <= '0;
    end else begin
      sol_rdata <= read_word;
    end
  end

endmodule
