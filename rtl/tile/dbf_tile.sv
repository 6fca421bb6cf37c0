// Element tile of the beamformer, taking four elements from input samples to partial sums.
module dbf_tile #(
  parameter int TAPS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  output logic         psum_valid,
  output logic [19:0]  psum_i,
  output logic [19:0]  psum_q,
  output logic [5:0]   psum_tag,
  input  logic         wr_valid,
  input  logic         wr_kind,
  input  logic [5:0]   wr_addr,
  input  logic [95:0]  wr_data,
  input  logic         wr_swap_weights,
  input  logic         wr_swap_coefs,
  input  logic         tone_valid,
  input  logic [11:0]  tone_i,
  input  logic [11:0]  tone_q,
  output logic         corr_valid,
  output logic [1:0]   corr_elem,
  output logic [23:0]  corr_i,
  output logic [23:0]  corr_q,
  output logic [3:0]   elem_error,
  input  logic [3:0]   cfg_tone_channel,
  input  logic [3:0]   cfg_corr_frames_log2,
  input  logic         cfg_corr_enable,
  input  logic [3:0]   elem_valid,
  input  logic [47:0]  elem_i,
  input  logic [47:0]  elem_q,
  input  logic [103:0] tx_in,
  output logic [103:0] tx_out
);

  logic               clearing;
  logic               clear_next;
  logic [6:0]         clear_address_next;
  logic [7:0]         position;
  logic [1:0]         frame_count;
  logic [3:0][23:0]   snapshot;

  logic               history_ce;
  logic               history_we;
  logic [5:0]         history_address;
  logic [255:0]       history_write_data;
  logic [255:0]       history_read_data;

  logic               coef_read_bank;
  logic               coef_read_enable;
  logic [5:0]         coef_read_address;
  logic [63:0]        coef_read_data;
  logic               coef_write_enable;
  logic [5:0]         coef_write_address;
  logic [63:0]        coef_write_data;

  logic signed [15:0] branch_i;
  logic signed [15:0] branch_q;
  logic signed [15:0] channel_i;
  logic signed [15:0] channel_q;

  logic               reorder_write_enable;
  logic [5:0]         reorder_write_address;
  logic               reorder_read_enable;
  logic [5:0]         reorder_read_address;
  logic [31:0]        reorder_read_data;

  logic               weight_bank;
  logic [1:0]         weight_read_enable;
  logic [6:0]         weight_read_address;
  logic [47:0]        weight_read_data0;
  logic [47:0]        weight_read_data1;
  logic [1:0]         weight_write_enable;
  logic [6:0]         weight_write_address;
  logic [47:0]        weight_write_data;

  // SCAN
  // The chains are stitched in the layout flow, which also drives scan_out.
  assign scan_out = 4'b0;

  // CONTROL
  dbf_tile_clear u_clear (
    .clk                (clk),
    .rst_n              (rst_n),
    .clearing           (clearing),
    .clear_next         (clear_next),
    .clear_address_next (clear_address_next)
  );

  dbf_tile_input u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .clearing    (clearing),
    .elem_valid  (elem_valid),
    .elem_i      (elem_i),
    .elem_q      (elem_q),
    .position    (position),
    .frame_count (frame_count),
    .snapshot    (snapshot),
    .elem_error  (elem_error)
  );

  dbf_tile_write_port u_write_port (
    .clk                  (clk),
    .rst_n                (rst_n),
    .clearing             (clearing),
    .clear_next           (clear_next),
    .clear_address_next   (clear_address_next),
    .position             (position),
    .wr_valid             (wr_valid),
    .wr_kind              (wr_kind),
    .wr_addr              (wr_addr),
    .wr_data              (wr_data),
    .wr_swap_weights      (wr_swap_weights),
    .wr_swap_coefs        (wr_swap_coefs),
    .coef_read_bank       (coef_read_bank),
    .coef_write_enable    (coef_write_enable),
    .coef_write_address   (coef_write_address),
    .coef_write_data      (coef_write_data),
    .weight_bank          (weight_bank),
    .weight_write_enable  (weight_write_enable),
    .weight_write_address (weight_write_address),
    .weight_write_data    (weight_write_data)
  );

  // POLYPHASE FILTER
  dbf_tile_filter #(
    .TAPS (TAPS)
  ) u_filter (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .clear_next         (clear_next),
    .clear_address_next (clear_address_next[5:0]),
    .position           (position),
    .frame_count        (frame_count),
    .snapshot           (snapshot),
    .coef_read_bank     (coef_read_bank),
    .history_ce         (history_ce),
    .history_we         (history_we),
    .history_address    (history_address),
    .history_write_data (history_write_data),
    .history_read_data  (history_read_data),
    .coef_read_enable   (coef_read_enable),
    .coef_read_address  (coef_read_address),
    .coef_read_data     (coef_read_data),
    .branch_i           (branch_i),
    .branch_q           (branch_q)
  );

  dbf_tile_history_ram u_history_ram (
    .clk        (clk),
    .ce         (history_ce),
    .we         (history_we),
    .address    (history_address),
    .write_data (history_write_data),
    .read_data  (history_read_data)
  );

  dbf_tile_coef_ram u_coef_ram (
    .clk           (clk),
    .read_enable   (coef_read_enable),
    .read_address  (coef_read_address),
    .read_data     (coef_read_data),
    .write_enable  (coef_write_enable),
    .write_address (coef_write_address),
    .write_data    (coef_write_data)
  );

  // FFT
  dbf_tile_fft u_fft (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .position  (position),
    .branch_i  (branch_i),
    .branch_q  (branch_q),
    .channel_i (channel_i),
    .channel_q (channel_q)
  );

  // REORDER BUFFER
  dbf_tile_reorder u_reorder (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear_next         (clear_next),
    .clear_address_next (clear_address_next[5:0]),
    .position           (position),
    .frame_count        (frame_count),
    .write_enable       (reorder_write_enable),
    .write_address      (reorder_write_address),
    .read_enable        (reorder_read_enable),
    .read_address       (reorder_read_address)
  );

  dbf_tile_reorder_ram u_reorder_ram (
    .clk           (clk),
    .read_enable   (reorder_read_enable),
    .read_address  (reorder_read_address),
    .read_data     (reorder_read_data),
    .write_enable  (reorder_write_enable),
    .write_address (reorder_write_address),
    .write_data    ({channel_i, channel_q})
  );

  // WEIGHTING
  dbf_tile_weighting u_weighting (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .clear_next          (clear_next),
    .position            (position),
    .frame_count         (frame_count),
    .reorder_read_data   (reorder_read_data),
    .weight_bank         (weight_bank),
    .weight_read_enable  (weight_read_enable),
    .weight_read_address (weight_read_address),
    .weight_read_data0   (weight_read_data0),
    .weight_read_data1   (weight_read_data1),
    .psum_valid          (psum_valid),
    .psum_i              (psum_i),
    .psum_q              (psum_q),
    .psum_tag            (psum_tag)
  );

  dbf_tile_weight_ram u_weight_ram (
    .clk           (clk),
    .read_enable   (weight_read_enable),
    .read_address  (weight_read_address),
    .read_data0    (weight_read_data0),
    .read_data1    (weight_read_data1),
    .write_enable  (weight_write_enable),
    .write_address (weight_write_address),
    .write_data    (weight_write_data)
  );

  // CORRELATOR
  dbf_tile_correlator u_correlator (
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
    .corr_valid           (corr_valid),
    .corr_elem            (corr_elem),
    .corr_i               (corr_i),
    .corr_q               (corr_q)
  );

  // TRANSMIT BUS
  dbf_tile_tx u_tx (
    .clk    (clk),
    .rst_n  (rst_n),
    .tx_in  (tx_in),
    .tx_out (tx_out)
  );

endmodule
