// Weight RAMs, one macro per bank.
module dbf_tile_weight_ram (
  input  logic        clk,
  input  logic [1:0]  read_enable,   // one per bank
  input  logic [6:0]  read_address,
  output logic [47:0] read_data0,
  output logic [47:0] read_data1,
  input  logic [1:0]  write_enable,  // one per bank
  input  logic [6:0]  write_address,
  input  logic [47:0] write_data
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] bank0_read_data;
  logic [63:0] bank1_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  fakeregfile_128x64 u_bank0 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable[0]),
    .raddr_in  (read_address),
    .rdata_out (bank0_read_data),
    .wen_in    (write_enable[0]),
    .waddr_in  (write_address),
    .wdata_in  ({16'd0, write_data}),
    .wmask_in  ({64{1'b1}})
  );

  fakeregfile_128x64 u_bank1 (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable[1]),
    .raddr_in  (read_address),
    .rdata_out (bank1_read_data),
    .wen_in    (write_enable[1]),
    .waddr_in  (write_address),
    .wdata_in  ({16'd0, write_data}),
    .wmask_in  ({64{1'b1}})
  );

  assign read_data0 = bank0_read_data[47:0];
  assign read_data1 = bank1_read_data[47:0];

endmodule
