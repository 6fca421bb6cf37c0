`timescale 1ns/1ps

module dbf_top_scan_tb;

  localparam real PERIOD_NS = 0.943;
  localparam int CHAINS = 12;
  localparam int MAX_BITS = 16384;
  localparam int REPORT_LIMIT = 5;

  // DUT SIGNALS
  logic         clk = 1'b0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [11:0]  scan_in = '0;
  wire  [11:0]  scan_out;
  wire          beam_valid;
  wire  [19:0]  beam_i;
  wire  [19:0]  beam_q;
  wire  [5:0]   beam_tag;
  wire  [103:0] tx_w_out;
  wire  [103:0] tx_e_out;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  // Both clocks carry the shift clock.
  dbf_top dut (
    .clk         (clk),
    .pclk        (clk),
    .rst_n       (1'b0),
    .presetn     (1'b0),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .elem_valid  (32'd0),
    .elem_i      (384'd0),
    .elem_q      (384'd0),
    .beam_valid  (beam_valid),
    .beam_i      (beam_i),
    .beam_q      (beam_q),
    .beam_tag    (beam_tag),
    .tx_w_in     (104'd0),
    .tx_e_in     (104'd0),
    .tx_w_out    (tx_w_out),
    .tx_e_out    (tx_e_out),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (16'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  always #(PERIOD_NS / 2) clk = !clk;

  // CHAIN DESCRIPTION
  // Lengths, inversions and latch counts come from the netlist trace in scan_chains.py. A
  // chain without a length belongs to the other simulation of the check.
  int length [CHAINS];
  bit invert [CHAINS];
  int latches [CHAINS];
  bit active [CHAINS];
  int margin;
  int longest = 0;

  initial begin
    int value;

    margin = 200;
    void'($value$plusargs("margin=%d", margin));
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
      latches[k] = 0;
      active[k] = $value$plusargs($sformatf("length%0d=%%d", k), value);
      if (!active[k]) continue;
      length[k] = value;
      if ($value$plusargs($sformatf("invert%0d=%%d", k), value)) invert[k] = value[0];
      if ($value$plusargs($sformatf("latches%0d=%%d", k), value)) latches[k] = value;
      if (length[k] < 1 || length[k] + margin > MAX_BITS) begin
        $display("SCAN FAIL dbf_top: no usable length for chain %0d", k);
        $finish;
      end
      if (length[k] > longest) longest = length[k];
    end
    fill_pattern();
  end

  // PATTERN
  // The level changes at one bit in eight on average within the checked bits and stays
  // put after them, as in the tile testbench.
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

  // LOCKUP LATCHES
  // Counted per chain by dbf_scan_lockup. A hold is a cycle in which the latch input changed
  // while the clock was high and the output waited for the falling edge.
  int lockup_holds [CHAINS];
  int lockup_seen [CHAINS];
  int lockup_errors [CHAINS];

  // SHIFT AND COMPARE
  // scan_in changes and scan_out is sampled at the falling edge. A lockup latch passes its
  // bit on in the low phase of the same cycle, so the bit driven before rising edge t
  // leaves the chain at falling edge t + flops.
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

        if (!active[k]) continue;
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
      if (!active[k]) continue;
      $display("chain %0d: %0d flops, %0d lockup latches, inverting %0d, %0d bits checked, %0d mismatches, %0d latch holds, %0d latch errors",
               k, length[k], latches[k], invert[k], checked[k], mismatches[k], lockup_holds[k],
               lockup_errors[k]);
      if (mismatches[k] != 0 || checked[k] != margin) failed = 1'b1;
      if (lockup_errors[k] != 0 || lockup_seen[k] != latches[k]) failed = 1'b1;
    end
    $display("SCAN %s dbf_top", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule

// Lockup latch with its half-cycle checks. The output must stay put while the clock is high
// and must equal the input at the rising edge that closes the latch. Every latch must also
// show at least one hold, so that a latch that is never exercised cannot pass.
module dbf_scan_lockup #(
  parameter int CHAIN = 0
) (
  output wire Q,
  input  wire D,
  input  wire CLK
);

  logic closed_input;
  bit   held;

  DLLx1_ASAP7_75t_R u_latch (.Q(Q), .D(D), .CLK(CLK));

  always @(Q) begin
    if (CLK === 1'b1) dbf_top_scan_tb.lockup_errors[CHAIN]++;
  end

  always @(posedge CLK) begin
    if (!$isunknown(D) && Q !== D) dbf_top_scan_tb.lockup_errors[CHAIN]++;
    closed_input = D;
  end

  always @(negedge CLK) begin
    if (!$isunknown(D) && !$isunknown(closed_input) && D !== closed_input) begin
      dbf_top_scan_tb.lockup_holds[CHAIN]++;
      if (!held) dbf_top_scan_tb.lockup_seen[CHAIN]++;
      held = 1'b1;
    end
  end

endmodule
