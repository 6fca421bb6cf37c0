`timescale 1ns / 1ps

module dbf_apb_master #(
  parameter real PCLK_OFFSET_NS = 3.217
) (
  input  logic        pclk,
  output logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [15:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int unsigned transfers_since_reset = 0;   // completed accesses since presetn
  int unsigned reset_generation = 0;        // bumped by every presetn pulse
  int unsigned prot_state = 0;

  initial begin
    presetn = 1'b0;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
    pstrb   = '0;
    pprot   = '0;
  end

  // EDGE ALIGNMENT
  // Tasks drive at the pclk edge they start on, so a caller in the time step of a rising edge
  // is not delayed by a cycle.
  function automatic bit at_rising_edge();
    longint picoseconds;
    picoseconds = longint'($realtime * 1000.0 + 0.5) - longint'(PCLK_OFFSET_NS * 1000.0 + 0.5);
    return pclk === 1'b1 && picoseconds >= 0 && picoseconds % 10000 == 0;
  endfunction

  task automatic align();
    if (!at_rising_edge())
      @(posedge pclk);
  endtask

  // RESET PULSE
  task automatic reset_pulse(input int cycles);
    align();
    reset_generation++;
    presetn <= 1'b0;
    psel    <= 1'b0;
    penable <= 1'b0;
    repeat (cycles) @(posedge pclk);
    presetn <= 1'b1;
    transfers_since_reset = 0;
  endtask

  // ACCESS
  // Returns with completed = 0 when presetn is pulsed during the access. The transfer then
  // stops driving the bus, and the pulse or the next access drives it instead.
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                        input logic [3:0] strobe, input int timeout_cycles,
                        output logic [31:0] rdata, output logic error, output logic completed,
                        output logic timed_out);
    int unsigned generation;
    int waited;

    align();
    generation = reset_generation;
    prot_state = prot_state * 1103515245 + 12345;
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= address;
    pwdata  <= write ? wdata : 32'(prot_state);
    pstrb   <= write ? strobe : 4'b0000;
    pprot   <= 3'(prot_state >> 16);
    @(posedge pclk);
    if (generation == reset_generation)
      penable <= 1'b1;

    rdata = '0;
    error = 1'b0;
    completed = 1'b0;
    timed_out = 1'b0;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (generation != reset_generation)
        return;
      if (pready) begin
        rdata = prdata;
        error = pslverr;
        completed = 1'b1;
        transfers_since_reset++;
        psel    <= 1'b0;
        penable <= 1'b0;
        return;
      end
      waited++;
      if (waited > timeout_cycles) begin
        timed_out = 1'b1;
        return;
      end
    end
  endtask

endmodule
