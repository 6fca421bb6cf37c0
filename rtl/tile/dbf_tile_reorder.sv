// Reorder buffer control from bit-reversed FFT order to natural channel order.
module dbf_tile_reorder (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear_next,
  input  logic [5:0] clear_address_next,
  input  logic [7:0] position,
  input  logic [1:0] frame_count,
  output logic       write_enable,
  output logic [5:0] write_address,
  output logic       read_enable,
  output logic [5:0] read_address
);

  // The read trails the write by 182 cycles. The latest channel is then read 9.5 slots after its
  // last word lands, and every word is read 18 slots before the next frame overwrites it.
  localparam logic [7:0] WriteTurn = 8'd17;
  localparam logic [7:0] ReadTurn = 8'd200;
  localparam logic [7:0] ReadOffset = 8'd201;

  logic       write_active;
  logic       write_odd;
  logic       read_active;
  logic       read_odd;
  logic [3:0] write_output;    // FFT output index of the word being written
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] read_slot;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_output = position[7:4] - 4'd1;
  assign read_slot = position - ReadOffset;

  // FRAME PARITY
  // Even frames are written in natural order and read bit-reversed, odd frames the other way round.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_odd <= 1'b0;
      read_active <= 1'b0;
      read_odd <= 1'b0;
    end else begin
      if (position == WriteTurn && frame_count != 2'd0) begin
        write_active <= 1'b1;
        write_odd <= write_active && !write_odd;
      end
      if (position == ReadTurn && frame_count != 2'd0) begin
        read_active <= 1'b1;
        read_odd <= read_active && !read_odd;
      end
    end
  end

  // RAM PORTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b1;
      write_address <= 6'd0;
      read_enable <= 1'b0;
    end else begin
      write_enable <= clear_next || (write_active && position[1:0] == 2'd3);
      read_enable <= read_active && position[1:0] == 2'd1;
      if (clear_next) begin
        write_address <= clear_address_next;
      end else if (write_odd) begin
        write_address <= {write_output[0], write_output[1], write_output[2], write_output[3], position[3:2]};
      end else begin
        write_address <= {write_output, position[3:2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_odd) begin
      read_address <= read_slot[7:2];
    end else begin
      read_address <= {read_slot[4], read_slot[5], read_slot[6], read_slot[7], read_slot[3:2]};
    end
  end

endmodule
