// Pilot sequence and derotation.
// Every carrier runs its own 15-bit LFSR, seeded at k = 0 from the carrier and
// the symbol tag, and steps it twice for every pilot (k a multiple of 8) to get
// the QPSK symbol p = a + jb. The pilot is derotated by conj(p), which with
// a, b = +-1 only needs additions.
module bsc_qpsk
  import bsc_pkg::*;
(
  input  logic                         clk,

  // Stage 3
  input  logic                         valid_s3,
  input  logic                         carrier_s3,
  input  logic [11:0]                  index_s3,
  input  logic [3:0]                   symbol_tag,
  input  logic [23:0]                  data_s3,

  output logic signed [SAMPLE_BITS+1:0] derotated_i,
  output logic signed [SAMPLE_BITS+1:0] derotated_q
);

  localparam logic [8:0] SEED_LOW = 9'h0A5;

  logic [14:0] state [2];
  logic [14:0] current;
  logic [14:0] advanced;
  logic        pilot;
  logic        flip_a;
  logic        flip_b;
  logic signed [SAMPLE_BITS:0] sample_i;
  logic signed [SAMPLE_BITS:0] sample_q;
  logic signed [SAMPLE_BITS:0] a_times_i;
  logic signed [SAMPLE_BITS:0] a_times_q;
  logic signed [SAMPLE_BITS:0] b_times_i;
  logic signed [SAMPLE_BITS:0] b_times_q;

  // Sequence state of this pilot and the state after its two steps
  assign pilot = valid_s3 & (index_s3[2:0] == 3'd0);
  assign current = (index_s3 == 12'd0) ? {1'b1, carrier_s3, symbol_tag, SEED_LOW} : state[carrier_s3];
  assign advanced = {current[12:0], current[14] ^ current[13], current[13] ^ current[12]};
  assign flip_a = current[14];
  assign flip_b = current[13];

  always_ff @(posedge clk) begin
    if (pilot) begin
      state[carrier_s3] <= advanced;
    end
  end

  // Derotation: d_i = a*I + b*Q, d_q = a*Q - b*I
  assign sample_i = (SAMPLE_BITS + 1)'(signed'(data_s3[11:0]));
  assign sample_q = (SAMPLE_BITS + 1)'(signed'(data_s3[23:12]));
  assign a_times_i = flip_a ? -sample_i : sample_i;
  assign a_times_q = flip_a ? -sample_q : sample_q;
  assign b_times_i = flip_b ? -sample_i : sample_i;
  assign b_times_q = flip_b ? -sample_q : sample_q;
  // One bit wider than the terms, because I = Q = -2048 with a = b = -1 gives 4096
  assign derotated_i = (SAMPLE_BITS + 2)'(a_times_i) + (SAMPLE_BITS + 2)'(b_times_q);
  assign derotated_q = (SAMPLE_BITS + 2)'(a_times_q) - (SAMPLE_BITS + 2)'(b_times_i);

endmodule
