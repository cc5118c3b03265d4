// Solver bus register towards the partitions and the read return register.
// The solver owns every cycle in which it requests the bus, and the control's
// writes take the cycles it leaves free. Each partition gets its own select.
module bsc_bus
  import bsc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Solver
  input  logic                     solver_req,
  input  logic                     solver_write,
  input  logic [SOL_ADDR_BITS-1:0] solver_addr,
  input  logic [31:0]              solver_wdata,
  input  logic [CHAINS-1:0]        solver_sel,
  output logic [63:0]              solver_rdata,

  // Control writes
  input  logic                     control_req,
  input  logic [SOL_ADDR_BITS-1:0] control_addr,
  input  logic [31:0]              control_wdata,
  input  logic [CHAINS-1:0]        control_sel,
  output logic                     control_grant,

  // Partitions
  output logic [CHAINS-1:0]        sol_sel,
  output logic                     sol_req,
  output logic                     sol_write,
  output logic [SOL_ADDR_BITS-1:0] sol_addr,
  output logic [31:0]              sol_wdata,
  input  logic [CHAINS*64-1:0]     sol_rdata
);

  assign control_grant = control_req & ~solver_req;

  // Bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sol_req <= 1'b0;
      sol_sel <= '0;
    end else begin
      sol_req <= solver_req | control_req;
      if (solver_req) begin
        sol_sel <= solver_sel;
      end else if (control_req) begin
        sol_sel <= control_sel;
      end else begin
        sol_sel <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (solver_req) begin
      sol_write <= solver_write;
      sol_addr <= solver_addr;
      sol_wdata <= solver_wdata;
    end else if (control_req) begin
      sol_write <= 1'b1;
      sol_addr <= control_addr;
      sol_wdata <= control_wdata;
    end
  end

  // Read return: only the selected partition drives a nonzero word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solver_rdata <= '0;
    end else begin
      logic [63:0] merged;
      merged = '0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        merged = merged | sol_rdata[chain*64 +: 64];
      end
      solver_rdata <= merged;
    end
  end

endmodule
