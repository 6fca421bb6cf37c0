`timescale 1ns/1ps

module dbf_top_fourstate_tb;

  localparam real CLK_PERIOD_NS = 0.943;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_OFFSET_NS = 3.217;   // keeps pclk edges off the clk grid
  localparam int RESET_CYCLES = 60;
  localparam int REPORT_LIMIT = 10;

  // DUT SIGNALS
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n;
  logic         presetn;
  logic         scan_en;
  logic         test_mode;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;
  logic [31:0]  elem_valid;
  logic [383:0] elem_i;
  logic [383:0] elem_q;
  logic         beam_valid;
  logic [19:0]  beam_i;
  logic [19:0]  beam_q;
  logic [5:0]   beam_tag;
  logic [103:0] tx_w_in;
  logic [103:0] tx_e_in;
  logic [103:0] tx_w_out;
  logic [103:0] tx_e_out;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [15:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  dbf_top dut (.*);

  // CLOCKS
  always #(CLK_PERIOD_NS / 2) clk = !clk;

  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PCLK_PERIOD_NS / 2) pclk = !pclk;
  end

  // ELEMENT AND TRANSMIT STIMULUS
  // Data buses are driven X while their strobe is low, since the design must not let
  // unqualified data reach its control outputs.
  int cycle = -RESET_CYCLES;   // counts from the clk edge after both resets rise

  task automatic drive_idle();
    elem_valid = '0;
    elem_i = 'x;
    elem_q = 'x;
    tx_w_in = 'x;
    tx_e_in = 'x;
    tx_w_in[96] = 1'b0;
    tx_e_in[96] = 1'b0;
  endtask

  task automatic drive_cycle();
    int window;
    int slot;

    drive_idle();
    window = cycle / 16;
    slot = cycle % 16;

    // One sample per element and window, with an extra one on element 9 and a gap on element 30
    for (int e = 0; e < 32; e++) begin
      if (slot == e % 13 && !(e == 30 && window % 5 == 4)
          || e == 9 && slot == 15 && window % 7 == 6) begin
        elem_valid[e] = 1'b1;
        elem_i[12*e +: 12] = 12'($urandom);
        elem_q[12*e +: 12] = 12'($urandom);
      end
    end

    if ($urandom % 4 != 0) begin
      tx_w_in = {$urandom, $urandom, $urandom, $urandom};
      tx_w_in[96] = 1'b1;
    end
    if ($urandom % 3 == 0) begin
      tx_e_in = {$urandom, $urandom, $urandom, $urandom};
      tx_e_in[96] = 1'b1;
    end
  endtask

  // APB MASTER
  int apb_errors = 0;

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    apb_pstrb = 'x;
    apb_pprot = 'x;
  endtask

  task automatic apb_access(input logic write, input logic [15:0] address,
                            input logic [31:0] data, output logic [31:0] read_data);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    apb_pstrb = write ? 4'b1111 : 4'b0000;
    apb_pprot = 3'b000;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    apb_errors += apb_pslverr === 1'b1;
    #1;
    apb_idle();
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'b0, data);
  endtask

  // OUTPUT CHECK
  int cycles = 4000;
  int unknowns = 0;
  int beam_count = 0;
  int tx_count = 0;
  int ready_count = 0;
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
      check_output("beam_valid", $isunknown(beam_valid));
      check_output("beam_tag", $isunknown(beam_tag));
      check_output("tx_w_out[96]", $isunknown(tx_w_out[96]));
      check_output("tx_e_out[96]", $isunknown(tx_e_out[96]));
      check_output("apb_pready", $isunknown(apb_pready));
      check_output("apb_pslverr", $isunknown(apb_pslverr));
      check_output("scan_out", $isunknown(scan_out));
      beam_count += beam_valid === 1'b1;
      tx_count += tx_w_out[96] === 1'b1 && tx_e_out[96] === 1'b1;
    end
  end

  always @(posedge pclk) begin
    ready_count += checking && apb_pready === 1'b1;
  end

  // SEQUENCE
  logic [31:0] control;
  logic [31:0] status;
  logic [31:0] steer;
  bit apb_done = 1'b0;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    drive_idle();
    apb_idle();

    repeat (RESET_CYCLES) begin
      @(negedge clk);
      cycle++;
    end
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;

    fork
      repeat (cycles) begin
        drive_cycle();
        @(negedge clk);
        cycle++;
      end
      begin
        apb_write(16'h0008, 32'h0000_0005);
        apb_write(16'h0000, 32'h0000_0007);
        apb_read(16'h0000, control);
        apb_write(16'h2000, 32'h1234_5678);
        apb_read(16'h2000, steer);
        apb_write(16'h00FC, 32'h0);
        apb_read(16'h0004, status);
        apb_done = 1'b1;
      end
    join

    $display("cycles %0d, unknown samples %0d, beam_valid %0d, tx valid %0d, apb_pready %0d",
             cycles, unknowns, beam_count, tx_count, ready_count);
    $display("CTRL 0x%08h, STEER[0] 0x%08h, STATUS 0x%08h, error replies %0d",
             control, steer, status, apb_errors);
    if (unknowns == 0 && beam_count > 0 && tx_count > 0 && apb_done && apb_errors > 0
        && control === 32'h0000_0007 && steer === 32'h1234_5678) begin
      $display("FOURSTATE PASS dbf_top");
    end else begin
      $display("FOURSTATE FAIL dbf_top");
    end
    $finish;
  end

endmodule
