`timescale 1ns/1ps

// Scan flop with a clock-to-QN delay. Chains pass between flops on clk and flops behind
// clock gates, whose edge comes a few delta cycles later. Without the delay a gated flop
// would take the value that its predecessor loaded at the same edge.
module dbf_scan_flop (
  output wire QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  wire flop_qn;

  SDFHx1_ASAP7_75t_R u_flop (.QN(flop_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.010 QN = flop_qn;

endmodule
