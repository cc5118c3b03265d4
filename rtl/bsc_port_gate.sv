// Reset gate of a handshake output, one kit cell the layout can place at its pin
module bsc_port_gate
  import bsc_pkg::*;
(
  input  logic value,
  input  logic enable,
  output logic gated
);

  AND2x2_ASAP7_75t_L u_and (
    .A (value),
    .B (enable),
    .Y (gated)
  );

endmodule
