// Beam weighting with one complex multiply-accumulate per cycle.
module dbf_tile_weighting (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear_next,
  input  logic [7:0]  position,
  input  logic [1:0]  frame_count,
  input  logic [31:0] reorder_read_data,
  input  logic        weight_bank,
  output logic [1:0]  weight_read_enable,
  output logic [6:0]  weight_read_address,
  input  logic [47:0] weight_read_data0,
  input  logic [47:0] weight_read_data1,
  output logic        psum_valid,
  output logic [19:0] psum_i,
  output logic [19:0] psum_q,
  output logic [5:0]  psum_tag
);

  // Element e of psum slot j is read at position 214 + 4j + e and the psum leaves at 224 + 4j.
  localparam logic [7:0] ReadOffset = 8'd214;
  localparam logic [7:0] CaptureOffset = 8'd202;  // one edge ahead of the reorder data capture
  localparam logic [7:0] PsumStart = 8'd224;

  logic [7:0]         read_slot;
  logic [1:0]         read_select1;    // bank and beam half of the read in flight
  logic [1:0]         read_select2;
  logic [1:0]         read_select2_inverted;
  logic [47:0]        bank_word;
  logic [47:0]        bank_word_copy;
  logic [23:0]        beam_weight;
  logic [23:0]        beam_weight_copy;
  logic [11:0]        weight_i_copy [4];
  logic [11:0]        weight_q_copy [4];

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]         capture_slot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]         next_enable;
  logic               operand_enable;
  logic [3:0]         next_clk;
  logic               operand_clk;
  logic [31:0]        next_sample0;
  logic [31:0]        next_sample1;
  logic [31:0]        next_sample2;
  logic [31:0]        next_sample3;
  logic [31:0]        operand [4];
  logic [1:0]         sample_select;
  logic [31:0]        channel_sample;

  logic signed [11:0] weight_i [4];
  logic signed [11:0] weight_q [4];
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [19:0] ii_high;
  logic signed [20:0] ii_low;
  logic signed [19:0] qq_high;
  logic signed [20:0] qq_low;
  logic signed [19:0] iq_high;
  logic signed [20:0] iq_low;
  logic signed [19:0] qi_high;
  logic signed [20:0] qi_low;
  logic signed [27:0] ii_product;
  logic signed [27:0] qq_product;
  logic signed [27:0] iq_product;
  logic signed [27:0] qi_product;
  logic signed [28:0] real_product;
  logic signed [28:0] imag_product;
  logic               accumulate_first;
  logic signed [30:0] accumulate_base_i;
  logic signed [30:0] accumulate_base_q;
  logic signed [30:0] sum_i;
  logic signed [30:0] sum_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]         psum_slot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               psum_started;
  logic               psum_first;
  logic               psum_edge;

  // WEIGHT READ
  assign read_slot = position - ReadOffset;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_next) begin
      weight_read_enable <= 2'b00;
    end else begin
      weight_read_enable <= weight_bank ? 2'b10 : 2'b01;
    end
  end

  always_ff @(posedge clk) begin
    weight_read_address <= {read_slot[1:0], read_slot[7:4], read_slot[3]};
    read_select1 <= {weight_bank, read_slot[2]};
    read_select2 <= read_select1;
    read_select2_inverted <= ~read_select1;
  end

  always_comb begin
    if (read_select2[1]) begin
      bank_word = weight_read_data1;
    end else begin
      bank_word = weight_read_data0;
    end
    if (read_select2[0]) begin
      beam_weight = bank_word[47:24];
    end else begin
      beam_weight = bank_word[23:0];
    end
  end

  always_comb begin
    if (read_select2_inverted[1]) begin
      bank_word_copy = weight_read_data0;
    end else begin
      bank_word_copy = weight_read_data1;
    end
    if (read_select2_inverted[0]) begin
      beam_weight_copy = bank_word_copy[23:0];
    end else begin
      beam_weight_copy = bank_word_copy[47:24];
    end
  end

  // WEIGHT COPIES
  // One weight register for all four partial products of a half gave 52 loads on each bit and
  // missed setup at SS by 26 ps, so each partial product has a copy of its own. Synthesis merges
  // registers with equal inputs, so two copies hold the weight inverted and two come through a
  // second select register that holds the select inverted.
  always_ff @(posedge clk) begin
    weight_i_copy[0] <= beam_weight[23:12];
    weight_i_copy[1] <= ~beam_weight[23:12];
    weight_i_copy[2] <= beam_weight_copy[23:12];
    weight_i_copy[3] <= ~beam_weight_copy[23:12];
    weight_q_copy[0] <= beam_weight[11:0];
    weight_q_copy[1] <= ~beam_weight[11:0];
    weight_q_copy[2] <= beam_weight_copy[11:0];
    weight_q_copy[3] <= ~beam_weight_copy[11:0];
  end

  assign weight_i[0] = weight_i_copy[0];
  assign weight_i[1] = ~weight_i_copy[1];
  assign weight_i[2] = weight_i_copy[2];
  assign weight_i[3] = ~weight_i_copy[3];
  assign weight_q[0] = weight_q_copy[0];
  assign weight_q[1] = ~weight_q_copy[1];
  assign weight_q[2] = weight_q_copy[2];
  assign weight_q[3] = ~weight_q_copy[3];

  // OPERAND REGISTERS
  // Channel c arrives one element per slot and moves to the operands at position 216 + 16c.
  assign capture_slot = position - CaptureOffset;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      next_enable[e] <= capture_slot[1:0] == 2'd0 && capture_slot[3:2] == e[1:0];
    end
    operand_enable <= position[3:0] == 4'd7;
  end

  dbf_clock_gate u_gate_next0 (
    .clk       (clk),
    .enable    (next_enable[0]),
    .scan_en   (scan_en),
    .gated_clk (next_clk[0])
  );

  dbf_clock_gate u_gate_next1 (
    .clk       (clk),
    .enable    (next_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (next_clk[1])
  );

  dbf_clock_gate u_gate_next2 (
    .clk       (clk),
    .enable    (next_enable[2]),
    .scan_en   (scan_en),
    .gated_clk (next_clk[2])
  );

  dbf_clock_gate u_gate_next3 (
    .clk       (clk),
    .enable    (next_enable[3]),
    .scan_en   (scan_en),
    .gated_clk (next_clk[3])
  );

  dbf_clock_gate u_gate_operand (
    .clk       (clk),
    .enable    (operand_enable),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge next_clk[0]) begin
    next_sample0 <= reorder_read_data;
  end

  always_ff @(posedge next_clk[1]) begin
    next_sample1 <= reorder_read_data;
  end

  always_ff @(posedge next_clk[2]) begin
    next_sample2 <= reorder_read_data;
  end

  always_ff @(posedge next_clk[3]) begin
    next_sample3 <= reorder_read_data;
  end

  always_ff @(posedge operand_clk) begin
    operand[0] <= next_sample0;
    operand[1] <= next_sample1;
    operand[2] <= next_sample2;
    operand[3] <= next_sample3;
  end

  // SAMPLE SELECT
  // The selected sample is registered ahead of the multipliers. At the operand load the new element 0
  // is taken from its capture register, since the operand register is loading at the same edge.
  always_ff @(posedge clk) begin
    sample_select <= position[1:0] + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (operand_enable) begin
      channel_sample <= next_sample0;
    end else begin
      channel_sample <= operand[sample_select];
    end
  end

  // PARTIAL PRODUCTS
  assign sample_i = channel_sample[31:16];
  assign sample_q = channel_sample[15:0];

  always_ff @(posedge clk) begin
    ii_high <= weight_i[0] * $signed(sample_i[15:8]);
    ii_low <= weight_i[1] * $signed({1'b0, sample_i[7:0]});
    qq_high <= weight_q[0] * $signed(sample_q[15:8]);
    qq_low <= weight_q[1] * $signed({1'b0, sample_q[7:0]});
    iq_high <= weight_i[2] * $signed(sample_q[15:8]);
    iq_low <= weight_i[3] * $signed({1'b0, sample_q[7:0]});
    qi_high <= weight_q[2] * $signed(sample_i[15:8]);
    qi_low <= weight_q[3] * $signed({1'b0, sample_i[7:0]});
  end

  always_ff @(posedge clk) begin
    ii_product <= (28'(ii_high) <<< 8) + 28'(ii_low);
    qq_product <= (28'(qq_high) <<< 8) + 28'(qq_low);
    iq_product <= (28'(iq_high) <<< 8) + 28'(iq_low);
    qi_product <= (28'(qi_high) <<< 8) + 28'(qi_low);
  end

  always_ff @(posedge clk) begin
    real_product <= 29'(ii_product) - 29'(qq_product);
    imag_product <= 29'(iq_product) + 29'(qi_product);
  end

  // ACCUMULATE
  // Element 0 reaches the accumulator at positions with position[1:0] = 0. It starts from the rounding
  // half instead of zero, so the psum register takes the sum without a further adder.
  always_ff @(posedge clk) begin
    accumulate_first <= position[1:0] == 2'd3;
  end

  always_comb begin
    if (accumulate_first) begin
      accumulate_base_i = 31'sd512;
      accumulate_base_q = 31'sd512;
    end else begin
      accumulate_base_i = sum_i;
      accumulate_base_q = sum_q;
    end
  end

  always_ff @(posedge clk) begin
    sum_i <= accumulate_base_i + 31'(real_product);
    sum_q <= accumulate_base_q + 31'(imag_product);
  end

  // PSUM OUTPUT
  assign psum_slot = position - PsumStart;
  assign psum_first = position == PsumStart && frame_count != 2'd0;
  assign psum_edge = position[1:0] == 2'd0 && (psum_started || psum_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      psum_started <= 1'b0;
      psum_valid <= 1'b0;
      psum_tag <= 6'd0;
    end else begin
      psum_started <= psum_started || psum_first;
      psum_valid <= psum_edge;
      if (psum_edge) begin
        psum_tag <= psum_slot[7:2];
      end
    end
  end

  // Four products of at most 2896 * 32768 give 370727 after the rounding, so the 20-bit
  // saturation can never act and is not built.
  always_ff @(posedge clk) begin
    if (psum_edge) begin
      psum_i <= sum_i[29:10];
      psum_q <= sum_q[29:10];
    end
  end

endmodule
