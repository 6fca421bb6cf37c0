// Hsiao (39,32) correction of a steering word from its syndrome.
module dbf_secded_correct (
  input  logic [31:0] data,
  input  logic [6:0]  syndrome,
  output logic [31:0] corrected_data,
  output logic        corrected,
  output logic        uncorrectable
);

  localparam logic [6:0] COLUMN [32] = '{
    7'b0001011, 7'b0010011, 7'b0100011, 7'b0001101,
    7'b0010101, 7'b0100101, 7'b1000101, 7'b0011001,
    7'b0101001, 7'b1001001, 7'b0110001, 7'b1010001,
    7'b1100001, 7'b0001110, 7'b0010110, 7'b0100110,
    7'b1000110, 7'b0011010, 7'b0101010, 7'b1001010,
    7'b0110010, 7'b1010010, 7'b1100010, 7'b0011100,
    7'b0101100, 7'b1001100, 7'b0110100, 7'b1010100,
    7'b1100100, 7'b1011000, 7'b1101000, 7'b1110000
  };

  logic [31:0] flip;
  logic        check_bit_error;

  // Data bit errors
  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      flip[bit_index] = (syndrome == COLUMN[bit_index]);
    end
  end

  // A single set syndrome bit points at a check bit, the data is intact
  assign check_bit_error = (syndrome != 7'b0) && ((syndrome & (syndrome - 7'd1)) == 7'b0);

  assign corrected_data = data ^ flip;
  assign corrected = check_bit_error || (flip != 32'b0);
  assign uncorrectable = (syndrome != 7'b0) && !corrected;

endmodule
