`timescale 1ns/1ps

module rfe_tb;

  // SIZES
  localparam int BEAT_MAX    = 48000;
  localparam int WORD_MAX    = 12000;
  localparam int SET_MAX     = 48;
  localparam int CASE_BEATS  = 20000;
  localparam int CASE_WORDS  = 4000;
  localparam int CASE_SETS   = 8;
  localparam int SET_WORDS   = 390;
  localparam int STATUS_REGS = 18;
  localparam int STALL_LIMIT = 20000;     // core cycles without a beat or a word
  localparam int LEAVING_WORDS = 24;      // words out before the reset of a leaving set

  // Inputs change this long after a rising edge, and outputs are sampled at
  // the edge itself, so that no input moves in the same time step as the clock.
  localparam real CORE_DRIVE = 1.0;
  localparam real REG_DRIVE  = 2.0;

  // RESET RELEASE
  // Edges are counted from the first rising edge that samples the reset high.
  localparam int REG_RESET_ACK_EDGE = 4;  // reg_ack for a request raised before edge 3
  localparam int READY_RESET_EDGE   = 6;  // earliest rise of rc_ready

  // REGISTER MAP
  localparam logic [7:0] ADDRESS_ID      = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_FUSION  = 8'h02;
  localparam logic [7:0] ADDRESS_DECODE  = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS  = 8'h10;

  localparam logic [23:0] IDENTITY      = 24'h5246_02;   // version 0x02 from revision 1.3
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
  localparam logic [31:0] FUSION_RESET  = 32'h0000_0402;
  localparam logic [31:0] DECODE_RESET  = 32'h0000_0004;

  // status register index: 0 SET_STATUS, 1 C1_WORDS, 2 C2_WORDS, 3 FUSE_CYCLES,
  // 4 DECODE_CYCLES, 5 ITER_CYCLES, 6..9 FILLED_p, 10..13 DROPPED_p, 14..17 IGNORED_p
  function automatic logic [7:0] status_address(int index);
    if (index < 6)
      return 8'h10 + 8'(index);
    return 8'h18 + 8'(index - 6);
  endfunction

  // RUN SETTINGS
  string       test_name;
  string       case_folder;
  int unsigned seed = 0;
  real         core_period = 0.0;
  real         reg_period = 20.0;
  real         reg_phase = 0.0;
  bit          setup_done = 0;
  int unsigned rng_state = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.333;
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    rng_state = (seed + 1) * 32'h9E37_79B9;
    if (rng_state == 0)
      rng_state = 32'h1234_5678;
    reg_phase = 1.0 + real'(random_word() % 1700) / 100.0;
    setup_done = 1'b1;
  end

  function automatic int unsigned random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic bit chance(int permille);
    return (random_word() % 1000) < permille;
  endfunction

  // PORTS
  logic        rst_core_n;
  logic        rst_reg_n;
  logic        rc_valid = '0;
  wire         rc_ready;
  logic [63:0] rc_data = '0;
  logic [31:0] rc_rel = '0;
  logic [7:0]  rc_anchor = '0;
  logic [1:0]  rc_pass = '0;
  logic        rc_first = '0;
  logic        rc_last = '0;
  logic        rc_final = '0;
  wire         cd_valid;
  logic        cd_ready = '0;
  wire  [63:0] cd_data;
  wire  [7:0]  cd_status;
  logic        reg_req = '0;
  logic        reg_we = '0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        test_mode = '0;
  logic        scan_en = '0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  // CLOCKS
  logic clk_core = '0;
  logic clk_reg = '0;
  int   core_cycle = 0;
  real  reg_edge_time = -1.0;
  int   core_since_release = 0;      // rising edges since rst_core_n was released
  int   reg_since_release = 0;

  initial begin
    clk_core = 1'b0;
    wait (setup_done);
    forever begin
      #(core_period / 2.0);
      if (!clk_core) begin
        core_cycle++;
        if (rst_core_n === 1'b1)
          core_since_release++;
      end
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_reg = 1'b0;
    wait (setup_done);
    #(reg_phase);
    forever begin
      if (!clk_reg) begin
        reg_edge_time = $realtime;
        if (rst_reg_n === 1'b1)
          reg_since_release++;
      end
      clk_reg = ~clk_reg;
      #(reg_period / 2.0);
    end
  end

  // DESIGN
  rfe dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .rc_valid   (rc_valid),
    .rc_ready   (rc_ready),
    .rc_data    (rc_data),
    .rc_rel     (rc_rel),
    .rc_anchor  (rc_anchor),
    .rc_pass    (rc_pass),
    .rc_first   (rc_first),
    .rc_last    (rc_last),
    .rc_final   (rc_final),
    .cd_valid   (cd_valid),
    .cd_ready   (cd_ready),
    .cd_data    (cd_data),
    .cd_status  (cd_status),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // VERDICT
  bit    failed = 0;
  bit    checks_on = 0;              // outputs are judged once the first reset has acted

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, core cycle %0d, %0t)", reason, test_name, core_cycle, $time);
      $error("%s", reason);
    end
  endfunction

  initial begin
    wait (failed);
    #100;
    $finish;
  end

  // watchdog over the whole run
  real watchdog_ns = 3_000_000.0;

  initial begin
    wait (setup_done);
    #(watchdog_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
  end

  // BEAT STREAM AND SETS
  // A beat is {gap[7:0], 3'b000, final, last, first, pass[1:0], anchor[7:0], rel[31:0], data[63:0]}.
  logic [119:0] beat_vec   [BEAT_MAX];
  int           beat_owner [BEAT_MAX];   // set that a beat belongs to, or -1
  int           beat_tail = 0;               // beats appended
  int           beat_next = 0;               // next beat to present
  int           beat_limit = 0;              // beats from here on are held back
  bit           parse_set_open = 0;
  bit           parse_pass_open = 0;
  int           parse_set = 0;

  int         set_count = 0;
  int         set_first_beat  [SET_MAX];
  int         set_close_beat  [SET_MAX];
  int         set_accepted    [SET_MAX];
  bit         set_closed      [SET_MAX];
  logic [3:0] set_mask        [SET_MAX];
  int         set_word_base   [SET_MAX];
  int         set_words_out   [SET_MAX];
  bit         set_lost        [SET_MAX];
  int         set_seq         [SET_MAX];
  int         set_limit       [SET_MAX];
  string      set_label       [SET_MAX];

  logic [71:0] word_vec [WORD_MAX];      // {status[7:0], data[63:0]}
  int          word_tail = 0;

  function automatic void append_beat(logic [119:0] beat);
    bit first;
    bit last;
    bit final_pass;
    int pass;
    first = beat[106];
    last = beat[107];
    final_pass = beat[108];
    pass = int'(beat[105:104]);
    if (beat_tail >= BEAT_MAX) begin
      fail("bench beat store is full");
      return;
    end

    if (first) begin
      if (!parse_set_open) begin
        if (set_count >= SET_MAX) begin
          fail("bench set table is full");
          return;
        end
        parse_set = set_count;
        set_count++;
        set_first_beat[parse_set] = beat_tail;
        set_close_beat[parse_set] = -1;
        set_accepted[parse_set] = 0;
        set_closed[parse_set] = 1'b0;
        set_mask[parse_set] = 4'd0;
        set_word_base[parse_set] = -1;
        set_words_out[parse_set] = 0;
        set_lost[parse_set] = 1'b0;
        set_seq[parse_set] = 0;
        set_limit[parse_set] = 4;
        set_label[parse_set] = "";
        parse_set_open = 1'b1;
      end
      parse_pass_open = 1'b1;
      set_mask[parse_set][pass] = 1'b1;
    end

    beat_owner[beat_tail] = parse_set_open ? parse_set : -1;
    if (parse_pass_open && last) begin
      parse_pass_open = 1'b0;
      if (final_pass) begin
        set_close_beat[parse_set] = beat_tail;
        parse_set_open = 1'b0;
      end
    end
    beat_vec[beat_tail] = beat;
    beat_tail++;
  endfunction

  // One pass of 512 beats or fewer, with an anchor at every row start. Data 0
  // with a constant reliability gives a set whose outcome follows from the
  // fusion rule alone, because the all-zero array is a codeword of both codes.
  function automatic void append_pass(int pass, int beats, bit with_last, bit final_pass, int reliability, bit noisy);
    logic [63:0] data;
    logic [31:0] rel;
    for (int b = 0; b < beats; b++) begin
      data = noisy ? {random_word(), random_word()} : 64'd0;
      rel = noisy ? (random_word() | 32'h1111_1111) : {8{4'(reliability)}};
      append_beat({8'd0, 3'b000, final_pass && with_last && b == beats - 1, with_last && b == beats - 1, b == 0,
                   2'(pass), (b % 16 == 0) ? 8'h01 : 8'h00, rel, data});
    end
  endfunction

  // EXPECTED STATUS
  logic [31:0] status_expected [256][STATUS_REGS];
  bit          status_known    [256];
  logic [17:0] status_seen     [256];
  int          status_owner    [256];
  int          next_seq = 0;
  int          reported_seq = 0;             // highest sequence known to be reported
  int          status_last_seq [STATUS_REGS];
  bit          status_coverage = 0;          // every set must be seen whole by the poller
  int          lanes = 0;
  int          max_fuse_cycles = 0;
  int          max_iteration_cycles = 0;
  string       max_iteration_set = "";
  int          max_decode_cycles = 0;
  int          max_decode_limit = 0;
  string       max_decode_set = "";

  function automatic void expect_status(int set, logic [31:0] values [STATUS_REGS]);
    int seq;
    seq = next_seq;
    next_seq = (next_seq + 1) % 256;
    set_seq[set] = seq;
    status_known[seq] = 1'b1;
    status_seen[seq] = '0;
    status_owner[seq] = set;
    for (int i = 0; i < STATUS_REGS; i++)
      status_expected[seq][i] = {8'(seq), values[i][23:0]};
  endfunction

  function automatic void expect_zero_words(int set);
    set_word_base[set] = word_tail;
    for (int w = 0; w < SET_WORDS; w++) begin
      word_vec[word_tail] = 72'd0;
      word_tail++;
    end
  endfunction

  // A set of data 0, all of whose passes carry one reliability. With n passes
  // the winner's sum is n * reliability, nothing opposes it, and every symbol is
  // flagged exactly when that sum / 4 (at most 7) is below the threshold. A
  // flagged row has 128 erasures and fails in C1; C2 then decodes errors only,
  // finds zero syndromes and stops clean. Unflagged, the first C1 pass is clean.
  function automatic int append_zero_set(logic [3:0] mask, int reliability, int threshold, string label);
    int set;
    int last_pass;
    int passes;
    int confidence;
    logic [31:0] values [STATUS_REGS];
    set = set_count;
    passes = 0;
    last_pass = 0;
    for (int p = 0; p < 4; p++)
      if (mask[p]) begin
        passes++;
        last_pass = p;
      end
    for (int p = 0; p < 4; p++)
      if (mask[p])
        append_pass(p, 512, 1'b1, p == last_pass, reliability, 1'b0);
    set_label[set] = label;
    set_limit[set] = 4;
    expect_zero_words(set);

    confidence = passes * reliability / 4;
    if (confidence > 7)
      confidence = 7;
    for (int i = 0; i < STATUS_REGS; i++)
      values[i] = 32'd0;
    values[0] = {8'd0, 8'd0, 2'b00, (confidence < threshold) ? 6'd32 : 6'd0, 1'b1, 3'd1, mask};
    expect_status(set, values);
    return set;
  endfunction

  // PROGRAMMED CONFIGURATION
  logic [31:0] config_control = '0;
  logic [31:0] config_fusion = '0;
  logic [31:0] config_decode = '0;

  // CASE FILES
  logic [31:0]  case_config [0:2];
  logic [119:0] case_beats  [0:CASE_BEATS];
  logic [71:0]  case_words  [0:CASE_WORDS];
  logic [31:0]  case_status [0:CASE_SETS * STATUS_REGS];
  int           case_first_set = 0;
  int           case_set_count = 0;

  function automatic logic [31:0] stored_value(logic [7:0] address, logic [31:0] data);
    logic [2:0] limit;
    case (address)
      ADDRESS_CONTROL: return {31'd0, data[0]};
      ADDRESS_FUSION:  return {18'd0, data[13:8], 5'd0, data[2:0]};
      ADDRESS_DECODE: begin
        limit = data[2:0];
        if (limit == 3'd0 || limit > 3'd4)
          limit = 3'd4;
        return {29'd0, limit};
      end
      default: return 32'd0;
    endcase
  endfunction

  // BUILT SETS
  // Passes written position by position, for boundaries that the cases leave
  // out. Each fuses to the zero codeword with a few wrong symbols, so that the
  // outcome follows from the fusion rule and the capacity of C1 and C2.
  logic [7:0] built_symbol [4][4096];    // row * 128 + column
  logic [3:0] built_rel    [4][4096];

  function automatic void build_clear(int reliability);
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 4096; i++) begin
        built_symbol[p][i] = 8'd0;
        built_rel[p][i] = 4'(reliability);
      end
  endfunction

  function automatic void build_put(int pass, int row, int column, logic [7:0] symbol, int reliability);
    built_symbol[pass][128 * row + column] = symbol;
    built_rel[pass][128 * row + column] = 4'(reliability);
  endfunction

  function automatic logic [7:0] wrong_symbol();
    return 8'(1 + random_word() % 255);
  endfunction

  // Beats while no pass is open, with any marks but rc_first. They must be
  // dropped and counted nowhere.
  function automatic void append_stray(int count);
    for (int b = 0; b < count; b++)
      append_beat({8'd0, 3'b000, 2'(random_word()), 1'b0, 2'(random_word()), 8'(random_word()),
                   random_word(), random_word(), random_word()});
  endfunction

  // Winner of one position under the fusion rule, and its erasure flag.
  function automatic bit fused_flag(logic [3:0] mask, int index, int threshold, int split, output logic [7:0] winner);
    int voters;
    int holders [4];
    int sum [4];
    int chosen;
    int best;
    int other;
    int margin;
    int confidence;
    bit voting [4];
    voters = 0;
    for (int p = 0; p < 4; p++) begin
      voting[p] = mask[p] && built_rel[p][index] != 4'd0;
      if (voting[p])
        voters++;
    end
    winner = 8'd0;
    if (voters == 0)
      return 1'b1;

    for (int p = 0; p < 4; p++) begin
      holders[p] = 0;
      sum[p] = 0;
      for (int q = 0; q < 4; q++)
        if (voting[p] && voting[q] && built_symbol[q][index] == built_symbol[p][index]) begin
          holders[p]++;
          sum[p] += int'(built_rel[q][index]);
        end
    end

    // majority, else the highest reliability with ties to the lower pass
    chosen = -1;
    for (int p = 0; p < 4; p++)
      if (chosen < 0 && 2 * holders[p] > voters)
        chosen = p;
    if (chosen < 0)
      for (int p = 0; p < 4; p++)
        if (voting[p] && (chosen < 0 || built_rel[p][index] > built_rel[chosen][index]))
          chosen = p;
    winner = built_symbol[chosen][index];
    best = sum[chosen];
    other = 0;
    for (int p = 0; p < 4; p++)
      if (voting[p] && built_symbol[p][index] != winner && sum[p] > other)
        other = sum[p];
    margin = (best > other) ? best - other : 0;
    confidence = (margin / 4 > 7) ? 7 : margin / 4;
    return confidence < threshold || (other != 0 && best <= other + split);
  endfunction

  // Appends the built passes of the mask as one set under the programmed
  // configuration, with stray beats before and after each pass. A row with
  // more than 8 flags fails in C1. Wrong symbols lie either in rows that C1
  // corrects (2e + f <= 8), so that the C2 pass of the first iteration is
  // clean, or only in failed rows. C2 then corrects them in the first
  // iteration, with the failed rows as erasures (at most 6 of them) or errors
  // only (at most 3 in a column), and the C1 pass of the second iteration is
  // clean. Under a limit of 1 decoding stops after that C2 pass, which was not
  // clean, and the status keeps the rows that failed in C1.
  function automatic int append_built_set(logic [3:0] mask, int strays, string label);
    int set;
    int rows_failed;
    int c2_errors;
    int words;
    int threshold;
    int split;
    int limit;
    int column_errors [128];
    int row_flags [32];
    int row_errors [32];
    int c1_errors;
    bit row_failed [32];
    bit word_wrong [512];
    logic [7:0] winner;
    logic [31:0] values [STATUS_REGS];

    threshold = int'(config_fusion[2:0]);
    split = int'(config_fusion[13:8]);
    limit = int'(stored_value(ADDRESS_DECODE, config_decode));

    // Expected outcome. Each loop runs over all 4096 positions, so that the
    // compiled bench holds one copy of the fusion rule and not one per row.
    for (int r = 0; r < 32; r++) begin
      row_flags[r] = 0;
      row_errors[r] = 0;
    end
    for (int i = 0; i < 4096; i++)
      row_flags[i / 128] += int'(fused_flag(mask, i, threshold, split, winner));
    rows_failed = 0;
    for (int r = 0; r < 32; r++) begin
      row_failed[r] = row_flags[r] > 8;
      if (row_failed[r])
        rows_failed++;
    end
    c2_errors = 0;
    c1_errors = 0;
    words = 0;
    for (int c = 0; c < 128; c++)
      column_errors[c] = 0;
    for (int w = 0; w < 512; w++)
      word_wrong[w] = 1'b0;
    for (int i = 0; i < 4096; i++) begin
      void'(fused_flag(mask, i, threshold, split, winner));
      if (winner != 8'd0) begin
        row_errors[i / 128]++;
        if (row_failed[i / 128]) begin
          c2_errors++;
          column_errors[i % 128]++;
        end
        else
          c1_errors++;
        if (!word_wrong[i / 8])
          words++;
        word_wrong[i / 8] = 1'b1;
      end
    end
    for (int r = 0; r < 32; r++)
      if (!row_failed[r] && 2 * row_errors[r] + row_flags[r] > 8)
        fail($sformatf("bench: %s row %0d has %0d errors and %0d flags, beyond C1", label, r, row_errors[r], row_flags[r]));
    if (c2_errors > 0 && c1_errors > 0)
      fail($sformatf("bench: %s has wrong symbols for both C1 and C2", label));
    for (int c = 0; c < 128; c++)
      if (rows_failed > 6 && column_errors[c] > 3)
        fail($sformatf("bench: %s has %0d errors in column %0d for errors-only decoding", label, column_errors[c], c));

    set = append_built_passes(mask, strays, label);
    set_limit[set] = limit;

    for (int i = 0; i < STATUS_REGS; i++)
      values[i] = 32'd0;
    if (c2_errors > 0 && limit < 2) begin
      values[0] = {8'd0, 8'd0, 2'b00, 6'(rows_failed), 1'b0, 3'd1, mask};
      values[2] = 32'(words);
    end
    else if (c2_errors > 0) begin
      values[0] = {8'd0, 8'd0, 2'b00, 6'd0, 1'b1, 3'd2, mask};
      values[2] = 32'(words);
    end
    else begin
      values[0] = {8'd0, 8'd0, 2'b00, 6'(rows_failed), 1'b1, 3'd1, mask};
      values[1] = 32'(words);
    end
    expect_status(set, values);
    return set;
  endfunction

  // The passes of a built set, and its words, which are all 0.
  function automatic int append_built_passes(logic [3:0] mask, int strays, string label);
    int set;
    int last_pass;
    int index;
    logic [63:0] data;
    logic [31:0] rel;
    set = set_count;
    last_pass = 0;
    for (int p = 0; p < 4; p++)
      if (mask[p])
        last_pass = p;
    for (int p = 0; p < 4; p++)
      if (mask[p]) begin
        append_stray(strays);
        for (int b = 0; b < 512; b++) begin
          for (int l = 0; l < 8; l++) begin
            index = 128 * (b / 16) + 8 * (b % 16) + l;
            data[8*l+:8] = built_symbol[p][index];
            rel[4*l+:4] = built_rel[p][index];
          end
          append_beat({8'd0, 3'b000, p == last_pass && b == 511, b == 511, b == 0, 2'(p),
                       (b % 16 == 0) ? 8'h01 : 8'h00, rel, data});
        end
      end
    append_stray(strays);
    set_label[set] = label;
    set_limit[set] = int'(stored_value(ADDRESS_DECODE, config_decode));
    expect_zero_words(set);
    return set;
  endfunction

  // Reads one case and appends its sets, or the first few, with their words
  // and status. The sets take the configuration that is programmed when they
  // are appended.
  task automatic load_case(string name, bit configure, int first_sets = CASE_SETS);
    string path;
    int beats;
    int words;
    int sets;
    int set;
    int seq_base;
    logic [31:0] values [STATUS_REGS];
    logic [3:0] model_mask;

    // short files leave the markers in place
    path = {case_folder, "/", name, "/"};
    for (int i = 0; i <= CASE_BEATS; i++)
      case_beats[i] = '1;
    for (int i = 0; i <= CASE_WORDS; i++)
      case_words[i] = '1;
    for (int i = 0; i <= CASE_SETS * STATUS_REGS; i++)
      case_status[i] = '1;
    case_config[2] = '1;
    $readmemh({path, "config.hex"}, case_config);
    $readmemh({path, "beats.hex"}, case_beats);
    $readmemh({path, "words.hex"}, case_words);
    $readmemh({path, "status.hex"}, case_status);
    beats = int'(case_beats[0][31:0]);
    words = int'(case_words[0][31:0]);
    sets = int'(case_status[0]);
    if ($isunknown(case_beats[0]) || case_beats[0][119:32] != 0 || beats < 1 || beats > CASE_BEATS) begin
      fail($sformatf("case %s: beats.hex is missing or holds no valid count", name));
      return;
    end
    if ($isunknown(case_words[0]) || case_words[0][71:32] != 0 || words < 1 || words > CASE_WORDS) begin
      fail($sformatf("case %s: words.hex is missing or holds no valid count", name));
      return;
    end
    if ($isunknown(case_status[0]) || sets < 1 || sets > CASE_SETS || words != sets * SET_WORDS) begin
      fail($sformatf("case %s: status.hex is missing, or its %0d sets do not match %0d words", name, sets, words));
      return;
    end
    if ($isunknown({case_config[0], case_config[1], case_config[2]}) || case_config[2] == '1) begin
      fail($sformatf("case %s: config.hex is missing or short", name));
      return;
    end
    if (case_beats[beats][111:109] != 3'b000 || case_words[words][71:64] == 8'hFF && case_words[words][63:0] == '1
        || case_status[sets * STATUS_REGS] == '1) begin
      fail($sformatf("case %s: a file is shorter than its count", name));
      return;
    end

    if (configure)
      program_config(case_config[0], case_config[1], case_config[2]);

    case_first_set = set_count;
    if (parse_set_open || parse_pass_open) begin
      fail($sformatf("case %s: appended while another set is still open", name));
      return;
    end
    for (int i = 1; i <= beats; i++) begin
      if (set_count - case_first_set == first_sets && !parse_set_open)
        break;
      append_beat(case_beats[i]);
    end
    case_set_count = set_count - case_first_set;
    if (case_set_count != ((first_sets < sets) ? first_sets : sets) || parse_set_open) begin
      fail($sformatf("case %s: beats.hex frames %0d sets%s, status.hex lists %0d",
                     name, case_set_count, parse_set_open ? string'(", the last one open") : string'(""), sets));
      return;
    end

    seq_base = next_seq;
    for (int k = 0; k < case_set_count; k++) begin
      set = case_first_set + k;
      set_label[set] = $sformatf("%s set %0d", name, k + 1);
      set_limit[set] = int'(stored_value(ADDRESS_DECODE, config_decode)) ;
      set_word_base[set] = word_tail;
      for (int w = 0; w < SET_WORDS; w++) begin
        word_vec[word_tail] = case_words[1 + k * SET_WORDS + w];
        word_tail++;
      end
      for (int i = 0; i < STATUS_REGS; i++)
        values[i] = case_status[1 + k * STATUS_REGS + i];
      if (int'(values[0][31:24]) != k + 1)
        fail($sformatf("case %s set %0d: status.hex holds sequence %0d", name, k + 1, values[0][31:24]));

      // the pass mask follows from the beats alone
      model_mask = values[0][3:0];
      if (model_mask != set_mask[set])
        fail($sformatf("case %s set %0d: status.hex gives pass mask %b, the beats open passes %b",
                       name, k + 1, model_mask, set_mask[set]));
      expect_status(set, values);
    end
    $display("case %s: %0d of %0d sets, sequence %0d to %0d", name, case_set_count, sets, seq_base, next_seq - 1);
  endtask

  // READ-CHANNEL DRIVER
  localparam int DRIVE_IDLE = 0;
  localparam int DRIVE_BEAT = 1;
  localparam int DRIVE_JUNK = 2;

  int  drive_kind = 0;
  int  gap_left = 0;
  bit  gap_loaded = 0;
  int  extra_gap_permille = 0;
  int  junk_permille = 0;            // chance of a junk beat while rc_ready is low
  bit  junk_always = 0;              // junk with rc_valid high, during a core reset
  bit  idle_noise = 0;               // idle payload changes while rc_valid is low
  bit  offer_once = 0;               // next beat goes out now, without gap or junk
  bit  ready_before = 0;             // rc_ready in the cycle before
  bit  measure_ready_rise = 0;
  real core_release_time = 0.0;
  int  beats_accepted = 0;
  int  last_progress = 0;
  bit  ready_sampled = 0;            // rc_ready at the edge before
  int  stretch_next = 0;             // beats accepted before rc_ready last fell
  real ready_high_time = 0.0;        // latest edge that saw rc_ready high

  // A junk beat is a whole set of one beat, so one that is wrongly taken
  // adds a set or cuts the open one short.
  function automatic void drive_junk();
    rc_valid = 1'b1;
    rc_data = {random_word(), random_word()};
    rc_rel = random_word();
    rc_anchor = 8'(random_word());
    rc_pass = 2'(random_word());
    {rc_final, rc_last, rc_first} = 3'b111;
    drive_kind = DRIVE_JUNK;
  endfunction

  function automatic void drive_idle();
    rc_valid = 1'b0;
    if (idle_noise) begin
      rc_data = {random_word(), random_word()};
      rc_rel = random_word();
      rc_anchor = 8'(random_word());
      rc_pass = 2'(random_word());
      {rc_final, rc_last, rc_first} = 3'(random_word());
    end
    drive_kind = DRIVE_IDLE;
  endfunction

  function automatic void drive_beat(logic [119:0] beat);
    rc_valid = 1'b1;
    rc_data = beat[63:0];
    rc_rel = beat[95:64];
    rc_anchor = beat[103:96];
    rc_pass = beat[105:104];
    rc_first = beat[106];
    rc_last = beat[107];
    rc_final = beat[108];
    drive_kind = DRIVE_BEAT;
  endfunction

  function automatic void beat_taken();
    int set;
    set = beat_owner[beat_next];
    if (set >= 0) begin
      set_accepted[set]++;
      if (beat_next == set_close_beat[set])
        set_closed[set] = 1'b1;
    end
    beat_next++;
    gap_loaded = 1'b0;
    beats_accepted++;
    last_progress = core_cycle;
  endfunction

  initial begin
    rc_valid = 1'b0;
    rc_data = 64'd0;
    rc_rel = 32'd0;
    rc_anchor = 8'd0;
    rc_pass = 2'd0;
    rc_first = 1'b0;
    rc_last = 1'b0;
    rc_final = 1'b0;
    drive_kind = DRIVE_IDLE;
    forever begin
      @(posedge clk_core);

      // acceptance, from the values of the cycle that ends here
      if (checks_on) begin
        if ($isunknown(rc_ready))
          fail("rc_ready is unknown");
        if (rst_core_n !== 1'b1 && rc_ready === 1'b1)
          fail("rc_ready is high while rst_core_n is asserted");
        if (core_since_release == 1 && rc_ready === 1'b1)
          fail("rc_ready is high in the first cycle after rst_core_n was released");
        else if (core_since_release > 1 && core_since_release <= READY_RESET_EDGE && rc_ready === 1'b1)
          fail($sformatf("rc_ready rose on edge %0d after rst_core_n was released, before edge %0d",
                         core_since_release - 1, READY_RESET_EDGE));
        if (rc_valid && rc_ready === 1'b1) begin
          if (drive_kind == DRIVE_JUNK)
            fail("rc_ready rose within a cycle, so a beat was taken that was offered while it was low");
          else if (drive_kind == DRIVE_BEAT)
            beat_taken();
        end
        if (rc_ready === 1'b1)
          ready_high_time = $realtime;
        else if (ready_sampled)
          stretch_next = beat_next;
        ready_sampled = rc_ready === 1'b1;
        if (measure_ready_rise && rst_core_n === 1'b1 && rc_ready === 1'b1) begin
          measure_ready_rise = 1'b0;
          if ($realtime - core_period - core_release_time > 16.0 * reg_period + 16.0 * core_period + 0.01)
            fail($sformatf("rc_ready rose %0.1f ns after rst_core_n was released, beyond 16 clk_reg plus 16 clk_core cycles",
                           $realtime - core_period - core_release_time));
        end
      end

      #(CORE_DRIVE);
      if (junk_always)
        drive_junk();
      else if (beat_next >= beat_limit || beat_next >= beat_tail)
        drive_idle();
      else begin
        if (offer_once) begin
          gap_loaded = 1'b1;
          gap_left = 0;
        end
        if (!gap_loaded) begin
          gap_left = int'(beat_vec[beat_next][119:112]);
          if (chance(extra_gap_permille))
            gap_left += 1 + int'(random_word() % 4);
          gap_loaded = 1'b1;
        end
        if (gap_left > 0) begin
          gap_left--;
          drive_idle();
        end
        // junk always goes out in the first cycle that rc_ready is low
        else if (rc_ready !== 1'b1 && !offer_once && junk_permille > 0 && (ready_before || chance(junk_permille)))
          drive_junk();
        else
          drive_beat(beat_vec[beat_next]);
        offer_once = 1'b0;
      end
      ready_before = rc_ready === 1'b1;
    end
  end

  // CORRECTED-DATA RECEIVER
  int          ready_permille = 1000;
  bit          hold_pending = 0;
  logic [71:0] hold_word = '0;
  int          out_set = 0;
  int          words_total = 0;
  bit          xcheck_all = 0;               // every output is checked for unknown bits
  string       unknown_outputs;

  function automatic void unknown_output(string name, bit unknown);
    string listed;
    if (!unknown)
      return;
    listed = {" ", unknown_outputs, " "};
    for (int i = 0; i + name.len() + 2 <= listed.len(); i++)
      if (listed.substr(i, i + name.len() + 1) == {" ", name, " "})
        return;
    unknown_outputs = (unknown_outputs == "") ? name : {unknown_outputs, " ", name};
    $display("%0t: %s is unknown", $time, name);
  endfunction

  function automatic bit all_sets_done();
    for (int s = 0; s < set_count; s++)
      if (!set_lost[s] && set_words_out[s] < SET_WORDS)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void word_taken(logic [71:0] word);
    int set;
    int index;
    logic [71:0] expected;
    while (out_set < set_count && (set_lost[out_set] || set_words_out[out_set] >= SET_WORDS))
      out_set++;
    if (out_set >= set_count) begin
      fail($sformatf("word %h_%h left on cd_data with no set outstanding", word[71:64], word[63:0]));
      return;
    end
    set = out_set;
    index = set_words_out[set];
    if (!set_closed[set]) begin
      fail($sformatf("a word of %s left before the set's last beat was accepted", set_label[set]));
      return;
    end
    if (set_word_base[set] < 0) begin
      fail($sformatf("a word of %s left, which must be lost", set_label[set]));
      return;
    end

    // every word exactly once and in order (R2)
    expected = word_vec[set_word_base[set] + index];
    if (word !== expected) begin
      fail($sformatf("%s word %0d (row %0d, word %0d): cd_status %h cd_data %h, expected %h %h",
                     set_label[set], index, index / 15, index % 15, word[71:64], word[63:0],
                     expected[71:64], expected[63:0]));
      return;
    end
    set_words_out[set]++;
    words_total++;
    last_progress = core_cycle;
    if (index == 0 && set_seq[set] != 0 && set_seq[set] > reported_seq)
      reported_seq = set_seq[set];
    if (set_words_out[set] == SET_WORDS)
      $display("%0t: %s done, sequence %0d", $time, set_label[set], set_seq[set]);
  endfunction

  initial begin
    cd_ready = 1'b0;
    forever begin
      @(posedge clk_core);
      if (checks_on) begin
        if ($isunknown(cd_valid))
          fail("cd_valid is unknown");
        if (rst_core_n !== 1'b1) begin
          if (cd_valid === 1'b1)
            fail("cd_valid is high while rst_core_n is asserted");
          hold_pending = 1'b0;
        end
        else begin
          if (core_since_release == 1 && cd_valid === 1'b1)
            fail("cd_valid is high in the first cycle after rst_core_n was released");

          // a word not taken stays, unchanged (R2)
          if (hold_pending) begin
            if (cd_valid !== 1'b1)
              fail("cd_valid fell before its word was taken");
            else if ({cd_status, cd_data} !== hold_word)
              fail($sformatf("cd_data or cd_status changed while the word was not taken: %h %h, before %h %h",
                             cd_status, cd_data, hold_word[71:64], hold_word[63:0]));
          end
          if (cd_valid === 1'b1) begin
            if ($isunknown({cd_status, cd_data}))
              fail("cd_data or cd_status is unknown while cd_valid is high");
            if (cd_ready) begin
              word_taken({cd_status, cd_data});
              hold_pending = 1'b0;
            end
            else begin
              hold_pending = 1'b1;
              hold_word = {cd_status, cd_data};
            end
          end
          else
            hold_pending = 1'b0;
        end
        if (xcheck_all) begin
          unknown_output("rc_ready", $isunknown(rc_ready));
          unknown_output("cd_valid", $isunknown(cd_valid));
          unknown_output("cd_data", $isunknown(cd_data));
          unknown_output("cd_status", $isunknown(cd_status));
          // scan_out shows the chains' last flops in a stitched netlist, so
          // it carries no value to check in functional mode
        end
      end
      #(CORE_DRIVE);
      if (rst_core_n !== 1'b1)
        cd_ready = 1'b1;
      else
        cd_ready = chance(ready_permille);
    end
  end

  // REGISTER PORT MONITOR
  // The interface fixes reg_ack to the edge after the one that first samples
  // a change of reg_req, so with a host that holds reg_req until it sees
  // reg_ack, reg_ack at edge k equals reg_req at edge k - 2.
  bit          reg_timing_armed = 0;
  logic        req_edge_1 = '0;
  logic        req_edge_2 = '0;
  logic        ack_edge_1 = '0;
  logic [31:0] rdata_edge_1 = '0;
  bit          reg_reading = 0;
  int          reg_accesses = 0;

  always @(posedge clk_reg) begin
    if (checks_on) begin
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown");
      if (xcheck_all) begin
        unknown_output("reg_ack", $isunknown(reg_ack));
        unknown_output("reg_rdata", $isunknown(reg_rdata));
      end
      if (rst_reg_n !== 1'b1) begin
        if (reg_ack === 1'b1)
          fail("reg_ack is high while rst_reg_n is asserted");
        reg_timing_armed = 1'b0;
      end
      else begin
        // handshake timing
        if (reg_timing_armed && reg_ack !== req_edge_2)
          fail($sformatf("reg_ack is %b two clk_reg edges after reg_req was %b", reg_ack, req_edge_2));
        // The port ignores reg_req on the first two edges after a register
        // reset, so the rule holds from the third. The register reset run
        // times an access begun before then.
        if (!reg_timing_armed && reg_since_release >= 3 && reg_req === 1'b0 && req_edge_1 === 1'b0 && reg_ack === 1'b0)
          reg_timing_armed = 1'b1;

        // read data held while reg_ack is high
        if (reg_ack === 1'b1 && reg_reading) begin
          if ($isunknown(reg_rdata))
            fail("reg_rdata is unknown while reg_ack is high");
          if (ack_edge_1 === 1'b1 && reg_rdata !== rdata_edge_1)
            fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata_edge_1, reg_rdata));
        end
      end
    end
    req_edge_2 = req_edge_1;
    req_edge_1 = reg_req;
    ack_edge_1 = reg_ack;
    rdata_edge_1 = reg_rdata;
  end

  // ENABLE MONITOR
  // A write takes effect on the clk_reg edge that raises reg_ack, one edge
  // before the host sees it. While enable is 0, rc_ready must be low from 64
  // clk_core cycles after that edge, inside an open set too (revision 1.3).
  // The bench samples at the edge, so it judges every edge later than that.
  bit  enable_written = 1'b1;
  real enable_low_time = 0.0;
  real enable_high_time = 0.0;
  int  enable_low_cycles = 0;        // edges judged with enable at 0

  function automatic void enable_effect(bit value);
    if (enable_written && !value)
      enable_low_time = $realtime - reg_period;
    else if (!enable_written && value)
      enable_high_time = $realtime - reg_period;
    enable_written = value;
  endfunction

  initial begin
    forever begin
      @(posedge clk_core);
      if (checks_on && !enable_written && $realtime > enable_low_time + 64.0 * core_period + 0.001) begin
        enable_low_cycles++;
        if (rc_ready !== 1'b0)
          fail($sformatf("rc_ready is %b %0.1f ns after enable was written 0, beyond 64 clk_core cycles",
                         rc_ready, $realtime - enable_low_time));
      end
    end
  end

  // REGISTER PORT HOST
  bit          reg_busy = 0;

  task automatic reg_align();
    if ($realtime != reg_edge_time)
      @(posedge clk_reg);
    #(REG_DRIVE);
  endtask

  function automatic void reg_raise(bit write, logic [7:0] address, logic [31:0] data);
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : random_word();
    reg_reading = !write;
    reg_req = 1'b1;
  endfunction

  // Waits for reg_ack, takes the read data, drops the request and waits for
  // reg_ack to fall. Returns at the edge that sees reg_ack low.
  task automatic reg_complete(output logic [31:0] read_data, output int edges);
    int fall_edges;
    edges = 0;
    do begin
      @(posedge clk_reg);
      edges++;
      if (edges > 40) begin
        fail($sformatf("no reg_ack within 40 clk_reg cycles (address %h)", reg_addr));
        return;
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    if (reg_we && reg_addr == ADDRESS_CONTROL)
      enable_effect(reg_wdata[0]);

    // the host may change everything but reg_req once reg_ack is high
    #(REG_DRIVE);
    reg_req = 1'b0;
    reg_we = 1'(random_word());
    reg_addr = 8'(random_word());
    reg_wdata = random_word();
    fall_edges = 0;
    do begin
      @(posedge clk_reg);
      fall_edges++;
      if (fall_edges > 40) begin
        fail("reg_ack stays high after reg_req fell");
        return;
      end
    end while (reg_ack !== 1'b0);
    reg_reading = 1'b0;
    reg_accesses++;
  endtask

  // The poller gives way to every other access, or it would take the port
  // again in the time step in which it frees it.
  int reg_waiting = 0;

  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data,
                            input bit background = 1'b0);
    int edges;
    if (!background)
      reg_waiting++;
    while (reg_busy || (background && reg_waiting > 0))
      @(posedge clk_reg);
    if (!background)
      reg_waiting--;
    reg_busy = 1'b1;
    reg_align();
    reg_raise(write, address, data);
    reg_complete(read_data, edges);
    reg_busy = 1'b0;
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
    case (address)
      ADDRESS_CONTROL: config_control = stored_value(address, data);
      ADDRESS_FUSION:  config_fusion = stored_value(address, data);
      ADDRESS_DECODE:  config_decode = stored_value(address, data);
      default: ;
    endcase
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data, input bit background = 1'b0);
    reg_access(1'b0, address, 32'd0, data, background);
  endtask

  task automatic expect_read(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic program_config(logic [31:0] control, logic [31:0] fusion, logic [31:0] decode);
    reg_write(ADDRESS_CONTROL, control);
    reg_write(ADDRESS_FUSION, fusion);
    reg_write(ADDRESS_DECODE, decode);
    expect_read(ADDRESS_CONTROL, config_control, "configuration");
    expect_read(ADDRESS_FUSION, config_fusion, "configuration");
    expect_read(ADDRESS_DECODE, config_decode, "configuration");
  endtask

  // a new configuration is only promised to a set that opens 64 cycles after the write
  task automatic settle_config();
    repeat (80) @(posedge clk_core);
  endtask

  // STATUS CHECKS
  bit poll_on = 0;
  int status_reads = 0;

  function automatic bit sequence_older(int a, int b);
    int difference;
    difference = (b - a + 256) % 256;
    return difference != 0 && difference < 128;
  endfunction

  function automatic void check_status_read(int index, logic [31:0] value);
    int seq;
    int field;
    int set;
    logic [31:0] expected;
    int iterations;
    int limit;
    int words_written;
    int decode_limit;
    string name;
    name = $sformatf("status register %h", status_address(index));
    status_reads++;
    if ($isunknown(value)) begin
      fail($sformatf("%s reads %h", name, value));
      return;
    end

    // 0 until a set is reported after a register reset
    if (value == 32'd0) begin
      if (status_last_seq[index] != 0)
        fail($sformatf("%s reads 0 after it showed sequence %0d", name, status_last_seq[index]));
      return;
    end
    seq = int'(value[31:24]);
    if (!status_known[seq]) begin
      fail($sformatf("%s reads %h, a sequence that no set holds", name, value));
      return;
    end
    if (status_last_seq[index] != 0 && sequence_older(seq, status_last_seq[index]))
      fail($sformatf("%s went back from sequence %0d to %0d", name, status_last_seq[index], seq));
    status_last_seq[index] = seq;
    if (sequence_older(reported_seq, seq) || reported_seq == 0)
      reported_seq = seq;

    // registers that share a sequence describe one set (R10)
    set = status_owner[seq];
    expected = status_expected[seq][index];
    field = int'(value[15:0]);
    if (index >= 3 && index <= 5) begin
      if (value[31:16] !== expected[31:16])
        fail($sformatf("%s of %s reads %h, expected %h in [31:16]", name, set_label[set], value, expected[31:16]));
    end
    else if (value !== expected)
      fail($sformatf("%s of %s reads %h, expected %h", name, set_label[set], value, expected));
    status_seen[seq][index] = 1'b1;

    iterations = int'(status_expected[seq][0][6:4]);
    limit = set_limit[set];
    words_written = int'(status_expected[seq][1][15:0]) + int'(status_expected[seq][2][15:0]);
    case (index)
      0: begin
        if (iterations < 1 || iterations > limit)
          fail($sformatf("%s of %s: %0d iterations with a limit of %0d", name, set_label[set], iterations, limit));
      end
      // fusion time, the port-side trace of R11
      3: begin
        if (field != 512 * 8 / lanes)
          fail($sformatf("FUSE_CYCLES of %s is %0d, expected %0d at %0d lanes", set_label[set], field, 512 * 8 / lanes, lanes));
        if (field > max_fuse_cycles)
          max_fuse_cycles = field;
      end
      4: begin
        decode_limit = iterations * 1100 * 8 / lanes + 2 * words_written + 64;
        if (field < 65535 && field > decode_limit)
          fail($sformatf("DECODE_CYCLES of %s is %0d for %0d iterations and %0d words written, above %0d",
                         set_label[set], field, iterations, words_written, decode_limit));
        if (field + 2 < iterations * 512 * 8 / lanes)
          fail($sformatf("DECODE_CYCLES of %s is %0d, below one C1 read pass per iteration", set_label[set], field));
        if (field * max_decode_limit >= max_decode_cycles * decode_limit) begin
          max_decode_cycles = field;
          max_decode_limit = decode_limit;
          max_decode_set = set_label[set];
        end
      end
      // Iteration budget (R1). The register has already taken off two cycles
      // for each word written in its iteration, so the budget applies as it
      // stands. Every iteration reads the whole array in C1, so the largest
      // count falls short of one C1 read pass by at most two per word written.
      5: begin
        if (field > 1100 * 8 / lanes)
          fail($sformatf("ITER_CYCLES of %s is %0d, above %0d at %0d lanes", set_label[set], field, 1100 * 8 / lanes, lanes));
        if (field + 2 * words_written + 4 < 512 * 8 / lanes)
          fail($sformatf("ITER_CYCLES of %s is %0d with %0d words written, below one C1 read pass at %0d lanes",
                         set_label[set], field, words_written, lanes));
        if (field > max_iteration_cycles) begin
          max_iteration_cycles = field;
          max_iteration_set = set_label[set];
        end
      end
      default: begin
        // the counters of a pass outside the mask are 0
        if (index >= 6 && !status_expected[seq][0][(index - 6) % 4] && field != 0)
          fail($sformatf("%s of %s is %0d for a pass outside the mask", name, set_label[set], field));
      end
    endcase
  endfunction

  task automatic status_sweep();
    logic [31:0] value;
    int start;
    start = int'(random_word() % STATUS_REGS);
    for (int k = 0; k < STATUS_REGS && poll_on; k++) begin
      reg_read(status_address((start + k) % STATUS_REGS), value, 1'b1);
      check_status_read((start + k) % STATUS_REGS, value);
    end
  endtask

  initial begin
    forever begin
      wait (poll_on);
      status_sweep();
      if (!poll_on)
        @(posedge clk_reg);
    end
  end

  task automatic stop_polling();
    poll_on = 1'b0;
    while (reg_busy)
      @(posedge clk_reg);
  endtask

  // Every register of the latest set, read once more after the traffic.
  task automatic status_final(int seq);
    logic [31:0] value;
    for (int i = 0; i < STATUS_REGS; i++) begin
      reg_read(status_address(i), value);
      if (int'(value[31:24]) != seq)
        fail($sformatf("status register %h reads %h after the traffic, expected sequence %0d", status_address(i), value, seq));
      check_status_read(i, value);
    end
  endtask

  // COMMON STEPS
  // The resets are asserted at time 0, released briefly once both clocks run,
  // and asserted again. A reset net that starts low never falls in a two-state
  // run, and a flop behind a clock gate that is off during reset would keep
  // its start value. Released at first, the synchronizers would hold unknown
  // values in a four-state run.
  task automatic power_up();
    repeat (4) @(posedge clk_reg);
    reg_align();
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    #(reg_period * 0.3);
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (6) @(posedge clk_core);
    repeat (3) @(posedge clk_reg);
    checks_on = 1'b1;
    repeat (4) @(posedge clk_reg);

    reg_align();
    rst_reg_n = 1'b1;
    reg_since_release = 0;
    @(posedge clk_core);
    #(CORE_DRIVE / 2.0);
    rst_core_n = 1'b1;
    core_since_release = 0;
    core_release_time = $realtime;
    measure_ready_rise = 1'b1;
    repeat (4) @(posedge clk_reg);

    read_identity();
  endtask

  task automatic read_identity();
    logic [31:0] value;
    reg_read(ADDRESS_ID, value);
    if (value[31:8] !== IDENTITY || (value[7:0] !== 8'd4 && value[7:0] !== 8'd8)) begin
      fail($sformatf("ID reads %h, expected %h and 4 or 8 lanes", value, IDENTITY));
      lanes = 8;
    end
    else
      lanes = int'(value[7:0]);
  endtask

  // Waits until every set that is not lost has left whole.
  task automatic wait_sets_done();
    last_progress = core_cycle;
    while (!all_sets_done() && !failed) begin
      @(posedge clk_core);
      if (core_cycle - last_progress > STALL_LIMIT) begin
        stall_report();
        return;
      end
    end
  endtask

  function automatic void stall_report();
    string state;
    for (int s = 0; s < set_count; s++) begin
      state = set_lost[s] ? "lost" : set_closed[s] ? "closed" : "open";
      $display("  %s: %0d beats accepted, %0d words out, %s", set_label[s], set_accepted[s], set_words_out[s], state);
    end
    fail($sformatf("no beat or word moved for %0d cycles (beat %0d of %0d, rc_ready %b, cd_valid %b)",
                   STALL_LIMIT, beat_next, beat_tail, rc_ready, cd_valid));
  endfunction

  task automatic wait_until_accepted(int set, int beats);
    last_progress = core_cycle;
    while (set_accepted[set] < beats && !failed) begin
      @(posedge clk_core);
      if (core_cycle - last_progress > STALL_LIMIT) begin
        stall_report();
        return;
      end
    end
  endtask

  // Drain, look for stray words, read the final status and check that the
  // poller saw every set whole.
  task automatic finish_traffic();
    int last_seq;
    int last_set;
    wait_sets_done();
    repeat (300) @(posedge clk_core);
    stop_polling();
    if (config_control[0] && rc_ready !== 1'b1)
      fail("rc_ready is low with the block idle and enabled");

    last_set = -1;
    for (int s = 0; s < set_count; s++)
      if (!set_lost[s])
        last_set = s;
    if (last_set >= 0) begin
      last_seq = set_seq[last_set];
      status_final(last_seq);
    end
    if (status_coverage)
      for (int s = 0; s < set_count; s++)
        if (!set_lost[s] && status_seen[set_seq[s]] != '1)
          fail($sformatf("status of %s (sequence %0d) was never read whole: seen %b",
                         set_label[s], set_seq[s], status_seen[set_seq[s]]));
  endtask

  function automatic int case_set(int k);
    return case_first_set + k;
  endfunction

  // CORE RESET
  // Asserted in the middle of a cycle. Every set that has not left whole is
  // lost, and the sequence goes on from the last reported one.
  task automatic core_reset_assert();
    @(posedge clk_core);
    #(core_period * 0.45);
    rst_core_n = 1'b0;
    junk_always = 1'b1;
    hold_pending = 1'b0;
    for (int s = 0; s < set_count; s++)
      if (!set_lost[s] && set_words_out[s] < SET_WORDS) begin
        set_lost[s] = 1'b1;
        if (set_words_out[s] == 0 && set_seq[s] != 0 && sequence_older(reported_seq, set_seq[s]))
          status_known[set_seq[s]] = 1'b0;
        $display("%0t: %s lost in the core reset after %0d beats and %0d words", $time, set_label[s],
                 set_accepted[s], set_words_out[s]);
      end
    beat_next = beat_tail;
    beat_limit = beat_tail;
    gap_loaded = 1'b0;
    parse_set_open = 1'b0;
    parse_pass_open = 1'b0;
    next_seq = (reported_seq + 1) % 256;
  endtask

  // Released just before the drive point, so that the driver offers the next
  // beat in the first cycle after the reset.
  task automatic core_reset_release();
    @(posedge clk_core);
    #(CORE_DRIVE / 2.0);
    junk_always = 1'b0;
    offer_once = 1'b1;
    rst_core_n = 1'b1;
    core_since_release = 0;
    core_release_time = $realtime;
    measure_ready_rise = config_control[0];
  endtask

  // REGISTER RESET
  task automatic reg_reset_assert();
    stop_polling();
    @(posedge clk_reg);
    #(reg_period * 0.3);
    rst_reg_n = 1'b0;
    for (int i = 0; i < STATUS_REGS; i++)
      status_last_seq[i] = 0;
    enable_written = CONTROL_RESET[0];
    config_control = CONTROL_RESET;
    config_fusion = FUSION_RESET;
    config_decode = DECODE_RESET;
  endtask

  task automatic reg_reset_release();
    @(posedge clk_reg);
    #(REG_DRIVE / 2.0);
    rst_reg_n = 1'b1;
    reg_since_release = 0;
  endtask

  // RUNS
  task automatic set_traffic(int ready, int gaps, int junk, bit noise);
    ready_permille = ready;
    extra_gap_permille = gaps;
    junk_permille = junk;
    idle_noise = noise;
  endtask

  // Cases back to back; each programs its own configuration once the one
  // before has left.
  task automatic run_cases(string first, string second = "");
    start_cases(first, second);
    finish_traffic();
  endtask

  task automatic start_cases(string first, string second = "");
    power_up();
    poll_on = 1'b1;
    status_coverage = 1'b1;
    for (int n = 0; n < 2; n++) begin
      if (n == 1 && second == "")
        break;
      load_case(n == 0 ? first : second, 1'b1);
      settle_config();
      beat_limit = beat_tail;
      wait_sets_done();
    end
  endtask

  task automatic test_workload();
    set_traffic(750, 5, 0, 1'b0);
    run_cases("workload");
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE fuse_cycles %0d", max_fuse_cycles);
    $display("FIGURE iteration_cycles %0d", max_iteration_cycles);
  endtask

  // Lost, inserted and spurious anchors, dropped and filled symbols (R3),
  // then stray beats around the passes of a set.
  task automatic test_align();
    set_traffic(500, 50, 500, 1'b1);
    start_cases("align_anchors");
    build_clear(6);
    void'(append_built_set(4'b1101, 5, "set among stray beats"));
    beat_limit = beat_tail;
    wait_sets_done();
    finish_traffic();
  endtask

  // Votes, ties and filled symbols that must not vote (R4), then the flag
  // boundaries.
  task automatic test_fusion();
    set_traffic(900, 20, 300, 1'b1);
    start_cases("fusion");
    flag_boundaries();
    finish_traffic();
  endtask

  // Row r splits 9 symbols of lane r mod 8 between three passes that hold 0,
  // at the reliabilities in the nibbles of winners, and pass r / 8, which
  // holds another value. Every row of a set at a boundary fails, and no row
  // of the set one step inside it.
  task automatic build_split_rows(int winners, int dissent);
    int row;
    int column;
    int pass;
    int against;
    build_clear(15);
    for (int i = 0; i < 32 * 9 * 4; i++) begin
      row = i / 36;
      column = row % 8 + 8 * ((i / 4) % 9);
      pass = i % 4;
      against = row / 8;
      if (pass == against)
        build_put(pass, row, column, wrong_symbol(), dissent);
      else
        build_put(pass, row, column, 8'd0, (winners >> (4 * (pass > against ? pass - 1 : pass))) & 15);
    end
  endtask

  task automatic flag_boundaries();
    // Split margin 5 and no threshold. Winners' sum 20 (7, 7 and 6) is within
    // the margin of 15 and not of 14.
    program_config(32'd1, 32'h0000_0500, DECODE_RESET);
    settle_config();
    build_split_rows('h677, 15);
    void'(append_built_set(4'b1111, 0, "split at the margin"));
    build_split_rows('h677, 14);
    void'(append_built_set(4'b1111, 0, "split inside the margin"));
    beat_limit = beat_tail;
    wait_sets_done();

    // Threshold 5 and no split margin. Winners' sum 30 leaves a margin of 19
    // against 11, confidence 4, and of 20 against 10, confidence 5.
    program_config(32'd1, 32'h0000_0005, DECODE_RESET);
    settle_config();
    build_split_rows('hAAA, 11);
    void'(append_built_set(4'b1111, 0, "margin below threshold 5"));
    build_split_rows('hAAA, 10);
    void'(append_built_set(4'b1111, 0, "margin at threshold 5"));
    beat_limit = beat_tail;
    wait_sets_done();
  endtask

  // C2 corrections in all lanes of a word, merged into one write (R1), then
  // C2 on rows that C1 left failed.
  task automatic test_decode();
    set_traffic(250, 10, 200, 1'b1);
    start_cases("decode_capacity");
    failed_row_sets();
    finish_traffic();
  endtask

  // One pass at reliability 15. A failed row carries 9 symbols at
  // reliability 4, flagged under the default threshold, and wrong symbols in
  // the words of three groups. Lane l of a group is wrong in errors[l] of the
  // failed rows. In the first group three errors add up to zero, so the
  // column's first syndrome is zero and the solver's first step has nothing
  // to correct.
  task automatic build_failed_rows(int rows [], int flag_column, int groups [], int errors [8]);
    int g;
    int l;
    logic [7:0] value;
    logic [7:0] total;
    build_clear(15);
    for (int i = 0; i < 9 * rows.size(); i++)
      build_put(0, rows[i / 9], flag_column + i % 9, 8'd0, 4);
    for (int i = 0; i < 8 * groups.size(); i++) begin
      g = i / 8;
      l = i % 8;
      total = 8'd0;
      for (int k = 0; k < errors[l]; k++) begin
        value = wrong_symbol();
        if (g == 0 && errors[l] == 3 && k == 2)
          value = total;
        else if (g == 0 && errors[l] == 3 && k == 1 && value == total)
          value = (total == 8'h01) ? 8'h02 : 8'h01;
        total ^= value;
        build_put(0, rows[(l + k + g) % rows.size()], 8 * groups[g] + l, value, 15);
      end
    end
  endtask

  task automatic failed_row_sets();
    int seven [] = '{0, 4, 9, 15, 22, 28, 31};
    int six [] = '{2, 7, 13, 19, 26, 30};
    program_config(32'd1, FUSION_RESET, DECODE_RESET);
    settle_config();

    // seven failed rows: errors only, two or three in each column
    build_failed_rows(seven, 100, '{0, 5, 15}, '{2, 2, 3, 3, 2, 3, 3, 2});
    void'(append_built_set(4'b0001, 0, "seven failed rows"));

    // exactly six: all six erased, every one wrong in most columns
    build_failed_rows(six, 20, '{1, 8, 14}, '{6, 6, 6, 6, 6, 6, 1, 3});
    void'(append_built_set(4'b0001, 0, "six failed rows"));

    codeword_row_set();
    beat_limit = beat_tail;
    wait_sets_done();
  endtask

  function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    product = 8'd0;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= a;
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  // Five rows fail and row 11 holds the C1 generator polynomial as x^60 g(x),
  // which C1 takes as a codeword. In the first C2 pass its 9 columns have one
  // error beside five erasures, 2e + f = 7, and fail. The second C1 pass
  // erases nothing in them, so no row fails and C2 corrects them errors-only.
  // The third C1 pass is clean.
  task automatic codeword_row_set();
    int five [] = '{3, 6, 17, 24, 29};
    int set;
    int words;
    logic [7:0] generator [9];
    logic [7:0] root;
    logic [31:0] values [STATUS_REGS];
    generator[0] = 8'h01;
    for (int j = 1; j < 9; j++)
      generator[j] = 8'h00;
    root = 8'h01;
    for (int i = 0; i < 8; i++) begin
      for (int j = 8; j > 0; j--)
        generator[j] = generator[j - 1] ^ gf_multiply(root, generator[j]);
      generator[0] = gf_multiply(root, generator[0]);
      root = gf_multiply(root, 8'h02);
    end

    build_clear(15);
    foreach (five[i])
      for (int k = 0; k < 9; k++)
        build_put(0, five[i], 100 + k, 8'd0, 4);
    for (int j = 0; j < 9; j++)
      build_put(0, 11, 127 - 60 - j, generator[j], 15);
    set = append_built_passes(4'b0001, 0, "codeword row and five failed rows");

    // columns 59 to 67 lie in words 7 and 8 of row 11
    words = 2;
    for (int i = 0; i < STATUS_REGS; i++)
      values[i] = 32'd0;
    values[0] = {8'd0, 8'd0, 2'b00, 6'd0, 1'b1, 3'd3, 4'b0001};
    values[2] = 32'(words);
    expect_status(set, values);
  endtask

  // Rows beyond erasure capacity, the pass that ends at row 20 (R5), a clean set.
  task automatic test_limits();
    set_traffic(600, 10, 200, 1'b1);
    run_cases("decode_limits", "clean");
  endtask

  // Register map, access timing and the enable bit.
  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] pattern;
    int z1;
    int z2;
    int paused;
    set_traffic(1000, 0, 300, 1'b1);
    power_up();

    // every address after power-up
    for (int a = 0; a < 256; a++) begin
      reg_read(8'(a), value);
      case (8'(a))
        ADDRESS_ID:      expected = {IDENTITY, 8'(lanes)};
        ADDRESS_CONTROL: expected = CONTROL_RESET;
        ADDRESS_FUSION:  expected = FUSION_RESET;
        ADDRESS_DECODE:  expected = DECODE_RESET;
        default:         expected = 32'd0;
      endcase
      if (value !== expected)
        fail($sformatf("register %h reads %h after power-up, expected %h", a, value, expected));
    end

    // fields
    for (int k = 0; k < 12; k++) begin
      pattern = (k == 0) ? 32'hFFFF_FFFF : (k == 1) ? 32'd0 : random_word();
      reg_write(ADDRESS_CONTROL, pattern);
      reg_write(ADDRESS_FUSION, ~pattern);
      expect_read(ADDRESS_CONTROL, stored_value(ADDRESS_CONTROL, pattern), "CONTROL field");
      expect_read(ADDRESS_FUSION, stored_value(ADDRESS_FUSION, ~pattern), "FUSION field");
    end

    // clamp of the iteration limit
    for (int v = 0; v < 8; v++) begin
      pattern = (random_word() & 32'hFFFF_FFF8) | v;
      reg_write(ADDRESS_DECODE, pattern);
      expect_read(ADDRESS_DECODE, (v == 0 || v > 4) ? 32'd4 : v, "iteration limit");
    end

    // read-only and unmapped addresses
    reg_write(ADDRESS_CONTROL, 32'd1);
    reg_write(ADDRESS_FUSION, 32'h0000_1503);
    reg_write(ADDRESS_DECODE, 32'd2);
    for (int pass = 0; pass < 2; pass++) begin
      pattern = (pass == 0) ? 32'hFFFF_FFFF : 32'd0;
      for (int a = 0; a < 256; a++) begin
        if (a >= 1 && a <= 3)
          continue;
        reg_write(8'(a), pattern);
        if (a % 32 == 31) begin
          expect_read(ADDRESS_ID, {IDENTITY, 8'(lanes)}, $sformatf("after writes up to %h", a));
          expect_read(ADDRESS_CONTROL, 32'd1, $sformatf("after writes up to %h", a));
          expect_read(ADDRESS_FUSION, 32'h0000_1503, $sformatf("after writes up to %h", a));
          expect_read(ADDRESS_DECODE, 32'd2, $sformatf("after writes up to %h", a));
          expect_read(ADDRESS_STATUS, 32'd0, $sformatf("after writes up to %h", a));
        end
      end
    end
    for (int i = 0; i < STATUS_REGS; i++)
      expect_read(status_address(i), 32'd0, "status before any set");

    // The enable bit holds off a set that has not opened and, from revision
    // 1.3 on, pauses one that has.
    poll_on = 1'b1;
    status_coverage = 1'b1;
    program_config(32'd0, FUSION_RESET, DECODE_RESET);
    settle_config();
    z1 = append_zero_set(4'b0001, 4, 2, "enable set 1");
    beat_limit = beat_tail;
    repeat (300) @(posedge clk_core);
    if (set_accepted[z1] != 0)
      fail("a beat was accepted with enable at 0 and no set open");
    reg_write(ADDRESS_CONTROL, 32'd1);
    wait_until_accepted(z1, 100);
    reg_write(ADDRESS_CONTROL, 32'd0);
    repeat (300) @(posedge clk_core);
    paused = set_accepted[z1];
    repeat (300) @(posedge clk_core);
    if (paused >= 512 || set_accepted[z1] != paused)
      fail($sformatf("enable at 0 did not pause the open set: %0d beats, then %0d", paused, set_accepted[z1]));
    reg_write(ADDRESS_CONTROL, 32'd1);
    wait_until_accepted(z1, 512);
    reg_write(ADDRESS_CONTROL, 32'd0);

    // The skid buffer may still take a beat offered in the cycle after the
    // closing beat, so the next set is offered a little later.
    repeat (8) @(posedge clk_core);
    z2 = append_zero_set(4'b0001, 4, 2, "enable set 2");
    beat_limit = beat_tail;
    repeat (1500) @(posedge clk_core);
    if (set_accepted[z2] != 0)
      fail("a beat of the next set was accepted with enable at 0");
    reg_write(ADDRESS_CONTROL, 32'd1);
    wait_sets_done();
    repeat (100) @(posedge clk_core);

    // status registers ignore writes
    for (int i = 0; i < STATUS_REGS; i++)
      reg_write(status_address(i), 32'hFFFF_FFFF);
    reg_write(ADDRESS_ID, 32'd0);
    expect_read(ADDRESS_ID, {IDENTITY, 8'(lanes)}, "ID after a write");
    finish_traffic();
  endtask

  // rst_core_n alone, once while a set leaves and once while one decodes,
  // each time with the next set receiving (R6, R7).
  task automatic test_core_reset();
    int leaving;
    int junk;
    logic [31:0] case_fusion;
    set_traffic(300, 10, 300, 1'b1);
    power_up();
    poll_on = 1'b1;
    status_coverage = 1'b1;

    // a set that will be leaving, then a set that stores passes 3 and 0
    load_case("small", 1'b1);
    leaving = case_set(0);
    case_fusion = config_fusion;
    settle_config();
    junk = set_count;
    append_pass(3, 512, 1'b1, 1'b0, 0, 1'b1);
    append_pass(0, 512, 1'b1, 1'b0, 0, 1'b1);
    append_pass(1, 512, 1'b1, 1'b0, 0, 1'b1);
    append_pass(2, 200, 1'b0, 1'b0, 0, 1'b1);
    set_label[junk] = "receiving set";
    beat_limit = beat_tail;

    // a non-default threshold, written once the receiving set has opened
    wait_until_accepted(junk, 1);
    reg_write(ADDRESS_FUSION, {config_fusion[31:3], 3'd1});
    wait_until_accepted(junk, 1100);
    last_progress = core_cycle;
    while (set_words_out[leaving] < LEAVING_WORDS && !failed && core_cycle - last_progress < STALL_LIMIT)
      @(posedge clk_core);
    if (set_words_out[leaving] < LEAVING_WORDS || set_words_out[leaving] >= SET_WORDS)
      fail("bench could not place the core reset while the first set leaves");
    $display("%0t: core reset with %s at word %0d and the next set at beat %0d", $time,
             set_label[leaving], set_words_out[leaving], set_accepted[junk]);
    core_reset_assert();

    // the register file keeps its contents
    expect_read(ADDRESS_FUSION, config_fusion, "FUSION during a core reset");
    repeat (3) @(posedge clk_core);

    // passes 1 and 2 only; stored passes 0 and 3 must not vote, and the set
    // must take the programmed threshold, under which nothing is flagged
    void'(append_zero_set(4'b0110, 2, 1, "set after the first core reset"));
    beat_limit = beat_tail;
    core_reset_release();
    expect_read(ADDRESS_STATUS, status_expected[set_seq[leaving]][0], "SET_STATUS after a core reset");
    wait_sets_done();

    // second reset, with a set decoding
    reg_write(ADDRESS_FUSION, case_fusion);
    settle_config();
    load_case("small", 1'b0);
    leaving = case_set(0);
    junk = set_count;
    append_pass(0, 512, 1'b1, 1'b0, 0, 1'b1);
    append_pass(3, 512, 1'b1, 1'b0, 0, 1'b1);
    append_pass(1, 100, 1'b0, 1'b0, 0, 1'b1);
    set_label[junk] = "second receiving set";
    beat_limit = beat_tail;
    wait_until_accepted(junk, 1);
    reg_write(ADDRESS_FUSION, {config_fusion[31:3], 3'd1});
    wait_until_accepted(junk, 200);
    if (set_words_out[leaving] != 0)
      fail("bench could not place the second core reset: the set had started to leave");
    $display("%0t: core reset with %s decoding and the next set at beat %0d", $time, set_label[leaving], set_accepted[junk]);
    core_reset_assert();
    repeat (4) @(posedge clk_core);
    void'(append_zero_set(4'b0110, 2, 1, "set after the second core reset"));
    beat_limit = beat_tail;
    core_reset_release();
    expect_read(ADDRESS_STATUS, status_expected[reported_seq][0], "SET_STATUS after the second core reset");
    wait_sets_done();

    // Four more resets while C1 corrects four words of every row, each at
    // another point of its correction cycle, then a set that C1 corrects.
    for (int n = 0; n < 4; n++) begin
      build_row_errors(4);
      leaving = append_built_set(4'b0001, 0, $sformatf("set in C1 at core reset %0d", n + 3));
      beat_limit = beat_tail;
      wait_until_accepted(leaving, 512);
      repeat (700 * 8 / lanes + 81 * n) @(posedge clk_core);
      if (set_words_out[leaving] != 0)
        fail($sformatf("bench could not place core reset %0d: the set had started to leave", n + 3));
      core_reset_assert();
      repeat (4) @(posedge clk_core);
      core_reset_release();
    end
    build_row_errors(2);
    void'(append_built_set(4'b0001, 0, "set after the resets in C1"));
    beat_limit = beat_tail;
    wait_sets_done();

    // A reset just after the first word of a set has left. Its status was
    // taken when its decoding ended, so the register file must show it once
    // the core has sent it again.
    leaving = append_zero_set(4'b0001, 4, int'(config_fusion[2:0]), "set reset after its first word");
    beat_limit = beat_tail;
    last_progress = core_cycle;
    while (set_words_out[leaving] == 0 && !failed && core_cycle - last_progress < STALL_LIMIT)
      @(posedge clk_core);
    if (set_words_out[leaving] == 0 || set_words_out[leaving] >= SET_WORDS)
      fail("bench could not place the core reset after the first word");
    $display("%0t: core reset with %s at word %0d", $time, set_label[leaving], set_words_out[leaving]);
    core_reset_assert();
    repeat (4) @(posedge clk_core);
    core_reset_release();
    wait_status(set_seq[leaving], "after a core reset at the first word");
    void'(append_zero_set(4'b0001, 4, int'(config_fusion[2:0]), "set after the reset at the first word"));
    beat_limit = beat_tail;
    finish_traffic();
  endtask

  // Reads SET_STATUS until it shows the sequence, for 64 reads at most.
  task automatic wait_status(int seq, string context_text);
    logic [31:0] value;
    for (int k = 0; k < 64; k++) begin
      reg_read(ADDRESS_STATUS, value);
      if (int'(value[31:24]) == seq)
        break;
    end
    if (value !== status_expected[seq][0])
      fail($sformatf("SET_STATUS %s reads %h, expected %h", context_text, value, status_expected[seq][0]));
  endtask

  // One pass at reliability 15 with wrong symbols in count words of every row.
  task automatic build_row_errors(int count);
    int row;
    int word;
    build_clear(15);
    for (int i = 0; i < 32 * count; i++) begin
      row = i / count;
      word = 4 * (i % count) + row % 4;
      build_put(0, row, 8 * word + (row + i % count) % 8, wrong_symbol(), 15);
    end
  endtask

  // rst_reg_n alone in mid-traffic, with an access pending through the reset
  // and an access in the first cycle after it (R6).
  task automatic test_reg_reset();
    int opening;
    int first;
    int second;
    int third;
    int edges;
    logic [31:0] value;
    set_traffic(400, 10, 300, 1'b1);
    power_up();
    poll_on = 1'b1;
    status_coverage = 1'b1;

    // a case set, then one that opens under threshold 1
    load_case("small", 1'b1);
    opening = case_set(0);
    first = append_zero_set(4'b0001, 4, 1, "set in flight at the first register reset");
    settle_config();
    beat_limit = set_first_beat[first];
    wait_until_accepted(opening, 1);
    reg_write(ADDRESS_FUSION, {config_fusion[31:3], 3'd1});
    settle_config();
    beat_limit = beat_tail;
    wait_until_accepted(first, 150);

    // a read held through the reset is served once it ends
    reg_reset_assert();
    reg_busy = 1'b1;
    @(posedge clk_reg);
    #(REG_DRIVE);
    reg_raise(1'b0, ADDRESS_ID, 32'd0);
    repeat (3) @(posedge clk_reg);
    reg_reset_release();
    reg_complete(value, edges);
    reg_busy = 1'b0;
    if (value !== {IDENTITY, 8'(lanes)})
      fail($sformatf("a read held through a register reset returned %h", value));
    if (edges > 8)
      fail($sformatf("a read held through a register reset took %0d edges after the reset", edges));
    // the host sees reg_ack one edge after the edge that raises it
    if (edges != REG_RESET_ACK_EDGE + 1)
      fail($sformatf("a read held through a register reset got reg_ack on edge %0d, not on edge %0d",
                     edges - 1, REG_RESET_ACK_EDGE));
    expect_read(ADDRESS_CONTROL, CONTROL_RESET, "CONTROL after a register reset");
    expect_read(ADDRESS_FUSION, FUSION_RESET, "FUSION after a register reset");
    expect_read(ADDRESS_DECODE, DECODE_RESET, "DECODE after a register reset");
    poll_on = 1'b1;

    // the next set takes the defaults
    second = append_zero_set(4'b0001, 4, 2, "set after the first register reset");
    beat_limit = beat_tail;
    wait_until_accepted(second, 100);

    // a write in the first cycle after the reset takes effect
    third = append_zero_set(4'b0001, 4, 1, "set after the second register reset");
    beat_limit = set_first_beat[third];
    reg_reset_assert();
    reg_busy = 1'b1;
    repeat (3) @(posedge clk_reg);
    reg_reset_release();
    #(REG_DRIVE / 2.0);
    reg_raise(1'b1, ADDRESS_FUSION, {FUSION_RESET[31:3], 3'd1});
    reg_complete(value, edges);
    reg_busy = 1'b0;
    config_fusion = stored_value(ADDRESS_FUSION, {FUSION_RESET[31:3], 3'd1});
    if (edges > 8)
      fail($sformatf("a write in the first cycle after a register reset took %0d edges", edges));
    if (edges != REG_RESET_ACK_EDGE + 1)
      fail($sformatf("a write in the first cycle after a register reset got reg_ack on edge %0d, not on edge %0d",
                     edges - 1, REG_RESET_ACK_EDGE));
    expect_read(ADDRESS_FUSION, config_fusion, "FUSION written in the first cycle after a register reset");
    poll_on = 1'b1;
    settle_config();
    beat_limit = beat_tail;
    finish_traffic();
  endtask

  // Configuration written while a set is in flight applies to the next set.
  task automatic test_config();
    logic [31:0] fusion;
    logic [31:0] decode;
    int first;
    int second;
    int three [] = '{5, 12, 20};
    set_traffic(800, 10, 200, 1'b1);
    power_up();
    poll_on = 1'b1;
    status_coverage = 1'b1;

    // each set of the case sees a far-off configuration written in flight,
    // and the case's own restored before the next set opens
    load_case("fusion", 1'b1, 2);
    fusion = config_fusion;
    decode = config_decode;
    settle_config();
    for (int k = 0; k < case_set_count; k++) begin
      beat_limit = (k + 1 < case_set_count) ? set_first_beat[case_set(k + 1)] : beat_tail;
      wait_until_accepted(case_set(k), 1);
      reg_write(ADDRESS_FUSION, 32'h0000_3F07);
      reg_write(ADDRESS_DECODE, 32'd1);
      wait_until_accepted(case_set(k), set_close_beat[case_set(k)] - set_first_beat[case_set(k)] + 1);
      reg_write(ADDRESS_FUSION, fusion);
      reg_write(ADDRESS_DECODE, decode);
      settle_config();
    end

    // a threshold written in flight is taken by the next set only
    reg_write(ADDRESS_FUSION, {FUSION_RESET[31:3], 3'd1});
    settle_config();
    first = append_zero_set(4'b0001, 4, 1, "set opened before a threshold write");
    second = append_zero_set(4'b0001, 4, 3, "set opened after it");
    beat_limit = set_first_beat[second];
    wait_until_accepted(first, 1);
    reg_write(ADDRESS_FUSION, {FUSION_RESET[31:3], 3'd3});
    settle_config();
    beat_limit = beat_tail;
    wait_sets_done();

    // An iteration limit written after these sets have left is taken by the
    // next set, and one written while that set is in flight by the set after
    // it. Three failed rows hold wrong symbols that C2 corrects, so a limit
    // of 1 stops after the first C2 pass and shows in SET_STATUS.
    build_failed_rows(three, 40, '{3}, '{1, 1, 1, 1, 1, 1, 1, 1});
    reg_write(ADDRESS_DECODE, 32'd1);
    settle_config();
    first = append_built_set(4'b0001, 0, "set opened under limit 1");
    beat_limit = beat_tail;
    wait_until_accepted(first, 1);
    reg_write(ADDRESS_DECODE, 32'd4);
    settle_config();
    void'(append_built_set(4'b0001, 0, "set opened after limit 4"));
    beat_limit = beat_tail;
    finish_traffic();
  endtask

  // REVISION 1.3
  // ID reads version 0x02, and a write of 0 to the iteration limit stores 4.
  // The first set needs two iterations and is opened under a limit of 1.
  // Limit 0 is then written over it, and the sets of case limit_zero need 4
  // and 2 iterations.
  task automatic test_revision();
    int three [] = '{5, 12, 20};
    logic [31:0] pattern;
    set_traffic(800, 10, 200, 1'b1);
    power_up();
    expect_read(ADDRESS_ID, {IDENTITY, 8'(lanes)}, "ID of revision 1.3");

    for (int v = 0; v < 8; v++) begin
      pattern = (random_word() & 32'hFFFF_FFF8) | v;
      reg_write(ADDRESS_DECODE, pattern);
      expect_read(ADDRESS_DECODE, (v == 0 || v > 4) ? 32'd4 : v, $sformatf("iteration limit written as %0d", v));
    end
    reg_write(ADDRESS_DECODE, 32'd1);
    expect_read(ADDRESS_DECODE, 32'd1, "iteration limit written as 1");
    reg_write(ADDRESS_DECODE, 32'd0);
    expect_read(ADDRESS_DECODE, 32'd4, "iteration limit written as 0 after 1");

    poll_on = 1'b1;
    status_coverage = 1'b1;
    reg_write(ADDRESS_DECODE, 32'd1);
    settle_config();
    build_failed_rows(three, 40, '{3}, '{1, 1, 1, 1, 1, 1, 1, 1});
    void'(append_built_set(4'b0001, 0, "set opened under limit 1"));
    beat_limit = beat_tail;
    wait_sets_done();

    load_case("limit_zero", 1'b1);
    if (config_decode != 32'd4)
      fail($sformatf("case limit_zero programs DECODE %h, which must store 4", config_decode));
    settle_config();
    beat_limit = beat_tail;
    finish_traffic();
  endtask

  // Pauses a set by writing enable 0, and returns the beats accepted before
  // rc_ready fell. It returns once the 64-cycle limit has passed, so the
  // monitor above already judges rc_ready.
  int pauses = 0;

  task automatic pause_begin(output int taken);
    reg_write(ADDRESS_CONTROL, 32'd0);
    while ($realtime <= enable_low_time + 64.0 * core_period + 0.001 && !failed)
      @(posedge clk_core);
    #(CORE_DRIVE / 4.0);
    taken = stretch_next;
    pauses++;
  endtask

  // Holds the pause, in which no beat may be taken, and ends it. With
  // check_rise, nothing else holds rc_ready low, so it must rise within 64
  // cycles of the write of 1.
  task automatic pause_end(int hold, bit check_rise);
    int accepted;
    bit rose;
    accepted = beat_next;
    repeat (hold) @(posedge clk_core);
    if (beat_next != accepted)
      fail($sformatf("%0d beats were taken while enable was 0", beat_next - accepted));
    reg_write(ADDRESS_CONTROL, 32'd1);
    rose = ready_high_time > enable_high_time;
    while (!rose && $realtime <= enable_high_time + 64.0 * core_period + 0.001) begin
      @(posedge clk_core);
      rose = rc_ready === 1'b1;
    end
    if (check_rise && !rose)
      fail("rc_ready is still low 64 clk_core cycles after enable was written 1");
  endtask

  // A pause that began in a fill: its low stretch started right after the
  // beat whose anchor fills (bit 109 in the case), or the one after it.
  function automatic bit began_in_fill(int taken);
    for (int i = taken - 2; i < taken; i++)
      if (i >= 0 && beat_vec[i][109])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void same_set(int first, int second);
    for (int w = 0; w < SET_WORDS; w++)
      if (word_vec[set_word_base[first] + w] !== word_vec[set_word_base[second] + w])
        fail($sformatf("%s and %s differ in word %0d", set_label[first], set_label[second], w));
    for (int i = 0; i < STATUS_REGS; i++)
      if (status_expected[set_seq[first]][i][23:0] !== status_expected[set_seq[second]][i][23:0])
        fail($sformatf("%s and %s differ in status register %h", set_label[first], set_label[second], status_address(i)));
  endfunction

  task automatic wait_words_out(int set);
    last_progress = core_cycle;
    while (set_words_out[set] < SET_WORDS && !failed) begin
      @(posedge clk_core);
      if (core_cycle - last_progress > STALL_LIMIT) begin
        stall_report();
        return;
      end
    end
  endtask

  // Enable at 0 inside an open set (revision 1.3). The case sends one set
  // straight through and then the same beats with pauses, which must give
  // the same words and status.
  task automatic test_pause();
    int reference;
    int paused;
    int early;
    int closing;
    int next;
    int taken;
    int mark;
    int in_fill = 0;
    int in_stream = 0;
    int at_pass_close = 0;
    int after_pass_close = 0;
    int at_set_close = 0;
    int delays [6] = '{0, 15, 30, 45, 60, 75};
    int pass_ends [$];
    set_traffic(700, 0, 300, 1'b1);
    power_up();
    poll_on = 1'b1;
    status_coverage = 1'b1;
    load_case("enable_pause", 1'b1);
    reference = case_set(0);
    paused = case_set(1);
    early = case_set(2);
    same_set(reference, paused);
    settle_config();

    beat_limit = set_first_beat[paused];
    wait_until_accepted(reference, set_close_beat[reference] - set_first_beat[reference] + 1);

    // Ten pauses while pass 0 streams, one every 37 beats. Its rows end
    // early and fill, so a pause may begin in a fill with both skid entries
    // taken, or while beats stream with one in flight.
    beat_limit = set_first_beat[early];
    for (int k = 0; k < 10; k++) begin
      wait_until_accepted(paused, 20 + 37 * k);
      pause_begin(taken);
      if (began_in_fill(taken))
        in_fill++;
      else
        in_stream++;
      pause_end(150, 1'b1);
    end

    // one pause 40 beats ahead of the rule 2 refill in pass 1, then three
    // pulses of 0 and 1 shorter than the crossing
    mark = -1;
    for (int i = set_first_beat[paused]; i <= set_close_beat[paused]; i++)
      if (beat_vec[i][109])
        mark = i - set_first_beat[paused];
    if (mark < 40)
      fail("case enable_pause: the paused set has no fill mark in pass 1");
    wait_until_accepted(paused, mark - 40);
    pause_begin(taken);
    if (began_in_fill(taken))
      in_fill++;
    else
      in_stream++;
    pause_end(150, 1'b1);
    for (int k = 0; k < 3; k++) begin
      wait_until_accepted(paused, mark + 30 + 50 * k);
      reg_write(ADDRESS_CONTROL, 32'd0);
      reg_write(ADDRESS_CONTROL, 32'd1);
    end
    wait_until_accepted(paused, set_close_beat[paused] - set_first_beat[paused] + 1);

    // Six passes end early, each filled for six rows before it closes, and
    // none is the last. Each pause is written 15 cycles later after its
    // pass's last beat than the one before, so that enable reaches the core
    // before the close or, for the latest, in the next pass.
    for (int i = set_first_beat[early]; i < set_close_beat[early]; i++)
      if (beat_vec[i][107])
        pass_ends.push_back(i);
    if (pass_ends.size() != 6)
      fail($sformatf("case enable_pause: %0d passes end early, expected 6", pass_ends.size()));
    beat_limit = set_close_beat[early] + 1;
    foreach (pass_ends[k]) begin
      wait_until_accepted(early, pass_ends[k] - set_first_beat[early] + 1);
      repeat (delays[k]) @(posedge clk_core);
      pause_begin(taken);
      if (taken >= pass_ends[k] + 1 && taken <= pass_ends[k] + 3)
        at_pass_close++;
      else
        after_pass_close++;
      pause_end(200, 1'b1);
    end
    wait_until_accepted(early, set_close_beat[early] - set_first_beat[early] + 1);

    // A pause at the close of a set: the first write comes 30 beats ahead
    // of the closing beat, the second right after it. A set closed in the
    // pause must fuse, decode and leave, while the next set waits.
    for (int k = 0; k < 2; k++) begin
      closing = append_zero_set(4'b0001, 8, 2, $sformatf("set %0d closed near a pause", k + 1));
      next = append_zero_set(4'b0001, 8, 2, $sformatf("set %0d after a pause at a close", k + 1));
      beat_limit = set_first_beat[next];
      wait_until_accepted(closing, (k == 0) ? 482 : 512);
      pause_begin(taken);
      if (set_accepted[closing] == 512) begin
        at_set_close++;
        repeat (8) @(posedge clk_core);
        beat_limit = beat_tail;
        wait_words_out(closing);
        if (set_accepted[next] != 0)
          fail($sformatf("%0d beats of the next set were taken while enable was 0", set_accepted[next]));
        pause_end(200, 1'b1);
      end
      else begin
        pause_end(200, 1'b1);
        wait_until_accepted(closing, 512);
        repeat (8) @(posedge clk_core);
        beat_limit = beat_tail;
      end
      wait_sets_done();
    end

    // A core reset in a pause loses the set, and rc_ready stays low after
    // the reset until enable is 1.
    closing = append_zero_set(4'b0011, 8, 2, "set lost in a core reset while paused");
    beat_limit = beat_tail;
    wait_until_accepted(closing, 600);
    pause_begin(taken);
    repeat (100) @(posedge clk_core);
    core_reset_assert();
    repeat (4) @(posedge clk_core);
    next = append_zero_set(4'b0110, 8, 2, "set after a core reset while paused");
    beat_limit = beat_tail;
    core_reset_release();
    repeat (400) @(posedge clk_core);
    if (set_accepted[next] != 0)
      fail("a beat was taken after a core reset with enable at 0");
    pause_end(0, 1'b1);
    finish_traffic();

    $display("pause: %0d pauses, %0d began in a fill and %0d while beats streamed, %0d at a pass close and %0d after it, %0d at a set close, %0d edges judged with enable at 0",
             pauses, in_fill, in_stream, at_pass_close, after_pass_close, at_set_close, enable_low_cycles);
    if (in_fill == 0 || in_stream == 0)
      fail("bench could not place a pause both in a fill and while beats stream");
    if (at_pass_close == 0)
      fail("bench could not place a pause at the close of a pass");
    if (at_set_close == 0)
      fail("bench could not place a pause at the close of a set");
  endtask

  // Four-state check that no output is unknown once reset has acted.
  task automatic test_xcheck();
    logic [31:0] value;
    set_traffic(1000, 0, 0, 1'b0);
    power_up();
    xcheck_all = 1'b1;
    repeat (300) @(posedge clk_core);
    expect_read(ADDRESS_STATUS, 32'd0, "SET_STATUS after power-up");
    repeat (20) @(posedge clk_core);
    if (rc_ready !== 1'b1)
      fail("rc_ready is not high after power-up");
    if (unknown_outputs != "")
      fail($sformatf("outputs unknown after reset: %s", unknown_outputs));
  endtask

  // MAIN
  initial begin
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    config_control = CONTROL_RESET;
    config_fusion = FUSION_RESET;
    config_decode = DECODE_RESET;
    for (int q = 0; q < 256; q++) begin
      status_known[q] = 1'b0;
      status_seen[q] = '0;
      status_owner[q] = 0;
    end
    for (int i = 0; i < STATUS_REGS; i++)
      status_last_seq[i] = 0;
    next_seq = 1;
    reported_seq = 0;
    lanes = 8;
    wait (setup_done);
    $display("test %s, seed %0d, clk_core %0.3f ns, clk_reg %0.1f ns from %0.2f ns", test_name, seed,
             core_period, reg_period, reg_phase);

    case (test_name)
      "workload":   test_workload();
      "align":      test_align();
      "fusion":     test_fusion();
      "decode":     test_decode();
      "limits":     test_limits();
      "regs":       test_regs();
      "core_reset": test_core_reset();
      "reg_reset":  test_reg_reset();
      "config":     test_config();
      "revision":   test_revision();
      "pause":      test_pause();
      "xcheck":     test_xcheck();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    if (!failed) begin
      $display("%s: %0d sets, %0d words, %0d beats, %0d register accesses, %0d status reads, %0d core cycles",
               test_name, set_count, words_total, beats_accepted, reg_accesses, status_reads, core_cycle);
      if (max_iteration_set != "")
        $display("%s at %0d lanes: ITER_CYCLES at most %0d of %0d (%s), DECODE_CYCLES nearest its bound %0d of %0d (%s)",
                 test_name, lanes, max_iteration_cycles, 1100 * 8 / lanes, max_iteration_set,
                 max_decode_cycles, max_decode_limit, max_decode_set);
      $display("BENCH PASS");
      $finish;
    end
  end

  // scan inputs move in functional mode and must change nothing
  initial begin
    wait (setup_done);
    forever begin
      @(posedge clk_core);
      #(CORE_DRIVE);
      if (test_name != "workload" && test_name != "xcheck")
        scan_in = 8'(random_word());
    end
  end

endmodule
