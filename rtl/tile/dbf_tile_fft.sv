// Sixteen-point radix-2^2 delay-feedback FFT over four interleaved element streams.
module dbf_tile_fft (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [7:0]         position,
  input  logic signed [15:0] branch_i,
  input  logic signed [15:0] branch_q,
  output logic signed [15:0] channel_i,
  output logic signed [15:0] channel_q
);

  logic [3:0]         phase_enable;
  logic               phase0_clk;
  logic               phase1_clk;
  logic               phase2_clk;
  logic               phase3_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]         input_slot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]         input_index;

  logic signed [16:0] stage1_delay_i [32];
  logic signed [16:0] stage1_delay_q [32];
  logic signed [16:0] stage1_input_i;
  logic signed [16:0] stage1_input_q;
  logic signed [16:0] stage1_feed_i;
  logic signed [16:0] stage1_feed_q;
  logic signed [16:0] stage1_result_i;
  logic signed [16:0] stage1_result_q;
  logic signed [16:0] stage1_out_i;
  logic signed [16:0] stage1_out_q;
  logic [3:0]         stage1_index;
  logic               stage2_add;
  logic               stage2_rotate;

  logic signed [17:0] stage2_delay_i [16];
  logic signed [17:0] stage2_delay_q [16];
  logic signed [17:0] stage2_input_i;
  logic signed [17:0] stage2_input_q;
  logic signed [17:0] stage2_feed_i;
  logic signed [17:0] stage2_feed_q;
  logic signed [17:0] stage2_result_i;
  logic signed [17:0] stage2_result_q;
  logic signed [17:0] stage2_out_i;
  logic signed [17:0] stage2_out_q;
  logic [1:0]         stage2_index;

  logic [3:0]         twiddle_index;
  logic signed [15:0] twiddle_next_i;
  logic signed [15:0] twiddle_next_q;
  logic signed [15:0] twiddle_i;
  logic signed [15:0] twiddle_q;
  logic signed [23:0] ii_high;
  logic signed [23:0] ii_middle;
  logic signed [23:0] ii_low;
  logic signed [23:0] qq_high;
  logic signed [23:0] qq_middle;
  logic signed [23:0] qq_low;
  logic signed [23:0] iq_high;
  logic signed [23:0] iq_middle;
  logic signed [23:0] iq_low;
  logic signed [23:0] qi_high;
  logic signed [23:0] qi_middle;
  logic signed [23:0] qi_low;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [33:0] ii_product;    // the result fits 19 bits above the rounding
  logic signed [33:0] qq_product;
  logic signed [33:0] iq_product;
  logic signed [33:0] qi_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [18:0] rotated_high_i;
  logic signed [18:0] rotated_high_q;
  logic               rotated_borrow_i;
  logic               rotated_carry_q;
  logic [1:0]         multiply_index;    // low bits of the index of the word in the multiplier
  logic signed [18:0] stage3_input_i;
  logic signed [18:0] stage3_input_q;

  logic signed [19:0] stage3_delay_i [8];
  logic signed [19:0] stage3_delay_q [8];
  logic signed [19:0] stage3_extended_i;
  logic signed [19:0] stage3_extended_q;
  logic signed [19:0] stage3_feed_i;
  logic signed [19:0] stage3_feed_q;
  logic signed [19:0] stage3_result_i;
  logic signed [19:0] stage3_result_q;
  logic signed [19:0] stage3_out_i;
  logic signed [19:0] stage3_out_q;
  logic               stage4_add;
  logic               stage4_rotate;

  logic signed [20:0] stage4_delay_i [4];
  logic signed [20:0] stage4_delay_q [4];
  logic signed [20:0] stage4_input_i;
  logic signed [20:0] stage4_input_q;
  logic signed [20:0] stage4_feed_i;
  logic signed [20:0] stage4_feed_q;
  logic signed [20:0] stage4_result_i;
  logic signed [20:0] stage4_result_q;
  logic signed [20:0] stage4_out_i;
  logic signed [20:0] stage4_out_q;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [20:0] channel_sum_i;    // low bits drop in the rounding
  logic signed [20:0] channel_sum_q;
  /* verilator lint_on UNUSEDSIGNAL */

  // PHASE CLOCKS
  // Each stage runs once per slot, at the edges where position[1:0] equals its phase.
  always_ff @(posedge clk) begin
    phase_enable <= 4'b0001 << (position[1:0] + 2'd1);
  end

  dbf_clock_gate u_gate_phase0 (
    .clk       (clk),
    .enable    (phase_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (phase0_clk)
  );

  dbf_clock_gate u_gate_phase1 (
    .clk       (clk),
    .enable    (phase_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (phase1_clk)
  );

  dbf_clock_gate u_gate_phase2 (
    .clk       (clk),
    .enable    (phase_enable[2]),
    .scan_en   (scan_en),
    .gated_clk (phase2_clk)
  );

  dbf_clock_gate u_gate_phase3 (
    .clk       (clk),
    .enable    (phase_enable[3]),
    .scan_en   (scan_en),
    .gated_clk (phase3_clk)
  );

  // STAGE 1, DELAY 32, PHASE 3
  // The branch of the incoming sample comes from the slot count, 27 edges after its window boundary.
  assign input_slot = position - 8'd27;
  assign input_index = input_slot[7:4];

  always_comb begin
    stage1_input_i = 17'(branch_i);
    stage1_input_q = 17'(branch_q);
    if (input_index[3]) begin
      stage1_result_i = stage1_delay_i[31] + stage1_input_i;
      stage1_result_q = stage1_delay_q[31] + stage1_input_q;
      stage1_feed_i = stage1_delay_i[31] - stage1_input_i;
      stage1_feed_q = stage1_delay_q[31] - stage1_input_q;
    end else begin
      stage1_result_i = stage1_delay_i[31];
      stage1_result_q = stage1_delay_q[31];
      stage1_feed_i = stage1_input_i;
      stage1_feed_q = stage1_input_q;
    end
  end

  always_ff @(posedge phase3_clk) begin
    stage1_delay_i[0] <= stage1_feed_i;
    stage1_delay_q[0] <= stage1_feed_q;
    for (int i = 1; i < 32; i++) begin
      stage1_delay_i[i] <= stage1_delay_i[i-1];
      stage1_delay_q[i] <= stage1_delay_q[i-1];
    end
    stage1_out_i <= stage1_result_i;
    stage1_out_q <= stage1_result_q;
    stage1_index <= input_index + 4'd8;
    stage2_add <= input_index[2];
    stage2_rotate <= !input_index[3] && input_index[2];
  end

  // STAGE 2, DELAY 16, PHASE 0
  // The second half of the odd group is turned by -j before the butterfly.

  always_comb begin
    if (stage2_rotate) begin
      stage2_input_i = 18'(stage1_out_q);
      stage2_input_q = -18'(stage1_out_i);
    end else begin
      stage2_input_i = 18'(stage1_out_i);
      stage2_input_q = 18'(stage1_out_q);
    end
    if (stage2_add) begin
      stage2_result_i = stage2_delay_i[15] + stage2_input_i;
      stage2_result_q = stage2_delay_q[15] + stage2_input_q;
      stage2_feed_i = stage2_delay_i[15] - stage2_input_i;
      stage2_feed_q = stage2_delay_q[15] - stage2_input_q;
    end else begin
      stage2_result_i = stage2_delay_i[15];
      stage2_result_q = stage2_delay_q[15];
      stage2_feed_i = stage2_input_i;
      stage2_feed_q = stage2_input_q;
    end
  end

  always_ff @(posedge phase0_clk) begin
    stage2_delay_i[0] <= stage2_feed_i;
    stage2_delay_q[0] <= stage2_feed_q;
    for (int i = 1; i < 16; i++) begin
      stage2_delay_i[i] <= stage2_delay_i[i-1];
      stage2_delay_q[i] <= stage2_delay_q[i-1];
    end
    stage2_out_i <= stage2_result_i;
    stage2_out_q <= stage2_result_q;
    stage2_index <= stage1_index[1:0];
  end

  // TWIDDLE TABLE
  // Index {k1, k2, n3} of the word leaving stage 2 gives T[n3 (k1 + 2 k2)].
  assign twiddle_index = stage1_index - 4'd4;

  always_comb begin
    case (twiddle_index)
      4'd5, 4'd10: begin
        twiddle_next_i = 16'sd11585;
        twiddle_next_q = -16'sd11585;
      end
      4'd6: begin
        twiddle_next_i = 16'sd0;
        twiddle_next_q = -16'sd16384;
      end
      4'd7, 4'd14: begin
        twiddle_next_i = -16'sd11585;
        twiddle_next_q = -16'sd11585;
      end
      4'd9: begin
        twiddle_next_i = 16'sd15137;
        twiddle_next_q = -16'sd6270;
      end
      4'd11, 4'd13: begin
        twiddle_next_i = 16'sd6270;
        twiddle_next_q = -16'sd15137;
      end
      4'd15: begin
        twiddle_next_i = -16'sd15137;
        twiddle_next_q = 16'sd6270;
      end
      default: begin
        twiddle_next_i = 16'sd16384;
        twiddle_next_q = 16'sd0;
      end
    endcase
  end

  always_ff @(posedge phase0_clk) begin
    twiddle_i <= twiddle_next_i;
    twiddle_q <= twiddle_next_q;
  end

  // TWIDDLE MULTIPLIER, PHASES 1 TO 0
  // The rounding half rides on the low partial products of the sums, so it costs no adder.
  always_ff @(posedge phase1_clk) begin
    ii_high <= stage2_out_i * $signed(twiddle_i[15:10]);
    ii_middle <= stage2_out_i * $signed({1'b0, twiddle_i[9:5]});
    ii_low <= stage2_out_i * $signed({1'b0, twiddle_i[4:0]}) + 24'sd8192;
    qq_high <= stage2_out_q * $signed(twiddle_q[15:10]);
    qq_middle <= stage2_out_q * $signed({1'b0, twiddle_q[9:5]});
    qq_low <= stage2_out_q * $signed({1'b0, twiddle_q[4:0]});
    iq_high <= stage2_out_i * $signed(twiddle_q[15:10]);
    iq_middle <= stage2_out_i * $signed({1'b0, twiddle_q[9:5]});
    iq_low <= stage2_out_i * $signed({1'b0, twiddle_q[4:0]}) + 24'sd8192;
    qi_high <= stage2_out_q * $signed(twiddle_i[15:10]);
    qi_middle <= stage2_out_q * $signed({1'b0, twiddle_i[9:5]});
    qi_low <= stage2_out_q * $signed({1'b0, twiddle_i[4:0]});
  end

  always_ff @(posedge phase2_clk) begin
    ii_product <= (34'(ii_high) <<< 10) + (34'(ii_middle) <<< 5) + 34'(ii_low);
    qq_product <= (34'(qq_high) <<< 10) + (34'(qq_middle) <<< 5) + 34'(qq_low);
    iq_product <= (34'(iq_high) <<< 10) + (34'(iq_middle) <<< 5) + 34'(iq_low);
    qi_product <= (34'(qi_high) <<< 10) + (34'(qi_middle) <<< 5) + 34'(qi_low);
  end

  // The sum of the two products is split at bit 14, below which only the carry is kept.
  always_ff @(posedge phase3_clk) begin
    rotated_high_i <= ii_product[32:14] - qq_product[32:14];
    rotated_high_q <= iq_product[32:14] + qi_product[32:14];
    rotated_borrow_i <= ii_product[13:0] < qq_product[13:0];
    rotated_carry_q <= 15'(iq_product[13:0]) + 15'(qi_product[13:0]) > 15'h3fff;
  end

  always_ff @(posedge phase0_clk) begin
    stage3_input_i <= rotated_high_i - 19'(rotated_borrow_i);
    stage3_input_q <= rotated_high_q + 19'(rotated_carry_q);
    multiply_index <= stage2_index;
  end

  // STAGE 3, DELAY 8, PHASE 1
  always_comb begin
    stage3_extended_i = 20'(stage3_input_i);
    stage3_extended_q = 20'(stage3_input_q);
    if (multiply_index[1]) begin
      stage3_result_i = stage3_delay_i[7] + stage3_extended_i;
      stage3_result_q = stage3_delay_q[7] + stage3_extended_q;
      stage3_feed_i = stage3_delay_i[7] - stage3_extended_i;
      stage3_feed_q = stage3_delay_q[7] - stage3_extended_q;
    end else begin
      stage3_result_i = stage3_delay_i[7];
      stage3_result_q = stage3_delay_q[7];
      stage3_feed_i = stage3_extended_i;
      stage3_feed_q = stage3_extended_q;
    end
  end

  always_ff @(posedge phase1_clk) begin
    stage3_delay_i[0] <= stage3_feed_i;
    stage3_delay_q[0] <= stage3_feed_q;
    for (int i = 1; i < 8; i++) begin
      stage3_delay_i[i] <= stage3_delay_i[i-1];
      stage3_delay_q[i] <= stage3_delay_q[i-1];
    end
    stage3_out_i <= stage3_result_i;
    stage3_out_q <= stage3_result_q;
    stage4_add <= multiply_index[0];
    stage4_rotate <= !multiply_index[1] && multiply_index[0];
  end

  // STAGE 4, DELAY 4, PHASE 2

  always_comb begin
    if (stage4_rotate) begin
      stage4_input_i = 21'(stage3_out_q);
      stage4_input_q = -21'(stage3_out_i);
    end else begin
      stage4_input_i = 21'(stage3_out_i);
      stage4_input_q = 21'(stage3_out_q);
    end
    if (stage4_add) begin
      stage4_result_i = stage4_delay_i[3] + stage4_input_i;
      stage4_result_q = stage4_delay_q[3] + stage4_input_q;
      stage4_feed_i = stage4_delay_i[3] - stage4_input_i;
      stage4_feed_q = stage4_delay_q[3] - stage4_input_q;
    end else begin
      stage4_result_i = stage4_delay_i[3];
      stage4_result_q = stage4_delay_q[3];
      stage4_feed_i = stage4_input_i;
      stage4_feed_q = stage4_input_q;
    end
  end

  always_ff @(posedge phase2_clk) begin
    stage4_delay_i[0] <= stage4_feed_i;
    stage4_delay_q[0] <= stage4_feed_q;
    for (int i = 1; i < 4; i++) begin
      stage4_delay_i[i] <= stage4_delay_i[i-1];
      stage4_delay_q[i] <= stage4_delay_q[i-1];
    end
    stage4_out_i <= stage4_result_i;
    stage4_out_q <= stage4_result_q;
  end

  // CHANNEL OUTPUT, PHASE 3
  // A part of the 16-point sum of 16-bit inputs stays below 16 * 32768 * sqrt(2), or 23170 after the
  // rounding, so the 16-bit saturation can never act and is not built.
  // The register doubles as the reorder RAM's clear data, so it is reset and kept still during the clear.
  assign channel_sum_i = stage4_out_i + 21'sd16;
  assign channel_sum_q = stage4_out_q + 21'sd16;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_i <= 16'sd0;
      channel_q <= 16'sd0;
    end else if (position[1:0] == 2'd3) begin
      channel_i <= channel_sum_i[20:5];
      channel_q <= channel_sum_q[20:5];
    end
  end

endmodule
