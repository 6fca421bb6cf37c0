// Array sum of the eight tile partial sums, row by row to the north end.
module dbf_array_sum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   psum_valid,
  input  logic [159:0] psum_i,       // tile t in bits [20t+19:20t]
  input  logic [159:0] psum_q,
  input  logic [47:0]  psum_tag,     // tile t in bits [6t+5:6t]
  output logic         beam_valid,
  output logic [19:0]  beam_i,
  output logic [19:0]  beam_q,
  output logic [5:0]   beam_tag,
  output logic         tag_mismatch
);

  // ROW CAPTURE
  logic [7:0]         capture_valid;
  logic signed [19:0] capture_i [8];
  logic signed [19:0] capture_q [8];
  logic [5:0]         capture_tag [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 8'b0;
    end else begin
      capture_valid <= psum_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 8; tile++) begin
      capture_i[tile] <= psum_i[20*tile +: 20];
      capture_q[tile] <= psum_q[20*tile +: 20];
      capture_tag[tile] <= psum_tag[6*tile +: 6];
    end
  end

  // TAG CHECK
  logic tag_differs;

  always_comb begin
    tag_differs = 1'b0;
    for (int tile = 1; tile < 8; tile++) begin
      if (capture_valid[tile] != capture_valid[0]) begin
        tag_differs = 1'b1;
      end
      if (capture_valid[0] && (capture_tag[tile] != capture_tag[0])) begin
        tag_differs = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_mismatch <= 1'b0;
    end else begin
      tag_mismatch <= tag_differs;
    end
  end

  // PAIR SUMS
  // Row r pairs west tile r with east tile r + 4.
  logic signed [20:0] pair_i [4];
  logic signed [20:0] pair_q [4];

  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      pair_i[row] <= 21'(capture_i[row]) + 21'(capture_i[row + 4]);
      pair_q[row] <= 21'(capture_q[row]) + 21'(capture_q[row + 4]);
    end
  end

  // DELAYS FOR ROWS 1 AND 0
  logic signed [20:0] row1_delay_i;
  logic signed [20:0] row1_delay_q;
  logic signed [20:0] row0_delay_i [2];
  logic signed [20:0] row0_delay_q [2];

  always_ff @(posedge clk) begin
    row1_delay_i <= pair_i[1];
    row1_delay_q <= pair_q[1];
    row0_delay_i[0] <= pair_i[0];
    row0_delay_q[0] <= pair_q[0];
    row0_delay_i[1] <= row0_delay_i[0];
    row0_delay_q[1] <= row0_delay_q[0];
  end

  // RUNNING SUM
  // The chain carries the sum in carry-save form, so no carry ripples along the wires
  // between rows. Row 3 brings in the rounding constant, and the north end resolves the sum.
  // Arithmetic is modulo 2^23, which holds the sum of eight 20-bit values exactly.
  localparam logic [22:0] RoundHalf = 23'd4;

  logic [22:0] row2_sum_i;
  logic [22:0] row2_sum_q;
  logic [22:0] row2_carry_i;
  logic [22:0] row2_carry_q;
  logic [22:0] row1_sum_i;
  logic [22:0] row1_sum_q;
  logic [22:0] row1_carry_i;
  logic [22:0] row1_carry_q;
  logic [22:0] row0_sum_i;
  logic [22:0] row0_sum_q;
  logic [22:0] row0_carry_i;
  logic [22:0] row0_carry_q;

  logic [22:0] row3_operand_i;
  logic [22:0] row3_operand_q;
  logic [22:0] row2_operand_i;
  logic [22:0] row2_operand_q;
  logic [22:0] row1_operand_i;
  logic [22:0] row1_operand_q;
  logic [22:0] row0_operand_i;
  logic [22:0] row0_operand_q;

  assign row3_operand_i = 23'(pair_i[3]);
  assign row3_operand_q = 23'(pair_q[3]);
  assign row2_operand_i = 23'(pair_i[2]);
  assign row2_operand_q = 23'(pair_q[2]);
  assign row1_operand_i = 23'(row1_delay_i);
  assign row1_operand_q = 23'(row1_delay_q);
  assign row0_operand_i = 23'(row0_delay_i[1]);
  assign row0_operand_q = 23'(row0_delay_q[1]);

  always_ff @(posedge clk) begin
    row2_sum_i <= row3_operand_i ^ row2_operand_i ^ RoundHalf;
    row2_sum_q <= row3_operand_q ^ row2_operand_q ^ RoundHalf;
    row2_carry_i <= {((row3_operand_i[21:0] & row2_operand_i[21:0]) | ((row3_operand_i[21:0] ^ row2_operand_i[21:0]) & RoundHalf[21:0])), 1'b0};
    row2_carry_q <= {((row3_operand_q[21:0] & row2_operand_q[21:0]) | ((row3_operand_q[21:0] ^ row2_operand_q[21:0]) & RoundHalf[21:0])), 1'b0};

    row1_sum_i <= row2_sum_i ^ row2_carry_i ^ row1_operand_i;
    row1_sum_q <= row2_sum_q ^ row2_carry_q ^ row1_operand_q;
    row1_carry_i <= {((row2_sum_i[21:0] & row2_carry_i[21:0]) | ((row2_sum_i[21:0] ^ row2_carry_i[21:0]) & row1_operand_i[21:0])), 1'b0};
    row1_carry_q <= {((row2_sum_q[21:0] & row2_carry_q[21:0]) | ((row2_sum_q[21:0] ^ row2_carry_q[21:0]) & row1_operand_q[21:0])), 1'b0};

    row0_sum_i <= row1_sum_i ^ row1_carry_i ^ row0_operand_i;
    row0_sum_q <= row1_sum_q ^ row1_carry_q ^ row0_operand_q;
    row0_carry_i <= {((row1_sum_i[21:0] & row1_carry_i[21:0]) | ((row1_sum_i[21:0] ^ row1_carry_i[21:0]) & row0_operand_i[21:0])), 1'b0};
    row0_carry_q <= {((row1_sum_q[21:0] & row1_carry_q[21:0]) | ((row1_sum_q[21:0] ^ row1_carry_q[21:0]) & row0_operand_q[21:0])), 1'b0};
  end

  // Valid and tag follow the chain from west row 3
  logic [3:0] chain_valid;
  logic [5:0] chain_tag [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_valid <= 4'b0;
    end else begin
      chain_valid <= {chain_valid[2:0], capture_valid[3]};
    end
  end

  always_ff @(posedge clk) begin
    chain_tag[0] <= capture_tag[3];
    chain_tag[1] <= chain_tag[0];
    chain_tag[2] <= chain_tag[1];
    chain_tag[3] <= chain_tag[2];
  end

  // NORTH END
  // Eight 20-bit sums rounded by 3 bits always fit 20 bits, so no clamp is built.
  logic [22:0] rounded_i;
  logic [22:0] rounded_q;

  assign rounded_i = row0_sum_i + row0_carry_i;
  assign rounded_q = row0_sum_q + row0_carry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beam_valid <= 1'b0;
      beam_tag <= 6'd0;
    end else begin
      beam_valid <= chain_valid[3];
      beam_tag <= chain_tag[3];
    end
  end

  always_ff @(posedge clk) begin
    beam_i <= rounded_i[22:3];
    beam_q <= rounded_q[22:3];
  end

endmodule
