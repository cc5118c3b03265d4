// Phase ramp fit of the solver: unwrap, carrier alignment and weighted least squares
//
// We take frequencies relative to the mean occupied bin of carrier 0, so the
// weighted sum of the offsets x is zero. A chain then needs only the running
// sums of n*u and n*x*u (carrier 0 alone and both carriers), and the whole
// turns that align carrier 1 change only the first of them. The pass constants
// sum(n*x^2) and the fit's denominator come first, then each chain's angles
// stream through the unwrap and one sequential multiplier, and a short
// run of divisions and multiplications gives the prediction for carrier 1, the
// slope and both start phases. Angles are in 2^-16 turns, the slope is found
// in 2^-28 turns per bin and the phases in 2^-29 turns, then rounded to 2^-24.
module bsc_fit
  import bsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [9:0]  pilot_first,
  input  logic [9:0]  pilot_last,
  input  logic [15:0] spacing,
  input  logic        angle_valid,
  input  logic [15:0] angle,
  output logic        angle_pop,
  output logic        chain_done,
  output logic [23:0] phase0,
  output logic [23:0] phase1,
  output logic [23:0] slope
);

  localparam int P_SHIFT = $clog2(PILOTS_PER_SUBBAND);
  localparam int ANGLE_DEPTH = 4;

  typedef enum logic [4:0] {
    IDLE,
    INIT_START,
    INIT_COUNT,
    INIT_SQUARE,
    INIT_WIDTH,
    INIT_SPREAD,
    POP,
    VALUE,
    MOMENT,
    PREDICT,
    MEAN,
    ROUND,
    DOUBLE,
    DELTA,
    NUMERATOR,
    SLOPE,
    PHASE0,
    PHASE1
  } state_t;

  state_t state_q;
  state_t state_next;

  // Subbands in use
  logic [SUBBAND_BITS-1:0] band_first;
  logic [SUBBAND_BITS-1:0] band_last;
  logic [9:0]              width;
  logic [10:0]             pilot_sum;

  assign band_first = pilot_first[P_SHIFT +: SUBBAND_BITS];
  assign band_last = pilot_last[P_SHIFT +: SUBBAND_BITS];
  assign width = pilot_last - pilot_first + 10'd1;
  assign pilot_sum = {1'b0, pilot_first} + {1'b0, pilot_last};

  // Weight and offset of a subband: its occupied pilots and their mean bin
  // less the mean bin of all occupied pilots
  logic                    band_load;
  logic [SUBBAND_BITS-1:0] band_next;
  logic [9:0]              band_low;
  logic [9:0]              band_high;
  logic [11:0]             band_difference;
  logic [SUBBAND_BITS-1:0] band_q;
  logic [7:0]              weight_q;
  logic signed [13:0]      offset_q;

  always_comb begin
    band_low = 10'({band_next, {P_SHIFT{1'b0}}});
    band_high = 10'({band_next, {P_SHIFT{1'b1}}});
    if (pilot_first > band_low) begin
      band_low = pilot_first;
    end
    if (pilot_last < band_high) begin
      band_high = pilot_last;
    end
    band_difference = ({2'b0, band_low} + {2'b0, band_high}) - {1'b0, pilot_sum};
  end

  always_ff @(posedge clk) begin
    if (band_load) begin
      band_q <= band_next;
      weight_q <= 8'(band_high - band_low + 10'd1);
      offset_q <= $signed({band_difference, 2'b00});
    end
  end

  // Angle queue
  logic [15:0] queue_q [ANGLE_DEPTH];
  logic [2:0]  queue_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      queue_count_q <= 3'd0;
    end else if (angle_valid && !angle_pop) begin
      queue_count_q <= queue_count_q + 3'd1;
    end else if (angle_pop && !angle_valid) begin
      queue_count_q <= queue_count_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (angle_pop) begin
      for (int i = 0; i < ANGLE_DEPTH - 1; i++) begin
        queue_q[i] <= queue_q[i+1];
      end
    end
    if (angle_valid) begin
      queue_q[2'(angle_pop ? queue_count_q - 3'd1 : queue_count_q)] <= angle;
    end
  end

  // Multiplier and divider
  logic               mul_start;
  logic [3:0]         mul_digits;
  logic signed [43:0] mul_a;
  logic signed [17:0] mul_b;
  logic signed [63:0] mul_addend;
  logic               mul_busy;
  logic signed [63:0] product;

  bsc_multiplier #(
    .A_BITS (44),
    .B_BITS (18),
    .P_BITS (64)
  ) u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (mul_start),
    .digits       (mul_digits),
    .multiplicand (mul_a),
    .multiplier   (mul_b),
    .addend       (mul_addend),
    .busy         (mul_busy),
    .product      (product)
  );

  logic               div_start;
  logic signed [71:0] div_dividend;
  logic [43:0]        div_divisor;
  logic               div_busy;
  logic signed [29:0] quotient;

  bsc_divider #(
    .D_BITS (44),
    .Q_BITS (29)
  ) u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (div_start),
    .dividend (div_dividend),
    .divisor  (div_divisor),
    .busy     (div_busy),
    .quotient (quotient)
  );

  // Pass constants. The phase offsets are minus twice the distance in bins
  // from the mean frequency of both carriers to bin 0 of each carrier.
  logic signed [17:0] spacing_signed;
  logic [35:0]        spread_q;
  logic [43:0]        denominator_q;
  logic signed [17:0] predict_offset_q;
  logic signed [17:0] phase0_offset_q;
  logic signed [17:0] phase1_offset_q;

  assign spacing_signed = $signed({2'b00, spacing});

  // Chain sums
  logic [2:0]         chain_q;
  logic               carrier_q;
  logic               carrier_start_q;
  logic               band_end_q;
  logic signed [23:0] unwrap_q;
  logic signed [15:0] anchor_q;
  logic signed [34:0] sum0_q;
  logic signed [34:0] sum_q;
  logic signed [47:0] moment0_q;
  logic signed [47:0] moment_q;
  logic signed [15:0] turns_q;
  logic [15:0]        mean_q;

  // Unwrap against the previous angle of the carrier. A pop at the end of
  // MOMENT takes the next subband early, before the carrier flags move on.
  logic               pop_early;
  logic               pop_first;
  logic               pop_carrier;
  logic signed [15:0] head;
  logic signed [15:0] step;
  logic signed [23:0] unwrapped;

  always_comb begin
    pop_early = state_q == MOMENT;
    pop_first = pop_early ? band_end_q : carrier_start_q;
    pop_carrier = pop_early ? (carrier_q || band_end_q) : carrier_q;
    head = $signed(queue_q[0]);
    step = head - unwrap_q[15:0];
    if (pop_first) begin
      unwrapped = 24'(head);
    end else begin
      unwrapped = unwrap_q + 24'(step);
    end
  end

  // Whole turns that bring carrier 1 nearest the prediction, halves away from zero
  logic signed [39:0] error;
  logic signed [39:0] error_rounded;
  logic signed [15:0] turns;

  always_comb begin
    error = 40'(quotient) + 40'(product >>> 11) - 40'(anchor_q);
    error_rounded = error + (error < 0 ? 40'sd32767 : 40'sd32768);
    turns = 16'(error_rounded >>> 16);
  end

  // Sequence
  always_comb begin
    state_next = state_q;
    band_load = 1'b0;
    band_next = band_q;
    angle_pop = 1'b0;
    mul_start = 1'b0;
    mul_digits = 4'd0;
    mul_a = '0;
    mul_b = '0;
    mul_addend = '0;
    div_start = 1'b0;
    div_dividend = '0;
    div_divisor = '0;

    case (state_q)
      IDLE: begin
        if (start) begin
          band_load = 1'b1;
          band_next = band_first;
          state_next = INIT_START;
        end
      end

      // Pass constants
      INIT_START: begin
        mul_start = 1'b1;
        mul_digits = 4'd4;
        mul_a = 44'(offset_q);
        mul_b = 18'(weight_q);
        state_next = INIT_COUNT;
      end

      INIT_COUNT: begin
        if (!mul_busy) begin
          mul_start = 1'b1;
          mul_digits = 4'd7;
          mul_a = product[43:0];
          mul_b = 18'(offset_q);
          mul_addend = 64'(spread_q);
          state_next = INIT_SQUARE;
        end
      end

      INIT_SQUARE: begin
        if (!mul_busy) begin
          if (band_q == band_last) begin
            mul_start = 1'b1;
            mul_digits = 4'd6;
            mul_a = 44'(spacing_signed);
            mul_b = 18'(width);
            state_next = INIT_WIDTH;
          end else begin
            band_load = 1'b1;
            band_next = band_q + 1'b1;
            state_next = INIT_START;
          end
        end
      end

      INIT_WIDTH: begin
        if (!mul_busy) begin
          mul_start = 1'b1;
          mul_digits = 4'd9;
          mul_a = product[43:0];
          mul_b = spacing_signed;
          mul_addend = 64'({spread_q, 2'b00});
          state_next = INIT_SPREAD;
        end
      end

      INIT_SPREAD: begin
        if (!mul_busy) begin
          band_load = 1'b1;
          band_next = band_first;
          state_next = POP;
        end
      end

      // Chain angles
      POP: begin
        if (queue_count_q != 3'd0) begin
          angle_pop = 1'b1;
          mul_start = 1'b1;
          mul_digits = 4'd4;
          mul_a = 44'(unwrapped);
          mul_b = 18'(weight_q);
          state_next = VALUE;
        end
      end

      VALUE: begin
        if (!mul_busy) begin
          mul_start = 1'b1;
          mul_digits = 4'd7;
          mul_a = product[43:0];
          mul_b = 18'(offset_q);
          mul_addend = 64'(moment_q);
          band_load = 1'b1;
          band_next = (band_q == band_last) ? band_first : band_q + 1'b1;
          state_next = MOMENT;
        end
      end

      MOMENT: begin
        if (!mul_busy) begin
          if (band_end_q && carrier_q) begin
            div_start = 1'b1;
            div_dividend = 72'($signed({moment0_q, 11'd0}));
            div_divisor = 44'(spread_q);
            state_next = PREDICT;
          end else if (queue_count_q != 3'd0) begin
            angle_pop = 1'b1;
            mul_start = 1'b1;
            mul_digits = 4'd4;
            mul_a = 44'(unwrapped);
            mul_b = 18'(weight_q);
            state_next = VALUE;
          end else begin
            state_next = POP;
          end
        end
      end

      // Carrier 0 slope, then its mean and the prediction at carrier 1
      PREDICT: begin
        if (!div_busy) begin
          div_start = 1'b1;
          div_dividend = 72'(sum0_q);
          div_divisor = 44'(width);
          mul_start = 1'b1;
          mul_digits = 4'd9;
          mul_a = 44'(quotient);
          mul_b = predict_offset_q;
          state_next = MEAN;
        end
      end

      MEAN: begin
        if (!div_busy && !mul_busy) begin
          div_start = 1'b1;
          div_dividend = 72'(sum_q);
          div_divisor = {33'd0, width, 1'b0};
          state_next = ROUND;
        end
      end

      // Sum of both carriers after the alignment, less twice carrier 0
      ROUND: begin
        mul_start = 1'b1;
        mul_digits = 4'd6;
        mul_a = 44'($signed({turns_q, 16'd0}));
        mul_b = 18'(width);
        mul_addend = 64'(sum_q);
        state_next = DOUBLE;
      end

      DOUBLE: begin
        if (!mul_busy) begin
          mul_start = 1'b1;
          mul_digits = 4'd1;
          mul_a = 44'(sum0_q);
          mul_b = -18'sd2;
          mul_addend = product;
          state_next = DELTA;
        end
      end

      DELTA: begin
        if (!mul_busy) begin
          mul_start = 1'b1;
          mul_digits = 4'd9;
          mul_a = product[43:0];
          mul_b = spacing_signed;
          mul_addend = 64'($signed({moment_q, 1'b0}));
          state_next = NUMERATOR;
        end
      end

      // Slope and start phases
      NUMERATOR: begin
        if (!mul_busy && !div_busy) begin
          div_start = 1'b1;
          div_dividend = {product[59:0], 12'd0};
          div_divisor = denominator_q;
          state_next = SLOPE;
        end
      end

      SLOPE: begin
        if (!div_busy) begin
          mul_start = 1'b1;
          mul_digits = 4'd9;
          mul_a = 44'(quotient);
          mul_b = phase0_offset_q;
          mul_addend = 64'({mean_q, 13'd16});
          state_next = PHASE0;
        end
      end

      PHASE0: begin
        if (!mul_busy) begin
          mul_start = 1'b1;
          mul_digits = 4'd9;
          mul_a = 44'(quotient);
          mul_b = phase1_offset_q;
          mul_addend = 64'({mean_q, 13'd16});
          state_next = PHASE1;
        end
      end

      PHASE1: begin
        if (!mul_busy) begin
          if (chain_q == 3'(CHAINS - 1)) begin
            state_next = IDLE;
          end else begin
            band_load = 1'b1;
            band_next = band_first;
            state_next = POP;
          end
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state_q <= IDLE;
      chain_done <= 1'b0;
    end else begin
      state_q <= state_next;
      chain_done <= state_q == PHASE1 && !mul_busy;
    end
  end

  // Pass constants
  always_ff @(posedge clk) begin
    if (state_q == IDLE && start) begin
      spread_q <= '0;
      phase0_offset_q <= -18'($signed({1'b0, pilot_sum, 3'b000})) - spacing_signed;
      phase1_offset_q <= spacing_signed - 18'($signed({1'b0, pilot_sum, 3'b000}));
    end
    if (state_q == INIT_START && band_q == band_first) begin
      predict_offset_q <= 18'(offset_q) + spacing_signed;
    end
    if (state_q == INIT_SQUARE && !mul_busy) begin
      spread_q <= product[35:0];
    end
    if (state_q == INIT_SPREAD && !mul_busy) begin
      denominator_q <= product[43:0];
    end
  end

  // Chain sums
  logic chain_restart;

  assign chain_restart = (state_q == INIT_SPREAD && !mul_busy) || (state_q == PHASE1 && !mul_busy);

  always_ff @(posedge clk) begin
    if (state_q == IDLE && start) begin
      chain_q <= 3'd0;
    end else if (state_q == PHASE1 && !mul_busy) begin
      chain_q <= chain_q + 3'd1;
    end

    if (chain_restart) begin
      carrier_q <= 1'b0;
      carrier_start_q <= 1'b1;
      sum_q <= '0;
      moment_q <= '0;
    end

    if (angle_pop) begin
      unwrap_q <= unwrapped;
      carrier_start_q <= 1'b0;
      if (pop_first && pop_carrier) begin
        anchor_q <= head;
      end
    end

    if (state_q == VALUE && !mul_busy) begin
      band_end_q <= band_q == band_last;
      sum_q <= sum_q + product[34:0];
      if (!carrier_q) begin
        sum0_q <= sum_q + product[34:0];
      end
    end

    if (state_q == MOMENT && !mul_busy) begin
      moment_q <= product[47:0];
      if (!carrier_q) begin
        moment0_q <= product[47:0];
      end
      if (band_end_q && !carrier_q) begin
        carrier_q <= 1'b1;
        carrier_start_q <= !angle_pop;
      end
    end

    if (state_q == MEAN && !div_busy && !mul_busy) begin
      turns_q <= turns;
    end

    if (state_q == NUMERATOR && !mul_busy && !div_busy) begin
      mean_q <= quotient[15:0] + {turns_q[0], 15'd0};
    end

    // The divider keeps the slope until the next chain divides
    if (state_q == PHASE0 && !mul_busy) begin
      phase0 <= product[28:5];
    end

    if (state_q == PHASE1 && !mul_busy) begin
      phase1 <= product[28:5];
      slope <= 24'((quotient + 30'sd8) >>> 4);
    end
  end

endmodule
