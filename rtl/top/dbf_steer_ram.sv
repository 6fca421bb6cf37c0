// Steering weight store with SECDED, its clear and the APB and engine ports.
module dbf_steer_ram (
  input  logic        clk,
  input  logic        rst_n,
  output logic        clear_busy,

  // APB port, request held until done
  input  logic        apb_request,
  input  logic        apb_write,
  input  logic [10:0] apb_address,
  input  logic [31:0] apb_wdata,
  input  logic [31:0] inject_data,
  input  logic [6:0]  inject_check,
  output logic        apb_done,
  output logic [31:0] apb_rdata,
  output logic        apb_error,

  // Engine port, corrected data registered four edges after the issue
  output logic        engine_grant,
  input  logic        engine_read,
  input  logic [10:0] engine_address,
  output logic [31:0] read_data,
  output logic        read_uncorrectable,

  // Status
  output logic        ecc_corrected_set,
  output logic        ecc_uncorrectable_set
);

  // APB ARBITRATION
  logic apb_active;  // APB access in flight until the request drops
  logic apb_take;

  assign apb_take = apb_request && !apb_active && !clear_busy;
  assign engine_grant = !apb_take && !clear_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_active <= 1'b0;
    end else if (apb_take) begin
      apb_active <= 1'b1;
    end else if (!apb_request) begin
      apb_active <= 1'b0;
    end
  end

  // WRITE ENCODING
  logic [6:0] write_check;

  dbf_secded_encode u_encode (
    .data  (apb_wdata),
    .check (write_check)
  );

  // MACRO INPUT REGISTERS
  logic        ram_ce;
  logic        ram_we;
  logic [10:0] ram_address;
  logic [38:0] ram_wdata;
  logic [10:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_address <= 11'd0;
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      ram_address <= 11'd0;
      ram_wdata <= 39'd0;
    end else if (clear_busy) begin
      ram_ce <= 1'b1;
      ram_we <= 1'b1;
      ram_address <= clear_address;
      ram_wdata <= 39'd0;
      clear_address <= clear_address + 11'd1;
      if (clear_address == 11'd2047) begin
        clear_busy <= 1'b0;
      end
    end else if (apb_take) begin
      ram_ce <= 1'b1;
      ram_we <= apb_write;
      ram_address <= apb_address;
      ram_wdata <= {write_check ^ inject_check, apb_wdata ^ inject_data};
    end else if (engine_read) begin
      ram_ce <= 1'b1;
      ram_we <= 1'b0;
      ram_address <= engine_address;
    end else begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end
  end

  // MACRO
  logic [38:0] ram_rdata;

  fakeram7_2048x39 u_ram (
    .rd_out  (ram_rdata),
    .addr_in (ram_address),
    .we_in   (ram_we),
    .wd_in   (ram_wdata),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

  // READ TRACKING
  // Bit k is set k edges after a read is issued, bit 3 beside the syndrome.
  logic [3:0] read_valid;
  logic [3:0] read_by_apb;
  logic       apb_write_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 4'b0;
      read_by_apb <= 4'b0;
      apb_write_done <= 1'b0;
    end else begin
      read_valid <= {read_valid[2:0], (apb_take && !apb_write) || (engine_read && engine_grant)};
      read_by_apb <= {read_by_apb[2:0], apb_take && !apb_write};
      apb_write_done <= apb_take && apb_write;
    end
  end

  // Read data goes straight into a register, because the macro output arrives late
  logic [38:0] stored_word;

  always_ff @(posedge clk) begin
    stored_word <= ram_rdata;
  end

  // SYNDROME
  logic [6:0]  stored_check;
  logic [6:0]  syndrome;
  logic [31:0] syndrome_data;

  dbf_secded_encode u_syndrome (
    .data  (stored_word[31:0]),
    .check (stored_check)
  );

  always_ff @(posedge clk) begin
    syndrome <= stored_check ^ stored_word[38:32];
    syndrome_data <= stored_word[31:0];
  end

  // CORRECTION
  logic [31:0] corrected_data;
  logic        corrected;
  logic        uncorrectable;

  dbf_secded_correct u_correct (
    .data           (syndrome_data),
    .syndrome       (syndrome),
    .corrected_data (corrected_data),
    .corrected      (corrected),
    .uncorrectable  (uncorrectable)
  );

  always_ff @(posedge clk) begin
    read_data <= corrected_data;
    read_uncorrectable <= uncorrectable;
  end

  // APB REPLY
  logic apb_uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_done <= 1'b0;
      apb_uncorrectable <= 1'b0;
    end else begin
      apb_done <= apb_write_done || (read_valid[3] && read_by_apb[3]);
      apb_uncorrectable <= read_valid[3] && read_by_apb[3] && uncorrectable;
    end
  end

  assign apb_rdata = apb_uncorrectable ? 32'd0 : read_data;
  assign apb_error = apb_uncorrectable;

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corrected_set <= 1'b0;
      ecc_uncorrectable_set <= 1'b0;
    end else begin
      ecc_corrected_set <= read_valid[3] && corrected;
      ecc_uncorrectable_set <= read_valid[3] && uncorrectable;
    end
  end

endmodule
