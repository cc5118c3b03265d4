// Scan shift testbench for the stitched netlist of either level
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int PRELUDE = 64;
  localparam int RANDOM = 256;
  localparam int CYCLES = `SCAN_LONGEST + PRELUDE + RANDOM;
  localparam real HALF_PERIOD = 5.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Length and polarity of each chain, two words a line
  logic [23:0] table_words [2*CHAINS];
  int unsigned length [CHAINS];
  logic inverting [CHAINS];
  logic sent [CHAINS][CYCLES];

`ifdef SCAN_LEVEL_TOP
  bsc dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .reg_clk       (clk),
    .reg_rst_n     (1'b1),
    .fft_valid     (1'b0),
    .fft_ready     (),
    .fft_data      ('0),
    .fft_symbol    (4'd0),
    .fft_carrier   (1'b0),
    .layer_valid   (),
    .layer_ready   (1'b0),
    .layer_data    (),
    .layer_symbol  (),
    .layer_carrier (),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (12'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_rdata     (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  bsc_chain dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .in_valid   (1'b0),
    .in_data    (24'd0),
    .in_symbol  (4'd0),
    .in_carrier (1'b0),
    .out_data   (),
    .sol_sel    (1'b0),
    .sol_req    (1'b0),
    .sol_write  (1'b0),
    .sol_addr   ('0),
    .sol_wdata  (32'd0),
    .sol_rdata  (),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // Shift pattern of 0011 repeated, then a 32-bit LFSR for each chain
  logic [31:0] lfsr [CHAINS];

  function automatic logic next_bit(int chain, int cycle);
    if (cycle < PRELUDE) begin
      return cycle[1];
    end
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  int compared;
  int mismatches;
  int unknowns;
  int first_bad [CHAINS];

  initial begin
    string table_file;
    if (!$value$plusargs("chain_table=%s", table_file)) begin
      $fatal(1, "scan shift: no +chain_table=FILE");
    end
    $readmemh(table_file, table_words);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_words[2*chain]) || $isunknown(table_words[2*chain+1])) begin
        $fatal(1, "scan shift: chain table has no entry for chain %0d", chain);
      end
      length[chain] = table_words[2*chain];
      inverting[chain] = table_words[2*chain+1][0];
      lfsr[chain] = 32'h1 + 32'h9E3779B9 * (chain + 1);
      first_bad[chain] = -1;
    end

    // Each cycle looks at scan_out, drives scan_in and gives one clock pulse
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= int'(length[chain])) begin
          logic expected;
          expected = sent[chain][cycle - length[chain]] ^ inverting[chain];
          compared++;
          if (scan_out[chain] !== expected) begin
            if ($isunknown(scan_out[chain])) begin
              unknowns++;
            end else begin
              mismatches++;
            end
            if (first_bad[chain] < 0) begin
              first_bad[chain] = cycle;
              $display("FAIL scan shift chain %0d: scan_out is %b at cycle %0d, expected %b",
                       chain, scan_out[chain], cycle, expected);
            end
          end
        end
        sent[chain][cycle] = next_bit(chain, cycle);
        scan_in[chain] = sent[chain][cycle];
      end
      #(HALF_PERIOD - 1.0) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
    end

    $display("scan shift: %0d chains, longest %0d flops, %0d cycles, %0d bits compared, %0d mismatches, %0d unknown",
             CHAINS, `SCAN_LONGEST, CYCLES, compared, mismatches, unknowns);
    if (mismatches == 0 && unknowns == 0 && compared > 0) begin
      $display("scan shift: PASS");
    end else begin
      $error("scan shift: FAIL");
    end
    $finish;
  end

endmodule
