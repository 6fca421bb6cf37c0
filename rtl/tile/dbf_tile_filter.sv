// Polyphase filter with history update, tap products and branch sum.
module dbf_tile_filter #(
  parameter int TAPS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear_next,
  input  logic [5:0]         clear_address_next,
  input  logic [7:0]         position,
  input  logic [1:0]         frame_count,
  input  logic [3:0][23:0]   snapshot,
  input  logic               coef_read_bank,
  output logic               history_ce,
  output logic               history_we,
  output logic [5:0]         history_address,
  output logic [255:0]       history_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]       history_read_data,    // the oldest sample and the unused bits drop
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               coef_read_enable,
  output logic [5:0]         coef_read_address,
  input  logic [63:0]        coef_read_data,
  output logic signed [15:0] branch_i,
  output logic signed [15:0] branch_q
);

  localparam int HistoryBits = 24 * (TAPS - 1);
  localparam int CoefBits = 14 * TAPS;
  localparam int Groups = (TAPS + 3) / 4;

  logic                    window_valid;
  logic                    slot_start;
  logic [1:0]              slot_token;    // bit k is high in the cycle after slot edge k
  logic [3:0]              branch;
  logic [23:0]             current_sample;
  logic [HistoryBits-1:0]  history_word;
  logic [24*TAPS-1:0]      tap_samples;
  logic [24*TAPS-1:0]      read_samples;

  logic [1:0]              coef_load;
  logic                    coef_low_clk;
  logic                    coef_high_clk;
  logic [63:0]             coef_low;
  logic [CoefBits-65:0]    coef_high;
  logic [CoefBits-1:0]     coefficients;

  logic signed [11:0]      tap_operand [TAPS];
  logic signed [13:0]      tap_coef [TAPS];
  logic signed [17:0]      partial_high [TAPS];
  logic signed [18:0]      partial_middle [TAPS];
  logic signed [18:0]      partial_low [TAPS];
  logic signed [25:0]      product [TAPS];
  logic signed [25:0]      padded_product [4*Groups];
  logic signed [26:0]      pair_sum [2*Groups];
  logic signed [27:0]      group_sum [Groups];
  logic signed [29:0]      group_total;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [29:0]      branch_sum;    // low bits drop in the rounding
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0]      branch_scaled;

  // SLOT CONTROL
  // A slot starts one edge after its window boundary, with element e at position[3:2].
  assign window_valid = (frame_count != 2'd0) || (position[7:4] != 4'd0);
  assign slot_start = window_valid && (position[1:0] == 2'd1);
  assign branch = position[7:4] - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_token <= 2'b0;
    end else begin
      slot_token <= {slot_token[0], slot_start};
    end
  end

  // HISTORY RAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_ce <= 1'b1;
      history_we <= 1'b1;
      history_address <= 6'd0;
    end else begin
      history_ce <= clear_next || slot_start || slot_token[1];
      history_we <= clear_next || slot_token[1];
      if (clear_next) begin
        history_address <= clear_address_next;
      end else if (slot_start) begin
        history_address <= {position[3:2], branch};
      end
    end
  end

  // Both registers stay zero until the first slot, so they also serve as the clear data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_sample <= 24'd0;
      history_word <= '0;
    end else begin
      if (slot_token[0]) begin
        current_sample <= snapshot[history_address[5:4]];
      end
      if (slot_token[1]) begin
        history_word <= history_read_data[HistoryBits-1:0];
      end
    end
  end

  assign tap_samples = {history_word, current_sample};
  assign history_write_data = {{(256 - 24 * TAPS){1'b0}}, tap_samples};

  // COEFFICIENT READ
  // Words 0 and 1 of the branch are read at window edges 1 and 2 and held for the whole window.
  // The first address of a frame is set at the bank flip, so it takes the bank that the flip selects.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_read_enable <= 1'b0;
    end else begin
      coef_read_enable <= window_valid && (position[3:0] == 4'd0 || position[3:0] == 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    coef_read_address <= {coef_read_bank, branch, position[0]};
  end

  always_ff @(posedge clk) begin
    coef_load[0] <= position[3:0] == 4'd1;
    coef_load[1] <= position[3:0] == 4'd2;
  end

  dbf_clock_gate u_gate_coef_low (
    .clk       (clk),
    .enable    (coef_load[0]),
    .scan_en   (scan_en),
    .gated_clk (coef_low_clk)
  );

  dbf_clock_gate u_gate_coef_high (
    .clk       (clk),
    .enable    (coef_load[1]),
    .scan_en   (scan_en),
    .gated_clk (coef_high_clk)
  );

  always_ff @(posedge coef_low_clk) begin
    coef_low <= coef_read_data;
  end

  always_ff @(posedge coef_high_clk) begin
    coef_high <= coef_read_data[CoefBits-65:0];
  end

  assign coefficients = {coef_high, coef_low};

  // TAP OPERANDS
  // The I parts load straight from the RAM data at slot edge 2 and the Q parts from the history word
  // at edge 3, so the multipliers start from registers and no select reaches them.
  assign read_samples = {history_read_data[HistoryBits-1:0], current_sample};

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      if (slot_token[1]) begin
        tap_operand[t] <= read_samples[24*t + 12 +: 12];
      end else begin
        tap_operand[t] <= tap_samples[24*t +: 12];
      end
    end
  end

  // TAP PRODUCTS
  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      tap_coef[t] = coefficients[14*t +: 14];
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAPS; t++) begin
      partial_high[t] <= $signed(tap_operand[t][11:8]) * tap_coef[t];
      partial_middle[t] <= $signed({1'b0, tap_operand[t][7:4]}) * tap_coef[t];
      partial_low[t] <= $signed({1'b0, tap_operand[t][3:0]}) * tap_coef[t];
      product[t] <= (26'(partial_high[t]) <<< 8) + (26'(partial_middle[t]) <<< 4) + 26'(partial_low[t]);
    end
  end

  // BRANCH SUM
  always_comb begin
    for (int i = 0; i < 4 * Groups; i++) begin
      padded_product[i] = '0;
    end
    for (int t = 0; t < TAPS; t++) begin
      padded_product[t] = product[t];
    end
  end

  // One two-input addition per register level keeps the carry chains inside the cycle.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2 * Groups; k++) begin
      pair_sum[k] <= 27'(padded_product[2*k]) + 27'(padded_product[2*k+1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < Groups; g++) begin
      group_sum[g] <= 28'(pair_sum[2*g]) + 28'(pair_sum[2*g+1]);
    end
  end

  always_comb begin
    group_total = '0;
    for (int g = 0; g < Groups; g++) begin
      group_total = group_total + 30'(group_sum[g]);
    end
  end

  always_ff @(posedge clk) begin
    branch_sum <= group_total;
  end

  // ROUND AND SATURATE
  // The rounding half is added as a carry into bit 12, which costs an increment instead of a full adder.
  // Q follows I by one cycle, so the held I and the new Q form the branch output together.
  assign branch_scaled = branch_sum[29:12] + 18'(branch_sum[11]);

  always_ff @(posedge clk) begin
    branch_i <= branch_q;
    if (branch_scaled[17:15] == 3'b000 || branch_scaled[17:15] == 3'b111) begin
      branch_q <= branch_scaled[15:0];
    end else if (branch_scaled[17]) begin
      branch_q <= 16'sh8000;
    end else begin
      branch_q <= 16'sh7fff;
    end
  end

endmodule
