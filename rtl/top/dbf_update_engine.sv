// Update engine and coefficient broadcast into the tile write ports.
module dbf_update_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        engine_enable,
  input  logic        clear_busy,
  input  logic        tiles_ready,

  // Steering RAM
  input  logic        engine_grant,
  output logic        engine_read,
  output logic [10:0] engine_address,
  input  logic [31:0] read_data,
  input  logic        read_uncorrectable,

  // Gains
  output logic [4:0]  k_index,
  input  logic [31:0] k_value,

  // Coefficient command, request held until granted
  input  logic        coef_request,
  input  logic [4:0]  coef_word,
  input  logic        coef_swap,
  input  logic [63:0] coef_data,
  output logic        coef_grant,

  // Tile write ports
  output logic [7:0]  wr_valid,
  output logic        wr_kind,
  output logic [5:0]  wr_addr,
  output logic [95:0] wr_data,
  output logic        wr_swap_weights,
  output logic        wr_swap_coefs,

  // Status
  output logic        engine_busy,
  output logic        pass_done
);

  localparam logic [8:0] HOLD_OFF = 9'd264;

  // BEAT ISSUE
  // A transfer leaves on the last of four beats, so transfers are at least 4 cycles apart.
  // Coefficient beats need no RAM cycle and are never stalled by APB.
  logic       pass_active;
  logic [10:0] address;     // {element, channel, beam}
  logic       coef_active;
  logic [1:0] coef_beat;
  logic [8:0] weight_hold;
  logic [8:0] coef_hold;
  logic       coef_swap_pending;
  logic       weight_middle;
  logic       coef_next;
  logic       start_pass;
  logic       issue_coef;
  logic       issue_weight;

  assign weight_middle = pass_active && (address[1:0] != 2'd0);
  assign coef_next = coef_active || (!weight_middle && coef_request && tiles_ready && !coef_swap_pending && (coef_hold == 9'd0));
  assign start_pass = !pass_active && !engine_busy && engine_enable && !clear_busy && tiles_ready && (weight_hold == 9'd0);
  assign issue_coef = coef_next;
  assign issue_weight = !coef_next && engine_grant && (pass_active || start_pass);
  assign coef_grant = issue_coef && (coef_beat == 2'd3);

  assign engine_read = issue_weight;
  assign engine_address = address;
  assign k_index = address[10:6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      address <= 11'd0;
      coef_active <= 1'b0;
      coef_beat <= 2'd0;
    end else begin
      if (issue_weight) begin
        address <= address + 11'd1;
        pass_active <= (address != 11'd2047);
      end
      if (issue_coef) begin
        coef_beat <= coef_beat + 2'd1;
        coef_active <= (coef_beat != 2'd3);
      end
    end
  end

  // Coefficient transfer held from its grant to its output
  logic [4:0]  held_word;
  logic        held_swap;
  logic [63:0] held_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_word <= 5'd0;
      held_swap <= 1'b0;
      held_data <= 64'd0;
    end else if (coef_grant) begin
      held_word <= coef_word;
      held_swap <= coef_swap;
      held_data <= coef_data;
    end
  end

  // BEAT PIPELINE
  // Stage n is loaded n edges after the issue, stage 4 beside the corrected RAM word.
  logic [7:0] beat_valid;
  logic [7:0] beat_coef;
  logic [3:0] beat_gain_load;
  logic [7:0] beat_last;
  logic [10:0] beat_address [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 8'b0;
    end else begin
      beat_valid <= {beat_valid[6:0], issue_weight || coef_grant};
    end
  end

  always_ff @(posedge clk) begin
    beat_coef <= {beat_coef[6:0], coef_grant};
    beat_gain_load <= {beat_gain_load[2:0], address[5:0] == 6'd0};
    beat_last <= {beat_last[6:0], address == 11'd2047};
    beat_address[0] <= address;
    for (int stage = 1; stage < 8; stage++) begin
      beat_address[stage] <= beat_address[stage-1];
    end
  end

  // GAIN OF THE ELEMENT
  // K is read once at the first beat of an element and takes effect when that beat reaches the multiplier.
  logic [31:0] gain_next;
  logic [31:0] gain;

  always_ff @(posedge clk) begin
    if (issue_weight && (address[5:0] == 6'd0)) begin
      gain_next <= k_value;
    end
    if (beat_valid[3] && !beat_coef[3] && beat_gain_load[3]) begin
      gain <= gain_next;
    end
  end

  // WEIGHT PRODUCT
  // The products stay in carry-save form, so each sum below is a single adder.
  logic [32:0] ii_sum;
  logic [32:0] ii_carry;
  logic [32:0] qq_sum;
  logic [32:0] qq_carry;
  logic [32:0] iq_sum;
  logic [32:0] iq_carry;
  logic [32:0] qi_sum;
  logic [32:0] qi_carry;

  dbf_pipe_mult #(.A_WIDTH(16), .B_WIDTH(16)) u_mult_ii (
    .clk           (clk),
    .a             (read_data[31:16]),
    .b             (gain[31:16]),
    .product_sum   (ii_sum),
    .product_carry (ii_carry)
  );

  dbf_pipe_mult #(.A_WIDTH(16), .B_WIDTH(16)) u_mult_qq (
    .clk           (clk),
    .a             (read_data[15:0]),
    .b             (gain[15:0]),
    .product_sum   (qq_sum),
    .product_carry (qq_carry)
  );

  dbf_pipe_mult #(.A_WIDTH(16), .B_WIDTH(16)) u_mult_iq (
    .clk           (clk),
    .a             (read_data[31:16]),
    .b             (gain[15:0]),
    .product_sum   (iq_sum),
    .product_carry (iq_carry)
  );

  dbf_pipe_mult #(.A_WIDTH(16), .B_WIDTH(16)) u_mult_qi (
    .clk           (clk),
    .a             (read_data[15:0]),
    .b             (gain[31:16]),
    .product_sum   (qi_sum),
    .product_carry (qi_carry)
  );

  logic [2:0] uncorrectable_delay;

  always_ff @(posedge clk) begin
    uncorrectable_delay <= {uncorrectable_delay[1:0], read_uncorrectable};
  end

  // The rounding constant of the 18-bit step is added here. The QQ pair is subtracted
  // as its inverted halves plus 2, which the constant takes.
  logic [32:0]        total_i;
  logic [32:0]        total_q;
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;

  assign total_i = ii_sum + ii_carry + ~qq_sum + ~qq_carry + 33'd131074;
  assign total_q = iq_sum + iq_carry + qi_sum + qi_carry + 33'd131072;

  always_ff @(posedge clk) begin
    sum_i <= 34'($signed(total_i));
    sum_q <= 34'($signed(total_q));
  end

  // SATURATION TO 12 BITS
  logic [23:0] beam_weight;  // {I, Q}

  assign beam_weight = uncorrectable_delay[2] ? 24'd0 : {saturate12(sum_i[33:18]), saturate12(sum_q[33:18])};

  function automatic logic [11:0] saturate12(input logic signed [15:0] value);
    if (value > 16'sd2047) begin
      return 12'h7ff;
    end
    if (value < -16'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  // TRANSFER ASSEMBLY
  logic [23:0] assembled [3];
  logic        output_weight;
  logic        output_coef;
  logic [1:0]  output_beam;

  assign output_weight = beat_valid[7] && !beat_coef[7];
  assign output_coef = beat_valid[7] && beat_coef[7];
  assign output_beam = beat_address[7][1:0];

  always_ff @(posedge clk) begin
    if (output_weight && (output_beam != 2'd3)) begin
      assembled[output_beam] <= beam_weight;
    end
  end

  // TILE WRITE PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 8'b0;
      wr_kind <= 1'b0;
      wr_addr <= 6'd0;
      wr_data <= 96'd0;
      wr_swap_weights <= 1'b0;
      wr_swap_coefs <= 1'b0;
    end else if (output_weight && (output_beam == 2'd3)) begin
      wr_valid <= 8'b1 << beat_address[7][10:8];
      wr_kind <= 1'b0;
      wr_addr <= beat_address[7][7:2];
      wr_data <= {beam_weight, assembled[2], assembled[1], assembled[0]};
      wr_swap_weights <= beat_last[7];
      wr_swap_coefs <= 1'b0;
    end else if (output_coef) begin
      wr_valid <= 8'hff;
      wr_kind <= 1'b1;
      wr_addr <= {1'b0, held_word};
      wr_data <= {32'd0, held_data};
      wr_swap_weights <= 1'b0;
      wr_swap_coefs <= held_swap;
    end else begin
      wr_valid <= 8'b0;
      wr_swap_weights <= 1'b0;
      wr_swap_coefs <= 1'b0;
    end
  end

  // PASS STATE AND HOLD-OFF
  logic weight_swap_out;
  logic coef_swap_out;

  assign weight_swap_out = output_weight && (output_beam == 2'd3) && beat_last[7];
  assign coef_swap_out = output_coef && held_swap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      weight_hold <= 9'd0;
      coef_hold <= 9'd0;
      coef_swap_pending <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      pass_done <= weight_swap_out;
      if (issue_weight && start_pass) begin
        engine_busy <= 1'b1;
      end else if (weight_swap_out) begin
        engine_busy <= 1'b0;
      end
      if (weight_swap_out) begin
        weight_hold <= HOLD_OFF;
      end else if (weight_hold != 9'd0) begin
        weight_hold <= weight_hold - 9'd1;
      end
      if (coef_grant && coef_swap) begin
        coef_swap_pending <= 1'b1;
      end else if (coef_swap_out) begin
        coef_swap_pending <= 1'b0;
      end
      if (coef_swap_out) begin
        coef_hold <= HOLD_OFF;
      end else if (coef_hold != 9'd0) begin
        coef_hold <= coef_hold - 9'd1;
      end
    end
  end

endmodule
