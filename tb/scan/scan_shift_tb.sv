`timescale 1ns / 1ps
// Scan shift bench: one pattern bit a cycle into every scan_in, every scan_out recorded
module scan_shift_tb;

  parameter CHAINS = 2;
  parameter CYCLES = 64;

  reg               clk;
  reg               ring_clk;
  reg               scan_en;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  reg  [CHAINS-1:0] pattern [0:CYCLES-1];
  reg  [1023:0]     pattern_file;
  reg  [1023:0]     trace_file;
  reg  [1023:0]     state_file;
  integer           trace;
  integer           state;
  integer           cycle;

  `include "scan_shift_dut.svh"

  // 100 MHz shift clocks. ring_clk rises a quarter period after clk, so a flop of the
  // wrong clock inside a chain passes its bit on in the same cycle and the chain reads
  // one flop short.
  initial begin
    clk = 1'b0;
    #5;
    forever #5 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #7.5;
    forever #5 ring_clk = ~ring_clk;
  end

  // scan_en rises at 1 ns rather than at time 0, so the clock gates' latches see it
  initial begin
    scan_en = 1'b0;
    scan_in = {CHAINS{1'b0}};
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("state=%s", state_file)) begin
      $display("SCAN BENCH needs +pattern, +trace and +state");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    trace = $fopen(trace_file, "w");
    state = $fopen(state_file, "w");
    #1 scan_en = 1'b1;

    // sample and drive at 4 ns into each 10 ns cycle, between the falling and rising edges
    #3;
    for (cycle = 0; cycle <= CYCLES; cycle = cycle + 1) begin
      $fdisplay(trace, "%b", scan_out);
      if (cycle < CYCLES)
        scan_in = pattern[cycle];
      if (cycle == CYCLES)
        dump_state;
      else
        #10;
    end
    $fclose(trace);
    $fclose(state);
    $display("SCAN BENCH DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
