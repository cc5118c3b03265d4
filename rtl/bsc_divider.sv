// Sequential restoring divider of the fit, one quotient bit per cycle
//
// The dividend is signed and the divisor positive. The quotient is truncated
// toward zero and saturates at Q_BITS bits of magnitude. A division takes
// Q_BITS + 3 cycles: load, magnitude, Q_BITS steps and the sign.
module bsc_divider #(
  parameter int D_BITS = 44,
  parameter int Q_BITS = 29
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            start,
  input  logic signed [D_BITS+Q_BITS-2:0] dividend,
  input  logic [D_BITS-1:0]               divisor,
  output logic                            busy,
  output logic signed [Q_BITS:0]          quotient
);

  typedef enum logic [1:0] {
    IDLE,
    MAGNITUDE,
    DIVIDE,
    SIGN
  } phase_t;

  phase_t              phase_q;
  logic [D_BITS:0]     remainder_q;
  logic [Q_BITS-1:0]   low_q;
  logic [D_BITS-1:0]   divisor_q;
  logic                negative_q;
  logic                saturate_q;
  logic [5:0]          count_q;
  logic [Q_BITS:0]     quotient_q;

  assign busy = phase_q != IDLE;
  assign quotient = $signed(quotient_q);

  // Restoring step
  logic [D_BITS:0] shifted;
  logic [D_BITS:0] trial;
  logic            fits;

  always_comb begin
    shifted = {remainder_q[D_BITS-1:0], low_q[Q_BITS-1]};
    trial = shifted - {1'b0, divisor_q};
    fits = shifted >= {1'b0, divisor_q};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= IDLE;
    end else begin
      case (phase_q)
        IDLE: begin
          if (start) begin
            phase_q <= MAGNITUDE;
          end
        end
        MAGNITUDE: begin
          phase_q <= DIVIDE;
        end
        DIVIDE: begin
          if (count_q == 6'd1) begin
            phase_q <= SIGN;
          end
        end
        default: begin
          phase_q <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (phase_q)
      IDLE: begin
        if (start) begin
          {remainder_q, low_q} <= {{2{dividend[D_BITS+Q_BITS-2]}}, dividend};
          divisor_q <= divisor;
          negative_q <= dividend[D_BITS+Q_BITS-2];
        end
      end
      MAGNITUDE: begin
        if (negative_q) begin
          {remainder_q, low_q} <= -{remainder_q, low_q};
        end
        count_q <= 6'(Q_BITS);
      end
      DIVIDE: begin
        if (count_q == 6'(Q_BITS)) begin
          saturate_q <= remainder_q >= {1'b0, divisor_q};
        end
        remainder_q <= fits ? trial : shifted;
        low_q <= {low_q[Q_BITS-2:0], fits};
        count_q <= count_q - 6'd1;
      end
      default: begin
        if (saturate_q) begin
          quotient_q <= negative_q ? {1'b1, {(Q_BITS-1){1'b0}}, 1'b1} : {1'b0, {Q_BITS{1'b1}}};
        end else begin
          quotient_q <= negative_q ? -{1'b0, low_q} : {1'b0, low_q};
        end
      end
    endcase
  end

endmodule
