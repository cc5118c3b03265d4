// Reset synchronizer: asynchronous assertion, synchronous release
module bsc_reset_sync
  import bsc_pkg::*;
(
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic sync_stage1_q;
  logic sync_stage2_q;

  always_ff @(posedge clk or negedge rst_n_pin) begin : sync_stage
    if (!rst_n_pin) begin
      sync_stage1_q <= 1'b0;
      sync_stage2_q <= 1'b0;
    end else begin
      sync_stage1_q <= 1'b1;
      sync_stage2_q <= sync_stage1_q;
    end
  end

  // The pin drives the reset directly in scan mode so the test controls it
  assign rst_n_sync = scan_mode ? rst_n_pin : sync_stage2_q;

endmodule
