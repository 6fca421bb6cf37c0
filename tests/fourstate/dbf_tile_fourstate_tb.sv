`timescale 1ns/1ps

module dbf_tile_fourstate_tb;

  localparam real PERIOD_NS = 0.943;
  localparam int RESET_CYCLES = 6;
  localparam int REPORT_LIMIT = 10;

  // DUT SIGNALS
  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         psum_valid;
  logic [19:0]  psum_i;
  logic [19:0]  psum_q;
  logic [5:0]   psum_tag;
  logic         wr_valid;
  logic         wr_kind;
  logic [5:0]   wr_addr;
  logic [95:0]  wr_data;
  logic         wr_swap_weights;
  logic         wr_swap_coefs;
  logic         tone_valid;
  logic [11:0]  tone_i;
  logic [11:0]  tone_q;
  logic         corr_valid;
  logic [1:0]   corr_elem;
  logic [23:0]  corr_i;
  logic [23:0]  corr_q;
  logic [3:0]   elem_error;
  logic [3:0]   cfg_tone_channel;
  logic [3:0]   cfg_corr_frames_log2;
  logic         cfg_corr_enable;
  logic [3:0]   elem_valid;
  logic [47:0]  elem_i;
  logic [47:0]  elem_q;
  logic [103:0] tx_in;
  logic [103:0] tx_out;

  dbf_tile dut (.*);

  always #(PERIOD_NS / 2) clk = !clk;

  // STIMULUS
  // Data buses are driven X while their strobe is low, since the tile must not let
  // unqualified data reach its control outputs.
  int cycle = -RESET_CYCLES;   // counts from the first edge with rst_n high

  task automatic drive_idle();
    elem_valid      = 4'b0;
    elem_i          = 'x;
    elem_q          = 'x;
    wr_valid        = 1'b0;
    wr_kind         = 1'bx;
    wr_addr         = 'x;
    wr_data         = 'x;
    wr_swap_weights = 1'b0;
    wr_swap_coefs   = 1'b0;
    tone_valid      = 1'b0;
    tone_i          = 'x;
    tone_q          = 'x;
    tx_in           = 'x;
    tx_in[96]       = 1'b0;
  endtask

  task automatic drive_cycle();
    int window;
    int slot;

    drive_idle();
    window = cycle / 16;
    slot = cycle % 16;

    // One sample per element and window. Element 2 sends a second sample and
    // element 3 skips one now and then, so that elem_error pulses.
    for (int e = 0; e < 4; e++) begin
      if (slot == 3 + 2 * e && !(e == 3 && window % 5 == 4)
          || e == 2 && slot == 12 && window % 7 == 6) begin
        elem_valid[e] = 1'b1;
        elem_i[12*e +: 12] = 12'($urandom);
        elem_q[12*e +: 12] = 12'($urandom);
      end
    end

    // One tone reference a frame
    if (cycle % 256 == 100) begin
      tone_valid = 1'b1;
      tone_i = 12'($urandom);
      tone_q = 12'($urandom);
    end

    // Weight and coefficient transfers after the clear, then both swaps
    case (cycle)
      300, 340: begin
        wr_valid = 1'b1;
        wr_kind  = 1'b0;
        wr_addr  = 6'(cycle / 20);
        wr_data  = {$urandom, $urandom, $urandom};
      end
      320, 360: begin
        wr_valid = 1'b1;
        wr_kind  = 1'b1;
        wr_addr  = 6'(cycle / 40);
        wr_data  = {$urandom, $urandom, $urandom};
      end
      400: wr_swap_weights = 1'b1;
      404: wr_swap_coefs = 1'b1;
      default: ;
    endcase

    // Transmit words in bursts
    if ($urandom % 4 != 0) begin
      tx_in = {$urandom, $urandom, $urandom, $urandom};
      tx_in[96] = 1'b1;
    end
  endtask

  // OUTPUT CHECK
  int cycles = 4000;
  int unknowns = 0;
  int psum_count = 0;
  int corr_count = 0;
  int error_count = 0;
  int tx_count = 0;
  bit checking = 1'b0;

  task automatic check_output(input string name, input bit unknown);
    if (unknown) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("X on %s at cycle %0d", name, cycle);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_output("psum_valid", $isunknown(psum_valid));
      check_output("corr_valid", $isunknown(corr_valid));
      check_output("corr_elem", $isunknown(corr_elem));
      check_output("elem_error", $isunknown(elem_error));
      check_output("tx_out[96]", $isunknown(tx_out[96]));
      check_output("scan_out", $isunknown(scan_out));
      psum_count += psum_valid === 1'b1;
      corr_count += corr_valid === 1'b1;
      error_count += elem_error !== 4'b0;
      tx_count += tx_out[96] === 1'b1;
    end
  end

  // SEQUENCE
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 4'b0;
    cfg_tone_channel = 4'd5;
    cfg_corr_frames_log2 = 4'd0;
    cfg_corr_enable = 1'b1;
    rst_n = 1'b0;
    drive_idle();

    repeat (RESET_CYCLES) begin
      @(negedge clk);
      cycle++;
    end
    rst_n = 1'b1;
    checking = 1'b1;

    repeat (cycles) begin
      drive_cycle();
      @(negedge clk);
      cycle++;
    end

    $display("cycles %0d, unknown samples %0d, psum_valid %0d, corr_valid %0d, elem_error %0d, tx valid %0d",
             cycles, unknowns, psum_count, corr_count, error_count, tx_count);
    if (unknowns == 0 && psum_count > 0 && corr_count > 0 && error_count > 0 && tx_count > 0) begin
      $display("FOURSTATE PASS dbf_tile");
    end else begin
      $display("FOURSTATE FAIL dbf_tile");
    end
    $finish;
  end

endmodule
