// Write port into the shadow banks, with the coefficient and weight bank swaps.
module dbf_tile_write_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clearing,
  input  logic        clear_next,
  input  logic [6:0]  clear_address_next,
  input  logic [7:0]  position,
  input  logic        wr_valid,
  input  logic        wr_kind,
  input  logic [5:0]  wr_addr,
  input  logic [95:0] wr_data,
  input  logic        wr_swap_weights,
  input  logic        wr_swap_coefs,
  output logic        coef_read_bank,       // active coefficient bank after this edge
  output logic        coef_write_enable,
  output logic [5:0]  coef_write_address,
  output logic [63:0] coef_write_data,
  output logic        weight_bank,          // weight macro read by the weighting
  output logic [1:0]  weight_write_enable,
  output logic [6:0]  weight_write_address,
  output logic [47:0] weight_write_data
);

  localparam logic [7:0] CoefBoundary = 8'd16;   // first filter step of a frame
  localparam logic [7:0] WeightChoice = 8'd208;  // 16 edges ahead of the frame's first psum
  localparam logic [7:0] WeightSwitch = 8'd213;  // edge before the frame's first weight read

  logic        transfer_valid;
  logic        transfer_kind;
  logic [5:0]  transfer_address;
  logic [95:0] transfer_data;
  logic        second_word;
  logic        swap_weights;
  logic        swap_coefs;
  logic        coef_bank;
  logic        coef_pending;
  logic        coef_flip;
  logic        weight_pending;
  logic        weight_next_bank;
  logic        weight_choice;        // weight_next_bank after this edge
  logic        transfer_bank;        // weight bank that the captured transfer writes
  logic        word_late;            // second word waits for the reads to leave its bank
  logic        late_valid;
  logic [6:0]  late_address;
  logic [47:0] late_data;
  logic        late_bank;
  logic        late_replaced;        // the second word being written is newer than the held one

  // CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_valid <= 1'b0;
      swap_weights <= 1'b0;
      swap_coefs <= 1'b0;
    end else begin
      transfer_valid <= wr_valid && !clearing;
      swap_weights <= wr_swap_weights && !clearing;
      swap_coefs <= wr_swap_coefs && !clearing;
    end
  end

  // Transfers are at least four cycles apart, so the capture register holds through both weight words.
  always_ff @(posedge clk) begin
    if (wr_valid) begin
      transfer_kind <= wr_kind;
      transfer_address <= wr_addr;
      transfer_data <= wr_data;
      transfer_bank <= !weight_choice;
    end
  end

  // COEFFICIENT WRITE
  // A transfer is written at the edge after its acceptance, so that one accepted on the edge
  // before a flip is in the new bank before the filter reads it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_write_enable <= 1'b1;
      coef_write_address <= 6'd0;
      coef_write_data <= 64'd0;
    end else if (clear_next) begin
      coef_write_enable <= 1'b1;
      coef_write_address <= clear_address_next[5:0];
    end else if (wr_valid && wr_kind && !clearing) begin
      coef_write_enable <= 1'b1;
      coef_write_address <= {!coef_read_bank, wr_addr[4:0]};
      coef_write_data <= wr_data[63:0];
    end else begin
      coef_write_enable <= 1'b0;
    end
  end

  // WEIGHT WRITE
  // A transfer accepted from the flip edge on writes the bank that the weighting still reads up
  // to WeightSwitch. Its first word is never read there, but the second word of channel 15 is,
  // so that word waits in the late register until the reads have left the bank. A newer
  // transfer's words are written first; if its second word goes to the held word's address, the
  // held word is dropped, since it is the older one. Otherwise the held word is written in the
  // free cycle that comes within four edges of WeightSwitch, transfers being four cycles apart.
  assign word_late = transfer_bank == weight_bank;
  assign late_replaced = late_valid && late_bank == transfer_bank
    && late_address == {transfer_address, 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_word <= 1'b0;
    end else begin
      second_word <= transfer_valid && !transfer_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_write_enable <= 2'b11;
      weight_write_address <= 7'd0;
      weight_write_data <= 48'd0;
      late_valid <= 1'b0;
    end else if (clear_next) begin
      weight_write_enable <= 2'b11;
      weight_write_address <= clear_address_next;
    end else if (transfer_valid && !transfer_kind) begin
      weight_write_enable <= transfer_bank ? 2'b10 : 2'b01;
      weight_write_address <= {transfer_address, 1'b0};
      weight_write_data <= transfer_data[47:0];
    end else if (second_word && !word_late) begin
      weight_write_enable <= transfer_bank ? 2'b10 : 2'b01;
      weight_write_address <= {transfer_address, 1'b1};
      weight_write_data <= transfer_data[95:48];
      if (late_replaced) begin
        late_valid <= 1'b0;
      end
    end else if (late_valid && late_bank != weight_bank) begin
      weight_write_enable <= late_bank ? 2'b10 : 2'b01;
      weight_write_address <= late_address;
      weight_write_data <= late_data;
      late_valid <= 1'b0;
    end else begin
      weight_write_enable <= 2'b00;
    end
    if (rst_n && second_word && word_late) begin
      late_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (second_word && word_late) begin
      late_address <= {transfer_address, 1'b1};
      late_data <= transfer_data[95:48];
      late_bank <= transfer_bank;
    end
  end

  // COEFFICIENT SWAP
  assign coef_flip = position == CoefBoundary && (coef_pending || swap_coefs);
  assign coef_read_bank = coef_bank ^ coef_flip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_bank <= 1'b0;
      coef_pending <= 1'b0;
    end else if (position == CoefBoundary) begin
      coef_bank <= coef_read_bank;
      coef_pending <= 1'b0;
    end else begin
      coef_pending <= coef_pending || swap_coefs;
    end
  end

  // WEIGHT SWAP
  // The bank is chosen at WeightChoice but the reads change over only at the frame's first read.
  assign weight_choice = weight_next_bank ^ (position == WeightChoice && (weight_pending || swap_weights));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_next_bank <= 1'b0;
      weight_pending <= 1'b0;
      weight_bank <= 1'b0;
    end else begin
      weight_next_bank <= weight_choice;
      if (position == WeightChoice) begin
        weight_pending <= 1'b0;
      end else begin
        weight_pending <= weight_pending || swap_weights;
      end
      if (position == WeightSwitch) begin
        weight_bank <= weight_next_bank;
      end
    end
  end

endmodule
