// Input register and symbol tracking of the chain partition.
// A symbol boundary is the first transfer whose tag differs from the previous
// transfer's, and each carrier counts its index k from its own first transfer
// with the new tag. The pilot mask is sampled at the boundary, where the pilot
// bank also toggles. After a reset the tag is unknown, so the partial symbol
// captures nothing, and the first change of tag synchronizes both carriers.
module bsc_chain_input
  import bsc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [23:0] in_data,
  input  logic [3:0]  in_symbol,
  input  logic        in_carrier,
  input  logic [15:0] pilot_mask,

  // Input register (stage 2) and its decisions
  output logic        valid_s2,
  output logic        carrier_s2,
  output logic        boundary,
  output logic        restart,

  // Stage 3
  output logic        valid_s3,
  output logic        carrier_s3,
  output logic [11:0] index_s3,
  output logic [23:0] data_s3,
  output logic [3:0]  symbol_tag,
  output logic        capture_s3,
  output logic        pilot_bank
);

  logic [23:0] data_s2;
  logic [3:0]  symbol_s2;
  logic        tag_known;
  logic [1:0]  restart_pending;
  logic [1:0]  restart_pending_next;
  logic [11:0] count [2];
  logic [11:0] index_next;
  logic        symbol_capture;
  logic        symbol_capture_now;
  logic [1:0]  carrier_capture;
  logic        capture_next;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s2 <= 1'b0;
    end else begin
      valid_s2 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_s2 <= in_data;
    symbol_s2 <= in_symbol;
    carrier_s2 <= in_carrier;
  end

  // Symbol boundary
  assign boundary = valid_s2 & tag_known & (symbol_s2 != symbol_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_known <= 1'b0;
    end else if (valid_s2) begin
      tag_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_s2) begin
      symbol_tag <= symbol_s2;
    end
  end

  // Per-carrier restart of k
  assign restart = restart_pending[carrier_s2] | boundary;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (valid_s2 && carrier_s2 == 1'(c)) begin
        restart_pending_next[c] = 1'b0;
      end else begin
        restart_pending_next[c] = restart_pending[c] | boundary;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_pending <= 2'b11;
    end else begin
      restart_pending <= restart_pending_next;
    end
  end

  // Subcarrier counters
  assign index_next = restart ? 12'd0 : count[carrier_s2] + 12'd1;

  always_ff @(posedge clk) begin
    if (valid_s2) begin
      count[carrier_s2] <= index_next;
    end
  end

  // Stage 3 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s3 <= 1'b0;
    end else begin
      valid_s3 <= valid_s2;
    end
  end

  always_ff @(posedge clk) begin
    carrier_s3 <= carrier_s2;
    index_s3 <= index_next;
    data_s3 <= data_s2;
  end

  // Pilot capture, decided at each boundary and taken up by each carrier at its restart
  assign symbol_capture_now = boundary ? pilot_mask[symbol_s2] : symbol_capture;
  assign capture_next = restart ? symbol_capture_now : carrier_capture[carrier_s2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_capture <= 1'b0;
      pilot_bank <= 1'b0;
    end else if (boundary) begin
      symbol_capture <= pilot_mask[symbol_s2];
      pilot_bank <= ~pilot_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carrier_capture <= 2'b00;
      capture_s3 <= 1'b0;
    end else begin
      if (valid_s2) begin
        carrier_capture[carrier_s2] <= capture_next;
      end
      capture_s3 <= valid_s2 & capture_next;
    end
  end

endmodule
