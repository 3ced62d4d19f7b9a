`timescale 1ns/1ps

module scan_shift_bench;

  parameter int CHAINS = 1;
  parameter int CYCLES = 1;
  parameter real PERIOD_NS = 10.0;

  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] chain_in = '0;
  wire  [CHAINS-1:0] chain_out;
  logic [CHAINS-1:0] pattern [CYCLES];

  `include "scan_shift_dut.svh"

  // sample each output just before the rising edge, after the previous edge has settled
  initial begin
    $readmemb("pattern.mem", pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      chain_in = pattern[cycle];
      #(PERIOD_NS / 2);
      $display("out %0d %b", cycle, chain_out);
      shift_clock = 1'b1;
      #(PERIOD_NS / 2);
      shift_clock = 1'b0;
    end
    #(PERIOD_NS / 2);
    $display("out %0d %b", CYCLES, chain_out);
    $finish;
  end

endmodule
