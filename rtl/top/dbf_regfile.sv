// Register file of the spine, executing one bridged APB access at a time.
module dbf_regfile (
  input  logic        clk,
  input  logic        rst_n,

  // Access from the bridge, held until done
  input  logic        command_start,
  input  logic        command_write,
  input  logic        command_strobe_full,
  input  logic [13:0] command_address,  // word address, apb_paddr[15:2]
  input  logic [31:0] command_wdata,
  output logic        command_done,
  output logic [31:0] command_rdata,
  output logic        command_error,

  // Settings
  output logic        engine_enable,
  output logic        corr_enable,
  output logic        loop_enable,
  output logic [3:0]  tone_channel,
  output logic [3:0]  corr_frames_log2,
  output logic [15:0] tone_step,
  output logic [4:0]  loop_shift,
  output logic [23:0] target_i,
  output logic [23:0] target_q,

  // Status sources
  input  logic        engine_busy,
  input  logic        clear_busy,
  input  logic        ecc_corrected_set,
  input  logic        ecc_uncorrectable_set,
  input  logic        tag_mismatch_set,
  input  logic        k_saturated_set,
  input  logic        pass_done,
  input  logic        round_start,
  input  logic [31:0] elem_error_set,

  // Gains and correlator results
  output logic        k_write,
  output logic [4:0]  k_write_index,
  output logic [31:0] k_write_value,
  output logic [4:0]  apb_index,
  input  logic [31:0] apb_k,
  input  logic [47:0] apb_r,

  // Steering RAM
  output logic        steer_request,
  output logic        steer_write,
  output logic [10:0] steer_address,
  output logic [31:0] steer_wdata,
  output logic [31:0] inject_data,
  output logic [6:0]  inject_check,
  input  logic        steer_done,
  input  logic [31:0] steer_rdata,
  input  logic        steer_error,

  // Coefficient command
  output logic        coef_request,
  output logic [4:0]  coef_word,
  output logic        coef_swap,
  output logic [63:0] coef_data,
  input  logic        coef_grant
);

  // REGISTER NUMBERS
  localparam logic [3:0] CTRL = 4'd0;
  localparam logic [3:0] STATUS = 4'd1;
  localparam logic [3:0] TONE_CONFIG = 4'd2;
  localparam logic [3:0] TONE_STEP = 4'd3;
  localparam logic [3:0] LOOP_SHIFT = 4'd4;
  localparam logic [3:0] TARGET_I = 4'd5;
  localparam logic [3:0] TARGET_Q = 4'd6;
  localparam logic [3:0] PASS_COUNT = 4'd7;
  localparam logic [3:0] UPDATE_COUNT = 4'd8;
  localparam logic [3:0] ECC_INJECT_DATA = 4'd9;
  localparam logic [3:0] ECC_INJECT_CHECK = 4'd10;
  localparam logic [3:0] COEF_DATA_LO = 4'd11;
  localparam logic [3:0] COEF_DATA_HI = 4'd12;
  localparam logic [3:0] COEF_COMMAND = 4'd13;
  localparam logic [3:0] ELEM_ERROR = 4'd14;

  typedef enum logic [2:0] {
    KIND_ERROR,
    KIND_REGISTER,
    KIND_GAIN,
    KIND_RESULT,
    KIND_STEER
  } kind_t;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    WAIT_COEF,
    WAIT_STEER,
    WAIT_READ
  } state_t;

  // DECODE
  logic [5:0] result_offset;
  logic       is_register;
  logic       is_gain;
  logic       is_result;
  logic       is_steer;
  kind_t      kind_next;

  assign result_offset = command_address[5:0] - 6'h20;
  assign is_register = (command_address[13:4] == 10'd0) && (command_address[3:0] <= ELEM_ERROR);
  assign is_gain = (command_address[13:5] == 9'd2);
  assign is_result = (command_address[13:8] == 6'd0) && (command_address[7:0] >= 8'h60) && (command_address[7:0] <= 8'h9f);
  assign is_steer = (command_address[13:11] == 3'b001);

  always_comb begin
    if (command_write && !command_strobe_full) begin
      kind_next = KIND_ERROR;
    end else if (is_register) begin
      kind_next = KIND_REGISTER;
    end else if (is_gain) begin
      kind_next = KIND_GAIN;
    end else if (is_result) begin
      kind_next = KIND_RESULT;
    end else if (is_steer) begin
      kind_next = KIND_STEER;
    end else begin
      kind_next = KIND_ERROR;
    end
  end

  // EXECUTION STATE
  state_t     state;
  kind_t      kind;
  logic [3:0] register_number;
  logic       result_is_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      kind <= KIND_ERROR;
      register_number <= 4'd0;
      apb_index <= 5'd0;
      result_is_q <= 1'b0;
    end else if ((state == IDLE) && command_start) begin
      state <= EXECUTE;
      kind <= kind_next;
      register_number <= command_address[3:0];
      apb_index <= is_gain ? command_address[4:0] : result_offset[5:1];
      result_is_q <= result_offset[0];
    end else if (state == EXECUTE) begin
      if (kind == KIND_STEER) begin
        state <= WAIT_STEER;
      end else if ((kind == KIND_REGISTER) && command_write && (register_number == COEF_COMMAND)) begin
        state <= WAIT_COEF;
      end else if (((kind == KIND_GAIN) || (kind == KIND_RESULT)) && !command_write) begin
        state <= WAIT_READ;
      end else begin
        state <= IDLE;
      end
    end else if ((state == WAIT_COEF) && coef_grant) begin
      state <= IDLE;
    end else if ((state == WAIT_STEER) && steer_done) begin
      state <= IDLE;
    end else if (state == WAIT_READ) begin
      state <= IDLE;
    end
  end

  logic execute;
  logic register_write;
  logic array_read;

  assign execute = (state == EXECUTE);
  assign register_write = execute && (kind == KIND_REGISTER) && command_write;

  // A read of K or R waits one cycle for the registered read port of the correction block.
  assign array_read = execute && ((kind == KIND_GAIN) || (kind == KIND_RESULT)) && !command_write;

  // SETTINGS
  logic [31:0] coef_data_lo;
  logic [31:0] coef_data_hi;
  logic [5:0]  coef_command;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_enable <= 1'b0;
      corr_enable <= 1'b0;
      loop_enable <= 1'b0;
      tone_channel <= 4'd0;
      corr_frames_log2 <= 4'd0;
      tone_step <= 16'd0;
      loop_shift <= 5'd0;
      target_i <= 24'd0;
      target_q <= 24'd0;
      coef_data_lo <= 32'd0;
      coef_data_hi <= 32'd0;
    end else if (register_write) begin
      case (register_number)
        CTRL: begin
          engine_enable <= command_wdata[0];
          corr_enable <= command_wdata[1];
          loop_enable <= command_wdata[2];
        end
        TONE_CONFIG: begin
          tone_channel <= command_wdata[3:0];
          corr_frames_log2 <= command_wdata[11:8];
        end
        TONE_STEP: tone_step <= command_wdata[15:0];
        LOOP_SHIFT: loop_shift <= command_wdata[4:0];
        TARGET_I: target_i <= command_wdata[23:0];
        TARGET_Q: target_q <= command_wdata[23:0];
        COEF_DATA_LO: coef_data_lo <= command_wdata;
        COEF_DATA_HI: coef_data_hi <= command_wdata;
        default: begin
          // status and injection masks are handled below
        end
      endcase
    end
  end

  // The command register keeps the value of the last sent transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_command <= 6'd0;
    end else if ((state == WAIT_COEF) && coef_grant) begin
      coef_command <= {command_wdata[8], command_wdata[4:0]};
    end
  end

  assign coef_request = (state == WAIT_COEF);
  assign coef_word = command_wdata[4:0];
  assign coef_swap = command_wdata[8];
  assign coef_data = {coef_data_hi, coef_data_lo};

  // ECC INJECTION
  // Both masks clear themselves once the next APB steering write is stored.
  logic steer_write_done;

  assign steer_write_done = (state == WAIT_STEER) && steer_done && command_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_data <= 32'd0;
      inject_check <= 7'd0;
    end else if (steer_write_done) begin
      inject_data <= 32'd0;
      inject_check <= 7'd0;
    end else if (register_write && (register_number == ECC_INJECT_DATA)) begin
      inject_data <= command_wdata;
    end else if (register_write && (register_number == ECC_INJECT_CHECK)) begin
      inject_check <= command_wdata[6:0];
    end
  end

  // STATUS
  // A set and a write of 1 in the same cycle leave the bit set.
  logic [5:2] sticky;
  logic [5:2] sticky_set;
  logic [5:2] sticky_clear;

  assign sticky_set = {k_saturated_set, tag_mismatch_set, ecc_uncorrectable_set, ecc_corrected_set};
  assign sticky_clear = (register_write && (register_number == STATUS)) ? command_wdata[5:2] : 4'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= 4'b0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // ELEMENT ERRORS
  logic [31:0] elem_errors;
  logic [31:0] elem_error_clear;

  assign elem_error_clear = (register_write && (register_number == ELEM_ERROR)) ? command_wdata : 32'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elem_errors <= 32'd0;
    end else begin
      elem_errors <= (elem_errors & ~elem_error_clear) | elem_error_set;
    end
  end

  // COUNTERS
  logic [15:0] pass_count;
  logic [15:0] update_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_count <= 16'd0;
      update_count <= 16'd0;
    end else begin
      if (pass_done) begin
        pass_count <= pass_count + 16'd1;
      end
      if (round_start) begin
        update_count <= update_count + 16'd1;
      end
    end
  end

  // GAIN WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k_write <= 1'b0;
    end else begin
      k_write <= execute && (kind == KIND_GAIN) && command_write;
    end
  end

  always_ff @(posedge clk) begin
    k_write_index <= apb_index;
    k_write_value <= command_wdata;
  end

  // READ DATA
  logic [31:0] register_rdata;

  always_comb begin
    case (register_number)
      CTRL: register_rdata = {29'd0, loop_enable, corr_enable, engine_enable};
      STATUS: register_rdata = {26'd0, sticky, clear_busy, engine_busy};
      TONE_CONFIG: register_rdata = {20'd0, corr_frames_log2, 4'd0, tone_channel};
      TONE_STEP: register_rdata = {16'd0, tone_step};
      LOOP_SHIFT: register_rdata = {27'd0, loop_shift};
      TARGET_I: register_rdata = {{8{target_i[23]}}, target_i};
      TARGET_Q: register_rdata = {{8{target_q[23]}}, target_q};
      PASS_COUNT: register_rdata = {16'd0, pass_count};
      UPDATE_COUNT: register_rdata = {16'd0, update_count};
      ECC_INJECT_DATA: register_rdata = inject_data;
      ECC_INJECT_CHECK: register_rdata = {25'd0, inject_check};
      COEF_DATA_LO: register_rdata = coef_data_lo;
      COEF_DATA_HI: register_rdata = coef_data_hi;
      COEF_COMMAND: register_rdata = {23'd0, coef_command[5], 3'd0, coef_command[4:0]};
      ELEM_ERROR: register_rdata = elem_errors;
      default: register_rdata = 32'd0;
    endcase
  end

  // REPLY
  // K and R arrive from registers in the correction block, valid in WAIT_READ.
  logic [31:0] execute_rdata;

  always_comb begin
    case (kind)
      KIND_REGISTER: execute_rdata = register_rdata;
      KIND_GAIN: execute_rdata = apb_k;
      KIND_RESULT: execute_rdata = result_is_q ? {8'd0, apb_r[23:0]} : {8'd0, apb_r[47:24]};
      default: execute_rdata = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_done <= 1'b0;
      command_rdata <= 32'd0;
      command_error <= 1'b0;
    end else if (execute && (kind != KIND_STEER) && !register_write && !array_read) begin
      command_done <= 1'b1;
      command_rdata <= command_write ? 32'd0 : execute_rdata;
      command_error <= (kind == KIND_ERROR);
    end else if (register_write && (register_number != COEF_COMMAND)) begin
      command_done <= 1'b1;
      command_rdata <= 32'd0;
      command_error <= 1'b0;
    end else if ((state == WAIT_COEF) && coef_grant) begin
      command_done <= 1'b1;
      command_rdata <= 32'd0;
      command_error <= 1'b0;
    end else if (state == WAIT_READ) begin
      command_done <= 1'b1;
      command_rdata <= execute_rdata;
      command_error <= 1'b0;
    end else if ((state == WAIT_STEER) && steer_done) begin
      command_done <= 1'b1;
      command_rdata <= command_write ? 32'd0 : steer_rdata;
      command_error <= steer_error;
    end else begin
      command_done <= 1'b0;
    end
  end

  // STEERING ACCESS
  assign steer_request = (state == WAIT_STEER);
  assign steer_write = command_write;
  assign steer_address = command_address[10:0];
  assign steer_wdata = command_wdata;

endmodule
