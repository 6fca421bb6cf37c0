// Row copy of the spine's write port, tone reference and settings for one pair of tiles.
module dbf_row_drive (
  input  logic        clk,
  input  logic        rst_n,

  // From the spine
  input  logic [1:0]  wr_valid,
  input  logic        wr_kind,
  input  logic [5:0]  wr_addr,
  input  logic [95:0] wr_data,
  input  logic        wr_swap_weights,
  input  logic        wr_swap_coefs,
  input  logic        tone_valid,
  input  logic [11:0] tone_i,
  input  logic [11:0] tone_q,
  input  logic [3:0]  tone_channel,
  input  logic [3:0]  corr_frames_log2,
  input  logic        corr_enable,

  // To the west and east tile of the row
  output logic [1:0]  row_wr_valid,
  output logic        row_wr_kind,
  output logic [5:0]  row_wr_addr,
  output logic [95:0] row_wr_data,
  output logic        row_wr_swap_weights,
  output logic        row_wr_swap_coefs,
  output logic        row_tone_valid,
  output logic [11:0] row_tone_i,
  output logic [11:0] row_tone_q,
  output logic [3:0]  row_tone_channel,
  output logic [3:0]  row_corr_frames_log2,
  output logic        row_corr_enable
);

  // STROBES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_wr_valid <= 2'b0;
      row_wr_swap_weights <= 1'b0;
      row_wr_swap_coefs <= 1'b0;
      row_tone_valid <= 1'b0;
      row_corr_enable <= 1'b0;
    end else begin
      row_wr_valid <= wr_valid;
      row_wr_swap_weights <= wr_swap_weights;
      row_wr_swap_coefs <= wr_swap_coefs;
      row_tone_valid <= tone_valid;
      row_corr_enable <= corr_enable;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    row_wr_kind <= wr_kind;
    row_wr_addr <= wr_addr;
    row_wr_data <= wr_data;
    row_tone_i <= tone_i;
    row_tone_q <= tone_q;
    row_tone_channel <= tone_channel;
    row_corr_frames_log2 <= corr_frames_log2;
  end

endmodule
