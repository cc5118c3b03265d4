// Sequential Booth multiply-add of the fit, two radix-4 digits per cycle
module bsc_multiplier #(
  parameter int A_BITS = 44,
  parameter int B_BITS = 18,
  parameter int P_BITS = 64
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic [3:0]               digits,
  input  logic signed [A_BITS-1:0] multiplicand,
  input  logic signed [B_BITS-1:0] multiplier,
  input  logic signed [P_BITS-1:0] addend,
  output logic                     busy,
  output logic signed [P_BITS-1:0] product
);

  logic [P_BITS-1:0] shifted_q;
  logic [B_BITS:0]   rest_q;
  logic [2:0]        cycles_q;
  logic [P_BITS-1:0] product_q;

  assign busy = cycles_q != 3'd0;
  assign product = $signed(product_q);

  // Two Booth rows, negated rows take their carry in at bit 0
  logic [P_BITS-1:0] row_low;
  logic [P_BITS-1:0] row_high;
  logic              negate_low;
  logic              negate_high;

  function automatic logic [P_BITS-1:0] booth_pick(input logic [2:0] bits,
                                                   input logic [P_BITS-1:0] value);
    case (bits)
      3'b001, 3'b010, 3'b101, 3'b110: return value;
      3'b011, 3'b100: return value << 1;
      default: return '0;
    endcase
  endfunction

  always_comb begin
    negate_low = rest_q[2] && (rest_q[1:0] != 2'b11);
    negate_high = rest_q[4] && (rest_q[3:2] != 2'b11);
    row_low = booth_pick(rest_q[2:0], shifted_q);
    row_high = booth_pick(rest_q[4:2], shifted_q << 2);
    if (negate_low) begin
      row_low = ~row_low;
    end
    if (negate_high) begin
      row_high = ~row_high;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles_q <= 3'd0;
    end else if (start) begin
      cycles_q <= 3'((digits + 4'd1) >> 1);
    end else if (busy) begin
      cycles_q <= cycles_q - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      shifted_q <= {{(P_BITS-A_BITS){multiplicand[A_BITS-1]}}, multiplicand};
      rest_q <= {multiplier, 1'b0};
      product_q <= addend;
    end else if (busy) begin
      shifted_q <= shifted_q << 4;
      rest_q <= {{4{rest_q[B_BITS]}}, rest_q[B_BITS:4]};
      product_q <= product_q + row_low + row_high + P_BITS'(negate_low) + P_BITS'(negate_high);
    end
  end

endmodule
