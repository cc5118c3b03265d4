// Metal-programmable revision byte. Each bit has its own pair of tie cells,
// and its net is joined to the one that gives the bit's value, so a metal
// revision moves that net to the other cell with no change below the first
// metal. Synthesis and layout keep both cells of every pair.
module bsc_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  logic [7:0] high;
  logic [7:0] low;

  for (genvar b = 0; b < 8; b++) begin : g_bit
    TIEHIx1_ASAP7_75t_L u_high (
      .H (high[b])
    );

    TIELOx1_ASAP7_75t_L u_low (
      .L (low[b])
    );

    assign revision[b] = VALUE[b] ? high[b] : low[b];
  end

endmodule
