// Frame timer and calibration tone reference of the spine.
module dbf_tone_ref (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] tone_step,
  output logic        tiles_ready,  // tiles have left their RAM clear
  output logic        tone_valid,
  output logic [11:0] tone_i,
  output logic [11:0] tone_q
);

  localparam logic [7:0] LOOKUP_POSITION = 8'd64;
  localparam logic [7:0] STROBE_POSITION = 8'd126;

  // FRAME TIMER
  // Counts the same edges as the tiles, which leave reset on the same edge.
  logic [6:0] clear_count;
  logic       clearing;
  logic [7:0] frame_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= 7'd0;
      clearing <= 1'b1;
      frame_position <= 8'd0;
    end else if (clearing) begin
      clear_count <= clear_count + 7'd1;
      if (clear_count == 7'd127) begin
        clearing <= 1'b0;
      end
    end else begin
      frame_position <= frame_position + 8'd1;
    end
  end

  assign tiles_ready = !clearing;

  // PHASE ACCUMULATOR
  logic [15:0] phase;
  logic [7:0]  table_index;
  logic        lookup;

  assign lookup = !clearing && (frame_position == LOOKUP_POSITION);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 16'd0;
      table_index <= 8'd0;
    end else if (lookup) begin
      phase <= phase + tone_step;
      table_index <= phase[15:8];
    end
  end

  // TABLE AND OUTPUT
  logic [11:0] cos_value;
  logic [11:0] sin_value;
  logic        load_output;

  dbf_tone_table u_table (
    .index     (table_index),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  assign load_output = !clearing && (frame_position == LOOKUP_POSITION + 8'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_i <= 12'd0;
      tone_q <= 12'd0;
    end else if (load_output) begin
      tone_i <= cos_value;
      tone_q <= sin_value;
    end
  end

  // The strobe is seen by the tiles at position 127, in the middle of the window frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_valid <= 1'b0;
    end else begin
      tone_valid <= !clearing && (frame_position == STROBE_POSITION);
    end
  end

endmodule
