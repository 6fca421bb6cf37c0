// Top of the beamformer: eight element tiles in two columns around the spine.
module dbf_top (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,

  // Elements
  input  logic [31:0]  elem_valid,
  input  logic [383:0] elem_i,
  input  logic [383:0] elem_q,

  // Beam output
  output logic         beam_valid,
  output logic [19:0]  beam_i,
  output logic [19:0]  beam_q,
  output logic [5:0]   beam_tag,

  // Transmit bus
  input  logic [103:0] tx_w_in,
  input  logic [103:0] tx_e_in,
  output logic [103:0] tx_w_out,
  output logic [103:0] tx_e_out,

  // APB4
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // RESETS
  // Tiles and spine take rst_n from one register after the synchronizer,
  // so all of them leave reset on the same edge, three edges after the port.
  logic rst_sync_n;
  logic core_rst_n;
  logic pclk_preset_n;
  logic clk_preset_n;

  dbf_sync2 u_rst_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= rst_sync_n;
  end

  dbf_sync2 u_preset_pclk_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (presetn),
    .sync_out (pclk_preset_n)
  );

  dbf_sync2 u_preset_clk_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (presetn),
    .sync_out (clk_preset_n)
  );

  // TILE SIGNALS
  logic [7:0]   psum_valid;
  logic [159:0] psum_i;
  logic [159:0] psum_q;
  logic [47:0]  psum_tag;
  logic [7:0]   corr_valid;
  logic [15:0]  corr_elem;
  logic [191:0] corr_i;
  logic [191:0] corr_q;
  logic [31:0]  elem_error;
  logic [31:0]  elem_error_capture;
  logic [7:0]   wr_valid;
  logic         wr_kind;
  logic [5:0]   wr_addr;
  logic [95:0]  wr_data;
  logic         wr_swap_weights;
  logic         wr_swap_coefs;
  logic         tone_valid;
  logic [11:0]  tone_i;
  logic [11:0]  tone_q;
  logic [3:0]   tone_channel;
  logic [3:0]   corr_frames_log2;
  logic         corr_enable;
  logic [3:0]   tile_scan_in [8];
  logic [3:0]   tile_scan_out [8];
  logic [1:0]   row_wr_valid [4];
  logic         row_wr_kind [4];
  logic [5:0]   row_wr_addr [4];
  logic [95:0]  row_wr_data [4];
  logic         row_wr_swap_weights [4];
  logic         row_wr_swap_coefs [4];
  logic         row_tone_valid [4];
  logic [11:0]  row_tone_i [4];
  logic [11:0]  row_tone_q [4];
  logic [3:0]   row_tone_channel [4];
  logic [3:0]   row_corr_frames_log2 [4];
  logic         row_corr_enable [4];

  // COLUMN ENDS
  // One stage at each end of a column, only the valid bit is reset.
  logic [103:0] west_south;
  logic [103:0] west_row2;
  logic [103:0] west_row1;
  logic [103:0] west_row0;
  logic [103:0] west_north;
  logic [103:0] east_south;
  logic [103:0] east_row2;
  logic [103:0] east_row1;
  logic [103:0] east_row0;
  logic [103:0] east_north;

  always_ff @(posedge clk) begin
    west_south <= tx_w_in;
    east_south <= tx_e_in;
    tx_w_out <= west_north;
    tx_e_out <= east_north;
    if (!core_rst_n) begin
      west_south[96] <= 1'b0;
      east_south[96] <= 1'b0;
      tx_w_out[96] <= 1'b0;
      tx_e_out[96] <= 1'b0;
    end
  end

  // SCAN CHAINS
  // Tile chains run south to north in each column. Spine chains 8 to 11 are
  // stitched in the flow, so their outputs are tied low here.
  assign tile_scan_in[3] = scan_in[3:0];
  assign tile_scan_in[7] = scan_in[7:4];
  assign scan_out[3:0] = tile_scan_out[0];
  assign scan_out[7:4] = tile_scan_out[4];
  assign scan_out[11:8] = 4'b0;
  // West joints
  dbf_lockup_latch u_lockup_tile2_0 (
    .clk           (clk),
    .scan_data_in  (tile_scan_out[3][0]),
    .scan_data_out (tile_scan_in[2][0])
  );
  dbf_lockup_latch u_lockup_tile2_1 (
    .clk           (clk),
    .scan_data_in  (tile_scan_out[3][1]),
    .scan_data_out (tile_scan_in[2][1])
  );
  dbf_lockup_latch u_lockup_tile2_2 (
    .clk           (clk),
    .scan_data_in  (tile_scan_out[3][2]),
    .scan_data_out (tile_scan_in[2][2])
  );
  dbf_lockup_latch u_lockup_tile2_3 (
    .clk           (clk),
    .scan_data_in  (tile_scan_out[3][3]),
    .scan_data_out (tile_scan_in[2][3])
  );
  dbf_lockup_latch u_lockup_tile1_0 (
    .clk           (clk),
    .scan_data_in  (tile_scan_out[2][0]),
    .scan_data_out (tile_scan_in[1][0])
  );
  dbf_lockup_latch u_lockup_tile1_1 (
    .clk           (clk),
    .scan_data_in  (tile_scan_out[2][1]),
    .scan_data_out (tile_scan_in[1][1])
  );
  dbf_lockup_latch u_lockup_tile1_2 (
    .clk           (clk),
    .scan_data_in  (tile_scan_out[2][2]),
    .scan_data_out (tile_scan_in[1][2])
  );
  dbf_lockup_latch u_lockup_tile1_3 (
    .clk           (clk),
    .scan_data_in  (tile_scan_out[2][3]),
    .scan_data_out (tile_scan_in[1][3])
  );
  dbf_lockup_latch u_lockup_tile0_0 (
    .clk           (clk),
    .scan_data_in  (tile_scan_out[1][0]),
    .scan_data_out (tile_scan_in[0][0])
  );
  dbf_lockup_latch u_lockup_tile0_1 (
    .clk           (clk),
    .scan_data_in  (tile_scan_out[1][1]),
    .scan_data_out (tile_scan_in[0][1])
  );
  dbf_lockup_latch u_lockup_tile0_2 (
    .clk           (clk),
    .scan_data_in  (tile_scan_out[1][2]),
    .scan_data_out (tile_scan_in[0][2])
  );
  dbf_lockup_latch u_lockup_tile0_3 (
    .clk           (clk),
    .scan_data_in  (tile_scan_out[1][3]),
    .scan_data_out (tile_scan_in[0][3])
  );
  // East joints
  dbf_lockup_latch u_lockup_tile6_0 (
    .clk           (clk),
    .scan_data_in  (tile_scan_out[7][0]),
    .scan_data_out (tile_scan_in[6][0])
  );
  dbf_lockup_latch u_lockup_tile6_1 (
    .clk           (clk),
    .scan_data_in  (tile_scan_out[7][1]),
    .scan_data_out (tile_scan_in[6][1])
  );
  dbf_lockup_latch u_lockup_tile6_2 (
    .clk           (clk),
    .scan_data_in  (tile_scan_out[7][2]),
    .scan_data_out (tile_scan_in[6][2])
  );
  dbf_lockup_latch u_lockup_tile6_3 (
    .clk           (clk),
    .scan_data_in  (tile_scan_out[7][3]),
    .scan_data_out (tile_scan_in[6][3])
  );
  dbf_lockup_latch u_lockup_tile5_0 (
    .clk           (clk),
    .scan_data_in  (tile_scan_out[6][0]),
    .scan_data_out (tile_scan_in[5][0])
  );
  dbf_lockup_latch u_lockup_tile5_1 (
    .clk           (clk),
    .scan_data_in  (tile_scan_out[6][1]),
    .scan_data_out (tile_scan_in[5][1])
  );
  dbf_lockup_latch u_lockup_tile5_2 (
    .clk           (clk),
    .scan_data_in  (tile_scan_out[6][2]),
    .scan_data_out (tile_scan_in[5][2])
  );
  dbf_lockup_latch u_lockup_tile5_3 (
    .clk           (clk),
    .scan_data_in  (tile_scan_out[6][3]),
    .scan_data_out (tile_scan_in[5][3])
  );
  dbf_lockup_latch u_lockup_tile4_0 (
    .clk           (clk),
    .scan_data_in  (tile_scan_out[5][0]),
    .scan_data_out (tile_scan_in[4][0])
  );
  dbf_lockup_latch u_lockup_tile4_1 (
    .clk           (clk),
    .scan_data_in  (tile_scan_out[5][1]),
    .scan_data_out (tile_scan_in[4][1])
  );
  dbf_lockup_latch u_lockup_tile4_2 (
    .clk           (clk),
    .scan_data_in  (tile_scan_out[5][2]),
    .scan_data_out (tile_scan_in[4][2])
  );
  dbf_lockup_latch u_lockup_tile4_3 (
    .clk           (clk),
    .scan_data_in  (tile_scan_out[5][3]),
    .scan_data_out (tile_scan_in[4][3])
  );
  // ROW DRIVERS
  // Each row takes its own copy of the spine's tile inputs, so the long wires from the
  // spine logic end in registers beside the row and every tile sees the same latency.
  dbf_row_drive u_row_drive0 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .wr_valid             ({wr_valid[4], wr_valid[0]}),
    .wr_kind              (wr_kind),
    .wr_addr              (wr_addr),
    .wr_data              (wr_data),
    .wr_swap_weights      (wr_swap_weights),
    .wr_swap_coefs        (wr_swap_coefs),
    .tone_valid           (tone_valid),
    .tone_i               (tone_i),
    .tone_q               (tone_q),
    .tone_channel         (tone_channel),
    .corr_frames_log2     (corr_frames_log2),
    .corr_enable          (corr_enable),
    .row_wr_valid         (row_wr_valid[0]),
    .row_wr_kind          (row_wr_kind[0]),
    .row_wr_addr          (row_wr_addr[0]),
    .row_wr_data          (row_wr_data[0]),
    .row_wr_swap_weights  (row_wr_swap_weights[0]),
    .row_wr_swap_coefs    (row_wr_swap_coefs[0]),
    .row_tone_valid       (row_tone_valid[0]),
    .row_tone_i           (row_tone_i[0]),
    .row_tone_q           (row_tone_q[0]),
    .row_tone_channel     (row_tone_channel[0]),
    .row_corr_frames_log2 (row_corr_frames_log2[0]),
    .row_corr_enable      (row_corr_enable[0])
  );

  dbf_row_drive u_row_drive1 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .wr_valid             ({wr_valid[5], wr_valid[1]}),
    .wr_kind              (wr_kind),
    .wr_addr              (wr_addr),
    .wr_data              (wr_data),
    .wr_swap_weights      (wr_swap_weights),
    .wr_swap_coefs        (wr_swap_coefs),
    .tone_valid           (tone_valid),
    .tone_i               (tone_i),
    .tone_q               (tone_q),
    .tone_channel         (tone_channel),
    .corr_frames_log2     (corr_frames_log2),
    .corr_enable          (corr_enable),
    .row_wr_valid         (row_wr_valid[1]),
    .row_wr_kind          (row_wr_kind[1]),
    .row_wr_addr          (row_wr_addr[1]),
    .row_wr_data          (row_wr_data[1]),
    .row_wr_swap_weights  (row_wr_swap_weights[1]),
    .row_wr_swap_coefs    (row_wr_swap_coefs[1]),
    .row_tone_valid       (row_tone_valid[1]),
    .row_tone_i           (row_tone_i[1]),
    .row_tone_q           (row_tone_q[1]),
    .row_tone_channel     (row_tone_channel[1]),
    .row_corr_frames_log2 (row_corr_frames_log2[1]),
    .row_corr_enable      (row_corr_enable[1])
  );

  dbf_row_drive u_row_drive2 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .wr_valid             ({wr_valid[6], wr_valid[2]}),
    .wr_kind              (wr_kind),
    .wr_addr              (wr_addr),
    .wr_data              (wr_data),
    .wr_swap_weights      (wr_swap_weights),
    .wr_swap_coefs        (wr_swap_coefs),
    .tone_valid           (tone_valid),
    .tone_i               (tone_i),
    .tone_q               (tone_q),
    .tone_channel         (tone_channel),
    .corr_frames_log2     (corr_frames_log2),
    .corr_enable          (corr_enable),
    .row_wr_valid         (row_wr_valid[2]),
    .row_wr_kind          (row_wr_kind[2]),
    .row_wr_addr          (row_wr_addr[2]),
    .row_wr_data          (row_wr_data[2]),
    .row_wr_swap_weights  (row_wr_swap_weights[2]),
    .row_wr_swap_coefs    (row_wr_swap_coefs[2]),
    .row_tone_valid       (row_tone_valid[2]),
    .row_tone_i           (row_tone_i[2]),
    .row_tone_q           (row_tone_q[2]),
    .row_tone_channel     (row_tone_channel[2]),
    .row_corr_frames_log2 (row_corr_frames_log2[2]),
    .row_corr_enable      (row_corr_enable[2])
  );

  dbf_row_drive u_row_drive3 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .wr_valid             ({wr_valid[7], wr_valid[3]}),
    .wr_kind              (wr_kind),
    .wr_addr              (wr_addr),
    .wr_data              (wr_data),
    .wr_swap_weights      (wr_swap_weights),
    .wr_swap_coefs        (wr_swap_coefs),
    .tone_valid           (tone_valid),
    .tone_i               (tone_i),
    .tone_q               (tone_q),
    .tone_channel         (tone_channel),
    .corr_frames_log2     (corr_frames_log2),
    .corr_enable          (corr_enable),
    .row_wr_valid         (row_wr_valid[3]),
    .row_wr_kind          (row_wr_kind[3]),
    .row_wr_addr          (row_wr_addr[3]),
    .row_wr_data          (row_wr_data[3]),
    .row_wr_swap_weights  (row_wr_swap_weights[3]),
    .row_wr_swap_coefs    (row_wr_swap_coefs[3]),
    .row_tone_valid       (row_tone_valid[3]),
    .row_tone_i           (row_tone_i[3]),
    .row_tone_q           (row_tone_q[3]),
    .row_tone_channel     (row_tone_channel[3]),
    .row_corr_frames_log2 (row_corr_frames_log2[3]),
    .row_corr_enable      (row_corr_enable[3])
  );

  // TILES
  // West column, row 0
  dbf_tile u_tile0 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (tile_scan_in[0]),
    .scan_out             (tile_scan_out[0]),
    .psum_valid           (psum_valid[0]),
    .psum_i               (psum_i[19:0]),
    .psum_q               (psum_q[19:0]),
    .psum_tag             (psum_tag[5:0]),
    .wr_valid             (row_wr_valid[0][0]),
    .wr_kind              (row_wr_kind[0]),
    .wr_addr              (row_wr_addr[0]),
    .wr_data              (row_wr_data[0]),
    .wr_swap_weights      (row_wr_swap_weights[0]),
    .wr_swap_coefs        (row_wr_swap_coefs[0]),
    .tone_valid           (row_tone_valid[0]),
    .tone_i               (row_tone_i[0]),
    .tone_q               (row_tone_q[0]),
    .corr_valid           (corr_valid[0]),
    .corr_elem            (corr_elem[1:0]),
    .corr_i               (corr_i[23:0]),
    .corr_q               (corr_q[23:0]),
    .elem_error           (elem_error[3:0]),
    .cfg_tone_channel     (row_tone_channel[0]),
    .cfg_corr_frames_log2 (row_corr_frames_log2[0]),
    .cfg_corr_enable      (row_corr_enable[0]),
    .elem_valid           (elem_valid[3:0]),
    .elem_i               (elem_i[47:0]),
    .elem_q               (elem_q[47:0]),
    .tx_in                (west_row0),
    .tx_out               (west_north)
  );
  // West column, row 1
  dbf_tile u_tile1 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (tile_scan_in[1]),
    .scan_out             (tile_scan_out[1]),
    .psum_valid           (psum_valid[1]),
    .psum_i               (psum_i[39:20]),
    .psum_q               (psum_q[39:20]),
    .psum_tag             (psum_tag[11:6]),
    .wr_valid             (row_wr_valid[1][0]),
    .wr_kind              (row_wr_kind[1]),
    .wr_addr              (row_wr_addr[1]),
    .wr_data              (row_wr_data[1]),
    .wr_swap_weights      (row_wr_swap_weights[1]),
    .wr_swap_coefs        (row_wr_swap_coefs[1]),
    .tone_valid           (row_tone_valid[1]),
    .tone_i               (row_tone_i[1]),
    .tone_q               (row_tone_q[1]),
    .corr_valid           (corr_valid[1]),
    .corr_elem            (corr_elem[3:2]),
    .corr_i               (corr_i[47:24]),
    .corr_q               (corr_q[47:24]),
    .elem_error           (elem_error[7:4]),
    .cfg_tone_channel     (row_tone_channel[1]),
    .cfg_corr_frames_log2 (row_corr_frames_log2[1]),
    .cfg_corr_enable      (row_corr_enable[1]),
    .elem_valid           (elem_valid[7:4]),
    .elem_i               (elem_i[95:48]),
    .elem_q               (elem_q[95:48]),
    .tx_in                (west_row1),
    .tx_out               (west_row0)
  );
  // West column, row 2
  dbf_tile u_tile2 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (tile_scan_in[2]),
    .scan_out             (tile_scan_out[2]),
    .psum_valid           (psum_valid[2]),
    .psum_i               (psum_i[59:40]),
    .psum_q               (psum_q[59:40]),
    .psum_tag             (psum_tag[17:12]),
    .wr_valid             (row_wr_valid[2][0]),
    .wr_kind              (row_wr_kind[2]),
    .wr_addr              (row_wr_addr[2]),
    .wr_data              (row_wr_data[2]),
    .wr_swap_weights      (row_wr_swap_weights[2]),
    .wr_swap_coefs        (row_wr_swap_coefs[2]),
    .tone_valid           (row_tone_valid[2]),
    .tone_i               (row_tone_i[2]),
    .tone_q               (row_tone_q[2]),
    .corr_valid           (corr_valid[2]),
    .corr_elem            (corr_elem[5:4]),
    .corr_i               (corr_i[71:48]),
    .corr_q               (corr_q[71:48]),
    .elem_error           (elem_error[11:8]),
    .cfg_tone_channel     (row_tone_channel[2]),
    .cfg_corr_frames_log2 (row_corr_frames_log2[2]),
    .cfg_corr_enable      (row_corr_enable[2]),
    .elem_valid           (elem_valid[11:8]),
    .elem_i               (elem_i[143:96]),
    .elem_q               (elem_q[143:96]),
    .tx_in                (west_row2),
    .tx_out               (west_row1)
  );
  // West column, row 3
  dbf_tile u_tile3 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (tile_scan_in[3]),
    .scan_out             (tile_scan_out[3]),
    .psum_valid           (psum_valid[3]),
    .psum_i               (psum_i[79:60]),
    .psum_q               (psum_q[79:60]),
    .psum_tag             (psum_tag[23:18]),
    .wr_valid             (row_wr_valid[3][0]),
    .wr_kind              (row_wr_kind[3]),
    .wr_addr              (row_wr_addr[3]),
    .wr_data              (row_wr_data[3]),
    .wr_swap_weights      (row_wr_swap_weights[3]),
    .wr_swap_coefs        (row_wr_swap_coefs[3]),
    .tone_valid           (row_tone_valid[3]),
    .tone_i               (row_tone_i[3]),
    .tone_q               (row_tone_q[3]),
    .corr_valid           (corr_valid[3]),
    .corr_elem            (corr_elem[7:6]),
    .corr_i               (corr_i[95:72]),
    .corr_q               (corr_q[95:72]),
    .elem_error           (elem_error[15:12]),
    .cfg_tone_channel     (row_tone_channel[3]),
    .cfg_corr_frames_log2 (row_corr_frames_log2[3]),
    .cfg_corr_enable      (row_corr_enable[3]),
    .elem_valid           (elem_valid[15:12]),
    .elem_i               (elem_i[191:144]),
    .elem_q               (elem_q[191:144]),
    .tx_in                (west_south),
    .tx_out               (west_row2)
  );
  // East column, row 0
  dbf_tile u_tile4 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (tile_scan_in[4]),
    .scan_out             (tile_scan_out[4]),
    .psum_valid           (psum_valid[4]),
    .psum_i               (psum_i[99:80]),
    .psum_q               (psum_q[99:80]),
    .psum_tag             (psum_tag[29:24]),
    .wr_valid             (row_wr_valid[0][1]),
    .wr_kind              (row_wr_kind[0]),
    .wr_addr              (row_wr_addr[0]),
    .wr_data              (row_wr_data[0]),
    .wr_swap_weights      (row_wr_swap_weights[0]),
    .wr_swap_coefs        (row_wr_swap_coefs[0]),
    .tone_valid           (row_tone_valid[0]),
    .tone_i               (row_tone_i[0]),
    .tone_q               (row_tone_q[0]),
    .corr_valid           (corr_valid[4]),
    .corr_elem            (corr_elem[9:8]),
    .corr_i               (corr_i[119:96]),
    .corr_q               (corr_q[119:96]),
    .elem_error           (elem_error[19:16]),
    .cfg_tone_channel     (row_tone_channel[0]),
    .cfg_corr_frames_log2 (row_corr_frames_log2[0]),
    .cfg_corr_enable      (row_corr_enable[0]),
    .elem_valid           (elem_valid[19:16]),
    .elem_i               (elem_i[239:192]),
    .elem_q               (elem_q[239:192]),
    .tx_in                (east_row0),
    .tx_out               (east_north)
  );
  // East column, row 1
  dbf_tile u_tile5 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (tile_scan_in[5]),
    .scan_out             (tile_scan_out[5]),
    .psum_valid           (psum_valid[5]),
    .psum_i               (psum_i[119:100]),
    .psum_q               (psum_q[119:100]),
    .psum_tag             (psum_tag[35:30]),
    .wr_valid             (row_wr_valid[1][1]),
    .wr_kind              (row_wr_kind[1]),
    .wr_addr              (row_wr_addr[1]),
    .wr_data              (row_wr_data[1]),
    .wr_swap_weights      (row_wr_swap_weights[1]),
    .wr_swap_coefs        (row_wr_swap_coefs[1]),
    .tone_valid           (row_tone_valid[1]),
    .tone_i               (row_tone_i[1]),
    .tone_q               (row_tone_q[1]),
    .corr_valid           (corr_valid[5]),
    .corr_elem            (corr_elem[11:10]),
    .corr_i               (corr_i[143:120]),
    .corr_q               (corr_q[143:120]),
    .elem_error           (elem_error[23:20]),
    .cfg_tone_channel     (row_tone_channel[1]),
    .cfg_corr_frames_log2 (row_corr_frames_log2[1]),
    .cfg_corr_enable      (row_corr_enable[1]),
    .elem_valid           (elem_valid[23:20]),
    .elem_i               (elem_i[287:240]),
    .elem_q               (elem_q[287:240]),
    .tx_in                (east_row1),
    .tx_out               (east_row0)
  );
  // East column, row 2
  dbf_tile u_tile6 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (tile_scan_in[6]),
    .scan_out             (tile_scan_out[6]),
    .psum_valid           (psum_valid[6]),
    .psum_i               (psum_i[139:120]),
    .psum_q               (psum_q[139:120]),
    .psum_tag             (psum_tag[41:36]),
    .wr_valid             (row_wr_valid[2][1]),
    .wr_kind              (row_wr_kind[2]),
    .wr_addr              (row_wr_addr[2]),
    .wr_data              (row_wr_data[2]),
    .wr_swap_weights      (row_wr_swap_weights[2]),
    .wr_swap_coefs        (row_wr_swap_coefs[2]),
    .tone_valid           (row_tone_valid[2]),
    .tone_i               (row_tone_i[2]),
    .tone_q               (row_tone_q[2]),
    .corr_valid           (corr_valid[6]),
    .corr_elem            (corr_elem[13:12]),
    .corr_i               (corr_i[167:144]),
    .corr_q               (corr_q[167:144]),
    .elem_error           (elem_error[27:24]),
    .cfg_tone_channel     (row_tone_channel[2]),
    .cfg_corr_frames_log2 (row_corr_frames_log2[2]),
    .cfg_corr_enable      (row_corr_enable[2]),
    .elem_valid           (elem_valid[27:24]),
    .elem_i               (elem_i[335:288]),
    .elem_q               (elem_q[335:288]),
    .tx_in                (east_row2),
    .tx_out               (east_row1)
  );
  // East column, row 3
  dbf_tile u_tile7 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (tile_scan_in[7]),
    .scan_out             (tile_scan_out[7]),
    .psum_valid           (psum_valid[7]),
    .psum_i               (psum_i[159:140]),
    .psum_q               (psum_q[159:140]),
    .psum_tag             (psum_tag[47:42]),
    .wr_valid             (row_wr_valid[3][1]),
    .wr_kind              (row_wr_kind[3]),
    .wr_addr              (row_wr_addr[3]),
    .wr_data              (row_wr_data[3]),
    .wr_swap_weights      (row_wr_swap_weights[3]),
    .wr_swap_coefs        (row_wr_swap_coefs[3]),
    .tone_valid           (row_tone_valid[3]),
    .tone_i               (row_tone_i[3]),
    .tone_q               (row_tone_q[3]),
    .corr_valid           (corr_valid[7]),
    .corr_elem            (corr_elem[15:14]),
    .corr_i               (corr_i[191:168]),
    .corr_q               (corr_q[191:168]),
    .elem_error           (elem_error[31:28]),
    .cfg_tone_channel     (row_tone_channel[3]),
    .cfg_corr_frames_log2 (row_corr_frames_log2[3]),
    .cfg_corr_enable      (row_corr_enable[3]),
    .elem_valid           (elem_valid[31:28]),
    .elem_i               (elem_i[383:336]),
    .elem_q               (elem_q[383:336]),
    .tx_in                (east_south),
    .tx_out               (east_row2)
  );
  // ARRAY SUM
  logic tag_mismatch_set;

  dbf_array_sum u_array_sum (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .psum_valid   (psum_valid),
    .psum_i       (psum_i),
    .psum_q       (psum_q),
    .psum_tag     (psum_tag),
    .beam_valid   (beam_valid),
    .beam_i       (beam_i),
    .beam_q       (beam_q),
    .beam_tag     (beam_tag),
    .tag_mismatch (tag_mismatch_set)
  );

  // APB SLAVE AND BRIDGE
  logic        request_toggle;
  logic        request_write;
  logic        request_strobe_full;
  logic [13:0] request_address;
  logic [31:0] request_wdata;
  logic        ack_toggle;
  logic [31:0] reply_rdata;
  logic        reply_error;
  logic        command_start;
  logic        command_write;
  logic        command_strobe_full;
  logic [13:0] command_address;
  logic [31:0] command_wdata;
  logic        command_done;
  logic [31:0] command_rdata;
  logic        command_error;

  dbf_apb_slave u_apb_slave (
    .pclk                (pclk),
    .preset_n            (pclk_preset_n),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_pstrb           (apb_pstrb),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_strobe_full (request_strobe_full),
    .request_address     (request_address),
    .request_wdata       (request_wdata),
    .ack_toggle          (ack_toggle),
    .reply_rdata         (reply_rdata),
    .reply_error         (reply_error)
  );

  dbf_bridge_clk u_bridge_clk (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .preset_n            (clk_preset_n),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_strobe_full (request_strobe_full),
    .request_address     (request_address),
    .request_wdata       (request_wdata),
    .ack_toggle          (ack_toggle),
    .reply_rdata         (reply_rdata),
    .reply_error         (reply_error),
    .command_start       (command_start),
    .command_write       (command_write),
    .command_strobe_full (command_strobe_full),
    .command_address     (command_address),
    .command_wdata       (command_wdata),
    .command_done        (command_done),
    .command_rdata       (command_rdata),
    .command_error       (command_error)
  );

  // REGISTER FILE
  logic        engine_enable;
  logic        loop_enable;
  logic [15:0] tone_step;
  logic [4:0]  loop_shift;
  logic [23:0] target_i;
  logic [23:0] target_q;
  logic        engine_busy;
  logic        clear_busy;
  logic        ecc_corrected_set;
  logic        ecc_uncorrectable_set;
  logic        k_saturated_set;
  logic        pass_done;
  logic        round_start;
  logic        k_write;
  logic [4:0]  k_write_index;
  logic [31:0] k_write_value;
  logic [4:0]  apb_index;
  logic [31:0] apb_k;
  logic [47:0] apb_r;
  logic        steer_request;
  logic        steer_write;
  logic [10:0] steer_address;
  logic [31:0] steer_wdata;
  logic [31:0] inject_data;
  logic [6:0]  inject_check;
  logic        steer_done;
  logic [31:0] steer_rdata;
  logic        steer_error;
  logic        coef_request;
  logic [4:0]  coef_word;
  logic        coef_swap;
  logic [63:0] coef_data;
  logic        coef_grant;

  // ELEMENT ERROR CAPTURE
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      elem_error_capture <= 32'd0;
    end else begin
      elem_error_capture <= elem_error;
    end
  end

  dbf_regfile u_regfile (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .command_start         (command_start),
    .command_write         (command_write),
    .command_strobe_full   (command_strobe_full),
    .command_address       (command_address),
    .command_wdata         (command_wdata),
    .command_done          (command_done),
    .command_rdata         (command_rdata),
    .command_error         (command_error),
    .engine_enable         (engine_enable),
    .corr_enable           (corr_enable),
    .loop_enable           (loop_enable),
    .tone_channel          (tone_channel),
    .corr_frames_log2      (corr_frames_log2),
    .tone_step             (tone_step),
    .loop_shift            (loop_shift),
    .target_i              (target_i),
    .target_q              (target_q),
    .engine_busy           (engine_busy),
    .clear_busy            (clear_busy),
    .ecc_corrected_set     (ecc_corrected_set),
    .ecc_uncorrectable_set (ecc_uncorrectable_set),
    .tag_mismatch_set      (tag_mismatch_set),
    .k_saturated_set       (k_saturated_set),
    .pass_done             (pass_done),
    .round_start           (round_start),
    .elem_error_set        (elem_error_capture),
    .k_write               (k_write),
    .k_write_index         (k_write_index),
    .k_write_value         (k_write_value),
    .apb_index             (apb_index),
    .apb_k                 (apb_k),
    .apb_r                 (apb_r),
    .steer_request         (steer_request),
    .steer_write           (steer_write),
    .steer_address         (steer_address),
    .steer_wdata           (steer_wdata),
    .inject_data           (inject_data),
    .inject_check          (inject_check),
    .steer_done            (steer_done),
    .steer_rdata           (steer_rdata),
    .steer_error           (steer_error),
    .coef_request          (coef_request),
    .coef_word             (coef_word),
    .coef_swap             (coef_swap),
    .coef_data             (coef_data),
    .coef_grant            (coef_grant)
  );

  // STEERING RAM
  logic        engine_grant;
  logic        engine_read;
  logic [10:0] engine_address;
  logic [31:0] read_data;
  logic        read_uncorrectable;

  dbf_steer_ram u_steer_ram (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .clear_busy            (clear_busy),
    .apb_request           (steer_request),
    .apb_write             (steer_write),
    .apb_address           (steer_address),
    .apb_wdata             (steer_wdata),
    .inject_data           (inject_data),
    .inject_check          (inject_check),
    .apb_done              (steer_done),
    .apb_rdata             (steer_rdata),
    .apb_error             (steer_error),
    .engine_grant          (engine_grant),
    .engine_read           (engine_read),
    .engine_address        (engine_address),
    .read_data             (read_data),
    .read_uncorrectable    (read_uncorrectable),
    .ecc_corrected_set     (ecc_corrected_set),
    .ecc_uncorrectable_set (ecc_uncorrectable_set)
  );

  // TONE REFERENCE
  logic tiles_ready;

  dbf_tone_ref u_tone_ref (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tone_step   (tone_step),
    .tiles_ready (tiles_ready),
    .tone_valid  (tone_valid),
    .tone_i      (tone_i),
    .tone_q      (tone_q)
  );

  // CORRECTION FILTER
  logic [4:0]  engine_k_index;
  logic [31:0] engine_k;

  dbf_correction u_correction (
    .clk           (clk),
    .rst_n         (core_rst_n),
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
    .apb_k         (apb_k),
    .apb_r         (apb_r),
    .engine_index  (engine_k_index),
    .engine_k      (engine_k),
    .round_start   (round_start),
    .k_saturated   (k_saturated_set)
  );

  // UPDATE ENGINE
  dbf_update_engine u_update_engine (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .engine_enable      (engine_enable),
    .clear_busy         (clear_busy),
    .tiles_ready        (tiles_ready),
    .engine_grant       (engine_grant),
    .engine_read        (engine_read),
    .engine_address     (engine_address),
    .read_data          (read_data),
    .read_uncorrectable (read_uncorrectable),
    .k_index            (engine_k_index),
    .k_value            (engine_k),
    .coef_request       (coef_request),
    .coef_word          (coef_word),
    .coef_swap          (coef_swap),
    .coef_data          (coef_data),
    .coef_grant         (coef_grant),
    .wr_valid           (wr_valid),
    .wr_kind            (wr_kind),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data),
    .wr_swap_weights    (wr_swap_weights),
    .wr_swap_coefs      (wr_swap_coefs),
    .engine_busy        (engine_busy),
    .pass_done          (pass_done)
  );

endmodule
