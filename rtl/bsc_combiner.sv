// Eight-chain adder tree with rounding and saturation to 16 bits.
// Neighbouring partitions are added first (stage 10), then the pairs within
// each half of the spine (stage 11), so each of these adders sits between the
// partitions that feed it. Stage 12 adds the two halves, shifts by three and
// clamps. The rounding constant enters with the west half, because stage 12
// already carries the wire across the spine.
module bsc_combiner
  import bsc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [CHAINS*4*PRODUCT_BITS-1:0] chain_products,
  output logic [4*LAYER_BITS-1:0]       layer_result
);

  // I and Q of two layers
  localparam int PARTS = 4;
  localparam int PAIR_BITS = PRODUCT_BITS + 1;
  localparam int TOTAL_BITS = PRODUCT_BITS + 3;

  localparam logic signed [LAYER_BITS-1:0] RESULT_MAX = {1'b0, {(LAYER_BITS-1){1'b1}}};
  localparam logic signed [LAYER_BITS-1:0] RESULT_MIN = {1'b1, {(LAYER_BITS-1){1'b0}}};

  logic signed [PRODUCT_BITS-1:0] product [CHAINS][PARTS];
  logic signed [PAIR_BITS-1:0]    pair_q  [CHAINS/2][PARTS];
  logic signed [TOTAL_BITS-1:0]   west_q  [PARTS];
  logic signed [TOTAL_BITS-1:0]   east_q  [PARTS];

  // Unpack the partition outputs
  always_comb begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int part = 0; part < PARTS; part++) begin
        product[chain][part] = chain_products[(chain*PARTS + part)*PRODUCT_BITS +: PRODUCT_BITS];
      end
    end
  end

  // Stage 10: neighbouring partitions
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < CHAINS/2; pair++) begin
      for (int part = 0; part < PARTS; part++) begin
        pair_q[pair][part] <= PAIR_BITS'(product[2*pair][part]) + PAIR_BITS'(product[2*pair+1][part]);
      end
    end
  end

  // Stage 11: pairs within each half, with the rounding constant in the west
  // The west sum can reach 2^19 with the constant, so both halves are kept at
  // the full 21 bits.
  always_ff @(posedge clk) begin
    for (int part = 0; part < PARTS; part++) begin
      west_q[part] <= TOTAL_BITS'(pair_q[0][part]) + TOTAL_BITS'(pair_q[1][part]) + TOTAL_BITS'(4);
      east_q[part] <= TOTAL_BITS'(pair_q[2][part]) + TOTAL_BITS'(pair_q[3][part]);
    end
  end

  // Stage 12: halves, shift and saturate
  // The shifted sum fits in 16 bits exactly when the three bits above the
  // result all equal its sign bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_result <= '0;
    end else begin
      for (int part = 0; part < PARTS; part++) begin
        logic signed [TOTAL_BITS-1:0] total;
        logic                         overflow;
        total = west_q[part] + east_q[part];
        overflow = (total[TOTAL_BITS-1 -: 3] != {3{total[LAYER_BITS+2]}});
        if (overflow) begin
          layer_result[part*LAYER_BITS +: LAYER_BITS] <= total[TOTAL_BITS-1] ? RESULT_MIN : RESULT_MAX;
        end else begin
          layer_result[part*LAYER_BITS +: LAYER_BITS] <= total[LAYER_BITS+2:3];
        end
      end
    end
  end

endmodule
