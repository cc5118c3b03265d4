// Output FIFO towards the equalizer and the FFT ready that guards it.
// The output register is the head of the FIFO and takes the combiner result
// directly while the FIFO is empty (stage 13). Every result is written into
// the body as well, and the head loads behind its own clock gate, so the late
// layer_ready reaches that gate and a handful of registers only. A credit
// count covers every accepted subcarrier from the accepting edge until the
// equalizer takes it, so the storage never overflows whatever layer_ready
// does. fft_ready is the registered comparison of that count with the depth.
module bsc_out_fifo
  import bsc_pkg::*;
#(
  parameter int DEPTH = 14
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // FFT side
  input  logic                    fft_valid,
  input  logic                    hold_ready,
  output logic                    fft_ready_q,
  output logic                    accept,

  // Combiner side, stage 12
  input  logic                    in_valid,
  input  logic [4*LAYER_BITS-1:0] in_data,
  input  logic [3:0]              in_symbol,
  input  logic                    in_carrier,

  // Equalizer side, stage 13
  input  logic                    layer_ready,
  output logic                    head_valid,
  output logic [4*LAYER_BITS-1:0] head_data,
  output logic [3:0]              head_symbol,
  output logic                    head_carrier
);

  localparam int WIDTH = 4*LAYER_BITS + 5;
  localparam int BODY = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(BODY);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                    pop;
  logic [WIDTH-1:0]        incoming;
  logic [WIDTH-1:0]        body_word [BODY];
  logic [WIDTH-1:0]        body_head;
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [COUNT_BITS-1:0]   body_count_q;
  logic [COUNT_BITS-1:0]   body_count_kept;
  logic                    body_empty;
  logic                    head_load;
  logic                    head_clk;
  logic [WIDTH-1:0]        head_source;
  logic [COUNT_BITS-1:0]   credits_q;

  // Both leave out the reset gate of the ports, because the core reset
  // clears every register they feed.
  assign accept = fft_valid & fft_ready_q;
  assign pop = head_valid & layer_ready;
  assign incoming = {in_carrier, in_symbol, in_data};

  // Head and body control
  // The body count holds the results that have not reached the head. A result
  // that goes straight to the head is written into the body too, and both
  // pointers step past it.
  assign body_empty = (body_count_q == '0);
  assign head_load = (~head_valid | layer_ready) & (~body_empty | in_valid);

  // Oldest body entry
  always_comb begin
    body_head = '0;
    for (int entry = 0; entry < BODY; entry++) begin
      if (read_pointer_q == POINTER_BITS'(entry)) begin
        body_head = body_word[entry];
      end
    end
  end

  assign head_source = body_empty ? incoming : body_head;

  // Head register and read pointer, which change only at a head load
  bsc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_data <= '0;
      head_symbol <= '0;
      head_carrier <= 1'b0;
      read_pointer_q <= '0;
    end else begin
      {head_carrier, head_symbol, head_data} <= head_source;
      read_pointer_q <= (read_pointer_q == POINTER_BITS'(BODY - 1)) ? '0 : read_pointer_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  // Body write pointer and count
  assign body_count_kept = body_count_q + COUNT_BITS'(in_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      body_count_q <= '0;
    end else begin
      if (in_valid) begin
        write_pointer_q <= (write_pointer_q == POINTER_BITS'(BODY - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      body_count_q <= head_load ? body_count_kept - 1'b1 : body_count_kept;
    end
  end

  // Body entries, each behind its own clock gate
  for (genvar entry = 0; entry < BODY; entry++) begin : g_entry
    logic             entry_clk;
    logic             entry_write;
    logic [WIDTH-1:0] stored;

    assign entry_write = in_valid & (write_pointer_q == POINTER_BITS'(entry));

    bsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .rst_n       (1'b1),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign body_word[entry] = stored;
  end

  // Credits and FFT ready
  // The count rises at every accepting edge and falls at every pop, so it
  // covers the subcarriers in the pipeline as well as those stored. The next
  // count and ready are decoded from the current count for each accept and
  // pop combination, so the late fft_valid and layer_ready only select.
  logic ready_if_hold;
  logic ready_if_accept;
  logic ready_if_pop;

  assign ready_if_hold = (credits_q < COUNT_BITS'(DEPTH));
  assign ready_if_accept = (credits_q < COUNT_BITS'(DEPTH - 1));
  assign ready_if_pop = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= '0;
      fft_ready_q <= 1'b0;
    end else begin
      case ({accept, pop})
        2'b10: begin
          credits_q <= credits_q + 1'b1;
          fft_ready_q <= ~hold_ready & ready_if_accept;
        end
        2'b01: begin
          credits_q <= credits_q - 1'b1;
          fft_ready_q <= ~hold_ready & ready_if_pop;
        end
        default: begin
          fft_ready_q <= ~hold_ready & ready_if_hold;
        end
      endcase
    end
  end

endmodule
