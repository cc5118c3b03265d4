// Solver CORDIC lane for vectoring (angle of x + jy) and rotation (turn x + jy by minus an angle)
//
// Every operation carries its own mode, so angles of subband sums and residual
// rotations can follow each other cycle by cycle. Vectoring normalizes x + jy
// so that the larger part has its top bit at bit WIDTH-4, folds it into the
// right half plane and returns its angle. Rotation takes a 13-bit pilot with
// WIDTH-15 fraction bits and turns it by whole quadrants, then through the
// iterations. Angles are in
// 2^-ANGLE_BITS turns, outputs grow by the CORDIC gain (about 1.647), and the
// latency is 2 + ITERATIONS / PER_STAGE cycles.
module bsc_cordic #(
  parameter int TAG_BITS = 2,
  parameter int WIDTH = 17,
  parameter int ANGLE_BITS = 16,
  parameter int ITERATIONS = 12,
  parameter int PER_STAGE = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  in_valid,
  input  logic                  in_rotate,
  input  logic [19:0]           in_x,
  input  logic [19:0]           in_y,
  input  logic [ANGLE_BITS-1:0] in_angle,
  input  logic [TAG_BITS-1:0]   in_tag,
  output logic                  out_valid,
  output logic                  out_rotate,
  output logic [WIDTH-1:0]      out_x,
  output logic [WIDTH-1:0]      out_y,
  output logic [ANGLE_BITS-1:0] out_angle,
  output logic [TAG_BITS-1:0]   out_tag
);

  localparam int STAGES = (ITERATIONS + PER_STAGE - 1) / PER_STAGE;
  localparam int NORM_TOP = WIDTH - 4;

  // atan(2^-i) in 2^-18 turns, rounded to the lane's angle unit
  function automatic logic [ANGLE_BITS-1:0] atan_step(input int i);
    logic [17:0] fine;
    case (i)
      0: fine = 18'd32768;
      1: fine = 18'd19344;
      2: fine = 18'd10221;
      3: fine = 18'd5188;
      4: fine = 18'd2604;
      5: fine = 18'd1303;
      6: fine = 18'd652;
      7: fine = 18'd326;
      8: fine = 18'd163;
      9: fine = 18'd81;
      10: fine = 18'd41;
      11: fine = 18'd20;
      12: fine = 18'd10;
      13: fine = 18'd5;
      default: fine = 18'd0;
    endcase
    return ANGLE_BITS'((fine + (18'd1 << (17 - ANGLE_BITS))) >> (18 - ANGLE_BITS));
  endfunction

  // A zero vector starts at minus the sum of all steps. Its y stays 0, so
  // every iteration turns clockwise and the angle ends at exactly 0.
  function automatic logic [ANGLE_BITS-1:0] zero_start();
    logic [ANGLE_BITS-1:0] sum;
    sum = '0;
    for (int i = 0; i < ITERATIONS; i++) begin
      sum = sum + atan_step(i);
    end
    return -sum;
  endfunction

  // Normalization shift and rotation quadrant
  logic [18:0]           magnitude;
  logic [4:0]            leading_zeros;
  logic [1:0]            quadrant;
  logic [ANGLE_BITS-1:0] residual_angle;

  always_comb begin
    magnitude = (in_x[18:0] ^ {19{in_x[19]}}) | (in_y[18:0] ^ {19{in_y[19]}});
    leading_zeros = 5'd19;
    for (int b = 0; b < 19; b++) begin
      if (magnitude[b]) begin
        leading_zeros = 5'(18 - b);
      end
    end
    quadrant = in_angle[ANGLE_BITS-1 -: 2] + {1'b0, in_angle[ANGLE_BITS-3]};
    residual_angle = {quadrant, {(ANGLE_BITS-2){1'b0}}} - in_angle;
  end

  logic                  valid_prep_q;
  logic                  rotate_prep_q;
  logic [19:0]           x_prep_q;
  logic [19:0]           y_prep_q;
  logic [4:0]            shift_prep_q;
  logic [1:0]            quadrant_prep_q;
  logic [ANGLE_BITS-1:0] z_prep_q;
  logic [TAG_BITS-1:0]   tag_prep_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid_prep_q <= 1'b0;
    end else begin
      valid_prep_q <= in_valid;
    end
    rotate_prep_q <= in_rotate;
    x_prep_q <= in_x;
    y_prep_q <= in_y;
    shift_prep_q <= leading_zeros;
    quadrant_prep_q <= quadrant;
    tag_prep_q <= in_tag;
    if (in_rotate) begin
      z_prep_q <= residual_angle;
    end else if (magnitude == 19'd0) begin
      z_prep_q <= zero_start();
    end else begin
      z_prep_q <= '0;
    end
  end

  // Normalize or turn by quadrants
  logic signed [37:0]      x_wide;
  logic signed [37:0]      y_wide;
  logic signed [WIDTH-1:0] x_norm;
  logic signed [WIDTH-1:0] y_norm;
  logic signed [WIDTH-1:0] x_pilot;
  logic signed [WIDTH-1:0] y_pilot;
  logic signed [WIDTH-1:0] x_pick;
  logic signed [WIDTH-1:0] y_pick;
  logic                    negate_x;
  logic                    negate_y;
  logic                    half_turn;

  always_comb begin
    x_wide = $signed({x_prep_q, 18'd0}) >>> (18 - NORM_TOP);
    y_wide = $signed({y_prep_q, 18'd0}) >>> (18 - NORM_TOP);
    x_norm = WIDTH'((x_wide <<< shift_prep_q) >>> 18);
    y_norm = WIDTH'((y_wide <<< shift_prep_q) >>> 18);
    x_pilot = WIDTH'($signed(x_prep_q)) <<< (WIDTH - 15);
    y_pilot = WIDTH'($signed(y_prep_q)) <<< (WIDTH - 15);
    if (rotate_prep_q) begin
      x_pick = quadrant_prep_q[0] ? y_pilot : x_pilot;
      y_pick = quadrant_prep_q[0] ? x_pilot : y_pilot;
      negate_x = quadrant_prep_q[1];
      negate_y = quadrant_prep_q[1] ^ quadrant_prep_q[0];
      half_turn = 1'b0;
    end else begin
      x_pick = x_norm;
      y_pick = y_norm;
      negate_x = x_norm[WIDTH-1];
      negate_y = x_norm[WIDTH-1];
      half_turn = x_norm[WIDTH-1];
    end
  end

  logic signed [WIDTH-1:0] x_pipe [STAGES+1];
  logic signed [WIDTH-1:0] y_pipe [STAGES+1];
  logic [ANGLE_BITS-1:0]   z_pipe [STAGES+1];
  logic                    valid_pipe [STAGES+1];
  logic                    rotate_pipe [STAGES+1];
  logic [TAG_BITS-1:0]     tag_pipe [STAGES+1];

  logic                    valid_start_q;
  logic                    rotate_start_q;
  logic signed [WIDTH-1:0] x_start_q;
  logic signed [WIDTH-1:0] y_start_q;
  logic [ANGLE_BITS-1:0]   z_start_q;
  logic [TAG_BITS-1:0]     tag_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid_start_q <= 1'b0;
    end else begin
      valid_start_q <= valid_prep_q;
    end
    rotate_start_q <= rotate_prep_q;
    x_start_q <= negate_x ? -x_pick : x_pick;
    y_start_q <= negate_y ? -y_pick : y_pick;
    z_start_q <= z_prep_q ^ {half_turn, {(ANGLE_BITS-1){1'b0}}};
    tag_start_q <= tag_prep_q;
  end

  assign x_pipe[0] = x_start_q;
  assign y_pipe[0] = y_start_q;
  assign z_pipe[0] = z_start_q;
  assign valid_pipe[0] = valid_start_q;
  assign rotate_pipe[0] = rotate_start_q;
  assign tag_pipe[0] = tag_start_q;

  // Iterations
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic signed [WIDTH-1:0] x_next;
    logic signed [WIDTH-1:0] y_next;
    logic [ANGLE_BITS-1:0]   z_next;
    logic                    counter_clockwise;
    logic signed [WIDTH-1:0] x_shifted;
    logic signed [WIDTH-1:0] y_shifted;

    always_comb begin
      x_next = x_pipe[s];
      y_next = y_pipe[s];
      z_next = z_pipe[s];
      for (int k = 0; k < PER_STAGE; k++) begin
        if (s * PER_STAGE + k < ITERATIONS) begin
          counter_clockwise = rotate_pipe[s] ? ~z_next[ANGLE_BITS-1] : y_next[WIDTH-1];
          x_shifted = x_next >>> (s * PER_STAGE + k);
          y_shifted = y_next >>> (s * PER_STAGE + k);
          if (counter_clockwise) begin
            x_next = x_next - y_shifted;
            y_next = y_next + x_shifted;
            z_next = z_next - atan_step(s * PER_STAGE + k);
          end else begin
            x_next = x_next + y_shifted;
            y_next = y_next - x_shifted;
            z_next = z_next + atan_step(s * PER_STAGE + k);
          end
        end
      end
    end

    logic                    valid_q;
    logic                    rotate_q;
    logic signed [WIDTH-1:0] x_q;
    logic signed [WIDTH-1:0] y_q;
    logic [ANGLE_BITS-1:0]   z_q;
    logic [TAG_BITS-1:0]     tag_q;

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= valid_pipe[s];
      end
      rotate_q <= rotate_pipe[s];
      x_q <= x_next;
      y_q <= y_next;
      z_q <= z_next;
      tag_q <= tag_pipe[s];
    end

    assign x_pipe[s+1] = x_q;
    assign y_pipe[s+1] = y_q;
    assign z_pipe[s+1] = z_q;
    assign valid_pipe[s+1] = valid_q;
    assign rotate_pipe[s+1] = rotate_q;
    assign tag_pipe[s+1] = tag_q;
  end

  assign out_valid = valid_pipe[STAGES];
  assign out_rotate = rotate_pipe[STAGES];
  assign out_x = x_pipe[STAGES];
  assign out_y = y_pipe[STAGES];
  assign out_angle = z_pipe[STAGES];
  assign out_tag = tag_pipe[STAGES];

endmodule
