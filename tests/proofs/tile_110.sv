module tile_110 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  elem_valid,
  input  logic [47:0] elem_i,
  input  logic [47:0] elem_q
);

  logic             clearing;
  logic             clear_next;
  logic [6:0]       clear_address_next;
  logic [7:0]       position;
  logic [1:0]       frame_count;
  logic [3:0][23:0] snapshot;
  logic [3:0]       elem_error;

  logic       gold_write_enable, gate_write_enable;
  logic [5:0] gold_write_address, gate_write_address;
  logic       gold_read_enable, gate_read_enable;
  logic [5:0] gold_read_address, gate_read_address;

  // LIMITS
  // Operation starts in reset. The benches hold rst_n low from the first edge, and at the top
  // the port's reset reaches the tiles through the synchronizer (dbf_top, RESETS).
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The clear sequencer and the sample counter drive the reorder control in the tile, so they
  // are kept here instead of free inputs.
  dbf_tile_clear u_clear (
    .clk                (clk),
    .rst_n              (rst_n),
    .clearing           (clearing),
    .clear_next         (clear_next),
    .clear_address_next (clear_address_next)
  );

  dbf_tile_input u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .clearing    (clearing),
    .elem_valid  (elem_valid),
    .elem_i      (elem_i),
    .elem_q      (elem_q),
    .position    (position),
    .frame_count (frame_count),
    .snapshot    (snapshot),
    .elem_error  (elem_error)
  );

  // ORIGINAL AND MUTANT
  dbf_tile_reorder u_gold (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear_next         (clear_next),
    .clear_address_next (clear_address_next[5:0]),
    .position           (position),
    .frame_count        (frame_count),
    .write_enable       (gold_write_enable),
    .write_address      (gold_write_address),
    .read_enable        (gold_read_enable),
    .read_address       (gold_read_address)
  );

  dbf_tile_reorder_mutant u_gate (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear_next         (clear_next),
    .clear_address_next (clear_address_next[5:0]),
    .position           (position),
    .frame_count        (frame_count),
    .write_enable       (gate_write_enable),
    .write_address      (gate_write_address),
    .read_enable        (gate_read_enable),
    .read_address       (gate_read_address)
  );

  // OBSERVED OUTPUTS
  // The reorder RAM takes an address only with its enable asserted (dbf_tile_reorder_ram).
  always_comb begin
    assert (gold_write_enable == gate_write_enable);
    assert (gold_read_enable == gate_read_enable);
    if (gold_write_enable) begin
      assert (gold_write_address == gate_write_address);
    end
    if (gold_read_enable) begin
      assert (gold_read_address == gate_read_address);
    end
  end

endmodule
