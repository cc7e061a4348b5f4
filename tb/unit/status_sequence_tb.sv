// Status numbering of sets that end while the register side is held in reset.
`timescale 1ns/1ps

module status_sequence_tb #(
  parameter int LANES = 4
);

  localparam logic [31:0] IDENTITY = {24'h5246_02, 8'(LANES)};

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;
  logic rst_core_n;
  logic rst_reg_n;

  always #4.1665 clk_core = ~clk_core;
  always #10.0   clk_reg  = ~clk_reg;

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

  localparam int SETS = 5;

  logic [7:0] symbol [32][128];
  logic [7:0] sent [SETS][32][128];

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

  // READ CHANNEL
  // Set s is sent as pass s % 4 with one strong wrong symbol in each of its
  // error rows, so C1 writes one word per row and the set stops clean after
  // its first C2 pass.
  int error_rows [SETS][$] = '{'{5}, '{2, 9}, '{1, 12, 20}, '{3, 8, 14, 25}, '{7}};

  function automatic bit strong_error(int set, int row, int column);
    foreach (error_rows[set][i]) begin
      if (error_rows[set][i] == row && column == 8 * (row % 15) + row % 8) begin
        return 1;
      end
    end
    return 0;
  endfunction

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
        rc_data[8*l+:8] = sent[set][row][column];
        rc_rel[4*l+:4]  = 4'hf;
        if (strong_error(set, row, column)) begin
          rc_data[8*l+:8] = sent[set][row][column] ^ 8'h81;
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
  int words_seen = 0;

  always @(posedge clk_core) begin
    cd_ready <= ($urandom_range(0, 3) != 0);
    if (cd_valid && cd_ready) begin
      logic [63:0] expected;
      int row;
      int word;
      row  = (words_seen % 390) / 15;
      word = words_seen % 15;
      for (int l = 0; l < 8; l++) begin
        expected[8*l+:8] = sent[words_seen / 390][row][8*word+l];
      end
      if (words_seen >= SETS * 390) begin
        fail("more words than sent");
      end else if (cd_data !== expected || cd_status !== 8'd0) begin
        fail($sformatf("word %0d: %h %h, expected 00 %h", words_seen, cd_status, cd_data, expected));
      end
      words_seen <= words_seen + 1;
    end
  end

  // SNAPSHOT TO REGISTERS
  // Time from each snapshot of the core to the register side holding it.
  realtime snapshot_time [$];
  logic [7:0] shown_sequence;

  always @(posedge u_rfe.u_iter.status_load) begin
    snapshot_time.push_back($realtime);
  end

  always @(posedge clk_reg) begin
    if (u_rfe.u_regs.u_port.status_valid === 1'b1 && u_rfe.u_regs.u_port.status[7:0] !== shown_sequence) begin
      shown_sequence <= u_rfe.u_regs.u_port.status[7:0];
      if (snapshot_time.size() > 0) begin
        $display("%0.1f ns: sequence %0d shown %0.1f ns after the latest snapshot", $realtime,
                 u_rfe.u_regs.u_port.status[7:0], $realtime - snapshot_time[$]);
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

  function automatic logic [31:0] set_status(input int set);
    return {8'(set + 1), 8'd0, 2'd0, 6'd0, 1'b1, 3'd1, 4'b0001 << (set % 4)};
  endfunction

  function automatic logic [31:0] c1_words(input int set);
    return {8'(set + 1), 8'd0, 16'(error_rows[set].size())};
  endfunction

  // Polls SET_STATUS until it changes from what it showed before the set,
  // then checks it and C1_WORDS.
  task automatic check_status(input int set, input logic [31:0] shown);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_access(1'b0, 8'h10, 32'd0, value);
      polls++;
    end while (value === shown && polls < 5000);
    if (value !== set_status(set)) begin
      fail($sformatf("set %0d: SET_STATUS reads %h, expected %h", set, value, set_status(set)));
    end
    reg_expect(8'h11, c1_words(set), $sformatf("set %0d", set));
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    logic [31:0] previous [2];
    bit latest_seen;
    int zeros;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    for (int set = 0; set < SETS; set++) begin
      encode_set();
      check_encoding();
      sent[set] = symbol;
    end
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

    // set A, then the register side is held in reset
    send_pass(0);
    check_status(0, 32'd0);
    wait (words_seen == 390);
    @(posedge clk_reg);
    #1;
    rst_reg_n = 1'b0;

    // sets B, C and D decode and leave with the register side in reset
    for (int set = 1; set <= 3; set++) begin
      send_pass(set);
    end
    wait (words_seen == 4 * 390);
    repeat (200) @(posedge clk_core);

    // status reads 0 until D arrives, and nothing older after that
    @(posedge clk_reg);
    #1;
    rst_reg_n = 1'b1;
    latest_seen = 0;
    zeros = 0;
    previous = '{32'hffff_ffff, 32'hffff_ffff};
    for (int k = 0; k < 40; k++) begin
      for (int r = 0; r < 2; r++) begin
        logic [31:0] latest;
        latest = r == 0 ? set_status(3) : c1_words(3);
        reg_access(1'b0, 8'h10 + 8'(r), 32'd0, value);
        if (value === latest) begin
          latest_seen = 1;
        end else if (value === 32'd0 && !latest_seen) begin
          zeros++;
        end else begin
          fail($sformatf("read %0d after the register reset: register %h reads %h, expected %s%h", k, 8'h10 + r,
                         value, latest_seen ? "" : "0 or ", latest));
        end
        if (value !== previous[r]) begin
          $display("%0.1f ns: after the register reset register %h reads %h", $realtime, 8'h10 + r, value);
          previous[r] = value;
        end
      end
    end
    if (!latest_seen) begin
      fail("set D's status did not arrive after the register reset");
    end
    $display("after the register reset: %0d reads of 0 before set D's status", zeros);

    // set E takes the number after D's
    send_pass(4);
    check_status(4, set_status(3));

    wait (words_seen == SETS * 390);
    repeat (200) @(posedge clk_core);
    if (words_seen != SETS * 390) begin
      fail($sformatf("%0d words sent", words_seen));
    end

    if (errors == 0) begin
      $display("PASS status_sequence_tb: %0d words", words_seen);
    end else begin
      $display("FAIL status_sequence_tb: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #3ms;
    $display("FAIL status_sequence_tb: watchdog, %0d words", words_seen);
    $finish;
  end

endmodule
