// Phase ramp rotation of the chain partition.
// Each carrier has a phase accumulator that loads the start phase at k = 0 and
// adds the slope for every later subcarrier, which gives phase + k * slope
// modulo 2^24. The sine table turns the phase into cosine and sine, and the
// data, delayed beside it, is multiplied by exp(-j phi) in two stages. The
// 15-bit magnitudes are split into a high and a low part so that each stage
// holds only a 13 x 8 multiply-add.
module bsc_rotator
  import bsc_pkg::*;
(
  input  logic                         clk,

  // Input register (stage 2)
  input  logic                         valid_s2,
  input  logic                         carrier_s2,
  input  logic                         restart,
  input  logic [1:0][PHASE_BITS-1:0]   start_phase,
  input  logic [PHASE_BITS-1:0]        slope,

  // Stage 3 data: I [11:0], Q [23:12]
  input  logic [23:0]                  data_s3,

  // Stage 7
  output logic signed [ROTATED_BITS-1:0] rotated_i,
  output logic signed [ROTATED_BITS-1:0] rotated_q
);

  localparam int TERM_BITS = SAMPLE_BITS + 1;
  localparam int PART_BITS = 22;
  // |I*c + Q*s| stays below 2^27
  localparam int FULL_BITS = 28;

  logic [PHASE_BITS-1:0] accumulator [2];
  logic [PHASE_BITS-1:0] phase_next;
  logic [PHASE_BITS-7:0] phase_s3;

  logic                  sin_negative;
  logic                  cos_negative;
  logic [14:0]           sin_magnitude;
  logic [14:0]           cos_magnitude;

  logic [23:0]           data_s4;
  logic signed [TERM_BITS-1:0] sample_i;
  logic signed [TERM_BITS-1:0] sample_q;
  logic signed [TERM_BITS-1:0] i_cos_term;
  logic signed [TERM_BITS-1:0] i_sin_term;
  logic signed [TERM_BITS-1:0] q_cos_term;
  logic signed [TERM_BITS-1:0] q_sin_term;

  logic signed [8:0]     cos_low;
  logic signed [8:0]     cos_high;
  logic signed [8:0]     sin_low;
  logic signed [8:0]     sin_high;
  logic signed [PART_BITS-1:0] i_low;
  logic signed [PART_BITS-1:0] i_high;
  logic signed [PART_BITS-1:0] q_low;
  logic signed [PART_BITS-1:0] q_high;
  logic signed [FULL_BITS-1:0] i_full;
  logic signed [FULL_BITS-1:0] q_full;

  // Phase accumulators (stage 3)
  assign phase_next = restart ? start_phase[carrier_s2] : accumulator[carrier_s2] + slope;

  // The six low phase bits only carry into the accumulators
  always_ff @(posedge clk) begin
    if (valid_s2) begin
      accumulator[carrier_s2] <= phase_next;
    end
    phase_s3 <= phase_next[PHASE_BITS-1:6];
  end

  // Cosine and sine (stages 4 and 5)
  bsc_sine_table u_sine_table (
    .clk          (clk),
    .phase_s3     (phase_s3),
    .sin_negative (sin_negative),
    .cos_negative (cos_negative),
    .sin_magnitude(sin_magnitude),
    .cos_magnitude(cos_magnitude)
  );

  // Signed data terms (stage 5)
  // r_i = I*c + Q*s and r_q = Q*c - I*s, with the signs of c and s moved onto
  // the data so that the multipliers see unsigned magnitudes.
  always_ff @(posedge clk) begin
    data_s4 <= data_s3;
  end

  assign sample_i = TERM_BITS'(signed'(data_s4[11:0]));
  assign sample_q = TERM_BITS'(signed'(data_s4[23:12]));

  always_ff @(posedge clk) begin
    i_cos_term <= cos_negative ? -sample_i : sample_i;
    i_sin_term <= sin_negative ? -sample_q : sample_q;
    q_cos_term <= cos_negative ? -sample_q : sample_q;
    q_sin_term <= sin_negative ? sample_i : -sample_i;
  end

  // Multiply, low and high parts of the magnitudes (stage 6)
  assign cos_low = {1'b0, cos_magnitude[7:0]};
  assign cos_high = {2'b00, cos_magnitude[14:8]};
  assign sin_low = {1'b0, sin_magnitude[7:0]};
  assign sin_high = {2'b00, sin_magnitude[14:8]};

  always_ff @(posedge clk) begin
    i_low <= PART_BITS'(i_cos_term * cos_low) + PART_BITS'(i_sin_term * sin_low);
    i_high <= PART_BITS'(i_cos_term * cos_high) + PART_BITS'(i_sin_term * sin_high);
    q_low <= PART_BITS'(q_cos_term * cos_low) + PART_BITS'(q_sin_term * sin_low);
    q_high <= PART_BITS'(q_cos_term * cos_high) + PART_BITS'(q_sin_term * sin_high);
  end

  // Combine and scale by 2^-11 (stage 7)
  assign i_full = (FULL_BITS'(i_high) <<< 8) + FULL_BITS'(i_low);
  assign q_full = (FULL_BITS'(q_high) <<< 8) + FULL_BITS'(q_low);

  always_ff @(posedge clk) begin
    rotated_i <= i_full[11 +: ROTATED_BITS];
    rotated_q <= q_full[11 +: ROTATED_BITS];
  end

endmodule
