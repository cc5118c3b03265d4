// Activity dump of the combiner over a window of a testbench run
module bsc_power_tb;
  timeunit 1ns;
  timeprecision 1ps;

  bsc_tb tb ();

  string dump_file;
  int window_symbol;
  int window_offset;
  int window_cycles;
  realtime window_start;

  // The window opens a given number of clk cycles after the first accepted
  // transfer of the chosen symbol tag, and may run on into the next symbol
  initial begin
    if (!$value$plusargs("dump=%s", dump_file)) begin
      $fatal(1, "no dump file given (+dump=FILE)");
    end
    if (!$value$plusargs("window_symbol=%d", window_symbol)) begin
      window_symbol = 4;
    end
    if (!$value$plusargs("window_offset=%d", window_offset)) begin
      window_offset = 0;
    end
    if (!$value$plusargs("window_cycles=%d", window_cycles)) begin
      window_cycles = 8192;
    end

    do begin
      @(posedge tb.dut.clk);
    end while (!(tb.dut.fft_valid === 1'b1 && tb.dut.fft_ready === 1'b1
                 && tb.dut.fft_symbol === window_symbol[3:0]));
    repeat (window_offset) begin
      @(posedge tb.dut.clk);
    end
    window_start = $realtime;
    $dumpfile(dump_file);
    $dumpvars(0, tb.dut);
    $display("POWER WINDOW START %0.3f ns symbol %0d offset %0d", window_start, window_symbol, window_offset);

    repeat (window_cycles) begin
      @(posedge tb.dut.clk);
    end
    $dumpflush;
    $display("POWER WINDOW END %0.3f ns cycles %0d", $realtime, window_cycles);
    $finish;
  end
endmodule
