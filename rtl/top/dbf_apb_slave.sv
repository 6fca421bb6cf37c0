// APB4 slave and the pclk half of the toggle bridge.
module dbf_apb_slave (
  input  logic        pclk,
  input  logic        preset_n,          // presetn synchronized into pclk

  // APB4
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Request, held while the toggle differs from the acknowledge
  output logic        request_toggle,
  output logic        request_write,
  output logic        request_strobe_full,
  output logic [13:0] request_address,
  output logic [31:0] request_wdata,

  // Reply from clk
  input  logic        ack_toggle,
  input  logic [31:0] reply_rdata,
  input  logic        reply_error
);

  // ACKNOWLEDGE SYNCHRONIZER
  logic ack_sync;

  dbf_sync2 u_ack_sync (
    .clk      (pclk),
    .rst_n    (preset_n),
    .async_in (ack_toggle),
    .sync_out (ack_sync)
  );

  // HANDSHAKE
  logic pending;
  logic start;

  assign start = apb_psel && apb_penable && !pending && !apb_pready;

  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      request_toggle <= 1'b0;
      pending <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (apb_pready) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (pending && (ack_sync == request_toggle)) begin
      pending <= 1'b0;
      apb_pready <= 1'b1;
      apb_pslverr <= reply_error;
    end else if (start) begin
      request_toggle <= !request_toggle;
      pending <= 1'b1;
    end
  end

  // HELD REQUEST AND READ DATA
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      request_write <= 1'b0;
      request_strobe_full <= 1'b0;
      request_address <= 14'd0;
      request_wdata <= 32'd0;
      apb_prdata <= 32'd0;
    end else begin
      if (start) begin
        request_write <= apb_pwrite;
        request_strobe_full <= (apb_pstrb == 4'b1111);
        request_address <= apb_paddr[15:2];
        request_wdata <= apb_pwdata;
      end
      if (pending && (ack_sync == request_toggle)) begin
        apb_prdata <= reply_rdata;
      end
    end
  end

endmodule
