// Residual pass of the solver: pilot phases from the new ramp, energies and the ratio test
//
// Each snapshot word of a chain holds pilots 2w and 2w+1 of one carrier. We
// give them phi = phase_c + k * slope with k = 8n, formed exactly as the
// rotator forms it, and the two CORDIC lanes turn them back by phi. Occupied
// pilots add the squares of their real and imaginary parts into E_re and E_im,
// and after the last word of the chain E_im * 65536 < T * E_re decides it by
// sixteen steps of shift and add. The lane gain scales both energies alike.
module bsc_residual
  import bsc_pkg::*;
#(
  parameter int WIDTH = 17,
  parameter int ANGLE_BITS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic [15:0]           threshold,
  input  logic [9:0]            pilot_first,
  input  logic [9:0]            pilot_last,
  input  logic [23:0]           phase0,
  input  logic [23:0]           phase1,
  input  logic [23:0]           slope,
  input  logic                  word_valid,
  output logic [ANGLE_BITS-1:0] angle_even,
  output logic [ANGLE_BITS-1:0] angle_odd,
  output logic                  used_even,
  output logic                  used_odd,
  output logic                  word_last,
  input  logic                  rotated_valid,
  input  logic [WIDTH-1:0]      even_x,
  input  logic [WIDTH-1:0]      even_y,
  input  logic [WIDTH-1:0]      odd_x,
  input  logic [WIDTH-1:0]      odd_y,
  input  logic                  rotated_even_used,
  input  logic                  rotated_odd_used,
  input  logic                  rotated_last,
  output logic                  decision_valid,
  output logic                  decision_accept
);

  localparam int LOW_BITS = 7;
  localparam int HIGH_BITS = WIDTH - LOW_BITS;
  localparam int PARTS_BITS = 2 * HIGH_BITS + (HIGH_BITS + LOW_BITS + 1) + 2 * LOW_BITS;
  localparam int SQUARE_BITS = 2 * WIDTH - 2;
  localparam int ENERGY_BITS = SQUARE_BITS + 10;
  localparam int LIMIT_BITS = ENERGY_BITS + 16;

  // Pilot phases of the arriving word. The ramp is taken from the fit at the
  // first word of a chain, long before the fit can finish the next chain.
  logic [8:0]  word_q;
  logic [23:0] next_phase_q;
  logic [23:0] carrier1_phase_q;
  logic [23:0] slope_q;
  logic [23:0] slope_now;
  logic [23:0] phase_even;
  logic [23:0] phase_odd;
  logic [8:0]  pilot_even;
  logic [8:0]  pilot_odd;

  always_comb begin
    slope_now = (word_q == 9'd0) ? slope : slope_q;
    if (word_q[7:0] != 8'd0) begin
      phase_even = next_phase_q;
    end else if (word_q[8]) begin
      phase_even = carrier1_phase_q;
    end else begin
      phase_even = phase0;
    end
    phase_odd = phase_even + (slope_now << 3);
    pilot_even = {word_q[7:0], 1'b0};
    pilot_odd = {word_q[7:0], 1'b1};
  end

  assign angle_even = ANGLE_BITS'(phase_even >> (24 - ANGLE_BITS));
  assign angle_odd = ANGLE_BITS'(phase_odd >> (24 - ANGLE_BITS));
  assign used_even = {1'b0, pilot_even} >= pilot_first && {1'b0, pilot_even} <= pilot_last;
  assign used_odd = {1'b0, pilot_odd} >= pilot_first && {1'b0, pilot_odd} <= pilot_last;
  assign word_last = word_q == 9'd511;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      word_q <= 9'd0;
    end else if (word_valid) begin
      word_q <= word_q + 9'd1;
    end
    if (word_valid) begin
      next_phase_q <= phase_even + (slope_now << 4);
      if (word_q == 9'd0) begin
        carrier1_phase_q <= phase1;
        slope_q <= slope;
      end
    end
  end

  // Squares in two stages: partial products of the signed high part and the
  // unsigned low part, then one sum with the energy. Unused pilots are zeroed.
  function automatic logic [PARTS_BITS-1:0] square_parts(input logic [WIDTH-1:0] value, input logic used);
    logic signed [HIGH_BITS-1:0]       high;
    logic signed [LOW_BITS:0]          low;
    logic signed [2*HIGH_BITS-1:0]     high_high;
    logic signed [HIGH_BITS+LOW_BITS:0] high_low;
    logic [2*LOW_BITS-1:0]             low_low;
    high = used ? $signed(value[WIDTH-1:LOW_BITS]) : '0;
    low = used ? $signed({1'b0, value[LOW_BITS-1:0]}) : '0;
    high_high = high * high;
    high_low = high * low;
    low_low = (2*LOW_BITS)'(low * low);
    return {high_high, high_low, low_low};
  endfunction

  function automatic logic [ENERGY_BITS-1:0] square_sum(input logic [PARTS_BITS-1:0] parts);
    logic [2*HIGH_BITS-1:0]             high_high;
    logic signed [HIGH_BITS+LOW_BITS:0] high_low;
    logic [2*LOW_BITS-1:0]              low_low;
    {high_high, high_low, low_low} = parts;
    return (ENERGY_BITS'(high_high) << (2 * LOW_BITS)) + (ENERGY_BITS'(high_low) << (LOW_BITS + 1))
      + ENERGY_BITS'(low_low);
  endfunction

  logic        square_valid_q;
  logic        square_last_q;
  logic [PARTS_BITS-1:0] even_x_parts_q;
  logic [PARTS_BITS-1:0] even_y_parts_q;
  logic [PARTS_BITS-1:0] odd_x_parts_q;
  logic [PARTS_BITS-1:0] odd_y_parts_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      square_valid_q <= 1'b0;
    end else begin
      square_valid_q <= rotated_valid;
    end
    square_last_q <= rotated_last;
    even_x_parts_q <= square_parts(even_x, rotated_even_used);
    even_y_parts_q <= square_parts(even_y, rotated_even_used);
    odd_x_parts_q <= square_parts(odd_x, rotated_odd_used);
    odd_y_parts_q <= square_parts(odd_y, rotated_odd_used);
  end

  // Energies
  logic [ENERGY_BITS-1:0] real_energy_q;
  logic [ENERGY_BITS-1:0] imag_energy_q;
  logic [ENERGY_BITS-1:0] real_total;
  logic [ENERGY_BITS-1:0] imag_total;

  assign real_total = real_energy_q + square_sum(even_x_parts_q) + square_sum(odd_x_parts_q);
  assign imag_total = imag_energy_q + square_sum(even_y_parts_q) + square_sum(odd_y_parts_q);

  logic                   test_load;
  logic [4:0]             test_count_q;
  logic                   compare_q;
  logic [15:0]            threshold_q;
  logic [ENERGY_BITS-1:0] real_test_q;
  logic [ENERGY_BITS-1:0] imag_test_q;
  logic [LIMIT_BITS-1:0]  limit_q;

  assign test_load = square_valid_q && square_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      real_energy_q <= '0;
      imag_energy_q <= '0;
    end else if (square_valid_q) begin
      real_energy_q <= square_last_q ? '0 : real_total;
      imag_energy_q <= square_last_q ? '0 : imag_total;
    end
  end

  // Ratio test
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      test_count_q <= 5'd0;
      compare_q <= 1'b0;
      decision_valid <= 1'b0;
    end else begin
      if (test_load) begin
        test_count_q <= 5'd16;
      end else if (test_count_q != 5'd0) begin
        test_count_q <= test_count_q - 5'd1;
      end
      compare_q <= test_count_q == 5'd1;
      decision_valid <= compare_q;
    end
  end

  always_ff @(posedge clk) begin
    if (test_load) begin
      real_test_q <= real_total;
      imag_test_q <= imag_total;
      threshold_q <= threshold;
      limit_q <= '0;
    end else if (test_count_q != 5'd0) begin
      limit_q <= {limit_q[LIMIT_BITS-2:0], 1'b0} + (threshold_q[15] ? LIMIT_BITS'(real_test_q) : '0);
      threshold_q <= {threshold_q[14:0], 1'b0};
    end
    if (compare_q) begin
      decision_accept <= {imag_test_q, 16'd0} < limit_q;
    end
  end

endmodule
