module tile_104 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clearing,
  input  logic        clear_next,
  input  logic [6:0]  clear_address_next,
  input  logic [7:0]  position,
  input  logic        wr_valid,
  input  logic        wr_kind,
  input  logic [5:0]  wr_addr,
  input  logic [95:0] wr_data,
  input  logic        wr_swap_weights,
  input  logic        wr_swap_coefs
);

  logic        gold_coef_read_bank, gate_coef_read_bank;
  logic        gold_coef_write_enable, gate_coef_write_enable;
  logic [5:0]  gold_coef_write_address, gate_coef_write_address;
  logic [63:0] gold_coef_write_data, gate_coef_write_data;
  logic        gold_weight_bank, gate_weight_bank;
  logic [1:0]  gold_weight_write_enable, gate_weight_write_enable;
  logic [6:0]  gold_weight_write_address, gate_weight_write_address;
  logic [47:0] gold_weight_write_data, gate_weight_write_data;

  // ORIGINAL AND MUTANT
  dbf_tile_write_port u_gold (
    .clk                  (clk),
    .rst_n                (rst_n),
    .clearing             (clearing),
    .clear_next           (clear_next),
    .clear_address_next   (clear_address_next),
    .position             (position),
    .wr_valid             (wr_valid),
    .wr_kind              (wr_kind),
    .wr_addr              (wr_addr),
    .wr_data              (wr_data),
    .wr_swap_weights      (wr_swap_weights),
    .wr_swap_coefs        (wr_swap_coefs),
    .coef_read_bank       (gold_coef_read_bank),
    .coef_write_enable    (gold_coef_write_enable),
    .coef_write_address   (gold_coef_write_address),
    .coef_write_data      (gold_coef_write_data),
    .weight_bank          (gold_weight_bank),
    .weight_write_enable  (gold_weight_write_enable),
    .weight_write_address (gold_weight_write_address),
    .weight_write_data    (gold_weight_write_data)
  );

  dbf_tile_write_port_mutant u_gate (
    .clk                  (clk),
    .rst_n                (rst_n),
    .clearing             (clearing),
    .clear_next           (clear_next),
    .clear_address_next   (clear_address_next),
    .position             (position),
    .wr_valid             (wr_valid),
    .wr_kind              (wr_kind),
    .wr_addr              (wr_addr),
    .wr_data              (wr_data),
    .wr_swap_weights      (wr_swap_weights),
    .wr_swap_coefs        (wr_swap_coefs),
    .coef_read_bank       (gate_coef_read_bank),
    .coef_write_enable    (gate_coef_write_enable),
    .coef_write_address   (gate_coef_write_address),
    .coef_write_data      (gate_coef_write_data),
    .weight_bank          (gate_weight_bank),
    .weight_write_enable  (gate_weight_write_enable),
    .weight_write_address (gate_weight_write_address),
    .weight_write_data    (gate_weight_write_data)
  );

  // OBSERVED OUTPUTS
  // The coefficient and weight RAMs take the write address and data only with a write enable
  // asserted (dbf_tile_coef_ram, dbf_tile_weight_ram), so they are compared only then.
  always_comb begin
    assert (gold_coef_read_bank == gate_coef_read_bank);
    assert (gold_coef_write_enable == gate_coef_write_enable);
    assert (gold_weight_bank == gate_weight_bank);
    assert (gold_weight_write_enable == gate_weight_write_enable);
    if (gold_coef_write_enable) begin
      assert (gold_coef_write_address == gate_coef_write_address);
      assert (gold_coef_write_data == gate_coef_write_data);
    end
    if (gold_weight_write_enable != 2'b00) begin
      assert (gold_weight_write_address == gate_weight_write_address);
      assert (gold_weight_write_data == gate_weight_write_data);
    end
  end

endmodule
