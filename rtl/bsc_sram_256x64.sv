// Single-port 256 x 64 SRAM. Read data is valid in the cycle after a read only.
module bsc_sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        scan_mode
);

  // Disabled in scan mode
  fakeram_256x64 u_ram (
    .clk    (clk),
    .ce_in  (enable & ~scan_mode),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
