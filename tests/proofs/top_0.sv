module top_0 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear_next,
  input  logic [7:0]  position,
  input  logic [1:0]  frame_count,
  input  logic [31:0] reorder_read_data,
  input  logic        weight_bank,
  input  logic [47:0] weight_read_data0,
  input  logic [47:0] weight_read_data1
);

  logic [1:0]  gold_weight_read_enable, gate_weight_read_enable;
  logic [6:0]  gold_weight_read_address, gate_weight_read_address;
  logic        gold_psum_valid, gate_psum_valid;
  logic [19:0] gold_psum_i, gate_psum_i;
  logic [19:0] gold_psum_q, gate_psum_q;
  logic [5:0]  gold_psum_tag, gate_psum_tag;

  // ORIGINAL AND MUTANT
  dbf_tile_weighting u_gold (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .clear_next          (clear_next),
    .position            (position),
    .frame_count         (frame_count),
    .reorder_read_data   (reorder_read_data),
    .weight_bank         (weight_bank),
    .weight_read_enable  (gold_weight_read_enable),
    .weight_read_address (gold_weight_read_address),
    .weight_read_data0   (weight_read_data0),
    .weight_read_data1   (weight_read_data1),
    .psum_valid          (gold_psum_valid),
    .psum_i              (gold_psum_i),
    .psum_q              (gold_psum_q),
    .psum_tag            (gold_psum_tag)
  );

  dbf_tile_weighting_mutant u_gate (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .clear_next          (clear_next),
    .position            (position),
    .frame_count         (frame_count),
    .reorder_read_data   (reorder_read_data),
    .weight_bank         (weight_bank),
    .weight_read_enable  (gate_weight_read_enable),
    .weight_read_address (gate_weight_read_address),
    .weight_read_data0   (weight_read_data0),
    .weight_read_data1   (weight_read_data1),
    .psum_valid          (gate_psum_valid),
    .psum_i              (gate_psum_i),
    .psum_q              (gate_psum_q),
    .psum_tag            (gate_psum_tag)
  );

  // OBSERVED OUTPUTS
  always_comb begin
    assert (gold_weight_read_enable == gate_weight_read_enable);
    assert (gold_weight_read_address == gate_weight_read_address);
    assert (gold_psum_valid == gate_psum_valid);
    assert (gold_psum_i == gate_psum_i);
    assert (gold_psum_q == gate_psum_q);
    assert (gold_psum_tag == gate_psum_tag);
  end

endmodule
