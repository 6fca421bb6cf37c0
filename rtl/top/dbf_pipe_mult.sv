// Signed multiplier with registered partial products and a carry-save product.
module dbf_pipe_mult #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int PARTS = 2  // operand pieces per side
) (
  input  logic                      clk,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic [A_WIDTH+B_WIDTH:0]  product_sum,
  output logic [A_WIDTH+B_WIDTH:0]  product_carry
);

  localparam int A_PIECE = (A_WIDTH + PARTS - 1) / PARTS;
  localparam int B_PIECE = (B_WIDTH + PARTS - 1) / PARTS;
  localparam int PAIR_WIDTH = A_WIDTH + B_WIDTH + 1;
  localparam int TERMS = PARTS * PARTS;

  logic signed [PAIR_WIDTH-1:0] term [TERMS];

  // PARTIAL PRODUCTS
  // Only the top piece of each operand is signed, the others are zero-extended.
  for (genvar row = 0; row < PARTS; row++) begin : g_row
    localparam int A_LSB = row * A_PIECE;
    localparam bit A_TOP = (row == PARTS - 1);
    localparam int A_BITS = A_TOP ? A_WIDTH - A_LSB : A_PIECE;
    localparam int A_SIZE = A_TOP ? A_BITS : A_BITS + 1;

    logic signed [A_SIZE-1:0] a_piece;

    if (A_TOP) begin : g_signed
      assign a_piece = a[A_WIDTH-1:A_LSB];
    end else begin : g_unsigned
      assign a_piece = {1'b0, a[A_LSB +: A_BITS]};
    end

    for (genvar column = 0; column < PARTS; column++) begin : g_column
      localparam int B_LSB = column * B_PIECE;
      localparam bit B_TOP = (column == PARTS - 1);
      localparam int B_BITS = B_TOP ? B_WIDTH - B_LSB : B_PIECE;
      localparam int B_SIZE = B_TOP ? B_BITS : B_BITS + 1;

      logic signed [B_SIZE-1:0]        b_piece;
      logic signed [A_SIZE+B_SIZE-1:0] partial;

      if (B_TOP) begin : g_signed
        assign b_piece = b[B_WIDTH-1:B_LSB];
      end else begin : g_unsigned
        assign b_piece = {1'b0, b[B_LSB +: B_BITS]};
      end

      always_ff @(posedge clk) begin
        partial <= a_piece * b_piece;
      end

      assign term[row * PARTS + column] = PAIR_WIDTH'(partial) <<< (A_LSB + B_LSB);
    end
  end

  // CARRY-SAVE REDUCTION
  // The pair is exact modulo 2^PAIR_WIDTH, one bit wider than the product, so that
  // two pairs can be added without losing the sign.
  logic [PAIR_WIDTH-1:0] reduced_sum;
  logic [PAIR_WIDTH-1:0] reduced_carry;

  always_comb begin
    reduced_sum = term[0];
    reduced_carry = term[1];
    for (int index = 2; index < TERMS; index++) begin
      {reduced_sum, reduced_carry} = {
        reduced_sum ^ reduced_carry ^ term[index],
        ((reduced_sum & reduced_carry) | (reduced_sum & term[index])
          | (reduced_carry & term[index])) << 1
      };
    end
  end

  always_ff @(posedge clk) begin
    product_sum <= reduced_sum;
    product_carry <= reduced_carry;
  end

endmodule
