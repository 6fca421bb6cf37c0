module top_105 (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [7:0]    corr_valid,
  input  logic [15:0]   corr_elem,
  input  logic [191:0]  corr_i,
  input  logic [191:0]  corr_q,
  input  logic          loop_enable,
  input  logic [4:0]    loop_shift,
  input  logic [23:0]   target_i,
  input  logic [23:0]   target_q,
  input  logic          k_write,
  input  logic [4:0]    k_write_index,
  input  logic [31:0]   k_write_value,
  input  logic [4:0]    apb_index,
  input  logic [4:0]    engine_index,

  // PROBES
  // The runner ties these to nets inside the copies (probes in top_105.toml).
  input  logic [7:0]    gold_capture_valid,
  input  logic [767:0]  gold_result_i,
  input  logic [767:0]  gold_result_q,
  input  logic          gold_round_active,     gate_round_active,
  input  logic [1:0]    gold_slot,             gate_slot,
  input  logic [4:0]    gold_issue_index,      gate_issue_index,
  input  logic [13:0]   gold_track,            gate_track,
  input  logic [39:0]   gold_hold_index,       gate_hold_index,
  input  logic [127:0]  gold_hold_k_i,         gate_hold_k_i,
  input  logic [127:0]  gold_hold_k_q,         gate_hold_k_q,
  input  logic [47:0]   gold_hold_r_1,         gate_hold_r_1,  // {hold_r_q[1], hold_r_i[1]}
  input  logic [47:0]   gold_hold_r_2,         gate_hold_r_2,  // {hold_r_q[2], hold_r_i[2]}
  input  logic [2:0]    gold_hold_weak,        gate_hold_weak,  // hold_weak[4:2]
  input  logic [6:0]    gold_hold_shift_2,     gate_hold_shift_2,
  input  logic [6:0]    gold_hold_shift_3,     gate_hold_shift_3,
  input  logic          gold_weak_tone,        gate_weak_tone,
  input  logic [4:0]    gold_lead_q,           gate_lead_q,
  input  logic [6:0]    gold_shift,            gate_shift,
  input  logic [53:0]   gold_multiply_a,       gate_multiply_a,  // {multiply_a_q, multiply_a_i}
  input  logic [47:0]   gold_multiply_b,       gate_multiply_b,  // {multiply_b_q, multiply_b_i}
  input  logic [329:0]  gold_partial,          gate_partial,
  input  logic [207:0]  gold_product,          gate_product,
  input  logic [51:0]   gold_combined,         gate_combined,
  input  logic [26:0]   gold_error_i,          gate_error_i,
  input  logic [26:0]   gold_error_q,          gate_error_q,
  input  logic [59:0]   gold_rounded,          gate_rounded,  // {rounded_shift, rounded}
  input  logic [17:0]   gold_step_i,           gate_step_i,
  input  logic [17:0]   gold_step_q,           gate_step_q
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

  // No tile sends a correlator beat while rst_n is low or in the first 256 cycles after it rises.
  // The tiles leave reset on the same edge as the spine (dbf_top, RESETS), clear their RAMs for
  // 128 cycles, and start a frame only once a full 256-cycle frame has passed
  // (dbf_tile_correlator, FRAME START).
  logic [8:0] since_reset = 9'd0;
  logic       settled;

  assign settled = (since_reset == 9'd256);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_reset <= 9'd0;
    end else if (!settled) begin
      since_reset <= since_reset + 9'd1;
    end
  end

  always_comb begin
    if (!rst_n || !settled) begin
      assume (corr_valid == 8'd0);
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

  // INVARIANT BEFORE THE FIRST BEAT
  // The original stays idle until a beat arrives. The mutant may keep round_active through the
  // reset and then issue all 32 elements from since_reset 0 to 124. Their results are still
  // cleared, so every element is weak and writes no gain.
  always_comb begin
    if (started) begin
      assert (since_reset <= 9'd256);
    end
    if (started && !settled) begin
      assert (gold_capture_valid == 8'd0);
      assert (gold_result_i == '0 && gold_result_q == '0);

      assert (!gold_round_active && gold_slot == 2'd0 && gold_issue_index == 5'd0);
      assert (gold_track == 14'd0);
      assert (!gold_round_start && !gold_k_saturated);

      if (gate_round_active) begin
        assert (since_reset <= 9'd124);
        assert (gate_slot == since_reset[1:0]);
        assert (gate_issue_index == 5'((since_reset + 9'd3) >> 2));
      end else begin
        assert (gate_issue_index == 5'd0);
        assert (gate_slot == 2'd0 || since_reset == 9'd125);
      end

      for (int stage = 0; stage < 14; stage++) begin
        if (gate_track[stage]) begin
          assert (since_reset > 9'(stage));
          assert (since_reset - 9'(stage) <= 9'd125);
          assert (since_reset[1:0] == 2'(stage + 1));
        end
      end

      if (gate_track[0]) begin
        assert (gate_hold_r_1 == '0);
      end
      if (gate_track[3:1] != 3'd0) begin
        assert (gate_weak_tone);
      end
      if (gate_track[7:4] != 4'd0) begin
        assert (gate_hold_weak[0]);
      end
      if (gate_track[11:8] != 4'd0) begin
        assert (gate_hold_weak[1]);
      end
      if (gate_track[13:12] != 2'd0) begin
        assert (gate_hold_weak[2]);
      end
    end
  end

  // AGREEMENT OF THE LOOP PIPELINE
  // Once the mutant round has drained, both copies share their control state but their loop
  // pipelines still hold different values. Each agree flag is set when a register of the loop
  // pipeline is loaded from registers that agree, and cleared by a reset. The flags read the
  // control of the original, which equals that of the mutant while they are in use.
  logic gold_issue;
  logic agree_hold_1 = 1'b0, agree_tone = 1'b0, agree_shift = 1'b0;
  logic agree_hold_2 = 1'b0, agree_hold_3 = 1'b0, agree_hold_4 = 1'b0;
  logic agree_a = 1'b0, agree_b = 1'b0, agree_partial = 1'b0;
  logic agree_product = 1'b0, agree_combined = 1'b0;
  logic agree_error_i = 1'b0, agree_error_q = 1'b0, agree_rounded = 1'b0;
  logic agree_step_i = 1'b0, agree_step_q = 1'b0;

  assign gold_issue = gold_round_active && gold_slot == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || !settled) begin
      {agree_hold_1, agree_tone, agree_shift, agree_hold_2, agree_hold_3, agree_hold_4} <= '0;
      {agree_a, agree_b, agree_partial, agree_product, agree_combined} <= '0;
      {agree_error_i, agree_error_q, agree_rounded, agree_step_i, agree_step_q} <= '0;
    end else begin
      if (gold_issue) begin
        agree_hold_1 <= 1'b1;
      end
      if (gold_track[0]) begin
        agree_tone <= agree_hold_1;
      end
      if (gold_track[1]) begin
        agree_shift <= agree_tone;
      end
      if (gold_track[3]) begin
        agree_hold_2 <= agree_hold_1 && agree_tone && agree_shift;
      end
      if (gold_track[7]) begin
        agree_hold_3 <= agree_hold_2;
      end
      if (gold_track[11]) begin
        agree_hold_4 <= agree_hold_3;
      end

      agree_a <= (gold_track[0] || gold_track[1]) ? agree_hold_1 : agree_error_i && agree_error_q;
      agree_b <= (gold_track[0] || (gold_track[1] && !gold_track[6])) ? agree_hold_1 : agree_hold_2;
      agree_partial <= agree_a && agree_b;
      agree_product <= agree_partial;
      agree_combined <= agree_product;

      if (gold_track[4]) begin
        agree_error_i <= agree_combined;
      end
      if (gold_track[5]) begin
        agree_error_q <= agree_combined;
      end
      agree_rounded <= agree_combined && agree_hold_3;
      if (gold_track[11]) begin
        agree_step_i <= agree_rounded;
      end
      if (gold_track[12]) begin
        agree_step_q <= agree_rounded;
      end
    end
  end

  // MULTIPLIER GUARD
  // While operands_agree is high, the runner lets the partial products of the mutant load those
  // of the original (guard in top_105.toml). The operand registers are asserted equal in exactly
  // these cycles, so no run that meets the assertions changes, and the engine need not prove
  // that two copies of each multiplier agree.
  (* keep *) logic operands_agree;

  assign operands_agree = started && settled && agree_a && agree_b;

  // INVARIANT AFTER THE FIRST BEAT
  // The mapped hold arrays keep element n of hold_*[1:4] in word n of one wide register.
  always_comb begin
    if (started && settled) begin
      assert (gold_round_active == gate_round_active);
      assert (gold_slot == gate_slot && gold_issue_index == gate_issue_index);
      assert (gold_track == gate_track);

      // Stages that must agree
      if (gold_track[3:0] != 4'd0) begin
        assert (agree_hold_1);
      end
      if (gold_track[3:1] != 3'd0) begin
        assert (agree_tone);
      end
      if (gold_track[3:2] != 2'd0) begin
        assert (agree_shift);
      end
      if (gold_track[7:4] != 4'd0) begin
        assert (agree_hold_2);
      end
      if (gold_track[11:8] != 4'd0) begin
        assert (agree_hold_3);
      end
      if (gold_track[13:12] != 2'd0) begin
        assert (agree_hold_4);
      end
      if (gold_track[2:1] != 2'd0 || gold_track[8:7] != 2'd0) begin
        assert (agree_a && agree_b);
      end
      if (gold_track[3:2] != 2'd0 || gold_track[9:8] != 2'd0) begin
        assert (agree_partial);
      end
      if (gold_track[4:3] != 2'd0 || gold_track[10:9] != 2'd0) begin
        assert (agree_product);
      end
      if (gold_track[5:4] != 2'd0 || gold_track[11:10] != 2'd0) begin
        assert (agree_combined);
      end
      if (gold_track[7:5] != 3'd0) begin
        assert (agree_error_i);
      end
      if (gold_track[7:6] != 2'd0) begin
        assert (agree_error_q);
      end
      if (gold_track[12:11] != 2'd0) begin
        assert (agree_rounded);
      end
      if (gold_track[13:12] != 2'd0) begin
        assert (agree_step_i);
      end
      if (gold_track[13]) begin
        assert (agree_step_q);
      end

      // Registers that agree
      if (agree_hold_1) begin
        assert (gold_hold_index[9:5] == gate_hold_index[9:5]);
        assert (gold_hold_k_i[31:16] == gate_hold_k_i[31:16]);
        assert (gold_hold_k_q[31:16] == gate_hold_k_q[31:16]);
        assert (gold_hold_r_1 == gate_hold_r_1);
      end
      if (agree_tone) begin
        assert (gold_weak_tone == gate_weak_tone && gold_lead_q == gate_lead_q);
      end
      if (agree_shift) begin
        assert (gold_shift == gate_shift);
      end
      if (agree_hold_2) begin
        assert (gold_hold_index[14:10] == gate_hold_index[14:10]);
        assert (gold_hold_k_i[47:32] == gate_hold_k_i[47:32]);
        assert (gold_hold_k_q[47:32] == gate_hold_k_q[47:32]);
        assert (gold_hold_r_2 == gate_hold_r_2);
        assert (gold_hold_weak[0] == gate_hold_weak[0]);
        assert (gold_hold_shift_2 == gate_hold_shift_2);
      end
      if (agree_hold_3) begin
        assert (gold_hold_index[19:15] == gate_hold_index[19:15]);
        assert (gold_hold_k_i[63:48] == gate_hold_k_i[63:48]);
        assert (gold_hold_k_q[63:48] == gate_hold_k_q[63:48]);
        assert (gold_hold_weak[1] == gate_hold_weak[1]);
        assert (gold_hold_shift_3 == gate_hold_shift_3);
      end
      if (agree_hold_4) begin
        assert (gold_hold_index[24:20] == gate_hold_index[24:20]);
        assert (gold_hold_k_i[79:64] == gate_hold_k_i[79:64]);
        assert (gold_hold_k_q[79:64] == gate_hold_k_q[79:64]);
        assert (gold_hold_weak[2] == gate_hold_weak[2]);
      end
      if (agree_a) begin
        assert (gold_multiply_a == gate_multiply_a);
      end
      if (agree_b) begin
        assert (gold_multiply_b == gate_multiply_b);
      end
      if (agree_partial) begin
        assert (gold_partial == gate_partial);
      end
      if (agree_product) begin
        assert (gold_product == gate_product);
      end
      if (agree_combined) begin
        assert (gold_combined == gate_combined);
      end
      if (agree_error_i) begin
        assert (gold_error_i == gate_error_i);
      end
      if (agree_error_q) begin
        assert (gold_error_q == gate_error_q);
      end
      if (agree_rounded) begin
        assert (gold_rounded == gate_rounded);
      end
      if (agree_step_i) begin
        assert (gold_step_i == gate_step_i);
      end
      if (agree_step_q) begin
        assert (gold_step_q == gate_step_q);
      end
    end
  end

endmodule
