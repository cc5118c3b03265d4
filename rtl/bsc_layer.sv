// Two layer weights applied to the rotated subcarrier.
// Each layer is a complex multiply by the weight of the bank that the
// subcarrier carries, scaled by 2^-14 and saturated to 18 bits. The weights are
// split into a signed high byte and an unsigned low byte: stage 8 forms the
// two partial sums of each output and stage 9 adds them, shifts and saturates.
module bsc_layer
  import bsc_pkg::*;
(
  input  logic                           clk,

  // Stage 7
  input  logic signed [ROTATED_BITS-1:0] rotated_i,
  input  logic signed [ROTATED_BITS-1:0] rotated_q,
  input  logic                           bank,
  input  logic [1:0][1:0][31:0]          layer_weight,

  // Stage 9: layer 0 I [17:0], Q [35:18]; layer 1 I [53:36], Q [71:54]
  output logic [4*PRODUCT_BITS-1:0]      out_data
);

  localparam int PART_BITS = 26;
  localparam int FULL_BITS = PART_BITS + 8;
  localparam int SHIFTED_BITS = FULL_BITS - 14;
  localparam logic signed [PRODUCT_BITS-1:0] PRODUCT_MAX = {1'b0, {(PRODUCT_BITS - 1){1'b1}}};
  localparam logic signed [PRODUCT_BITS-1:0] PRODUCT_MIN = {1'b1, {(PRODUCT_BITS - 1){1'b0}}};

  logic [1:0][31:0]             weight;
  logic signed [8:0]            weight_i_low [2];
  logic signed [8:0]            weight_i_high [2];
  logic signed [8:0]            weight_q_low [2];
  logic signed [8:0]            weight_q_high [2];

  logic signed [PART_BITS-1:0]  i_low [2];
  logic signed [PART_BITS-1:0]  i_high [2];
  logic signed [PART_BITS-1:0]  q_low [2];
  logic signed [PART_BITS-1:0]  q_high [2];

  logic signed [FULL_BITS-1:0]  i_full [2];
  logic signed [FULL_BITS-1:0]  q_full [2];
  logic signed [SHIFTED_BITS-1:0] i_shifted [2];
  logic signed [SHIFTED_BITS-1:0] q_shifted [2];
  logic signed [PRODUCT_BITS-1:0] i_product [2];
  logic signed [PRODUCT_BITS-1:0] q_product [2];

  function automatic logic signed [PRODUCT_BITS-1:0] saturate(input logic signed [SHIFTED_BITS-1:0] value);
    if (value > SHIFTED_BITS'(PRODUCT_MAX)) begin
      saturate = PRODUCT_MAX;
    end else if (value < SHIFTED_BITS'(PRODUCT_MIN)) begin
      saturate = PRODUCT_MIN;
    end else begin
      saturate = value[PRODUCT_BITS-1:0];
    end
  endfunction

  // Weight bank select and split
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      weight[l] = layer_weight[bank][l];
      weight_i_low[l] = {1'b0, weight[l][7:0]};
      weight_i_high[l] = {weight[l][15], weight[l][15:8]};
      weight_q_low[l] = {1'b0, weight[l][23:16]};
      weight_q_high[l] = {weight[l][31], weight[l][31:24]};
    end
  end

  // Partial sums (stage 8)
  // p_i = r_i * w_i - r_q * w_q and p_q = r_i * w_q + r_q * w_i
  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      i_low[l] <= PART_BITS'(rotated_i * weight_i_low[l]) - PART_BITS'(rotated_q * weight_q_low[l]);
      i_high[l] <= PART_BITS'(rotated_i * weight_i_high[l]) - PART_BITS'(rotated_q * weight_q_high[l]);
      q_low[l] <= PART_BITS'(rotated_i * weight_q_low[l]) + PART_BITS'(rotated_q * weight_i_low[l]);
      q_high[l] <= PART_BITS'(rotated_i * weight_q_high[l]) + PART_BITS'(rotated_q * weight_i_high[l]);
    end
  end

  // Combine, scale by 2^-14 and saturate (stage 9)
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      i_full[l] = (FULL_BITS'(i_high[l]) <<< 8) + FULL_BITS'(i_low[l]);
      q_full[l] = (FULL_BITS'(q_high[l]) <<< 8) + FULL_BITS'(q_low[l]);
      i_shifted[l] = i_full[l][FULL_BITS-1:14];
      q_shifted[l] = q_full[l][FULL_BITS-1:14];
      i_product[l] = saturate(i_shifted[l]);
      q_product[l] = saturate(q_shifted[l]);
    end
  end

  always_ff @(posedge clk) begin
    out_data <= {q_product[1], i_product[1], q_product[0], i_product[0]};
  end

endmodule
