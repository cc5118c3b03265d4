// Integrated clock gate wrapper
module bsc_clock_gate
  import bsc_pkg::*;
(
  input  logic clk,
  input  logic enable,
  input  logic rst_n,
  input  logic test_enable,
  output logic gated_clk
);

  // Open the gate during reset so a synchronous reset reaches every register behind it
  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable | ~rst_n),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
