// Transmit bus feed-through in two register stages.
module dbf_tile_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [103:0] tx_in,
  output logic [103:0] tx_out
);

  logic [95:0] stage1_data;
  logic        stage1_valid;
  logic [6:0]  stage1_tag;
  logic [95:0] stage2_data;
  logic        stage2_valid;
  logic [6:0]  stage2_tag;

  always_ff @(posedge clk) begin
    stage1_data <= tx_in[95:0];
    stage1_tag <= tx_in[103:97];
    stage2_data <= stage1_data;
    stage2_tag <= stage1_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= tx_in[96];
      stage2_valid <= stage1_valid;
    end
  end

  assign tx_out = {stage2_tag, stage2_valid, stage2_data};

endmodule
