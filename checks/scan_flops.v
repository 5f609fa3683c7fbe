`timescale 1ns/1ps

// The kit's flops switch in zero time, and a flop behind more clock buffers or a clock gate then takes its
// neighbour's new value at the same edge. Every scan flop of the netlist is renamed to one of these, which
// delays the kit model's output by 20 ps.
`define DELAYED_SCAN_FLOP(cell) \
module cell``_delayed (QN, D, SE, SI, CLK); \
  output QN; \
  input D, SE, SI, CLK; \
  wire settled; \
  cell``_ASAP7_75t_R u_cell (.QN(settled), .D(D), .SE(SE), .SI(SI), .CLK(CLK)); \
  assign #0.02 QN = settled; \
endmodule

`DELAYED_SCAN_FLOP(SDFHx1)
`DELAYED_SCAN_FLOP(SDFHx2)
`DELAYED_SCAN_FLOP(SDFHx3)
`DELAYED_SCAN_FLOP(SDFHx4)
`DELAYED_SCAN_FLOP(SDFLx1)
`DELAYED_SCAN_FLOP(SDFLx2)
`DELAYED_SCAN_FLOP(SDFLx3)
`DELAYED_SCAN_FLOP(SDFLx4)
