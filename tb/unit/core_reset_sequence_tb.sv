// Sequence numbers of the sets after a core reset that falls around a status transfer.
`timescale 1ns/1ps

module core_reset_sequence_tb #(
  parameter int LANES = 4
);

  localparam logic [31:0] IDENTITY = {24'h5246_02, 8'(LANES)};
  localparam real         REG_PERIOD = 20.0;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;
  logic rst_core_n;
  logic rst_reg_n;

  always #4.1665 clk_core = ~clk_core;
  always #10.0   clk_reg  = ~clk_reg;

  realtime reg_edge = 0.0;

  always @(posedge clk_reg) begin
    reg_edge = $realtime;
  end

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endtask

  // DESIGN UNDER TEST
  logic        rc_valid = 1'b0;
  logic        rc_ready;
  logic [63:0] rc_data = 64'd0;
  logic [31:0] rc_rel = 32'd0;
  logic [7:0]  rc_anchor = 8'd0;
  logic [1:0]  rc_pass = 2'd0;
  logic        rc_first = 1'b0;
  logic        rc_last = 1'b0;
  logic        rc_final = 1'b0;
  logic        cd_valid;
  logic        cd_ready = 1'b0;
  logic [63:0] cd_data;
  logic [7:0]  cd_status;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [7:0]  reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  rfe #(.LANES (LANES)) u_rfe (
    .clk_core, .rst_core_n, .clk_reg, .rst_reg_n,
    .rc_valid, .rc_ready, .rc_data, .rc_rel, .rc_anchor, .rc_pass,
    .rc_first, .rc_last, .rc_final,
    .cd_valid, .cd_ready, .cd_data, .cd_status,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (8'd0), .scan_out
  );

  // PROBES
  wire       status_load    = u_rfe.u_iter.status_load;
  wire       status_request = u_rfe.u_regs.u_core.u_status_send.request;
  wire [7:0] held_sequence  = u_rfe.u_regs.u_core.u_status_send.held[7:0];
  wire       core_config    = u_rfe.u_regs.u_core.config_valid;
  wire [7:0] core_reported  = u_rfe.u_regs.u_core.reported_sequence;

  // GF(256) AND ENCODING
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] x;
    product = 8'd0;
    x = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product ^= x;
      end
      x = x[7] ? ((x << 1) ^ 8'h1d) : (x << 1);
    end
    return product;
  endfunction

  // generator with roots alpha^0 .. alpha^(parity-1), g[parity] = 1
  function automatic void generator(input int parity, output logic [7:0] g [0:8]);
    logic [7:0] root;
    for (int i = 0; i <= 8; i++) begin
      g[i] = 8'd0;
    end
    g[0] = 8'd1;
    root = 8'd1;
    for (int k = 0; k < parity; k++) begin
      for (int i = parity; i >= 1; i--) begin
        g[i] = g[i-1] ^ gf_mul(g[i], root);
      end
      g[0] = gf_mul(g[0], root);
      root = gf_mul(root, 8'd2);
    end
  endfunction

  logic [7:0] symbol [32][128];

  task automatic encode_set();
    logic [7:0] g1 [0:8];
    logic [7:0] g2 [0:8];
    logic [7:0] remainder [0:7];
    logic [7:0] feedback;
    generator(8, g1);
    generator(6, g2);

    for (int r = 0; r < 26; r++) begin
      for (int c = 0; c < 120; c++) begin
        symbol[r][c] = 8'($urandom);
      end
    end

    // rows 0 to 25, parity in columns 120 to 127
    for (int r = 0; r < 26; r++) begin
      for (int j = 0; j < 8; j++) begin
        remainder[j] = 8'd0;
      end
      for (int c = 0; c < 120; c++) begin
        feedback = symbol[r][c] ^ remainder[7];
        for (int j = 7; j >= 1; j--) begin
          remainder[j] = remainder[j-1] ^ gf_mul(feedback, g1[j]);
        end
        remainder[0] = gf_mul(feedback, g1[0]);
      end
      for (int j = 0; j < 8; j++) begin
        symbol[r][127-j] = remainder[j];
      end
    end

    // every column, parity in rows 26 to 31
    for (int c = 0; c < 128; c++) begin
      for (int j = 0; j < 6; j++) begin
        remainder[j] = 8'd0;
      end
      for (int r = 0; r < 26; r++) begin
        feedback = symbol[r][c] ^ remainder[5];
        for (int j = 5; j >= 1; j--) begin
          remainder[j] = remainder[j-1] ^ gf_mul(feedback, g2[j]);
        end
        remainder[0] = gf_mul(feedback, g2[0]);
      end
      for (int j = 0; j < 6; j++) begin
        symbol[31-j][c] = remainder[j];
      end
    end
  endtask

  // syndrome check of the bench's own encoding
  task automatic check_encoding();
    logic [7:0] power;
    logic [7:0] sum;
    for (int r = 0; r < 32; r++) begin
      power = 8'd1;
      for (int i = 0; i < 8; i++) begin
        sum = 8'd0;
        for (int c = 0; c < 128; c++) begin
          sum = gf_mul(sum, power) ^ symbol[r][c];
        end
        if (sum != 0) begin
          fail($sformatf("bench encoding: row %0d syndrome %0d", r, i));
        end
        power = gf_mul(power, 8'd2);
      end
    end
  endtask

  // SET MARKERS
  // Every set carries the same codeword. Set s is sent as pass s % 4 with
  // 1 + s / 4 strong wrong symbols, each in a word of its own, so C1 writes
  // that many words and the pass mask with C1_WORDS names the set.
  localparam int MAX_SETS = 400;

  function automatic int error_count(input int set);
    return 1 + set / 4;
  endfunction

  function automatic bit strong_error(input int set, input int row, input int column);
    for (int e = 0; e < error_count(set); e++) begin
      int r;
      int slot;
      r    = e % 26;
      slot = e / 26;
      if (row == r && column == 8 * ((r + 4 * slot) % 15) + r % 8) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // -1 where the status fields name no set
  function automatic int marked_set(input logic [3:0] pass_mask, input logic [15:0] words);
    int pass;
    case (pass_mask)
      4'b0001: pass = 0;
      4'b0010: pass = 1;
      4'b0100: pass = 2;
      4'b1000: pass = 3;
      default: return -1;
    endcase
    if (words == 0 || words > MAX_SETS / 4) begin
      return -1;
    end
    return 4 * (int'(words) - 1) + pass;
  endfunction

  function automatic logic [31:0] set_status(input int set, input logic [7:0] number);
    return {number, 8'd0, 2'd0, 6'd0, 1'b1, 3'd1, 4'b0001 << (set % 4)};
  endfunction

  function automatic logic [31:0] c1_words(input int set, input logic [7:0] number);
    return {number, 8'd0, 16'(error_count(set))};
  endfunction

  // READ CHANNEL
  task automatic send_pass(input int set);
    @(posedge clk_core);
    #1;
    for (int beat = 0; beat < 512; beat++) begin
      int row;
      int word;
      row  = beat / 16;
      word = beat % 16;
      while ($urandom_range(0, 7) == 0) begin
        rc_valid = 1'b0;
        @(posedge clk_core);
        #1;
      end
      rc_valid = 1'b1;
      for (int l = 0; l < 8; l++) begin
        int column;
        column = 8 * word + l;
        rc_data[8*l+:8] = symbol[row][column];
        rc_rel[4*l+:4]  = 4'hf;
        if (strong_error(set, row, column)) begin
          rc_data[8*l+:8] = symbol[row][column] ^ 8'h81;
        end
      end
      rc_anchor = (word == 0) ? 8'h01 : 8'h00;
      rc_pass   = 2'(set % 4);
      rc_first  = (beat == 0);
      rc_last   = (beat == 511);
      rc_final  = (beat == 511);

      // rc_ready is a register, so its value at mid-cycle decides the edge
      forever begin
        @(negedge clk_core);
        if (rc_ready) begin
          break;
        end
        @(posedge clk_core);
      end
      @(posedge clk_core);
      #1;
    end
    rc_valid = 1'b0;
  endtask

  // CORRECTED DATA
  // A core reset drops the words of a set not fully sent, so the count of
  // the set's words restarts with it.
  int set_words = 0;
  int sets_out = 0;

  always @(posedge clk_core) begin
    cd_ready <= ($urandom_range(0, 3) != 0);
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      set_words <= 0;
    end else if (cd_valid && cd_ready) begin
      logic [63:0] expected;
      int row;
      int word;
      row  = set_words / 15;
      word = set_words % 15;
      for (int l = 0; l < 8; l++) begin
        expected[8*l+:8] = symbol[row][8*word+l];
      end
      if (cd_data !== expected || cd_status !== 8'd0) begin
        fail($sformatf("word %0d of a set: %h %h, expected 00 %h", set_words, cd_status, cd_data, expected));
      end
      if (set_words == 389) begin
        set_words <= 0;
        sets_out  <= sets_out + 1;
      end else begin
        set_words <= set_words + 1;
      end
    end
  end

  // NUMBERS TAKEN BY THE REGISTER SIDE
  // Every status the register side holds is logged against the set that its
  // fields name, and a number may name one set only. Numbering restarts at 1
  // only where both domains were reset, and the log then starts again.
  int         numbered_set [int];
  bit         restart_allowed = 0;
  logic [7:0] taken_sequence = 8'd0;
  int         taken_set = -1;

  always @(posedge clk_reg) begin
    if (u_rfe.u_regs.u_port.status_valid === 1'b1) begin
      logic [301:0] status;
      int set;
      status = u_rfe.u_regs.u_port.status;
      set = marked_set(status[11:8], status[45:30]);
      if (status[7:0] !== taken_sequence || set != taken_set) begin
        taken_sequence <= status[7:0];
        taken_set      <= set;
        if (set < 0) begin
          fail($sformatf("register side holds sequence %0d with fields of no set (mask %b, %0d C1 words)",
                         status[7:0], status[11:8], status[45:30]));
        end else begin
          if (status[7:0] == 8'd1 && restart_allowed) begin
            numbered_set.delete();
            restart_allowed = 0;
          end
          if (numbered_set.exists(int'(status[7:0])) && numbered_set[int'(status[7:0])] != set) begin
            fail($sformatf("sequence %0d shown for two sets, sets %0d and %0d of the run",
                           status[7:0], numbered_set[int'(status[7:0])], set));
          end
          numbered_set[int'(status[7:0])] = set;
        end
      end
    end
  end

  // REGISTER PORT
  task automatic reg_access(input bit write, input logic [7:0] address,
                            input logic [31:0] data, output logic [31:0] value);
    @(posedge clk_reg);
    #1;
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    do begin
      @(posedge clk_reg);
      #1;
    end while (!reg_ack);
    value = reg_rdata;
    reg_req = 1'b0;
    do begin
      @(posedge clk_reg);
      #1;
    end while (reg_ack);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_access(1'b0, address, 32'd0, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  // SETS
  int          next_set = 0;
  int          sets_done = 0;
  logic [31:0] shown = 32'd0;

  // Sends the next set, polls SET_STATUS until it changes and checks the
  // number against each of the accepted ones, then waits for the set's words.
  task automatic run_set(input logic [7:0] accepted [$], output logic [7:0] number);
    logic [31:0] value;
    int set;
    int polls;
    bit accepted_seen;
    set = next_set++;
    send_pass(set);
    polls = 0;
    do begin
      reg_access(1'b0, 8'h10, 32'd0, value);
      polls++;
    end while (value === shown && polls < 5000);
    number = value[31:24];
    accepted_seen = 0;
    foreach (accepted[i]) begin
      if (value === set_status(set, accepted[i])) begin
        accepted_seen = 1;
      end
    end
    if (!accepted_seen) begin
      fail($sformatf("set %0d: SET_STATUS reads %h, expected %h", set, value, set_status(set, accepted[0])));
    end
    reg_expect(8'h11, c1_words(set, number), $sformatf("set %0d", set));
    shown = value;
    sets_done++;
    wait (sets_out == sets_done);
  endtask

  // Once the core has its configuration again, SET_STATUS is read until it
  // gives the same value eight times in a row.
  task automatic settled_status(output logic [31:0] value);
    logic [31:0] previous;
    int same;
    wait (rc_ready === 1'b1);
    repeat (20) @(posedge clk_reg);
    previous = 32'hffff_ffff;
    same = 0;
    while (same < 8) begin
      reg_access(1'b0, 8'h10, 32'd0, value);
      same = (value === previous) ? same + 1 : 0;
      previous = value;
    end
  endtask

  // TRIALS
  // A set ends and its snapshot is loaded into the status crossing. The core
  // reset starts OFFSET clk_core cycles after the edge on which the status
  // request rises, or on which status_load rises for a reset before the
  // request, and lasts LENGTH cycles. The set is lost, and the next set must
  // take the number after the last one the register side took. A follow-up
  // reset of the register side, or of the core again, starts on the first
  // edge of its clock after the core's first configuration copy. With
  // RESET_ON_COPY the register side is reset one cycle after it copies the
  // lost set's status late, before a configuration can carry that number to
  // the core, and as with REGISTER_RESET where it makes no such copy.
  localparam int ALONE             = 0;
  localparam int REGISTER_RESET    = 1;
  localparam int SECOND_CORE_RESET = 2;
  localparam int RESET_ON_COPY     = 3;

  int trials = 0;
  int failed_trials = 0;
  int late_copies = 0;
  int resets_on_copy = 0;
  int phase_hits [12];

  function automatic string verdict(input bit passed);
    if (passed) begin
      return "pass";
    end
    return "FAIL";
  endfunction

  task automatic trial(input string label, input bit from_snapshot, input int offset, input int length,
                       input int follow_up, input int delay = 0);
    logic [31:0] value;
    logic [7:0]  shown_before;
    logic [7:0]  shown_after;
    logic [7:0]  next_number;
    logic [7:0]  expected [$];
    logic [7:0]  copied = 8'd0;
    logic [7:0]  register_last = 8'd0;
    string       lost;
    string       follow;
    string       late = "";
    logic [7:0]  lost_number;
    bit          lost_loaded;
    bit          copy_seen;
    real         phase;
    int          set;
    int          errors_before;

    errors_before = errors;
    shown_before = shown[31:24];
    lost_number = shown_before + 8'd1;
    set = next_set++;
    repeat (delay) @(posedge clk_core);
    send_pass(set);

    if (from_snapshot) begin
      @(posedge status_load);
      #1;
    end else begin
      // a resend of the older status may rise first
      do begin
        @(posedge status_request);
        #1;
      end while (held_sequence !== lost_number);
    end
    repeat (offset) begin
      @(posedge clk_core);
      #1;
    end

    lost_loaded = held_sequence === lost_number;
    if (lost_loaded) begin
      lost = $sformatf("lost set %0d loaded", held_sequence);
    end else begin
      lost = "lost set not loaded";
    end
    phase = $realtime - reg_edge;
    if (!from_snapshot && follow_up == ALONE && delay == 0) begin
      phase_hits[int'($floor(phase * 12.0 / REG_PERIOD)) % 12]++;
    end
    rst_core_n = 1'b0;
    repeat (length) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;

    follow = "";
    copy_seen = 0;
    if (follow_up == RESET_ON_COPY && lost_loaded) begin
      for (int k = 0; k < 40 && !copy_seen; k++) begin
        @(posedge clk_reg);
        #1;
        copy_seen = u_rfe.u_regs.u_port.status_valid === 1'b1 && u_rfe.u_regs.u_port.status[7:0] === lost_number;
      end
      if (copy_seen) begin
        @(posedge clk_reg);
        #1;
        register_last = u_rfe.u_regs.u_port.status[7:0];
        rst_reg_n = 1'b0;
        repeat (3) @(posedge clk_reg);
        #1;
        rst_reg_n = 1'b1;
        reg_access(1'b1, 8'h03, 32'd1, value);
        follow = $sformatf(", register side reset a cycle after its late copy of %0d", register_last);
        resets_on_copy++;
      end
    end

    wait (core_config === 1'b1);
    copied = core_reported;
    if (follow_up == REGISTER_RESET || (follow_up == RESET_ON_COPY && !copy_seen)) begin
      @(posedge clk_reg);
      #1;
      if (u_rfe.u_regs.u_port.status_valid === 1'b1) begin
        register_last = u_rfe.u_regs.u_port.status[7:0];
      end
      rst_reg_n = 1'b0;
      repeat (3) @(posedge clk_reg);
      #1;
      rst_reg_n = 1'b1;
      reg_access(1'b1, 8'h03, 32'd1, value);
      follow = $sformatf(", register side reset holding %0d", register_last);
    end else if (follow_up == SECOND_CORE_RESET) begin
      @(posedge clk_core);
      #1;
      rst_core_n = 1'b0;
      @(posedge clk_core);
      #1;
      rst_core_n = 1'b1;
      follow = ", core reset again";
    end

    settled_status(value);
    shown_after = value[31:24];
    if (value !== 32'd0 && value !== set_status(set - 1, shown_before)
        && value !== set_status(set, lost_number)) begin
      fail($sformatf("after the core reset SET_STATUS reads %h, the status of neither set %0d nor set %0d",
                     value, set - 1, set));
    end
    shown = value;

    // the register side took the lost set's number after the core copied the older one
    if (lost_loaded && copied !== lost_number
        && (follow_up == REGISTER_RESET || follow_up == RESET_ON_COPY ? register_last : shown_after) === lost_number) begin
      late_copies++;
      late = ", late copy";
    end

    // A register reset after the core's first copy keeps the number that the
    // register side held; 1 is due only where it held none.
    if (follow_up == REGISTER_RESET || follow_up == RESET_ON_COPY) begin
      expected = '{register_last + 8'd1};
    end else begin
      expected = '{shown_after + 8'd1};
    end
    run_set(expected, next_number);

    trials++;
    failed_trials += (errors != errors_before);
    $display("trial %0d %s: offset %0d, length %0d, %0.1f ns after a clk_reg edge: shown %0d, %s, core copied %0d%s%s, shown %0d after the resets, next set %0d, expected %0d: %s",
             trials, label, offset, length, phase, shown_before, lost, copied, follow, late, shown_after, next_number,
             expected[0], verdict(errors == errors_before));
  endtask

  // SNAPSHOT TIMING
  // Cycles from the edge that accepts a set's last beat to the rise of its
  // status snapshot, so that a register reset can be placed a given number
  // of cycles before the next set's snapshot.
  localparam real CORE_PERIOD = 8.333;

  realtime last_beat_time = 0.0;
  int      snapshot_latency = 0;

  always @(posedge clk_core) begin
    if (rc_valid && rc_ready && rc_last) begin
      last_beat_time = $realtime;
    end
  end

  always @(posedge status_load) begin
    snapshot_latency = int'(($realtime - last_beat_time) / CORE_PERIOD);
  end

  // CONFIGURATIONS WITHOUT A NUMBER
  // Whether the core's last configuration copy before a snapshot, while it
  // numbers from the register side after a core reset, carried no number, as
  // after a register reset. Those snapshots are the ones that a count taken
  // from such a copy numbers wrongly.
  wire core_copy    = u_rfe.u_regs.u_core.config_copy;
  wire core_report  = u_rfe.u_regs.u_core.reported_valid;
  wire core_resumes = u_rfe.u_regs.u_core.resuming;

  bit blank_copy = 0;
  bit blank_at_snapshot = 0;

  always @(posedge clk_core) begin
    if (core_copy && core_resumes) begin
      blank_copy <= !core_report;
    end
  end

  always @(posedge status_load) begin
    blank_at_snapshot = blank_copy;
  end

  // REGISTER RESETS AROUND A CORE RESET
  // Sets one after another, a core reset, and the next set with a register
  // reset released LEAD cycles before its snapshot is due. With LOST the
  // core reset falls 1 ns after a set's snapshot has been loaded into the
  // status crossing and its request has risen, before the register side can
  // sample it, so that set is lost and the register reset comes during the
  // set after it. The
  // first set that ends after the core reset must take 1 more than the
  // number that the register side held when its reset came.
  int blank_trials = 0;
  int lost_blank_trials = 0;

  task automatic register_reset_trial(input string label, input bit lost, input int lead, input int phase);
    logic [31:0] value;
    logic [7:0]  shown_before;
    logic [7:0]  register_last;
    logic [7:0]  expected;
    logic [7:0]  number;
    int          set;
    int          wait_cycles;
    int          errors_before;
    string       lost_text;

    errors_before = errors;
    shown_before = shown[31:24];
    lost_text = "";
    repeat (phase) @(posedge clk_core);
    if (lost) begin
      set = next_set++;
      send_pass(set);
      do begin
        @(posedge status_request);
        #1;
      end while (held_sequence !== shown_before + 8'd1);
      lost_text = $sformatf(", set %0d lost", set);
    end else begin
      @(posedge clk_core);
      #1;
    end
    rst_core_n = 1'b0;
    repeat (2) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    wait (rc_ready === 1'b1);
    repeat (8) @(posedge clk_core);

    set = next_set++;
    wait_cycles = snapshot_latency - lead - 4;
    if (wait_cycles < 0) begin
      fail($sformatf("%s: a register reset %0d cycles before a snapshot %0d cycles after the last beat", label,
                     lead, snapshot_latency));
      wait_cycles = 0;
    end
    send_pass(set);
    repeat (wait_cycles) @(posedge clk_core);
    #1;
    register_last = (u_rfe.u_regs.u_port.status_valid === 1'b1) ? u_rfe.u_regs.u_port.status[7:0] : 8'd0;
    rst_reg_n = 1'b0;
    repeat (4) @(posedge clk_core);
    #1;
    rst_reg_n = 1'b1;
    reg_access(1'b1, 8'h03, 32'd1, value);

    sets_done++;
    wait (sets_out == sets_done);
    settled_status(value);
    expected = register_last + 8'd1;
    number = value[31:24];
    if (value !== set_status(set, expected)) begin
      fail($sformatf("%s: set %0d, SET_STATUS reads %h, expected %h", label, set, value, set_status(set, expected)));
    end
    reg_expect(8'h11, c1_words(set, number), $sformatf("set %0d", set));
    shown = value;

    trials++;
    failed_trials += (errors != errors_before);
    blank_trials += blank_at_snapshot;
    lost_blank_trials += (lost && blank_at_snapshot);
    $display("trial %0d %s: register reset released %0d cycles before the snapshot (%0d after the last beat)%s, shown %0d, register side held %0d, %s, next set %0d, expected %0d: %s",
             trials, label, lead, snapshot_latency, lost_text, shown_before, register_last,
             blank_at_snapshot ? "last copy without a number" : "last copy with a number", number, expected,
             verdict(errors == errors_before));
  endtask

  // A register reset, then a core reset GAP cycles after its release. The
  // next set takes 1 more than the number that the register side holds by
  // then, or, where it holds none, 1 more than the number it held lead its
  // reset, or 1.
  int restarts = 0;
  int continued = 0;
  int emptied = 0;

  task automatic reverse_trial(input int gap);
    logic [31:0] value;
    logic [7:0]  register_last;
    logic [7:0]  number;
    logic [7:0]  accepted [$];
    bit          holds;
    int          errors_before;

    errors_before = errors;
    @(posedge clk_core);
    #1;
    register_last = (u_rfe.u_regs.u_port.status_valid === 1'b1) ? u_rfe.u_regs.u_port.status[7:0] : 8'd0;
    rst_reg_n = 1'b0;
    repeat (4) @(posedge clk_core);
    #1;
    rst_reg_n = 1'b1;
    repeat (gap) @(posedge clk_core);
    #1;
    rst_core_n = 1'b0;
    repeat (2) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    reg_access(1'b1, 8'h03, 32'd1, value);
    settled_status(value);
    holds = (u_rfe.u_regs.u_port.status_valid === 1'b1);
    shown = value;
    if (holds) begin
      accepted = '{value[31:24] + 8'd1};
      continued++;
    end else begin
      accepted = '{register_last + 8'd1, 8'd1};
      restart_allowed = 1;
      emptied++;
    end
    run_set(accepted, number);
    restarts += (number == 8'd1);
    trials++;
    failed_trials += (errors != errors_before);
    $display("trial %0d register reset, then a core reset %0d cycles after its release: register side held %0d, %s, next set %0d, expected %0d%s: %s",
             trials, gap, register_last, holds ? $sformatf("holds %0d again", value[31:24]) : "holds no status",
             number, accepted[0], holds ? "" : " or 1", verdict(errors == errors_before));
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    logic [7:0]  number;
    logic [7:0]  accepted [$];
    int          phases;
    int          far_resets [5] = '{200, 359, 600, 1200, 1500};

    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    encode_set();
    check_encoding();
    // A reset that starts low never falls in a two-state run, and a flop
    // behind a clock gate that is off during reset keeps its start value.
    repeat (4) @(posedge clk_reg);
    rst_reg_n  = 1'b1;
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    rst_reg_n  = 1'b0;
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    rst_reg_n  = 1'b1;
    rst_core_n = 1'b1;

    reg_expect(8'h00, IDENTITY, "ID");
    reg_access(1'b1, 8'h03, 32'd1, value);
    repeat (80) @(posedge clk_core);

    // +wrap: 256 sets, so that the last is numbered 0 as at power-up, then a
    // reset of both domains. The status registers must read 0 until the next
    // set, which is numbered 1.
    if ($test$plusargs("wrap")) begin
      while (sets_done < 256 && errors == 0) begin
        accepted = '{shown[31:24] + 8'd1};
        run_set(accepted, number);
      end
      if (shown[31:24] != 8'd0) begin
        fail($sformatf("set 256 shows sequence %0d, not 0", shown[31:24]));
      end
      restart_allowed = 1;
      @(posedge clk_reg);
      #1;
      rst_reg_n  = 1'b0;
      rst_core_n = 1'b0;
      repeat (4) @(posedge clk_reg);
      rst_reg_n  = 1'b1;
      rst_core_n = 1'b1;
      wait (rc_ready === 1'b1);
      for (int k = 0; k < 40; k++) begin
        for (int r = 0; r < 2; r++) begin
          reg_access(1'b0, 8'h10 + 8'(r), 32'd0, value);
          if (value !== 32'd0) begin
            fail($sformatf("read %0d after a reset of both domains: register %h reads %h, a status from before it",
                           k, 8'(8'h10 + r), value));
          end
        end
      end
      shown = 32'd0;
      accepted = '{8'd1};
      run_set(accepted, number);
      $display("%0d sets, sequence 0 at set 256, status 0 after the reset of both domains, next set %0d", sets_done,
               number);
      if (errors == 0) begin
        $display("PASS core_reset_sequence_tb: wrap, %0d sets", sets_done);
      end else begin
        $display("FAIL core_reset_sequence_tb: wrap, %0d errors", errors);
      end
      $finish;
    end

    // +register: register resets around a core reset, in both orders.
    if ($test$plusargs("register")) begin
      while (shown[31:24] != 8'd3 && errors == 0) begin
        accepted = '{shown[31:24] + 8'd1};
        run_set(accepted, number);
      end
      $display("%0d sets before the trials, sequence %0d shown", sets_done, shown[31:24]);

      // of the defect: released 41 cycles before the first word leaves
      register_reset_trial("of the defect", 0, 10, 0);
      for (int lead = 0; lead <= 150; lead += 3) begin
        register_reset_trial("after a core reset", 0, lead, lead % 12);
      end
      foreach (far_resets[i]) begin
        register_reset_trial("after a core reset", 0, far_resets[i], i);
      end
      for (int lead = 0; lead <= 150; lead += 15) begin
        register_reset_trial("after a lost set", 1, lead, lead % 12);
      end
      register_reset_trial("after a lost set", 1, 359, 0);
      register_reset_trial("after a lost set", 1, 1500, 5);

      for (int gap = 0; gap <= 60; gap += 2) begin
        reverse_trial(gap);
      end

      // a register reset just after a late copy of the lost set's status
      for (int delay = 0; delay < 8; delay++) begin
        for (int offset = 0; offset <= 2; offset++) begin
          trial($sformatf("with a register reset after a late copy, %0d cycles late", delay), 0, offset, 1,
                RESET_ON_COPY, delay);
        end
      end

      $display("%0d trials with the last copy before the snapshot without a number, %0d of them after a lost set",
               blank_trials, lost_blank_trials);
      $display("reverse order: %0d trials with the register side holding a number again, %0d with none, %0d sets numbered 1",
               continued, emptied, restarts);
      if (blank_trials < 10 || lost_blank_trials < 5) begin
        fail("too few trials had the core copy a configuration without a number just before the snapshot");
      end
      if (continued == 0 || restarts == 0) begin
        fail("the reverse order did not reach both outcomes");
      end
      $display("%0d trials with a register reset a cycle after a late copy", resets_on_copy);
      if (resets_on_copy < 2) begin
        fail("too few trials had the register side reset just after a late copy");
      end
      if (sets_out != sets_done) begin
        fail($sformatf("%0d sets sent in full, %0d expected", sets_out, sets_done));
      end
      if (errors == 0) begin
        $display("PASS core_reset_sequence_tb: register, %0d trials, %0d sets", trials, next_set);
      end else begin
        $display("FAIL core_reset_sequence_tb: register, %0d errors, %0d of %0d trials failed, %0d sets", errors,
                 failed_trials, trials, next_set);
      end
      $finish;
    end

    // sets up to sequence 45
    while (shown[31:24] != 8'd45 && errors == 0) begin
      accepted = '{shown[31:24] + 8'd1};
      run_set(accepted, number);
    end
    $display("%0d sets before the trials, sequence %0d shown", sets_done, shown[31:24]);

    trial("of the defect", 0, 1, 1, ALONE);

    // every phase of the reset against clk_reg
    for (int length = 1; length <= 3; length++) begin
      for (int offset = 0; offset <= 12; offset++) begin
        if (length != 1 || offset != 1) begin
          trial("after the request", 0, offset, length, ALONE);
        end
      end
    end

    // The late copy needs a short reset soon after the request, and a
    // request edge close before a clk_reg edge. Each set of these starts
    // DELAY cycles late, so that the request edges fall on other phases.
    for (int delay = 0; delay < 8; delay++) begin
      for (int offset = 0; offset <= 2; offset++) begin
        trial($sformatf("after the request, %0d cycles late", delay), 0, offset, 1, ALONE, delay);
      end
    end

    for (int offset = 0; offset <= 8; offset++) begin
      trial("after the snapshot", 1, offset, 1, ALONE);
    end

    for (int offset = 0; offset <= 4; offset++) begin
      trial("with a second core reset", 0, offset, 1, SECOND_CORE_RESET);
    end

    phases = 0;
    foreach (phase_hits[i]) begin
      phases += (phase_hits[i] > 0);
    end
    $display("resets after the request in %0d of 12 phases of clk_reg: %p", phases, phase_hits);
    if (phases != 12) begin
      fail("the resets after the request missed a phase of clk_reg");
    end

    // the same sets with a register reset after the core's first copy
    trial("of the defect, with a register reset", 0, 1, 1, REGISTER_RESET);
    for (int delay = 0; delay < 8; delay++) begin
      for (int offset = 0; offset <= 2; offset++) begin
        trial($sformatf("with a register reset, %0d cycles late", delay), 0, offset, 1, REGISTER_RESET, delay);
      end
    end

    $display("%0d of %0d trials with a late copy", late_copies, trials);
    if (late_copies == 0) begin
      fail("no trial had the register side take the lost set's number after the core copied the older one");
    end
    if (sets_out != sets_done) begin
      fail($sformatf("%0d sets sent in full, %0d expected", sets_out, sets_done));
    end
    if (errors == 0) begin
      $display("PASS core_reset_sequence_tb: %0d trials, %0d sets", trials, next_set);
    end else begin
      $display("FAIL core_reset_sequence_tb: %0d errors, %0d of %0d trials failed, %0d sets", errors,
               failed_trials, trials, next_set);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #12ms;
    $display("FAIL core_reset_sequence_tb: watchdog, %0d trials, %0d sets", trials, next_set);
    $finish;
  end

endmodule
