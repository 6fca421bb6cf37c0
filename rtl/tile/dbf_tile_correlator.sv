// Calibration-tone correlator with one accumulator per element.
module dbf_tile_correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clearing,
  input  logic [7:0]         position,
  input  logic [1:0]         frame_count,
  input  logic signed [15:0] channel_i,
  input  logic signed [15:0] channel_q,
  input  logic               tone_valid,
  input  logic [11:0]        tone_i,
  input  logic [11:0]        tone_q,
  input  logic [3:0]         cfg_tone_channel,
  input  logic [3:0]         cfg_corr_frames_log2,
  input  logic               cfg_corr_enable,
  output logic               corr_valid,
  output logic [1:0]         corr_elem,
  output logic [23:0]        corr_i,
  output logic [23:0]        corr_q
);

  localparam logic [7:0] FrameStart = 8'd18;   // output 0 of element 0 enters the channel register

  logic [23:0]        tone;
  logic [3:0]         tone_channel;
  logic [3:0]         frames_log2;
  logic               corr_enable;
  logic [23:0]        frame_tone;

  logic               frame_start;
  logic               frame_started;
  logic [14:0]        frame_index;
  logic [14:0]        frame_next;
  logic [14:0]        group_mask;
  logic [14:0]        group_phase;
  logic               frame_first;
  logic               frame_last;
  logic               frame_enable;
  logic               group_ok;
  logic [3:0]         target;       // FFT output index of the tone channel
  logic [3:0]         frame_log2;
  logic [23:0]        reference;

  logic [3:0]         output_index;
  logic               grab;
  logic [1:0]         grab_element;
  logic [3:0]         accumulate_enable;
  logic [3:0]         accumulate_clk;
  logic               send_start;
  logic [3:0]         send_log2;

  logic signed [11:0] reference_i;
  logic signed [11:0] reference_q;
  logic signed [21:0] ii_high;
  logic signed [22:0] ii_low;
  logic signed [21:0] qq_high;
  logic signed [22:0] qq_low;
  logic signed [21:0] qi_high;
  logic signed [22:0] qi_low;
  logic signed [21:0] iq_high;
  logic signed [22:0] iq_low;
  logic signed [28:0] product_i;
  logic signed [28:0] product_q;
  logic signed [43:0] accumulator_next_i [4];
  logic signed [43:0] accumulator_next_q [4];
  logic signed [43:0] accumulator0_i;
  logic signed [43:0] accumulator0_q;
  logic signed [43:0] accumulator1_i;
  logic signed [43:0] accumulator1_q;
  logic signed [43:0] accumulator2_i;
  logic signed [43:0] accumulator2_q;
  logic signed [43:0] accumulator3_i;
  logic signed [43:0] accumulator3_q;
  logic signed [43:0] accumulator_i [4];
  logic signed [43:0] accumulator_q [4];

  logic               beat_active;
  logic [1:0]         beat_element;
  logic               round_valid;
  logic [1:0]         round_element;
  logic signed [44:0] round_bias;
  logic signed [44:0] rounded_i;
  logic signed [44:0] rounded_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [44:0] shifted_i;    // bits above 23 only repeat the sign
  logic signed [44:0] shifted_q;
  /* verilator lint_on UNUSEDSIGNAL */

  // PORT CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone <= 24'd0;
      tone_channel <= 4'd0;
      frames_log2 <= 4'd0;
      corr_enable <= 1'b0;
    end else begin
      if (tone_valid && !clearing) begin
        tone <= {tone_i, tone_q};
      end
      tone_channel <= cfg_tone_channel;
      frames_log2 <= cfg_corr_frames_log2;
      corr_enable <= cfg_corr_enable;
    end
  end

  // The FFT output of frame f runs until 14 edges into window frame f + 2, so the tone of
  // window frame f is held once at its end and again when the frame's output starts.
  always_ff @(posedge clk) begin
    if (position == 8'd0) begin
      frame_tone <= tone;
    end
  end

  // FRAME START
  assign frame_start = position == FrameStart && frame_count != 2'd0;
  assign frame_next = frame_started ? frame_index + 15'd1 : 15'd0;
  assign group_mask = ~(15'h7fff << frames_log2);
  assign group_phase = frame_next & group_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_started <= 1'b0;
      frame_index <= 15'd0;
      frame_first <= 1'b0;
      frame_last <= 1'b0;
      frame_enable <= 1'b0;
      group_ok <= 1'b0;
      target <= 4'd0;
      frame_log2 <= 4'd0;
    end else if (frame_start) begin
      frame_started <= 1'b1;
      frame_index <= frame_next;
      frame_first <= group_phase == 15'd0;
      frame_last <= group_phase == group_mask;
      frame_enable <= corr_enable;
      group_ok <= (group_phase == 15'd0 || group_ok) && corr_enable;
      target <= {tone_channel[0], tone_channel[1], tone_channel[2], tone_channel[3]};
      frame_log2 <= frames_log2;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      reference <= frame_tone;
    end
  end

  // TONE CHANNEL PICK
  // Output o of element e sits in the channel register from position 18 + 16o + 4e.
  assign output_index = position[7:4] - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grab <= 1'b0;
      accumulate_enable <= 4'b0;
      send_start <= 1'b0;
    end else begin
      grab <= frame_started && position[1:0] == 2'd3 && output_index == target;
      for (int e = 0; e < 4; e++) begin
        accumulate_enable[e] <= grab && grab_element == e[1:0];
      end
      send_start <= grab && grab_element == 2'd3 && frame_last && group_ok;
    end
  end

  always_ff @(posedge clk) begin
    grab_element <= position[3:2];
  end

  // PRODUCT WITH THE CONJUGATE REFERENCE
  assign reference_i = reference[23:12];
  assign reference_q = reference[11:0];

  always_ff @(posedge clk) begin
    ii_high <= channel_i * $signed(reference_i[11:6]);
    ii_low <= channel_i * $signed({1'b0, reference_i[5:0]});
    qq_high <= channel_q * $signed(reference_q[11:6]);
    qq_low <= channel_q * $signed({1'b0, reference_q[5:0]});
    qi_high <= channel_q * $signed(reference_i[11:6]);
    qi_low <= channel_q * $signed({1'b0, reference_i[5:0]});
    iq_high <= channel_i * $signed(reference_q[11:6]);
    iq_low <= channel_i * $signed({1'b0, reference_q[5:0]});
  end

  always_ff @(posedge clk) begin
    product_i <= ((29'(ii_high) <<< 6) + 29'(ii_low)) + ((29'(qq_high) <<< 6) + 29'(qq_low));
    product_q <= ((29'(qi_high) <<< 6) + 29'(qi_low)) - ((29'(iq_high) <<< 6) + 29'(iq_low));
  end

  // ACCUMULATORS
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (!frame_enable) begin
        accumulator_next_i[e] = '0;
        accumulator_next_q[e] = '0;
      end else if (frame_first) begin
        accumulator_next_i[e] = 44'(product_i);
        accumulator_next_q[e] = 44'(product_q);
      end else begin
        accumulator_next_i[e] = accumulator_i[e] + 44'(product_i);
        accumulator_next_q[e] = accumulator_q[e] + 44'(product_q);
      end
    end
  end

  dbf_clock_gate u_gate_accumulator0 (
    .clk       (clk),
    .enable    (accumulate_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk[0])
  );

  dbf_clock_gate u_gate_accumulator1 (
    .clk       (clk),
    .enable    (accumulate_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk[1])
  );

  dbf_clock_gate u_gate_accumulator2 (
    .clk       (clk),
    .enable    (accumulate_enable[2]),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk[2])
  );

  dbf_clock_gate u_gate_accumulator3 (
    .clk       (clk),
    .enable    (accumulate_enable[3]),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk[3])
  );

  always_ff @(posedge accumulate_clk[0]) begin
    accumulator0_i <= accumulator_next_i[0];
    accumulator0_q <= accumulator_next_q[0];
  end

  always_ff @(posedge accumulate_clk[1]) begin
    accumulator1_i <= accumulator_next_i[1];
    accumulator1_q <= accumulator_next_q[1];
  end

  always_ff @(posedge accumulate_clk[2]) begin
    accumulator2_i <= accumulator_next_i[2];
    accumulator2_q <= accumulator_next_q[2];
  end

  always_ff @(posedge accumulate_clk[3]) begin
    accumulator3_i <= accumulator_next_i[3];
    accumulator3_q <= accumulator_next_q[3];
  end

  assign accumulator_i = '{accumulator0_i, accumulator1_i, accumulator2_i, accumulator3_i};
  assign accumulator_q = '{accumulator0_q, accumulator1_q, accumulator2_q, accumulator3_q};

  // RESULT BEATS
  // The group length is held at the send, since the configuration may change right after a group.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_active <= 1'b0;
      beat_element <= 2'd0;
      round_valid <= 1'b0;
      round_element <= 2'd0;
      corr_valid <= 1'b0;
      corr_elem <= 2'd0;
    end else begin
      if (send_start) begin
        beat_active <= 1'b1;
        beat_element <= 2'd0;
      end else if (beat_active) begin
        beat_active <= beat_element != 2'd3;
        beat_element <= beat_element + 2'd1;
      end
      round_valid <= beat_active;
      round_element <= beat_element;
      corr_valid <= round_valid;
      if (round_valid) begin
        corr_elem <= round_element;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_start) begin
      send_log2 <= frame_log2;
    end
  end

  assign round_bias = 45'sd1 <<< (send_log2 + 5'd4);

  always_ff @(posedge clk) begin
    if (beat_active) begin
      rounded_i <= 45'(accumulator_i[beat_element]) + round_bias;
      rounded_q <= 45'(accumulator_q[beat_element]) + round_bias;
    end
  end

  assign shifted_i = rounded_i >>> (send_log2 + 5'd5);
  assign shifted_q = rounded_q >>> (send_log2 + 5'd5);

  // A frame adds at most 2896 * 32768 per part and the shift removes the group length and 32 more,
  // so the result stays below 2^22 and the 24-bit saturation can never act. It is not built.
  always_ff @(posedge clk) begin
    if (round_valid) begin
      corr_i <= shifted_i[23:0];
      corr_q <= shifted_q[23:0];
    end
  end

endmodule
