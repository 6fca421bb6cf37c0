`timescale 1ns/1ps

module dbf_tile_scan_tb;

  localparam real PERIOD_NS = 0.943;
  localparam int CHAINS = 4;
  localparam int MAX_BITS = 16384;
  localparam int REPORT_LIMIT = 5;

  // DUT SIGNALS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [3:0]   scan_in = '0;
  wire  [3:0]   scan_out;
  wire          psum_valid;
  wire  [19:0]  psum_i;
  wire  [19:0]  psum_q;
  wire  [5:0]   psum_tag;
  wire          corr_valid;
  wire  [1:0]   corr_elem;
  wire  [23:0]  corr_i;
  wire  [23:0]  corr_q;
  wire  [3:0]   elem_error;
  wire  [103:0] tx_out;

  dbf_tile dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .psum_valid           (psum_valid),
    .psum_i               (psum_i),
    .psum_q               (psum_q),
    .psum_tag             (psum_tag),
    .wr_valid             (1'b0),
    .wr_kind              (1'b0),
    .wr_addr              (6'd0),
    .wr_data              (96'd0),
    .wr_swap_weights      (1'b0),
    .wr_swap_coefs        (1'b0),
    .tone_valid           (1'b0),
    .tone_i               (12'd0),
    .tone_q               (12'd0),
    .corr_valid           (corr_valid),
    .corr_elem            (corr_elem),
    .corr_i               (corr_i),
    .corr_q               (corr_q),
    .elem_error           (elem_error),
    .cfg_tone_channel     (4'd0),
    .cfg_corr_frames_log2 (4'd0),
    .cfg_corr_enable      (1'b0),
    .elem_valid           (4'd0),
    .elem_i               (48'd0),
    .elem_q               (48'd0),
    .tx_in                (104'd0),
    .tx_out               (tx_out)
  );

  always #(PERIOD_NS / 2) clk = !clk;

  // CHAIN DESCRIPTION
  // Lengths and inversions come from the netlist trace in scan_chains.py.
  int length [CHAINS];
  bit invert [CHAINS];
  int margin;
  int longest = 0;

  initial begin
    int value;

    margin = 200;
    void'($value$plusargs("margin=%d", margin));
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
      if ($value$plusargs($sformatf("length%0d=%%d", k), value)) length[k] = value;
      if ($value$plusargs($sformatf("invert%0d=%%d", k), value)) invert[k] = value[0];
      if (length[k] < 1 || length[k] + margin > MAX_BITS) begin
        $display("SCAN FAIL dbf_tile: no usable length for chain %0d", k);
        $finish;
      end
      if (length[k] > longest) longest = length[k];
    end
    fill_pattern();
  end

  // PATTERN
  // The flops start unknown, so the first margin bits of each pattern are checked. Each of
  // them has passed through every flop of its chain by the time it comes out. The level
  // changes at one bit in eight on average and stays put after the checked bits. Activity in
  // the datapath behind the flops then follows only the checked bits, which keeps the run
  // short, while a missing, extra or stuck stage still shows at the next change of level.
  bit pattern [CHAINS][MAX_BITS];
  int checked [CHAINS];
  int mismatches [CHAINS];

  task automatic fill_pattern();
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k][0] = 1'($urandom);
      for (int t = 1; t < MAX_BITS; t++) begin
        pattern[k][t] = pattern[k][t - 1] ^ (t < margin && $urandom % 8 == 0);
      end
    end
  endtask

  // SHIFT AND COMPARE
  // scan_in changes and scan_out is sampled at the falling edge, so the bit driven
  // before rising edge t leaves the chain at the falling edge t + length.
  int total_cycles;
  bit failed;

  initial begin
    #(PERIOD_NS / 4);
    total_cycles = longest + margin;

    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        int index;
        logic expected;

        index = cycle - length[k];
        if (index >= 0 && index < margin) begin
          expected = pattern[k][index] ^ invert[k];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (mismatches[k] <= REPORT_LIMIT) begin
              $display("chain %0d: bit %0d read %b, expected %b", k, index, scan_out[k], expected);
            end
          end
        end
        scan_in[k] = pattern[k][cycle];
      end
    end

    failed = 1'b0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, inverting %0d, %0d bits checked, %0d mismatches",
               k, length[k], invert[k], checked[k], mismatches[k]);
      if (mismatches[k] != 0 || checked[k] != margin) failed = 1'b1;
    end
    $display("SCAN %s dbf_tile", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
