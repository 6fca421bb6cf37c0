// Signed multiplier with registered partial products.
module dbf_pipe_mult #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int A_LOW = A_WIDTH / 2;
  localparam int B_LOW = B_WIDTH / 2;
  localparam int A_HIGH = A_WIDTH - A_LOW;
  localparam int B_HIGH = B_WIDTH - B_LOW;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;

  // OPERAND HALVES
  logic signed [A_HIGH-1:0] a_high;
  logic signed [A_LOW:0]    a_low;  // zero-extended
  logic signed [B_HIGH-1:0] b_high;
  logic signed [B_LOW:0]    b_low;  // zero-extended

  assign a_high = a[A_WIDTH-1:A_LOW];
  assign a_low = {1'b0, a[A_LOW-1:0]};
  assign b_high = b[B_WIDTH-1:B_LOW];
  assign b_low = {1'b0, b[B_LOW-1:0]};

  // PARTIAL PRODUCTS
  logic signed [A_HIGH+B_HIGH-1:0] partial_hh;
  logic signed [A_HIGH+B_LOW:0]    partial_hl;
  logic signed [A_LOW+B_HIGH:0]    partial_lh;
  logic signed [A_LOW+B_LOW+1:0]   partial_ll;

  always_ff @(posedge clk) begin
    partial_hh <= a_high * b_high;
    partial_hl <= a_high * b_low;
    partial_lh <= a_low * b_high;
    partial_ll <= a_low * b_low;
  end

  // FINAL SUM
  logic signed [PRODUCT_WIDTH-1:0] term_hh;
  logic signed [PRODUCT_WIDTH-1:0] term_hl;
  logic signed [PRODUCT_WIDTH-1:0] term_lh;
  logic signed [PRODUCT_WIDTH-1:0] term_ll;

  assign term_hh = PRODUCT_WIDTH'(partial_hh) <<< (A_LOW + B_LOW);
  assign term_hl = PRODUCT_WIDTH'(partial_hl) <<< A_LOW;
  assign term_lh = PRODUCT_WIDTH'(partial_lh) <<< B_LOW;
  assign term_ll = PRODUCT_WIDTH'(partial_ll);

  always_ff @(posedge clk) begin
    product <= term_hh + term_hl + term_lh + term_ll;
  end

endmodule
