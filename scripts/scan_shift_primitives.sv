`timescale 1ps/1ps

// A flop's state changes on the rising edge of its clock input. Any edge from or to x gives x,
// except a falling one.
primitive scan_shift_rising (state, clock, data);
  output state;
  reg state;
  input clock;
  input data;

  table
  // clock  data : state : next
     (01)   0    : ?     : 0;
     (01)   1    : ?     : 1;
     (01)   x    : ?     : x;
     (0x)   ?    : ?     : x;
     (x1)   ?    : ?     : x;
     (?0)   ?    : ?     : -;
     (1x)   ?    : ?     : -;
     ?      (??) : ?     : -;
  endtable
endprimitive

// The kit's clock gates are statetables, which the Liberty reader leaves out. The enable is latched
// while the clock is low, and the test enable forces it on.
module scan_shift_clock_gate (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
