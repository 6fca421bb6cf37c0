module top_90 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   corr_valid,
  input  logic [15:0]  corr_elem,
  input  logic [191:0] corr_i,
  input  logic [191:0] corr_q,
  input  logic         loop_enable,
  input  logic [4:0]   loop_shift,
  input  logic [23:0]  target_i,
  input  logic [23:0]  target_q,
  input  logic         k_write,
  input  logic [4:0]   k_write_index,
  input  logic [31:0]  k_write_value,
  input  logic [4:0]   apb_index,
  input  logic [4:0]   engine_index
);

  logic [31:0] gold_apb_k, gate_apb_k;
  logic [47:0] gold_apb_r, gate_apb_r;
  logic [31:0] gold_engine_k, gate_engine_k;
  logic        gold_round_start, gate_round_start;
  logic        gold_k_saturated, gate_k_saturated;

  // LIMITS
  // Operation starts in reset. The benches hold rst_n low from the first edge, and at the top
  // the port's reset reaches the spine through the synchronizer (dbf_top, RESETS).
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Tile 0 sends the last beat of a group (corr_elem 3) at most once in 256 cycles, because its
  // correlator starts a send only at the grab of element 3, which comes once per 256-cycle frame
  // (dbf_tile_correlator, TONE CHANNEL PICK).
  logic       group_end;
  logic [8:0] since_group = 9'd256;

  assign group_end = corr_valid[0] && corr_elem[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (group_end) begin
      since_group <= 9'd1;
    end else if (since_group != 9'd256) begin
      since_group <= since_group + 9'd1;
    end
  end

  always_comb begin
    if (group_end) begin
      assume (since_group == 9'd256);
    end
  end

  // ORIGINAL AND MUTANT
  dbf_correction u_gold (
    .clk           (clk),
    .rst_n         (rst_n),
    .corr_valid    (corr_valid),
    .corr_elem     (corr_elem),
    .corr_i        (corr_i),
    .corr_q        (corr_q),
    .loop_enable   (loop_enable),
    .loop_shift    (loop_shift),
    .target_i      (target_i),
    .target_q      (target_q),
    .k_write       (k_write),
    .k_write_index (k_write_index),
    .k_write_value (k_write_value),
    .apb_index     (apb_index),
    .apb_k         (gold_apb_k),
    .apb_r         (gold_apb_r),
    .engine_index  (engine_index),
    .engine_k      (gold_engine_k),
    .round_start   (gold_round_start),
    .k_saturated   (gold_k_saturated)
  );

  dbf_correction_mutant u_gate (
    .clk           (clk),
    .rst_n         (rst_n),
    .corr_valid    (corr_valid),
    .corr_elem     (corr_elem),
    .corr_i        (corr_i),
    .corr_q        (corr_q),
    .loop_enable   (loop_enable),
    .loop_shift    (loop_shift),
    .target_i      (target_i),
    .target_q      (target_q),
    .k_write       (k_write),
    .k_write_index (k_write_index),
    .k_write_value (k_write_value),
    .apb_index     (apb_index),
    .apb_k         (gate_apb_k),
    .apb_r         (gate_apb_r),
    .engine_index  (engine_index),
    .engine_k      (gate_engine_k),
    .round_start   (gate_round_start),
    .k_saturated   (gate_k_saturated)
  );

  // OBSERVED OUTPUTS
  always_comb begin
    assert (gold_apb_k == gate_apb_k);
    assert (gold_apb_r == gate_apb_r);
    assert (gold_engine_k == gate_engine_k);
    assert (gold_round_start == gate_round_start);
    assert (gold_k_saturated == gate_k_saturated);
  end

endmodule
