// Scan lockup latch at a joint between two tile chains.
module dbf_lockup_latch (
  input  logic clk,
  input  logic scan_data_in,
  output logic scan_data_out
);

  // Transparent while clk is low, so the next chain sees the bit after the edge
  DLLx1_ASAP7_75t_R u_latch (
    .CLK (clk),
    .D   (scan_data_in),
    .Q   (scan_data_out)
  );

endmodule
