// Pilot capture of the chain partition.
// Every pilot of a capturing symbol is derotated, paired with the pilot before
// it into a 64-bit word and written to the SRAM of its carrier and pilot bank.
// A running sum per carrier adds the occupied pilots of the current subband,
// with the occupied bins taken at the carrier's first subcarrier, and is copied
// into the subband's register at its last pilot. The same SRAMs serve the
// solver port's snapshot reads of the other bank.
module bsc_pilot
  import bsc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 scan_mode,

  // Stage 3
  input  logic                 valid_s3,
  input  logic                 carrier_s3,
  input  logic [11:0]          index_s3,
  input  logic [23:0]          data_s3,
  input  logic [3:0]           symbol_tag,
  input  logic                 capture_s3,
  input  logic                 pilot_bank,

  input  logic [11:0]          occupied_first,
  input  logic [11:0]          occupied_last,

  // Snapshot read, indexed by carrier and bank
  input  logic                 snapshot_read,
  input  logic                 snapshot_carrier,
  input  logic                 snapshot_bank,
  input  logic [7:0]           snapshot_address,
  output logic [1:0][1:0][63:0] snapshot_data,

  // Subband sums, Q [39:20] and I [19:0], indexed by bank, carrier and subband
  output logic [1:0][1:0][SUBBANDS-1:0][2*SUM_BITS-1:0] sums
);

  localparam int DEROTATED_BITS = SAMPLE_BITS + 2;
  localparam int PILOT_SHIFT = $clog2(PILOTS_PER_SUBBAND);

  logic signed [DEROTATED_BITS-1:0] derotated_i;
  logic signed [DEROTATED_BITS-1:0] derotated_q;

  logic [11:0]                 symbol_first [2];
  logic [11:0]                 symbol_last [2];
  logic [11:0]                 first_bin;
  logic [11:0]                 last_bin;

  logic                        write_s4;
  logic                        carrier_s4;
  logic                        bank_s4;
  logic [8:0]                  pilot_s4;
  logic                        occupied_s4;
  logic signed [DEROTATED_BITS-1:0] pilot_i_s4;
  logic signed [DEROTATED_BITS-1:0] pilot_q_s4;

  logic [1:0][2*DEROTATED_BITS-1:0] pack;
  logic [1:0][63:0]            pair_word;

  logic                        subband_first;
  logic                        subband_last;
  logic signed [SUM_BITS-1:0]  add_i;
  logic signed [SUM_BITS-1:0]  add_q;
  logic signed [SUM_BITS-1:0]  running_i [2];
  logic signed [SUM_BITS-1:0]  running_q [2];

  logic                        sum_load_s5;
  logic                        sum_carrier_s5;
  logic                        sum_bank_s5;
  logic [SUBBAND_BITS-1:0]     sum_subband_s5;
  logic [1:0][1:0][SUBBANDS-1:0] sum_load;
  logic [1:0][1:0][SUBBANDS-1:0] sum_clk;

  // Derotation
  bsc_qpsk u_qpsk (
    .clk        (clk),
    .valid_s3   (valid_s3),
    .carrier_s3 (carrier_s3),
    .index_s3   (index_s3),
    .symbol_tag (symbol_tag),
    .data_s3    (data_s3),
    .derotated_i(derotated_i),
    .derotated_q(derotated_q)
  );

  // Occupied bins, held for each carrier from its first subcarrier of the symbol
  assign first_bin = (index_s3 == 12'd0) ? occupied_first : symbol_first[carrier_s3];
  assign last_bin = (index_s3 == 12'd0) ? occupied_last : symbol_last[carrier_s3];

  always_ff @(posedge clk) begin
    if (valid_s3 && index_s3 == 12'd0) begin
      symbol_first[carrier_s3] <= occupied_first;
      symbol_last[carrier_s3] <= occupied_last;
    end
  end

  // Stage 4 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_s4 <= 1'b0;
    end else begin
      write_s4 <= capture_s3 & (index_s3[2:0] == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    carrier_s4 <= carrier_s3;
    bank_s4 <= pilot_bank;
    pilot_s4 <= index_s3[11:3];
    occupied_s4 <= (index_s3 >= first_bin) & (index_s3 <= last_bin);
    pilot_i_s4 <= derotated_i;
    pilot_q_s4 <= derotated_q;
  end

  // Pilot pairs: the even pilot waits in its carrier's pack register
  always_ff @(posedge clk) begin
    if (write_s4 && !pilot_s4[0]) begin
      pack[carrier_s4] <= {pilot_q_s4, pilot_i_s4};
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      pair_word[c][63:32] = {16'(pilot_q_s4), 16'(pilot_i_s4)};
      pair_word[c][31:16] = 16'(signed'(pack[c][2*DEROTATED_BITS-1:DEROTATED_BITS]));
      pair_word[c][15:0] = 16'(signed'(pack[c][DEROTATED_BITS-1:0]));
    end
  end

  // Snapshot SRAMs: carrier 0 and 1, bank 0 and 1
  for (genvar c = 0; c < 2; c++) begin : g_carrier
    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic pilot_write;
      logic solver_read;

      assign pilot_write = write_s4 & pilot_s4[0] & (carrier_s4 == 1'(c)) & (bank_s4 == 1'(b));
      assign solver_read = snapshot_read & (snapshot_carrier == 1'(c)) & (snapshot_bank == 1'(b));

      bsc_sram_256x64 u_sram (
        .clk       (clk),
        .enable    (pilot_write | solver_read),
        .write     (pilot_write),
        .address   (pilot_write ? pilot_s4[8:1] : snapshot_address),
        .write_data(pair_word[c]),
        .read_data (snapshot_data[c][b]),
        .scan_mode (scan_mode)
      );
    end
  end

  // Running subband sums (stage 5)
  assign subband_first = pilot_s4[PILOT_SHIFT-1:0] == '0;
  assign subband_last = pilot_s4[PILOT_SHIFT-1:0] == '1;
  assign add_i = occupied_s4 ? SUM_BITS'(pilot_i_s4) : '0;
  assign add_q = occupied_s4 ? SUM_BITS'(pilot_q_s4) : '0;

  always_ff @(posedge clk) begin
    if (write_s4) begin
      running_i[carrier_s4] <= (subband_first ? '0 : running_i[carrier_s4]) + add_i;
      running_q[carrier_s4] <= (subband_first ? '0 : running_q[carrier_s4]) + add_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_load_s5 <= 1'b0;
    end else begin
      sum_load_s5 <= write_s4 & subband_last;
    end
  end

  always_ff @(posedge clk) begin
    sum_carrier_s5 <= carrier_s4;
    sum_bank_s5 <= bank_s4;
    sum_subband_s5 <= pilot_s4[8:PILOT_SHIFT];
  end

  // Subband sum registers (stage 6), one clock gate each
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < 2; c++) begin
        for (int s = 0; s < SUBBANDS; s++) begin
          sum_load[b][c][s] = sum_load_s5 & (sum_bank_s5 == 1'(b)) & (sum_carrier_s5 == 1'(c)) & (sum_subband_s5 == SUBBAND_BITS'(s));
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_sum_bank
    for (genvar c = 0; c < 2; c++) begin : g_sum_carrier
      for (genvar s = 0; s < SUBBANDS; s++) begin : g_sum
        bsc_clock_gate u_gate (
          .clk        (clk),
          .enable     (sum_load[b][c][s]),
          .rst_n      (rst_n),
          .test_enable(scan_en),
          .gated_clk  (sum_clk[b][c][s])
        );

        logic [2*SUM_BITS-1:0] value;

        always_ff @(posedge sum_clk[b][c][s]) begin
          value <= {running_q[c], running_i[c]};
        end

        assign sums[b][c][s] = value;
      end
    end
  end

endmodule
