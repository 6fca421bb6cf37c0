// RAM clear sequencer that writes zeros to every tile RAM word after reset.
module dbf_tile_clear (
  input  logic       clk,
  input  logic       rst_n,
  output logic       clearing,            // high through the cycle before the last clear write
  output logic       clear_next,          // a clear write happens at the next edge
  output logic [6:0] clear_address_next
);

  logic [6:0] clear_address;

  // RAM input registers load these values, so they run one edge ahead of the count.
  assign clear_next = clearing && (clear_address != 7'd127);
  assign clear_address_next = clear_address + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= 7'd0;
    end else if (clearing) begin
      clearing <= clear_next;
      clear_address <= clear_address_next;
    end
  end

endmodule
