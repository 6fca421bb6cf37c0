`timescale 1ns / 1ps

module dbf_top_tb;

  // SIZES
  localparam int ELEMENTS = 32;
  localparam int FRAMES = 160;           // frames of beam expectations and of the traffic stream
  localparam longint WINDOWS = 336 * 16;  // windows of the longest element stream
  localparam int TAGS = 64;
  localparam int CONFIGS = 8;
  localparam int PROGRAMS = 8;
  localparam int PROGRAM_WORDS = 256;
  localparam int ROUNDS_LIMIT = 24;
  localparam int LOOP_LINES = 1 + ELEMENTS + (ROUNDS_LIMIT + 1) * ELEMENTS;
  localparam int DRIFT_GROUPS = 168;
  localparam int DRIFT_LINES = 1 + DRIFT_GROUPS * ELEMENTS;

  // TIMING
  // The tiles see rst_n three edges after the top, the first psum_valid is E608, and beams
  // follow psum by 6 edges, so the first beam_valid follows edge T0 + 617.
  localparam longint FIRST_BEAM = 3 + 608 + 6;
  localparam longint TILE_RESET_DELAY = 3;
  localparam longint CLEAR_EDGES = 128;
  localparam longint STEER_CLEAR_EDGES = 2048;
  localparam longint FRAME_EDGES = 256;
  localparam longint TX_LATENCY = 10;
  localparam longint COEF_SWAP_WAIT = 264;
  localparam longint RESET_REACH = 3;     // edges from rst_n sampled low to cleared output valids
  localparam int INITIAL_RESET = 32;
  localparam real PCLK_OFFSET_NS = 3.217;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int APB_TIMEOUT = 600;       // pclk cycles, longer than the steering clear
  localparam int TABLE_ENTRIES = 256;     // tone reference table
  localparam longint ROUND_LEAD = 586;    // edges from T0 to the start of the round of a group ending in frame 0
  localparam longint ACCESS_EXECUTE = 36; // edges from the pclk edge that starts an access to its execution

  // REGISTER MAP
  localparam logic [15:0] CTRL = 16'h000;
  localparam logic [15:0] STATUS = 16'h004;
  localparam logic [15:0] TONE_CONFIG = 16'h008;
  localparam logic [15:0] TONE_STEP = 16'h00C;
  localparam logic [15:0] LOOP_SHIFT = 16'h010;
  localparam logic [15:0] TARGET_I = 16'h014;
  localparam logic [15:0] TARGET_Q = 16'h018;
  localparam logic [15:0] PASS_COUNT = 16'h01C;
  localparam logic [15:0] UPDATE_COUNT = 16'h020;
  localparam logic [15:0] ECC_INJECT_DATA = 16'h024;
  localparam logic [15:0] ECC_INJECT_CHECK = 16'h028;
  localparam logic [15:0] COEF_DATA_LO = 16'h02C;
  localparam logic [15:0] COEF_DATA_HI = 16'h030;
  localparam logic [15:0] COEF_COMMAND = 16'h034;
  localparam logic [15:0] ELEM_ERROR = 16'h038;
  localparam logic [15:0] K_BASE = 16'h100;
  localparam logic [15:0] R_BASE = 16'h180;
  localparam logic [15:0] STEER_BASE = 16'h2000;

  localparam logic [31:0] ENGINE_ENABLE = 32'h1;
  localparam logic [31:0] CORR_ENABLE = 32'h2;
  localparam logic [31:0] LOOP_ENABLE = 32'h4;
  localparam logic [31:0] ENGINE_BUSY = 32'h01;
  localparam logic [31:0] CLEAR_BUSY = 32'h02;
  localparam logic [31:0] ECC_CORRECTED = 32'h04;
  localparam logic [31:0] ECC_UNCORRECTABLE = 32'h08;
  localparam logic [31:0] TAG_MISMATCH = 32'h10;
  localparam logic [31:0] K_SATURATED = 32'h20;
  localparam logic [31:0] STICKY_BITS = 32'h3C;
  localparam logic [31:0] UNITY_GAIN = 32'h4000_0000;

  // CASE FILES
  localparam int CFG_ZERO = 0;
  localparam int CFG_A = 1;
  localparam int CFG_B = 2;
  localparam int CFG_B2 = 3;
  localparam int CFG_ECC = 4;
  localparam int CFG_SAT = 5;
  localparam int CFG_B2_COEF2 = 6;
  localparam int CFG_ARRAY = 7;
  localparam int PROG_TABLE_A = 0;
  localparam int PROG_TABLE_B = 1;
  localparam int PROG_TABLE_B2 = 2;
  localparam int PROG_ECC = 3;
  localparam int PROG_SAT = 4;
  localparam int PROG_LOOP = 5;
  localparam int PROG_LOOP_DRIFT = 6;
  localparam int PROG_ARRAY = 7;
  localparam logic [15:0] PROGRAM_END = 16'hFFFF;

  string config_names[CONFIGS] = '{"zero", "a", "b", "b2", "ecc", "saturation", "b2_coef2", "array"};
  string program_names[PROGRAMS] = '{"table_a", "table_b", "table_b2", "ecc", "saturation", "loop", "loop_drift",
                                     "array"};

  logic [767:0] element_windows [WINDOWS];
  logic [39:0]  beam_expect [CONFIGS * FRAMES * TAGS];
  logic [47:0]  programs [PROGRAMS * PROGRAM_WORDS];
  logic [63:0]  coef_words [64];          // set 0 in words 0 to 31, set 1 in 32 to 63
  logic [63:0]  loop_expect [LOOP_LINES];
  logic [63:0]  drift_expect [DRIFT_LINES];

  // DUT
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  wire          presetn;
  logic [31:0]  elem_valid = '0;
  logic [383:0] elem_i = '0;
  logic [383:0] elem_q = '0;
  logic [103:0] tx_w_in = '0;
  logic [103:0] tx_e_in = '0;
  wire          beam_valid;
  wire  [19:0]  beam_i;
  wire  [19:0]  beam_q;
  wire  [5:0]   beam_tag;
  wire  [103:0] tx_w_out;
  wire  [103:0] tx_e_out;
  wire  [11:0]  scan_out;
  wire          apb_psel;
  wire          apb_penable;
  wire          apb_pwrite;
  wire  [15:0]  apb_paddr;
  wire  [31:0]  apb_pwdata;
  wire  [3:0]   apb_pstrb;
  wire  [2:0]   apb_pprot;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  dbf_top dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (12'h000),
    .scan_out    (scan_out),
    .elem_valid  (elem_valid),
    .elem_i      (elem_i),
    .elem_q      (elem_q),
    .beam_valid  (beam_valid),
    .beam_i      (beam_i),
    .beam_q      (beam_q),
    .beam_tag    (beam_tag),
    .tx_w_in     (tx_w_in),
    .tx_e_in     (tx_e_in),
    .tx_w_out    (tx_w_out),
    .tx_e_out    (tx_e_out),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  dbf_apb_master #(
    .PCLK_OFFSET_NS (PCLK_OFFSET_NS)
  ) apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .pprot   (apb_pprot),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // CLOCKS
  real period_ns = 0.943;
  real clk_high_ns = 0.471;
  real clk_low_ns = 0.472;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_OFFSET_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // RUN STATE
  string   test_name = "workload";
  bit      failed = 1'b0;
  longint  edge_count = 0;                // rising clk edges so far
  longint  watchdog_edges = 100000;
  int      rst_hold = INITIAL_RESET;      // edges still to drive rst_n low
  logic    rst_drive = 1'b0;
  longint  assert_edge = 1;               // first edge of the latest reset sampled low
  longint  release_edge = -1;             // T0, the first edge sampled high after it
  int      reset_count = 0;
  int unsigned noise_state = 32'h2545_F491;
  longint  fault_window = -1;             // window with injected element faults
  logic [31:0] fault_drop = '0;           // elements with no valid in that window
  logic [31:0] fault_double = '0;         // elements with an extra, earlier valid
  longint  current_window = -1;
  longint  stream_windows = FRAMES * 16;  // windows held by the loaded element stream
  longint  sample_offset = 8;             // valid edge within the current window
  logic [31:0] coef_low_register = '0;    // COEF_DATA_LO and HI as last written
  logic [31:0] coef_high_register = '0;

  task automatic fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s (test %s, edge %0d)", reason, test_name, edge_count);
    failed = 1'b1;
    $finish;
  endtask

  task automatic note(input string text);
    $display("edge %0d: %s", edge_count, text);
  endtask

  function automatic logic [31:0] noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  function automatic int slot(input longint edge_number);
    return int'(edge_number % 64);
  endfunction

  function automatic bit in_reset_at(input longint k);
    return k >= assert_edge && (assert_edge > release_edge || k < release_edge);
  endfunction

  // STIMULUS
  logic [103:0] tx_w_history [64];
  logic [103:0] tx_e_history [64];

  initial begin
    for (int i = 0; i < 64; i++) begin
      tx_w_history[i] = '0;
      tx_e_history[i] = '0;
    end
  end

  function automatic logic [103:0] tx_word();
    logic [103:0] word;
    for (int part = 0; part < 3; part++)
      word[32 * part +: 32] = noise();
    word[103:96] = 8'(noise());
    word[96] = noise() % 8 != 0;
    return word;
  endfunction

  always @(posedge clk) begin
    longint sample_edge;
    longint tile_edge;
    longint window;
    logic [31:0]  valid;
    logic [767:0] samples;
    logic [383:0] next_i;
    logic [383:0] next_q;
    logic [103:0] word;

    edge_count++;
    sample_edge = edge_count + 1;
    if (edge_count > watchdog_edges)
      fail("watchdog");

    // reset
    if (rst_hold > 0) begin
      if (rst_drive)
        assert_edge = sample_edge;
      coef_low_register = '0;
      coef_high_register = '0;
      rst_drive = 1'b0;
      rst_hold--;
    end else if (!rst_drive) begin
      rst_drive = 1'b1;
      release_edge = sample_edge;
      reset_count++;
    end
    rst_n <= rst_drive;

    // element samples
    // One valid per window after the clear, at an edge from 4 to 11 of the window, so a port
    // register or two in front of the tiles would not move a sample into another window.
    // Junk valids during reset and during the tile clear must be ignored, and data on cycles
    // without a valid is junk throughout.
    for (int part = 0; part < 24; part++)
      samples[32 * part +: 32] = noise();
    valid = '0;
    if (rst_drive && release_edge >= 0) begin
      tile_edge = sample_edge - release_edge - TILE_RESET_DELAY;
      window = (tile_edge - CLEAR_EDGES) / 16;
      if (tile_edge >= CLEAR_EDGES)
        current_window = window;
      if (tile_edge >= CLEAR_EDGES && (tile_edge - CLEAR_EDGES) % 16 == 0)
        sample_offset = 4 + noise() % 8;
      if (tile_edge >= CLEAR_EDGES && (tile_edge - CLEAR_EDGES) % 16 == sample_offset) begin
        if (window >= stream_windows)
          fail("element stream exhausted");
        else
          samples = element_windows[int'(window)];
        valid = window == fault_window ? ~fault_drop : '1;
      end else if (tile_edge >= CLEAR_EDGES && (tile_edge - CLEAR_EDGES) % 16 == 2 && window == fault_window) begin
        valid = fault_double;
      end else if (tile_edge >= 0 && tile_edge <= 100 && tile_edge % 16 == 5) begin
        valid = noise();
      end
    end else if (!rst_drive && sample_edge >= assert_edge + 4 && sample_edge % 8 == 3) begin
      valid = noise();
    end
    for (int e = 0; e < ELEMENTS; e++) begin
      next_i[12 * e +: 12] = samples[24 * e + 12 +: 12];
      next_q[12 * e +: 12] = samples[24 * e +: 12];
    end
    elem_valid <= valid;
    elem_i <= next_i;
    elem_q <= next_q;

    // transmit bus
    // A word enters at the edge that launches it onto the port, so the ten register stages
    // of a column put it on the output after the tenth edge from here.
    word = tx_word();
    tx_w_history[slot(edge_count)] = word;
    tx_w_in <= word;
    word = tx_word();
    tx_e_history[slot(edge_count)] = word;
    tx_e_in <= word;
  end

  // BEAM CHECKER
  // Every complete frame must equal one configuration of the allowed list, at or after the
  // one reached so far, so a table goes live in one frame and never mixes.
  int         allowed [16];
  int         allowed_count = 1;
  int         allowed_position = 0;
  int         frames_in_config = 0;
  int         frames_checked = 0;
  logic [39:0] frame_samples [TAGS];
  int         frame_fill = 0;
  bit         measuring = 1'b0;
  longint     measure_first = -1;
  longint     measure_last = -1;
  longint     measure_count = 0;

  initial begin
    for (int i = 0; i < 16; i++)
      allowed[i] = CFG_ZERO;
    for (int t = 0; t < TAGS; t++)
      frame_samples[t] = '0;
  end

  function automatic logic [39:0] expected_beam(input int config_id, input int frame, input int tag);
    if (config_id == CFG_ZERO || frame >= FRAMES)
      return '0;
    return beam_expect[(config_id * FRAMES + frame) * TAGS + tag];
  endfunction

  function automatic int first_mismatch(input int config_id, input int frame);
    for (int t = 0; t < TAGS; t++)
      if (frame_samples[t] !== expected_beam(config_id, frame, t))
        return t;
    return -1;
  endfunction

  function automatic int mismatch_count(input int config_id, input int frame);
    int count;
    count = 0;
    for (int t = 0; t < TAGS; t++)
      if (frame_samples[t] !== expected_beam(config_id, frame, t))
        count++;
    return count;
  endfunction

  task automatic classify_frame(input int frame);
    int position;
    int tag;
    for (position = allowed_position; position < allowed_count; position++)
      if (frame >= FRAMES && allowed[position] != CFG_ZERO) begin
        fail("beam expectations exhausted");
        return;
      end
    for (position = allowed_position; position < allowed_count; position++)
      if (first_mismatch(allowed[position], frame) < 0)
        break;
    if (position == allowed_count) begin
      for (int p = allowed_position; p < allowed_count; p++) begin
        tag = first_mismatch(allowed[p], frame);
        $display("beam frame %0d against configuration %s: %0d of 64 tags differ, first tag %0d is %h, expected %h",
                 frame, config_names[allowed[p]], mismatch_count(allowed[p], frame), tag, frame_samples[tag],
                 expected_beam(allowed[p], frame, tag));
      end
      for (int t = 0; t < TAGS; t++)
        if (frame_samples[t] !== expected_beam(allowed[allowed_count - 1], frame, t))
          $display("  tag %0d: %h, configuration %s expects %h, configuration %s expects %h", t, frame_samples[t],
                   config_names[allowed[allowed_position]], expected_beam(allowed[allowed_position], frame, t),
                   config_names[allowed[allowed_count - 1]], expected_beam(allowed[allowed_count - 1], frame, t));
      fail($sformatf("beam frame %0d matches no allowed configuration", frame));
      return;
    end
    if (position != allowed_position) begin
      $display("beam frame %0d: configuration %s live", frame, config_names[allowed[position]]);
      allowed_position = position;
      frames_in_config = 0;
    end
    frames_in_config++;
    frames_checked++;
  endtask

  task automatic check_beams(input longint k);
    longint first;
    longint offset;
    int tag;
    bit expect_valid;

    if (in_reset_at(k)) begin
      frame_fill = 0;
      allowed[0] = CFG_ZERO;
      allowed_count = 1;
      allowed_position = 0;
      frames_in_config = 0;
      if (k >= assert_edge + RESET_REACH && beam_valid !== 1'b0)
        fail("beam_valid high during rst_n");
      return;
    end

    first = release_edge + FIRST_BEAM;
    offset = k - first;
    expect_valid = offset >= 0 && offset % 4 == 0;
    if (beam_valid !== expect_valid) begin
      fail($sformatf("beam_valid is %b, expected %b (%0d edges after T0)", beam_valid, expect_valid, k - release_edge));
      return;
    end
    if (!expect_valid)
      return;

    if (measuring) begin
      if (measure_first < 0)
        measure_first = k;
      measure_last = k;
      measure_count++;
    end
    tag = int'((offset / 4) % TAGS);
    if (beam_tag !== 6'(tag)) begin
      fail($sformatf("beam_tag is %0d, expected %0d", beam_tag, tag));
      return;
    end
    if (tag == 0)
      frame_fill = 0;
    if (frame_fill == tag) begin
      frame_samples[tag] = {beam_i, beam_q};
      frame_fill++;
    end
    if (tag == TAGS - 1 && frame_fill == TAGS) begin
      classify_frame(int'(offset / FRAME_EDGES));
      frame_fill = 0;
    end
  endtask

  // TRANSMIT BUS CHECKER
  // The synchronized reset clears every stage three edges after rst_n is sampled low, and
  // holds the spine's column ends one or two edges past T0, depending on which synchronizer
  // stage they take. Outputs are idle from then until the first word that entered after the
  // release, and equal the inputs of exactly 10 edges before from T0 + 12.
  function automatic int tx_delay_of(input longint k, input logic [103:0] out, input bit west);
    for (int delay = 1; delay < 48; delay++)
      if (out === (west ? tx_w_history[slot(k - delay)] : tx_e_history[slot(k - delay)]))
        return delay;
    return -1;
  endfunction

  task automatic check_tx_column(input longint k, input logic [103:0] out, input logic [103:0] in, input string column);
    bit idle;
    bit exact;
    longint since;

    if (in_reset_at(k)) begin
      idle = k >= assert_edge + RESET_REACH;
      exact = 1'b0;
    end else begin
      since = k - release_edge;
      idle = since <= TX_LATENCY;
      exact = since >= TX_LATENCY + 2;
    end

    if (idle) begin
      if (out[96] !== 1'b0)
        fail($sformatf("tx_%s_out valid during reset", column));
    end else if (exact) begin
      if (out[96] !== in[96] || (in[96] && (out[95:0] !== in[95:0] || out[103:97] !== in[103:97])))
        fail($sformatf("tx_%s_out is %h, expected %h from 10 edges before (output matches the input of %0d edges before)",
                       column, out, in, tx_delay_of(k, out, column == "w")));
    end else if (out[96] === 1'b1) begin
      if (in[96] !== 1'b1 || out !== in)
        fail($sformatf("tx_%s_out is %h after reset, expected %h or idle (output matches the input of %0d edges before)",
                       column, out, in, tx_delay_of(k, out, column == "w")));
    end
  endtask

  always @(negedge clk) begin
    longint k;
    k = edge_count;
    if (release_edge >= 0 && !failed) begin
      check_beams(k);
      check_tx_column(k, tx_w_out, tx_w_history[slot(k - TX_LATENCY)], "w");
      check_tx_column(k, tx_e_out, tx_e_history[slot(k - TX_LATENCY)], "e");
    end
  end

  // PARTIAL SUM TO BEAM LATENCY
  // The tile bench holds every psum to ELEMENT_PSUM_LATENCY edges after the end of its input
  // frame, plus 4 edges a tag. Each beam word is timed here from the same frame end, on the
  // tiles' window grid from T0 + 3, and the difference is the psum register to beam latency.
  // Beam frame n after a release carries input frame n. Fault runs (+latency_fault=drop,
  // orphan or blind) must fail, and late must raise the figure.
  `include "tb/dbf_latency.svh"

  localparam longint SLOT_EDGES = 4;
  localparam longint LATENCY_DRAIN = 3 * FRAME_EDGES;  // edges for the beams of frames ended before the report
  localparam longint FAULT_AFTER = 64;    // beam words before the drop fault acts
  localparam longint FAULT_FRAME = 2;     // input frame that the orphan fault hides from tile 5
  localparam longint FAULT_LATE = 4;      // edges by which the late fault delays the beam

  string      latency_fault = "";
  bit         latency_open = 1'b1;        // input frames are queued until the report
  longint     frame_ends [8][$];          // last edges of input frames awaiting their beams
  longint     beam_frame_end [8];         // of the frame whose beam words are arriving
  bit         window_sampled [8];
  int         beam_next_tag = 0;
  longint     beam_words_seen = 0;
  longint     frames_ended = 0;
  longint     frames_lost = 0;
  longint     latency_timed [8];
  longint     latency_untimed [8];
  int         latency_worst [8];
  int         latency_best [8];
  logic [6:0] beam_late [FAULT_LATE];     // {valid, tag}

  initial begin
    void'($value$plusargs("latency_fault=%s", latency_fault));
    for (int t = 0; t < 8; t++) begin
      beam_frame_end[t] = -1;
      window_sampled[t] = 1'b0;
      latency_timed[t] = 0;
      latency_untimed[t] = 0;
      latency_worst[t] = -1;
      latency_best[t] = -1;
    end
    for (int i = 0; i < int'(FAULT_LATE); i++)
      beam_late[i] = '0;
  end

  function automatic bit latency_waiting();
    if (beam_next_tag != 0)
      return 1'b1;
    for (int t = 0; t < 8; t++)
      if (frame_ends[t].size() > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic match_beam(input longint k, input int tag);
    int latency;
    if (tag != beam_next_tag) begin
      fail($sformatf("beam word of tag %0d where tag %0d was due", tag, beam_next_tag));
      return;
    end
    beam_next_tag = (tag + 1) % TAGS;

    if (tag == 0) begin
      for (int t = 0; t < 8; t++) begin
        if (frame_ends[t].size() == 0) begin
          fail($sformatf("beam frame carries no ended input frame of tile %0d", t));
          return;
        end
        beam_frame_end[t] = frame_ends[t].pop_front();
      end
    end

    for (int t = 0; t < 8; t++) begin
      if (beam_frame_end[t] < 0) begin
        latency_untimed[t]++;
      end else begin
        latency = int'(k - SLOT_EDGES * longint'(tag) - beam_frame_end[t]) - ELEMENT_PSUM_LATENCY;
        if (latency_worst[t] < 0 || latency > latency_worst[t])
          latency_worst[t] = latency;
        if (latency_best[t] < 0 || latency < latency_best[t])
          latency_best[t] = latency;
        latency_timed[t]++;
      end
    end
  endtask

  always @(negedge clk) begin
    longint k;
    longint frame_edge;
    logic [6:0] beam_word;
    k = edge_count;

    // frames lost to reset
    if (in_reset_at(k)) begin
      if (latency_waiting())
        frames_lost += longint'(frame_ends[0].size()) + longint'(beam_next_tag != 0);
      for (int t = 0; t < 8; t++) begin
        frame_ends[t].delete();
        beam_frame_end[t] = -1;
      end
      beam_next_tag = 0;
    end else if (release_edge >= 0 && !failed) begin
      // beam words as the measurement sees them
      beam_word = {beam_valid === 1'b1, beam_tag};
      if (latency_fault == "late") begin
        beam_word = beam_late[int'(k % FAULT_LATE)];
        beam_late[int'(k % FAULT_LATE)] = {beam_valid === 1'b1, beam_tag};
      end
      if (latency_fault == "blind")
        beam_word[6] = 1'b0;
      if (beam_word[6] && (latency_open || latency_waiting())) begin
        beam_words_seen++;
        if (!(latency_fault == "drop" && beam_words_seen == FAULT_AFTER))
          match_beam(k, int'(beam_word[5:0]));
      end

      // input frames at the element ports, whose values here are sampled at edge k + 1
      // A tile with no valid in the last window of a frame ends it on a zero sample, and the
      // frame's beam words are not timed for that tile.
      frame_edge = k + 1 - release_edge - TILE_RESET_DELAY - CLEAR_EDGES;
      if (latency_open && frame_edge >= 0 && !in_reset_at(k + 1)) begin
        for (int t = 0; t < 8; t++) begin
          if (frame_edge % 16 == 0)
            window_sampled[t] = 1'b0;
          if (elem_valid[4 * t +: 4] != 4'b0)
            window_sampled[t] = 1'b1;
        end
        if (frame_edge % FRAME_EDGES == FRAME_EDGES - 1) begin
          frames_ended++;
          for (int t = 0; t < 8; t++)
            if (!(latency_fault == "orphan" && t == 5 && frames_ended == FAULT_FRAME))
              frame_ends[t].push_back(window_sampled[t] ? k + 1 : -1);
        end
      end
    end
  end

  // Closes the queues, lets the beams of frames already ended arrive and prints the worst latency.
  task automatic report_latency();
    longint limit;
    longint untimed;
    int worst;
    int best;
    string by_tile;
    latency_open = 1'b0;
    limit = edge_count + LATENCY_DRAIN;
    while (latency_waiting() && edge_count < limit && !failed)
      @(negedge clk);

    if (beam_next_tag != 0) begin
      fail($sformatf("beam frame stopped after tag %0d", beam_next_tag - 1));
      return;
    end
    for (int t = 0; t < 8; t++) begin
      if (frame_ends[t].size() > 0) begin
        fail($sformatf("input frame of tile %0d ending at edge %0d never reached the beam", t, frame_ends[t][0]));
        return;
      end
      if (latency_timed[t] == 0) begin
        fail($sformatf("no beam word was timed from an input frame of tile %0d", t));
        return;
      end
    end

    worst = latency_worst[0];
    best = latency_best[0];
    untimed = 0;
    by_tile = "";
    for (int t = 0; t < 8; t++) begin
      if (latency_worst[t] > worst)
        worst = latency_worst[t];
      if (latency_best[t] < best)
        best = latency_best[t];
      untimed += latency_untimed[t];
      by_tile = {by_tile, $sformatf(" %0d", latency_worst[t])};
    end
    $display("psum to beam: %0d beam words timed per tile, %0d to %0d cycles, %0d untimed, %0d frames lost to rst_n",
             latency_timed[0], best, worst, untimed, frames_lost);
    $display("psum to beam, worst by tile 0 to 7:%s", by_tile);
    $display("FIGURE psum_beam_latency_cycles %0d", worst);
  endtask

  // WAITING
  task automatic wait_edges(input longint count);
    repeat (count) @(negedge clk);
  endtask

  task automatic allow(input int config_id);
    allowed[allowed_count] = config_id;
    allowed_count++;
  endtask

  task automatic wait_config(input int config_id, input int frames, input longint timeout_edges);
    longint limit;
    limit = edge_count + timeout_edges;
    while (!(allowed[allowed_position] == config_id && frames_in_config >= frames)) begin
      @(negedge clk);
      if (edge_count > limit) begin
        fail($sformatf("configuration %s not live after %0d edges (still %s)", config_names[config_id],
                       timeout_edges, config_names[allowed[allowed_position]]));
        return;
      end
    end
  endtask

  task automatic pulse_rst(input int edges);
    int count;
    @(negedge clk);
    count = reset_count;
    rst_hold = edges;
    while (reset_count == count)
      @(negedge clk);
  endtask

  // APB ACCESS
  longint apb_start_edge = 0;             // edge at which the latest bench access began
  longint ready_edge = -1;                // edge before the latest rise of apb_pready

  always @(posedge apb_pready)
    ready_edge = edge_count;

  // Waits for the pclk edge from which an access executes within one pclk period before edge target
  task automatic wait_execute(input longint target);
    @(posedge pclk);
    while (real'(edge_count + ACCESS_EXECUTE) + PCLK_PERIOD_NS / period_ns <= real'(target))
      @(posedge pclk);
  endtask

  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] rdata, output logic error);
    logic completed;
    logic timed_out;
    apb_start_edge = edge_count;
    apb.access(write, address, data, strobe, APB_TIMEOUT, rdata, error, completed, timed_out);
    if (timed_out)
      fail($sformatf("APB %s of 0x%04h got no pready", write ? "write" : "read", address));
    else if (!completed)
      fail($sformatf("APB %s of 0x%04h dropped", write ? "write" : "read", address));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, address, data, 4'hF, rdata, error);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%04h gave pslverr", data, address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, 4'h0, data, error);
    if (error)
      fail($sformatf("read of 0x%04h gave pslverr", address));
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
  endtask

  task automatic expect_error(input logic write, input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobe);
    logic [31:0] rdata;
    logic error;
    apb_access(write, address, data, strobe, rdata, error);
    if (!error)
      fail($sformatf("%s of 0x%04h (strobe %b) completed without pslverr", write ? "write" : "read", address, strobe));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input longint timeout_edges);
    logic [31:0] data;
    longint limit;
    limit = edge_count + timeout_edges;
    forever begin
      reg_read(STATUS, data);
      if ((data & mask) == value)
        return;
      if (edge_count > limit) begin
        fail($sformatf("STATUS 0x%08h never reached 0x%08h under mask 0x%08h", data, value, mask));
        return;
      end
    end
  endtask

  function automatic logic [15:0] steer_address(input int element, input int channel, input int beam);
    return STEER_BASE + 16'(4 * ((element << 6) | (channel << 2) | beam));
  endfunction

  // PROGRAMS
  // The odd words hold taps 5 and up, so their upper halves are zero like the reset value of
  // COEF_DATA_HI. Writing them first and skipping halves that the registers already hold saves
  // 16 APB writes.
  function automatic int coef_word_order(input int position);
    return position < 16 ? 2 * position + 1 : 2 * (position - 16);
  endfunction

  function automatic int coef_upload_writes(input int set);
    int writes;
    logic [63:0] word;
    logic [31:0] low;
    logic [31:0] high;
    writes = 0;
    low = coef_low_register;
    high = coef_high_register;
    for (int i = 0; i < 32; i++) begin
      word = coef_words[32 * set + coef_word_order(i)];
      writes += 1 + int'(word[31:0] != low) + int'(word[63:32] != high);
      low = word[31:0];
      high = word[63:32];
    end
    return writes;
  endfunction

  task automatic upload_coefs(input int set);
    int address;
    logic [63:0] word;
    for (int i = 0; i < 32; i++) begin
      address = coef_word_order(i);
      word = coef_words[32 * set + address];
      if (word[31:0] != coef_low_register)
        reg_write(COEF_DATA_LO, word[31:0]);
      if (word[63:32] != coef_high_register)
        reg_write(COEF_DATA_HI, word[63:32]);
      coef_low_register = word[31:0];
      coef_high_register = word[63:32];
      reg_write(COEF_COMMAND, 32'(address) | (i == 31 ? 32'h100 : 32'h0));
    end
  endtask

  task automatic run_program(input int program_id);
    logic [47:0] entry;
    for (int i = 0; i < PROGRAM_WORDS; i++) begin
      entry = programs[program_id * PROGRAM_WORDS + i];
      if (entry[47:32] == PROGRAM_END)
        return;
      reg_write(entry[47:32], entry[31:0]);
    end
    fail($sformatf("program %s has no end marker", program_names[program_id]));
  endtask

  // Reads back every steering and K word that a program left, skipping words stored with
  // injected bit flips.
  task automatic check_program(input int program_id);
    logic [47:0] entry;
    logic [47:0] later;
    bit injected;
    bit overwritten;
    injected = 1'b0;
    for (int i = 0; i < PROGRAM_WORDS; i++) begin
      entry = programs[program_id * PROGRAM_WORDS + i];
      if (entry[47:32] == PROGRAM_END)
        return;
      if (entry[47:32] == ECC_INJECT_DATA || entry[47:32] == ECC_INJECT_CHECK) begin
        injected = entry[31:0] != 0;
        continue;
      end
      overwritten = 1'b0;
      for (int j = i + 1; j < PROGRAM_WORDS; j++) begin
        later = programs[program_id * PROGRAM_WORDS + j];
        if (later[47:32] == PROGRAM_END)
          break;
        if (later[47:32] == entry[47:32])
          overwritten = 1'b1;
      end
      if (entry[47:32] >= STEER_BASE || (entry[47:32] >= K_BASE && entry[47:32] < R_BASE)) begin
        if (!overwritten && !injected)
          reg_check(entry[47:32], entry[31:0]);
        if (entry[47:32] >= STEER_BASE)
          injected = 1'b0;
      end
    end
  endtask

  task automatic table_live(input int program_id, input int config_id);
    run_program(program_id);
    allow(config_id);
    reg_write(CTRL, ENGINE_ENABLE);
    wait_config(config_id, 2, 12 * FRAME_EDGES);
  endtask

  task automatic stop_engine();
    reg_write(CTRL, 32'h0);
    wait_status(ENGINE_BUSY, 32'h0, 4 * STEER_CLEAR_EDGES);
  endtask

  task automatic check_clean_status();
    reg_check(STATUS, 32'h0, TAG_MISMATCH | ECC_CORRECTED | ECC_UNCORRECTABLE | CLEAR_BUSY);
    reg_check(ELEM_ERROR, 32'h0);
  endtask

  // TEST: WORKLOAD
  function automatic bit same_word(input logic [103:0] out, input logic [103:0] in);
    return out[96] === in[96] && (!in[96] || out === in);
  endfunction

  task automatic measure_tx_latency(output int west, output int east);
    logic [103:0] seen_w [8];
    logic [103:0] seen_e [8];
    longint start;
    bit match_w;
    bit match_e;
    west = -1;
    east = -1;
    @(negedge clk);
    start = edge_count;
    for (int i = 0; i < 8; i++) begin
      seen_w[i] = tx_w_out;
      seen_e[i] = tx_e_out;
      @(negedge clk);
    end
    for (int latency = 1; latency < 40; latency++) begin
      match_w = 1'b1;
      match_e = 1'b1;
      for (int i = 0; i < 8; i++) begin
        if (!same_word(seen_w[i], tx_w_history[slot(start + i - latency)]))
          match_w = 1'b0;
        if (!same_word(seen_e[i], tx_e_history[slot(start + i - latency)]))
          match_e = 1'b0;
      end
      if (match_w && west < 0)
        west = latency;
      if (match_e && east < 0)
        east = latency;
    end
  endtask

  task automatic test_workload();
    logic [31:0] data;
    int west;
    int east;

    upload_coefs(0);
    reg_check(COEF_COMMAND, 32'h0000_0100 | 32'(coef_word_order(31)));
    table_live(PROG_TABLE_A, CFG_A);
    stop_engine();
    reg_read(PASS_COUNT, data);
    if (data[15:0] == 0)
      fail("PASS_COUNT is zero after a pass went live");

    measuring = 1'b1;
    wait_edges(24 * FRAME_EDGES);
    measuring = 1'b0;
    if (allowed[allowed_position] != CFG_A)
      fail("workload beams left configuration a");
    measure_tx_latency(west, east);
    if (west != TX_LATENCY || east != TX_LATENCY)
      fail($sformatf("transmit bus latency %0d (west) and %0d (east), expected %0d", west, east, TX_LATENCY));
    check_clean_status();

    $display("FIGURE beam_interval_cycles %0.2f", real'(measure_last - measure_first) / real'(measure_count - 1));
    $display("FIGURE tx_west_latency_cycles %0d", west);
    $display("FIGURE tx_east_latency_cycles %0d", east);
    $display("FIGURE beam_frames_checked %0d", frames_checked);
    $display("FIGURE cycles %0d", edge_count);
    if (measure_count < 24 * TAGS - 1)
      fail($sformatf("only %0d beam samples in the sustained window", measure_count));
  endtask

  // TEST: RESETS
  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] rdata;
    logic error;
    logic completed;
    logic timed_out;
    longint done_edge;
    int frames_before;
    logic [15:0] first_word;
    logic [15:0] last_word;
    logic [15:0] clear_word;
    first_word = steer_address(4, 9, 2);
    last_word = steer_address(30, 1, 3);
    clear_word = steer_address(17, 15, 0);

    // presetn pulse after an odd count of transfers, the last a COEF_COMMAND with swap
    reg_check(CTRL, 32'h0);
    if ((apb.transfers_since_reset + coef_upload_writes(0)) % 2 == 0)
      reg_check(TONE_STEP, 32'h0);
    upload_coefs(0);
    if (apb.transfers_since_reset % 2 != 1)
      fail("even transfer count before the presetn pulse");
    apb.reset_pulse(1);
    reg_write(first_word, 32'h1357_9BDF);
    reg_check(first_word, 32'h1357_9BDF);
    reg_write(first_word, 32'h0);

    // a repeated coefficient swap would leave a mostly empty bank, which table a shows
    table_live(PROG_TABLE_A, CFG_A);

    // presetn alone leaves the beamformer running
    frames_before = frames_in_config;
    apb.reset_pulse(1);
    reg_check(CTRL, ENGINE_ENABLE);
    wait_edges(2 * FRAME_EDGES);
    if (allowed[allowed_position] != CFG_A || frames_in_config < frames_before + 2)
      fail("beams disturbed by a presetn pulse");

    // 16-edge rst_n pulse in mid-pass, after an odd count ending in a steering write
    if (apb.transfers_since_reset % 2 == 0)
      reg_check(TONE_STEP, 32'h0);
    reg_write(last_word, 32'h7E57_0001);
    pulse_rst(16);
    apb_access(1'b1, clear_word, 32'hC1EA_0002, 4'hF, rdata, error);
    done_edge = edge_count;
    if (error)
      fail("first steering write after rst_n gave pslverr");
    if (done_edge < release_edge + STEER_CLEAR_EDGES)
      fail($sformatf("steering write after rst_n completed %0d edges after T0, before the clear ended", done_edge - release_edge));
    reg_check(clear_word, 32'hC1EA_0002);
    reg_check(last_word, 32'h0);
    reg_check(CTRL, 32'h0);
    reg_check(PASS_COUNT, 32'h0);
    wait_edges(3 * FRAME_EDGES);
    if (frames_checked == 0 || allowed[allowed_position] != CFG_ZERO)
      fail("beams after rst_n are not the cleared configuration");

    // long rst_n, with accesses answered by pslverr while it lasts
    fork
      pulse_rst(400);
      begin
        wait_edges(30);
        expect_error(1'b1, TONE_STEP, 32'h0000_1234, 4'hF);
        expect_error(1'b0, STATUS, 32'h0, 4'h0);
        expect_error(1'b1, steer_address(2, 2, 2), 32'h0BAD_0BAD, 4'hF);
        if (!in_reset_at(edge_count))
          fail("accesses in reset outlasted the rst_n pulse");
      end
    join
    reg_read(STATUS, data);
    if ((data & CLEAR_BUSY) == 0)
      fail("CLEAR_BUSY clear during the steering clear");
    if (edge_count >= release_edge + STEER_CLEAR_EDGES)
      fail("register read waited for the steering clear");
    reg_check(TONE_STEP, 32'h0);

    // steering write waiting for the clear when presetn is pulsed
    fork
      begin
        apb.access(1'b1, clear_word, 32'h5A5A_0003, 4'hF, APB_TIMEOUT, rdata, error, completed, timed_out);
        if (completed || timed_out)
          fail("steering write was not abandoned at presetn");
      end
      begin
        wait_edges(300);
        if (edge_count >= release_edge + STEER_CLEAR_EDGES - 200)
          fail("presetn pulse not inside the steering clear");
        apb.reset_pulse(1);
        apb_access(1'b0, clear_word, 32'h0, 4'h0, rdata, error);
        if (error || rdata !== 32'h5A5A_0003)
          fail($sformatf("read after presetn gave 0x%08h (pslverr %b), expected the abandoned write 0x5a5a0003", rdata, error));
        if (edge_count < release_edge + STEER_CLEAR_EDGES)
          fail("read after presetn completed before the steering clear ended");
      end
    join
    reg_check(steer_address(2, 2, 2), 32'h0);
    reg_check(TONE_STEP, 32'h0);
    check_clean_status();

    reset_during_reply();
  endtask

  // rst_n reaches the bridge at a sweep of edges around the reply of a K read. A refused read
  // sees apb_pready at least two pclk periods after that edge, because the refusal has to pass
  // the acknowledge synchronizer. A read whose apb_pready rises sooner was answered before the
  // reset, so it must return its data.
  task automatic reset_during_reply();
    logic [31:0] rdata;
    logic error;
    longint reach;
    int answered;
    answered = 0;
    for (int delay = 24; delay < 72; delay += 2) begin
      @(posedge pclk);
      fork
        apb_access(1'b0, K_BASE + 16'(4 * 3), 32'h0, 4'h0, rdata, error);
        begin
          wait_edges(delay);
          pulse_rst(4);
        end
      join
      reach = assert_edge + RESET_REACH;
      if (ready_edge >= reach && real'(ready_edge + 1 - reach) * period_ns < 2.0 * PCLK_PERIOD_NS) begin
        answered++;
        if (error || rdata !== UNITY_GAIN)
          fail($sformatf("K read answered before rst_n reached the bridge returned 0x%08h (pslverr %b), pready %0d edges after",
                         rdata, error, ready_edge - reach));
      end else if (error ? rdata !== 32'h0 : rdata !== UNITY_GAIN) begin
        fail($sformatf("K read around rst_n returned 0x%08h (pslverr %b)", rdata, error));
      end
    end
    note($sformatf("%0d of 24 K reads had rst_n reach the bridge after their answer", answered));
    if (answered < 4)
      fail($sformatf("only %0d reads had rst_n reach the bridge between their answer and apb_pready", answered));
  endtask

  // TEST: ENGINE
  task automatic test_engine();
    logic [31:0] passes;
    logic [31:0] data;
    logic [47:0] entry;
    logic error;
    longint swap_edge;

    upload_coefs(0);
    table_live(PROG_TABLE_A, CFG_A);

    // upload table b with the engine stopped
    stop_engine();
    reg_read(PASS_COUNT, passes);
    run_program(PROG_TABLE_B);
    entry = programs[PROG_TABLE_B * PROGRAM_WORDS + 5];
    expect_error(1'b1, entry[47:32], ~entry[31:0], 4'b0011);
    expect_error(1'b1, entry[47:32], ~entry[31:0], 4'b1110);
    reg_check(entry[47:32], entry[31:0]);
    reg_check(PASS_COUNT, passes);
    if (allowed[allowed_position] != CFG_A)
      fail("beams changed while the engine was stopped");

    // enable, and access the steering RAM while the pass runs
    allow(CFG_B);
    allow(CFG_B2);
    reg_write(CTRL, ENGINE_ENABLE);
    wait_status(ENGINE_BUSY, ENGINE_BUSY, 2 * FRAME_EDGES);
    for (int i = 8; i < 12; i++) begin
      entry = programs[PROG_TABLE_B * PROGRAM_WORDS + i];
      reg_check(entry[47:32], entry[31:0]);
    end
    run_program(PROG_TABLE_B2);
    check_program(PROG_TABLE_B2);
    reg_read(STATUS, data);
    if ((data & ENGINE_BUSY) == 0)
      fail("steering accesses did not overlap the update pass");
    wait_config(CFG_B2, 2, 24 * FRAME_EDGES);
    reg_read(PASS_COUNT, data);
    if (data[15:0] <= passes[15:0])
      fail($sformatf("PASS_COUNT went from %0d to %0d", passes[15:0], data[15:0]));

    // second coefficient set, with a write right behind the swap that must wait and then go
    // to the new shadow bank, where the beams never show it
    allow(CFG_B2_COEF2);
    upload_coefs(1);
    swap_edge = apb_start_edge;
    apb_access(1'b1, COEF_COMMAND, 32'h5, 4'hF, data, error);
    if (error)
      fail("COEF_COMMAND after a swap gave pslverr");
    if (edge_count < swap_edge + COEF_SWAP_WAIT)
      fail($sformatf("COEF_COMMAND after a swap completed %0d edges after the swap was requested", edge_count - swap_edge));
    reg_check(COEF_COMMAND, 32'h0000_0005);
    wait_config(CFG_B2_COEF2, 4, 8 * FRAME_EDGES);
    stop_engine();
    check_clean_status();
  endtask

  // TEST: SATURATION
  task automatic test_saturation();
    upload_coefs(0);
    table_live(PROG_SAT, CFG_SAT);
    check_program(PROG_SAT);
    stop_engine();
    check_clean_status();
  endtask

  // TEST: ARRAY SUM
  // Tables a and b weight two elements of one row on a tag, so the running sum adds one live
  // row at a time. Here one element of every tile is weighted on one tag of each channel, so
  // every row's pair and the whole carry-save chain add live partial sums in every frame.
  task automatic test_array();
    upload_coefs(0);
    table_live(PROG_ARRAY, CFG_ARRAY);
    wait_config(CFG_ARRAY, 16, 18 * FRAME_EDGES);
    stop_engine();
    check_clean_status();
  endtask

  // TEST: APB AND REGISTERS
  task automatic test_apb();
    logic [31:0] data;

    // A coefficient command issued at once after reset must wait for the tiles to leave their
    // clear, or they would drop the transfer. Its reply then needs two pclk edges to come back.
    // Word 0 stays zero, as the reset value expects.
    reg_write(COEF_COMMAND, 32'h0);
    if (edge_count < release_edge + TILE_RESET_DELAY + CLEAR_EDGES + longint'(2.0 * PCLK_PERIOD_NS / period_ns))
      fail($sformatf("COEF_COMMAND completed %0d edges after T0, too early to have waited for the tile clear",
                     edge_count - release_edge));

    // reset values, during the steering clear
    reg_check(STATUS, CLEAR_BUSY);
    reg_check(CTRL, 32'h0);
    reg_check(TONE_CONFIG, 32'h0);
    reg_check(TONE_STEP, 32'h0);
    reg_check(LOOP_SHIFT, 32'h0);
    reg_check(TARGET_I, 32'h0);
    reg_check(TARGET_Q, 32'h0);
    reg_check(PASS_COUNT, 32'h0);
    reg_check(UPDATE_COUNT, 32'h0);
    reg_check(ECC_INJECT_DATA, 32'h0);
    reg_check(ECC_INJECT_CHECK, 32'h0);
    reg_check(COEF_COMMAND, 32'h0);
    reg_check(ELEM_ERROR, 32'h0);
    reg_check(K_BASE, UNITY_GAIN);
    reg_check(K_BASE + 16'(4 * 31), UNITY_GAIN);
    reg_check(R_BASE + 16'(8 * 5), 32'h0);
    reg_check(R_BASE + 16'(8 * 5 + 4), 32'h0);
    if (edge_count > release_edge + STEER_CLEAR_EDGES - 300)
      fail("reset values not read during the steering clear");

    // steering accesses during the clear wait for it
    reg_write(steer_address(5, 5, 1), 32'h2468_ACE0);
    if (edge_count < release_edge + STEER_CLEAR_EDGES)
      fail("steering write completed during the clear");
    reg_check(steer_address(5, 5, 1), 32'h2468_ACE0);
    expect_error(1'b1, steer_address(5, 5, 1), 32'hFFFF_FFFF, 4'b1100);
    expect_error(1'b1, steer_address(5, 5, 1), 32'hFFFF_FFFF, 4'b0001);
    reg_check(steer_address(5, 5, 1), 32'h2468_ACE0);

    // field widths and sign extension
    reg_write(CTRL, 32'hFFFF_FFF8);
    reg_check(CTRL, 32'h0);
    reg_write(TONE_CONFIG, 32'hFFFF_FFFF);
    reg_check(TONE_CONFIG, 32'h0000_0F0F);
    reg_write(TONE_STEP, 32'hFFFF_FFFF);
    reg_check(TONE_STEP, 32'h0000_FFFF);
    reg_write(LOOP_SHIFT, 32'hFFFF_FFFF);
    reg_check(LOOP_SHIFT, 32'h0000_001F);
    reg_write(TARGET_I, 32'h0080_0001);
    reg_check(TARGET_I, 32'hFF80_0001);
    reg_write(TARGET_Q, 32'hFF7F_FFFF);
    reg_check(TARGET_Q, 32'h007F_FFFF);
    reg_write(ECC_INJECT_CHECK, 32'hFFFF_FFFF);
    reg_check(ECC_INJECT_CHECK, 32'h0000_007F);
    reg_write(COEF_DATA_HI, 32'hA5C3_3C5A);
    reg_check(COEF_DATA_HI, 32'hA5C3_3C5A);
    reg_write(K_BASE + 16'(4 * 7), 32'h1234_8765);
    reg_check(K_BASE + 16'(4 * 7), 32'h1234_8765);

    // byte offset bits are ignored
    reg_check(TONE_STEP | 16'h3, 32'h0000_FFFF);
    reg_write(LOOP_SHIFT | 16'h2, 32'h0000_0005);
    reg_check(LOOP_SHIFT, 32'h0000_0005);

    // partial strobes and unmapped addresses
    expect_error(1'b1, TONE_STEP, 32'h0000_1234, 4'b0011);
    expect_error(1'b1, K_BASE + 16'(4 * 7), 32'h4000_0000, 4'b0111);
    reg_check(TONE_STEP, 32'h0000_FFFF);
    reg_check(K_BASE + 16'(4 * 7), 32'h1234_8765);
    expect_error(1'b0, 16'h003C, 32'h0, 4'h0);
    expect_error(1'b1, 16'h00FC, 32'h1, 4'hF);
    expect_error(1'b0, 16'h0280, 32'h0, 4'h0);
    expect_error(1'b0, 16'h1FFC, 32'h0, 4'h0);
    expect_error(1'b1, 16'h4000, 32'h1, 4'hF);
    expect_error(1'b0, 16'hFFFC, 32'h0, 4'h0);

    // restore
    reg_write(TONE_CONFIG, 32'h0);
    reg_write(TONE_STEP, 32'h0);
    reg_write(LOOP_SHIFT, 32'h0);
    reg_write(TARGET_I, 32'h0);
    reg_write(TARGET_Q, 32'h0);
    reg_write(ECC_INJECT_CHECK, 32'h0);
    reg_write(COEF_DATA_HI, 32'h0);
    reg_write(K_BASE + 16'(4 * 7), UNITY_GAIN);
    reg_check(STATUS, 32'h0);

    // element faults: one window with dropped and doubled valids
    reg_check(ELEM_ERROR, 32'h0);
    @(negedge clk);
    fault_drop = 32'h0000_0021;
    fault_double = 32'h8010_0000;
    fault_window = current_window + 2;
    wait_edges(4 * 16 + 16);
    reg_check(ELEM_ERROR, 32'h8010_0021);
    reg_write(ELEM_ERROR, 32'h0000_0020);
    reg_check(ELEM_ERROR, 32'h8010_0001);
    reg_write(ELEM_ERROR, 32'hFFFF_FFFF);
    reg_check(ELEM_ERROR, 32'h0);
  endtask

  // TEST: ECC
  task automatic ecc_case(input logic [15:0] address, input logic [31:0] value, input logic [31:0] flip_data,
                          input logic [31:0] flip_check, input bit correctable);
    logic [31:0] rdata;
    logic error;
    reg_write(STATUS, STICKY_BITS);
    reg_write(ECC_INJECT_DATA, flip_data);
    reg_write(ECC_INJECT_CHECK, flip_check);
    reg_write(address, value);
    reg_check(ECC_INJECT_DATA, 32'h0);
    reg_check(ECC_INJECT_CHECK, 32'h0);
    apb_access(1'b0, address, 32'h0, 4'h0, rdata, error);
    if (correctable) begin
      if (error || rdata !== value)
        fail($sformatf("single flip at 0x%04h: read 0x%08h (pslverr %b), expected 0x%08h", address, rdata, error, value));
      reg_check(STATUS, ECC_CORRECTED, ECC_CORRECTED | ECC_UNCORRECTABLE);
    end else begin
      if (!error || rdata !== 32'h0)
        fail($sformatf("double flip at 0x%04h: read 0x%08h (pslverr %b), expected 0 with pslverr", address, rdata, error));
      reg_check(STATUS, ECC_UNCORRECTABLE, ECC_UNCORRECTABLE);
    end
    reg_write(STATUS, STICKY_BITS);
    reg_check(STATUS, 32'h0, STICKY_BITS);
  endtask

  task automatic test_ecc();
    logic [31:0] rdata;
    logic [47:0] entry;
    logic error;
    logic [15:0] scratch;
    scratch = steer_address(31, 15, 3);

    upload_coefs(0);

    // APB reads of words stored with flipped bits
    ecc_case(scratch, 32'h8421_1248, 32'h0000_0020, 32'h0, 1'b1);
    ecc_case(scratch, 32'h7FFF_8000, 32'h0, 32'h0000_0040, 1'b1);
    ecc_case(scratch, 32'h0F0F_F0F0, 32'h8000_0001, 32'h0, 1'b0);
    ecc_case(scratch, 32'h3C3C_5A5A, 32'h0001_0000, 32'h0000_0001, 1'b0);
    ecc_case(scratch, 32'h0123_4567, 32'h0, 32'h0000_0011, 1'b0);
    reg_write(scratch, 32'h0);
    reg_check(scratch, 32'h0);
    check_clean_status();

    // the engine meets one double flip and two single flips in table a
    run_program(PROG_ECC);
    apb_access(1'b0, steer_address(9, 12, 1), 32'h0, 4'h0, rdata, error);
    if (!error || rdata !== 32'h0)
      fail("table word with a double flip read without pslverr");
    for (int i = 0; i < PROGRAM_WORDS; i++) begin
      entry = programs[PROG_ECC * PROGRAM_WORDS + i];
      if (entry[47:32] == steer_address(20, 13, 0) || entry[47:32] == steer_address(27, 2, 3))
        reg_check(entry[47:32], entry[31:0]);
    end
    reg_write(STATUS, STICKY_BITS);
    reg_check(STATUS, 32'h0, STICKY_BITS);
    allow(CFG_ECC);
    reg_write(CTRL, ENGINE_ENABLE);
    wait_config(CFG_ECC, 2, 12 * FRAME_EDGES);
    reg_check(STATUS, ECC_UNCORRECTABLE | ECC_CORRECTED, ECC_UNCORRECTABLE | ECC_CORRECTED | TAG_MISMATCH);
    reg_check(ELEM_ERROR, 32'h0);
    stop_engine();
  endtask

  // TEST: CORRECTION LOOP
  // Convergence of K R toward the target, no slower than the update with the smallest
  // |R|^2 / 2^(s+2m+3) allows, with room for the rounding of K and for R moving between groups.
  function automatic bit gain_converged(input logic [31:0] gain, input logic [47:0] result, input int rounds,
                                        input real target_i, input real target_q, input int shift);
    real r_i;
    real r_q;
    real k_i;
    real k_q;
    real r_power;
    real factor;
    real start;
    real remaining;
    real bound;
    int largest;
    int m;
    r_i = real'($signed(result[47:24]));
    r_q = real'($signed(result[23:0]));
    largest = int'(r_i < 0 ? -r_i : r_i);
    if ((r_q < 0 ? -r_q : r_q) > largest)
      largest = int'(r_q < 0 ? -r_q : r_q);
    if (largest < 64)
      return gain == UNITY_GAIN;
    m = 0;
    while ((largest >> (m + 1)) != 0)
      m++;
    k_i = real'($signed(gain[31:16])) / 16384.0;
    k_q = real'($signed(gain[15:0])) / 16384.0;
    r_power = r_i * r_i + r_q * r_q;
    factor = 1.0 - r_power / (2.0 ** (shift + 2 * m + 3));
    start = $sqrt((target_i - r_i) ** 2 + (target_q - r_q) ** 2);
    remaining = $sqrt((target_i - (k_i * r_i - k_q * r_q)) ** 2 + (target_q - (k_i * r_q + k_q * r_i)) ** 2);
    bound = 2.0 * (factor ** rounds) * start + 0.05 * $sqrt(target_i * target_i + target_q * target_q)
            + 4.0 * $sqrt(r_power) / 16384.0;
    return remaining <= bound;
  endfunction

  // Polls the R registers of one strong element while the loop runs. Every value read must be
  // the model's result for a group, each group once and in order, and the groups followed must
  // take in every entry of the tone table.
  localparam int FOLLOWED_ELEMENT = 0;
  int groups_followed = 0;
  int last_group_followed = -1;
  logic [15:0] followed_step = '0;
  int followed_frames_log2 = 0;
  bit entry_checked [TABLE_ENTRIES];

  function automatic int drift_group_of(input int element, input logic [47:0] value);
    logic [63:0] line;
    for (int g = 0; g < DRIFT_GROUPS; g++) begin
      line = drift_expect[1 + g * ELEMENTS + element];
      if (line[48] && line[47:0] === value)
        return g;
    end
    return -1;
  endfunction

  task automatic follow_group_results();
    logic [31:0] first_i;
    logic [31:0] value_q;
    logic [31:0] second_i;
    int group;
    reg_read(R_BASE + 16'(8 * FOLLOWED_ELEMENT), first_i);
    reg_read(R_BASE + 16'(8 * FOLLOWED_ELEMENT + 4), value_q);
    reg_read(R_BASE + 16'(8 * FOLLOWED_ELEMENT), second_i);
    if (first_i != second_i || (first_i == 0 && value_q == 0))
      return;
    group = drift_group_of(FOLLOWED_ELEMENT, {first_i[23:0], value_q[23:0]});
    if (group < 0 || first_i[31:24] != 0 || value_q[31:24] != 0)
      fail($sformatf("R[%0d] = (0x%08h, 0x%08h) is the result of no group of the model", FOLLOWED_ELEMENT, first_i, value_q));
    else if (group < last_group_followed)
      fail($sformatf("R[%0d] went back from group %0d to group %0d", FOLLOWED_ELEMENT, last_group_followed, group));
    else if (group != last_group_followed) begin
      last_group_followed = group;
      groups_followed++;
      for (int f = group << followed_frames_log2; f < (group + 1) << followed_frames_log2; f++)
        entry_checked[16'(followed_step * 16'(f)) >> 8] = 1'b1;
    end
  endtask

  // TONE_STEP and TONE_CONFIG as the program sets them
  task automatic program_tone(input int program_id);
    logic [47:0] entry;
    for (int i = 0; i < PROGRAM_WORDS; i++) begin
      entry = programs[program_id * PROGRAM_WORDS + i];
      if (entry[47:32] == PROGRAM_END)
        break;
      if (entry[47:32] == TONE_STEP)
        followed_step = entry[15:0];
      if (entry[47:32] == TONE_CONFIG)
        followed_frames_log2 = int'(entry[11:8]);
    end
  endtask

  // The tone step is the first access of the program, so the phase accumulator runs from
  // frame 0. Integration stops after the wanted rounds and results in flight are let in.
  task automatic run_loop(input int program_id, input int rounds_min, input bit follow_groups, output int rounds,
                          output real target_i, output real target_q, output int shift);
    logic [31:0] data;
    logic [31:0] count;

    run_program(program_id);
    upload_coefs(0);
    wait_edges(3 * FRAME_EDGES);
    reg_check(UPDATE_COUNT, 32'h0);
    reg_write(CTRL, CORR_ENABLE | LOOP_ENABLE);
    do begin
      if (follow_groups)
        follow_group_results();
      else
        wait_edges(FRAME_EDGES);
      reg_read(UPDATE_COUNT, count);
    end while (count[15:0] < 16'(rounds_min) && edge_count < watchdog_edges - 20 * FRAME_EDGES);
    if (count[15:0] < 16'(rounds_min))
      fail($sformatf("UPDATE_COUNT reached only %0d", count[15:0]));

    reg_write(CTRL, LOOP_ENABLE);
    wait_edges(6 * FRAME_EDGES);
    reg_read(UPDATE_COUNT, count);
    rounds = int'(count[15:0]);
    reg_read(TARGET_I, data);
    target_i = real'($signed(data));
    reg_read(TARGET_Q, data);
    target_q = real'($signed(data));
    reg_read(LOOP_SHIFT, data);
    shift = int'(data[4:0]);
  endtask

  task automatic test_loop();
    logic [31:0] data;
    logic [63:0] expect_r;
    logic [63:0] expect_k;
    int rounds;
    int shift;
    logic any_saturated;
    real target_i;
    real target_q;

    if (int'(loop_expect[0][15:8]) > ROUNDS_LIMIT)
      fail("loop expectations longer than the bench allows");
    run_loop(PROG_LOOP, int'(loop_expect[0][7:0]), 1'b0, rounds, target_i, target_q, shift);
    if (rounds > int'(loop_expect[0][15:8]))
      fail($sformatf("UPDATE_COUNT %0d beyond the expectations", rounds));

    any_saturated = 1'b0;
    for (int e = 0; e < ELEMENTS; e++) begin
      expect_r = loop_expect[1 + e];
      expect_k = loop_expect[1 + ELEMENTS + rounds * ELEMENTS + e];
      any_saturated |= expect_k[32];
      reg_check(R_BASE + 16'(8 * e), {8'h0, expect_r[47:24]});
      reg_check(R_BASE + 16'(8 * e + 4), {8'h0, expect_r[23:0]});
      reg_read(K_BASE + 16'(4 * e), data);
      if (data !== expect_k[31:0])
        fail($sformatf("K[%0d] after %0d rounds is 0x%08h, expected 0x%08h", e, rounds, data, expect_k[31:0]));
      if (!expect_k[32] && !gain_converged(data, expect_r[47:0], rounds, target_i, target_q, shift))
        fail($sformatf("K[%0d] = 0x%08h has not converged toward the target", e, data));
    end
    reg_check(STATUS, any_saturated ? K_SATURATED : 32'h0, K_SATURATED);
    reg_check(UPDATE_COUNT, 32'(rounds));
    reg_write(CTRL, 32'h0);
    $display("FIGURE loop_rounds %0d", rounds);

    clear_in_round();
  endtask

  // First edge after edge_number at which a correction round starts
  function automatic longint next_round(input longint edge_number, input int frames_log2);
    longint round;
    round = release_edge + ROUND_LEAD + FRAME_EDGES * ((longint'(1) << frames_log2) - 1);
    while (round <= edge_number)
      round += FRAME_EDGES << frames_log2;
    return round;
  endfunction

  // Gains written during the clear checks, far from where the loop takes them
  function automatic logic [31:0] kept_gain(input int element);
    return 32'h2000_1000 + 32'(element);
  endfunction

  task automatic check_kept_gains(input logic [31:0] rounds);
    int elements [7] = '{4, 5, 6, 7, 28, 29, 30};
    logic [31:0] data;
    reg_read(UPDATE_COUNT, data);
    if (data != rounds)
      fail($sformatf("UPDATE_COUNT is %0d, expected %0d with the rounds cleared 20 to 30 edges in", data, rounds));
    foreach (elements[i]) begin
      reg_read(K_BASE + 16'(4 * elements[i]), data);
      if (data !== kept_gain(elements[i]))
        fail($sformatf("K[%0d] reads 0x%08h, expected 0x%08h as written, since its update came after LOOP_ENABLE was cleared",
                       elements[i], data, kept_gain(elements[i])));
    end
  endtask

  // LOOP_ENABLE is cleared 20 to 30 edges into a round. K[4] to K[7] are written before that
  // round and would be updated after the clear. K[28] to K[30] are written after the clear,
  // and the round would update K[28] after its write. The next round is cleared the same way
  // and LOOP_ENABLE set again before that round issues K[28], which must not resume it.
  // UPDATE_COUNT counts both rounds.
  task automatic clear_in_round();
    logic [31:0] data;
    logic [31:0] count;
    longint round;
    int frames_log2;

    reg_read(TONE_CONFIG, data);
    frames_log2 = int'(data[11:8]);
    reg_write(CTRL, CORR_ENABLE | LOOP_ENABLE);
    round = next_round(edge_count + (2 * FRAME_EDGES << frames_log2), frames_log2);
    wait_execute(round - 6);
    reg_read(UPDATE_COUNT, count);
    for (int e = 4; e < 8; e++)
      reg_write(K_BASE + 16'(4 * e), kept_gain(e));

    // clear with gains written at once
    round = next_round(round, frames_log2);
    wait_execute(round + 30);
    note($sformatf("LOOP_ENABLE cleared by an access from edge %0d, round from edge %0d", edge_count, round));
    reg_write(CTRL, CORR_ENABLE);
    for (int e = 28; e < 31; e++)
      reg_write(K_BASE + 16'(4 * e), kept_gain(e));
    wait_edges(round + 200 - edge_count);
    check_kept_gains(count + 2);

    // clear and set again
    reg_write(CTRL, CORR_ENABLE | LOOP_ENABLE);
    round = next_round(round, frames_log2);
    wait_execute(round + 30);
    reg_write(CTRL, CORR_ENABLE);
    reg_write(CTRL, CORR_ENABLE | LOOP_ENABLE);
    reg_write(CTRL, 32'h0);
    wait_edges(round + 200 - edge_count);
    check_kept_gains(count + 3);
  endtask

  // The reference steps through the whole table here, so R moves a little from group to group.
  // The group of the latest result is found from the R registers, which must equal the model
  // for one group exactly, and K is held to convergence only.
  task automatic test_loop_drift();
    logic [31:0] data;
    logic [47:0] observed [ELEMENTS];
    logic [63:0] line;
    logic [31:0] gain;
    int rounds;
    int shift;
    int group;
    bit match;
    real target_i;
    real target_q;

    program_tone(PROG_LOOP_DRIFT);
    for (int i = 0; i < TABLE_ENTRIES; i++)
      entry_checked[i] = 1'b0;
    run_loop(PROG_LOOP_DRIFT, int'(drift_expect[0][7:0]), 1'b1, rounds, target_i, target_q, shift);
    if (groups_followed < rounds - 2)
      fail($sformatf("only %0d of %0d correlator groups were followed", groups_followed, rounds));
    for (int i = 0; i < TABLE_ENTRIES; i++)
      if (!entry_checked[i])
        fail($sformatf("tone table entry %0d is in no correlator group that was followed", i));
    for (int e = 0; e < ELEMENTS; e++) begin
      reg_read(R_BASE + 16'(8 * e), data);
      if (data[31:24] != 8'h0)
        fail($sformatf("R_I[%0d] reads 0x%08h, with bits above 23 set", e, data));
      observed[e][47:24] = data[23:0];
      reg_read(R_BASE + 16'(8 * e + 4), data);
      if (data[31:24] != 8'h0)
        fail($sformatf("R_Q[%0d] reads 0x%08h, with bits above 23 set", e, data));
      observed[e][23:0] = data[23:0];
    end

    group = -1;
    for (int g = 0; g < DRIFT_GROUPS && group < 0; g++) begin
      match = 1'b1;
      for (int e = 0; e < ELEMENTS; e++) begin
        line = drift_expect[1 + g * ELEMENTS + e];
        if (!line[48] || line[47:0] !== observed[e])
          match = 1'b0;
      end
      if (match)
        group = g;
    end
    if (group < 0)
      fail($sformatf("R registers match no group of the model (element 0 reads %h)", observed[0]));
    if (group + 1 < rounds || longint'(group + 1) * 2 * FRAME_EDGES > edge_count - release_edge)
      fail($sformatf("R registers match group %0d, which cannot be the last of %0d rounds", group, rounds));
    note($sformatf("latest correlator results are those of group %0d", group));

    for (int e = 0; e < ELEMENTS; e++) begin
      reg_read(K_BASE + 16'(4 * e), gain);
      if (!(gain[31:16] == 16'h7FFF || gain[31:16] == 16'h8000 || gain[15:0] == 16'h7FFF || gain[15:0] == 16'h8000)
          && !gain_converged(gain, observed[e], rounds, target_i, target_q, shift))
        fail($sformatf("K[%0d] = 0x%08h has not converged toward the target", e, gain));
    end
    reg_check(STATUS, drift_expect[0][16] ? K_SATURATED : 32'h0, K_SATURATED);
    reg_write(CTRL, 32'h0);
    $display("FIGURE loop_drift_rounds %0d", rounds);
  endtask

  // MAIN
  initial begin
    int watchdog_frames;
    void'($value$plusargs("test=%s", test_name));

    $readmemh("tests/cases/top_coefs.hex", coef_words, 0, 31);
    $readmemh("tests/cases/top_coefs2.hex", coef_words, 32, 63);
    if (test_name == "loop")
      $readmemh("tests/cases/top_elements_tone.hex", element_windows);
    else if (test_name == "loop_drift") begin
      $readmemh("tests/cases/top_elements_drift.hex", element_windows);
      stream_windows = WINDOWS;
    end
    else
      $readmemh("tests/cases/top_elements_traffic.hex", element_windows);
    for (int i = 0; i < CONFIGS * FRAMES * TAGS; i++)
      beam_expect[i] = '0;
    for (int c = 1; c < CONFIGS; c++)
      $readmemh($sformatf("tests/cases/top_beams_%s.hex", config_names[c]), beam_expect,
                c * FRAMES * TAGS, (c + 1) * FRAMES * TAGS - 1);
    for (int i = 0; i < PROGRAMS * PROGRAM_WORDS; i++)
      programs[i] = {PROGRAM_END, 32'h0};
    for (int p = 0; p < PROGRAMS; p++)
      $readmemh($sformatf("tests/cases/top_prog_%s.hex", program_names[p]), programs,
                p * PROGRAM_WORDS, (p + 1) * PROGRAM_WORDS - 1);
    $readmemh("tests/cases/top_loop_expect.hex", loop_expect);
    $readmemh("tests/cases/top_loop_drift.hex", drift_expect);

    case (test_name)
      "workload":   watchdog_frames = 130;
      "resets":     watchdog_frames = 110;
      "engine":     watchdog_frames = 130;
      "saturation": watchdog_frames = 80;
      "array":      watchdog_frames = 100;
      "ecc":        watchdog_frames = 100;
      "apb":        watchdog_frames = 40;
      "loop":       watchdog_frames = 150;
      "loop_drift": watchdog_frames = 340;
      default: begin
        watchdog_frames = 1;
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    watchdog_edges = longint'(watchdog_frames) * FRAME_EDGES;

    // both resets from the start; the first access follows rst_n at once
    apb.reset_pulse(4);
    while (release_edge < 0)
      @(negedge clk);

    case (test_name)
      "workload":   test_workload();
      "resets":     test_resets();
      "engine":     test_engine();
      "saturation": test_saturation();
      "array":      test_array();
      "ecc":        test_ecc();
      "apb":        test_apb();
      "loop":       test_loop();
      "loop_drift": test_loop_drift();
      default: ;
    endcase
    if (!failed)
      report_latency();

    wait_edges(4);
    if (!failed) begin
      $display("beam frames checked: %0d, last configuration %s", frames_checked, config_names[allowed[allowed_position]]);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
