module top_109 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clearing,
  input  logic [7:0]  position,
  input  logic [1:0]  frame_count,
  input  logic [15:0] channel_i,
  input  logic [15:0] channel_q,
  input  logic        tone_valid,
  input  logic [11:0] tone_i,
  input  logic [11:0] tone_q,
  input  logic [3:0]  cfg_tone_channel,
  input  logic [3:0]  cfg_corr_frames_log2,
  input  logic        cfg_corr_enable
);

  logic        gold_corr_valid, gate_corr_valid;
  logic [1:0]  gold_corr_elem, gate_corr_elem;
  logic [23:0] gold_corr_i, gate_corr_i;
  logic [23:0] gold_corr_q, gate_corr_q;

  // ORIGINAL AND MUTANT
  dbf_tile_correlator u_gold (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .clearing             (clearing),
    .position             (position),
    .frame_count          (frame_count),
    .channel_i            (channel_i),
    .channel_q            (channel_q),
    .tone_valid           (tone_valid),
    .tone_i               (tone_i),
    .tone_q               (tone_q),
    .cfg_tone_channel     (cfg_tone_channel),
    .cfg_corr_frames_log2 (cfg_corr_frames_log2),
    .cfg_corr_enable      (cfg_corr_enable),
    .corr_valid           (gold_corr_valid),
    .corr_elem            (gold_corr_elem),
    .corr_i               (gold_corr_i),
    .corr_q               (gold_corr_q)
  );

  dbf_tile_correlator_mutant u_gate (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .clearing             (clearing),
    .position             (position),
    .frame_count          (frame_count),
    .channel_i            (channel_i),
    .channel_q            (channel_q),
    .tone_valid           (tone_valid),
    .tone_i               (tone_i),
    .tone_q               (tone_q),
    .cfg_tone_channel     (cfg_tone_channel),
    .cfg_corr_frames_log2 (cfg_corr_frames_log2),
    .cfg_corr_enable      (cfg_corr_enable),
    .corr_valid           (gate_corr_valid),
    .corr_elem            (gate_corr_elem),
    .corr_i               (gate_corr_i),
    .corr_q               (gate_corr_q)
  );

  // OBSERVED OUTPUTS
  // The spine captures corr_i and corr_q every cycle but keeps them only with corr_valid
  // (dbf_correction, RESULT BUFFER), which is what makes the mutant invisible at the top. The
  // tile bench now checks that corr_i holds between bursts.
  always_comb begin
    assert (gold_corr_valid == gate_corr_valid);
    assert (gold_corr_elem == gate_corr_elem);
    if (gold_corr_valid) begin
      assert (gold_corr_i == gate_corr_i);
      assert (gold_corr_q == gate_corr_q);
    end
  end

endmodule
