// Channel reorder RAM, one frame of FFT outputs.
module dbf_tile_reorder_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [31:0] write_data
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (ram_read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({32'd0, write_data}),
    .wmask_in  ({64{1'b1}})
  );

  assign read_data = ram_read_data[31:0];

endmodule
