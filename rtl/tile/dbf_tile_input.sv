// Sample counter and element input stage.
module dbf_tile_input (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clearing,
  input  logic [3:0]       elem_valid,
  input  logic [47:0]      elem_i,
  input  logic [47:0]      elem_q,
  output logic [7:0]       position,      // place of the coming edge in its window frame
  output logic [1:0]       frame_count,   // window frames begun, saturating at 3
  output logic [3:0][23:0] snapshot,
  output logic [3:0]       elem_error
);

  logic [3:0][23:0] sample;
  logic [3:0]       valid_seen;
  logic [3:0][1:0]  valid_count;    // 2 stands for two or more
  logic [3:0][1:0]  window_total;
  logic             window_end;

  // SAMPLE COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      position <= 8'd0;
      frame_count <= 2'd0;
    end else begin
      position <= position + 8'd1;
      if (position == 8'd255 && frame_count != 2'd3) begin
        frame_count <= frame_count + 2'd1;
      end
    end
  end

  // Window 0 begins at the first edge after the clear, so that edge ends no window.
  assign window_end = (position[3:0] == 4'd0) && (frame_count != 2'd0 || position[7:4] != 4'd0);

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (elem_valid[e]) begin
        sample[e] <= {elem_i[12*e +: 12], elem_q[12*e +: 12]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_seen <= 4'b0;
    end else begin
      valid_seen <= elem_valid & {4{!clearing}};
    end
  end

  // WINDOW CHECK
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (valid_count[e] == 2'd2) begin
        window_total[e] = 2'd2;
      end else begin
        window_total[e] = valid_count[e] + {1'b0, valid_seen[e]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_count <= '0;
      elem_error <= 4'b0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (window_end) begin
          valid_count[e] <= 2'd0;
          elem_error[e] <= window_total[e] != 2'd1;
        end else begin
          valid_count[e] <= window_total[e];
          elem_error[e] <= 1'b0;
        end
      end
    end
  end

  // SNAPSHOT
  always_ff @(posedge clk) begin
    if (window_end) begin
      for (int e = 0; e < 4; e++) begin
        if (window_total[e] == 2'd0) begin
          snapshot[e] <= 24'd0;
        end else begin
          snapshot[e] <= sample[e];
        end
      end
    end
  end

endmodule
