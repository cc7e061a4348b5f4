// Whole block: sets whose opening beats wait in the skid buffer while the configuration is rewritten.
`timescale 1ns/1ps

module set_config_tb #(
  parameter int LANES = 4
);

  localparam logic [7:0] ADDRESS_FUSION = 8'h02;
  localparam logic [7:0] ADDRESS_DECODE = 8'h03;

  // FUSION and DECODE values
  localparam logic [31:0] FUSION_OPEN   = 32'h0000_0400;   // threshold 0, split 4
  localparam logic [31:0] FUSION_STRICT = 32'h0000_0407;   // threshold 7, split 4
  localparam logic [31:0] DECODE_FULL   = 32'd4;
  localparam logic [31:0] DECODE_ONE    = 32'd1;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;
  logic rst_core_n;
  logic rst_reg_n;

  always #4.1665 clk_core = ~clk_core;
  always #10.0   clk_reg  = ~clk_reg;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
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

  // SETS
  // In order: X, Y (case 1), then P, the one-beat set A and B (case 2).
  localparam int SETS = 5;
  localparam int SET_X = 0;
  localparam int SET_Y = 1;
  localparam int SET_P = 2;
  localparam int SET_A = 3;
  localparam int SET_B = 4;

  logic [7:0] symbol [32][128];
  logic [7:0] sent [SETS][32][128];   // codeword, and so the expected output
  logic [1:0] pass_of [SETS];
  int         beats_of [SETS];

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

  // Y and B carry two strong errors in every row, in columns 5 and 60. C1
  // corrects them when no symbol is flagged. With every symbol flagged C1
  // fails every row, and C2 alone cannot correct 32 errors in a column.
  function automatic logic [7:0] error_of(int set, int row, int column);
    if (set != SET_Y && set != SET_B) begin
      return 8'd0;
    end
    if (column == 5) begin
      return 8'(row + 1);
    end
    if (column == 60) begin
      return 8'hc3 ^ 8'(row);
    end
    return 8'd0;
  endfunction

  // A is one beat of row 0 that C2 corrects to the all-zero set
  function automatic logic [7:0] symbol_of(int set, int row, int column);
    if (set == SET_A) begin
      return 8'h11 * 8'(column + 1);
    end
    return sent[set][row][column] ^ error_of(set, row, column);
  endfunction

  // READ CHANNEL
  // rc_valid is high in every cycle from the first beat of X to the last of
  // Y, and of B in the second case. The acceptance cycle of each opening beat
  // and closing beat is kept to check the case.
  int    first_cycle [SETS];
  int    last_cycle [SETS];
  bit    opened [SETS];

  task automatic present(input int set, input int beat);
    int row;
    int word;
    row  = beat / 16;
    word = beat % 16;
    rc_valid = 1'b1;
    for (int l = 0; l < 8; l++) begin
      rc_data[8*l+:8] = symbol_of(set, row, 8 * word + l);
      rc_rel[4*l+:4]  = 4'hf;
    end
    rc_anchor = (word == 0) ? 8'h01 : 8'h00;
    rc_pass   = pass_of[set];
    rc_first  = (beat == 0);
    rc_last   = (beat == beats_of[set] - 1);
    rc_final  = (beat == beats_of[set] - 1);

    // rc_ready is a register, so its value at mid-cycle decides the edge
    forever begin
      @(negedge clk_core);
      if (rc_ready) begin
        break;
      end
      @(posedge clk_core);
      #1;
    end
    @(posedge clk_core);
    if (beat == 0) begin
      first_cycle[set] = cycle;
      opened[set] = 1'b1;
    end
    if (beat == beats_of[set] - 1) begin
      last_cycle[set] = cycle;
    end
    #1;
  endtask

  task automatic send_sets(input int from, input int to);
    @(posedge clk_core);
    #1;
    for (int set = from; set <= to; set++) begin
      for (int beat = 0; beat < beats_of[set]; beat++) begin
        present(set, beat);
      end
    end
    rc_valid = 1'b0;
  endtask

  int send_request = 0;
  int send_done = 0;

  initial begin : sender
    wait (send_request == 1);
    send_sets(SET_X, SET_Y);
    send_done = 1;
    wait (send_request == 2);
    send_sets(SET_P, SET_B);
    send_done = 2;
  end

  // CORRECTED DATA
  // The first three wrong words of a set are shown, and the count of them at
  // the end.
  int words_seen = 0;
  int words_wrong [SETS];

  always @(posedge clk_core) begin
    cd_ready <= ($urandom_range(0, 3) != 0);
    if (cd_valid && cd_ready) begin
      logic [63:0] expected;
      int set;
      int row;
      int word;
      set  = words_seen / 390;
      row  = (words_seen % 390) / 15;
      word = words_seen % 15;
      if (set >= SETS) begin
        fail("more words than sent");
      end else begin
        for (int l = 0; l < 8; l++) begin
          expected[8*l+:8] = sent[set][row][8*word+l];
        end
        if (cd_data !== expected || cd_status !== 8'd0) begin
          if (words_wrong[set] < 3) begin
            $display("set %0d row %0d word %0d: %h %h, expected 00 %h",
                     set + 1, row, word, cd_status, cd_data, expected);
          end
          words_wrong[set] = words_wrong[set] + 1;
        end
      end
      words_seen <= words_seen + 1;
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

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    reg_access(1'b1, address, data, value);
  endtask

  task automatic configure(input logic [31:0] fusion, input logic [31:0] decode);
    reg_write(ADDRESS_FUSION, fusion);
    reg_write(ADDRESS_DECODE, decode);
  endtask

  // STATUS
  // Each register must carry the set's own sequence number, else the next
  // snapshot has already replaced it.
  task automatic expect_register(input string name, input int number, input logic [7:0] address,
                                 input logic [23:0] expected);
    logic [31:0] value;
    reg_access(1'b0, address, 32'd0, value);
    if (value !== {8'(number), expected}) begin
      fail($sformatf("set %0d: %s reads %h, expected %h", number, name, value, {8'(number), expected}));
    end
  endtask

  task automatic check_status(input int number, input logic [23:0] set_status,
                              input logic [15:0] c1_words, input logic [15:0] c2_words);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_access(1'b0, 8'h10, 32'd0, value);
      polls++;
    end while (value[31:24] != 8'(number) && polls < 20000);
    expect_register("SET_STATUS", number, 8'h10, set_status);
    expect_register("C1_WORDS", number, 8'h11, {8'd0, c1_words});
    expect_register("C2_WORDS", number, 8'h12, {8'd0, c2_words});
  endtask

  // The writes must reach the core while the opening beats still wait, so
  // rc_ready, low from the close of the set before until its fusion has read
  // the stores, must still be low once the crossing has had its 64 cycles.
  task automatic write_while_waiting(input string name);
    configure(FUSION_STRICT, DECODE_ONE);
    repeat (64) @(posedge clk_core);
    #1;
    if (rc_ready) begin
      fail($sformatf("%s: the configuration writes ended after the set before was fused", name));
    end
  endtask

  task automatic expect_follow(input string name, input int earlier, input int later);
    if (first_cycle[later] != last_cycle[earlier] + 1) begin
      fail($sformatf("%s: first beat taken in cycle %0d, expected %0d", name, first_cycle[later],
                     last_cycle[earlier] + 1));
    end
  endtask

  // SEQUENCE
  initial begin
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    for (int set = 0; set < SETS; set++) begin
      encode_set();
      sent[set] = symbol;
      pass_of[set] = 2'd0;
      beats_of[set] = 512;
      opened[set] = 1'b0;
      words_wrong[set] = 0;
    end
    pass_of[SET_Y] = 2'd3;
    pass_of[SET_A] = 2'd1;
    pass_of[SET_B] = 2'd2;
    beats_of[SET_A] = 1;
    for (int r = 0; r < 32; r++) begin
      for (int c = 0; c < 128; c++) begin
        sent[SET_A][r][c] = 8'd0;
      end
    end

    // A reset that starts low never falls in a two-state run, so the resets
    // are released, asserted again and released.
    repeat (4) @(posedge clk_reg);
    rst_reg_n  = 1'b1;
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    rst_reg_n  = 1'b0;
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    rst_reg_n  = 1'b1;
    rst_core_n = 1'b1;

    // CASE 1
    // Y's first beat is taken in the cycle after X's last and waits through
    // X's fusion, while threshold 7 and limit 1 are written.
    configure(FUSION_OPEN, DECODE_FULL);
    repeat (100) @(posedge clk_core);
    send_request = 1;
    wait (opened[SET_Y]);
    write_while_waiting("case 1");

    // Y keeps threshold 0 and limit 4, so C1 writes two words in every row
    // and the C2 pass that follows is clean.
    check_status(1, 24'h00_00_91, 16'd0, 16'd0);
    check_status(2, 24'h00_00_98, 16'd64, 16'd0);
    wait (send_done == 1);
    expect_follow("Y", SET_X, SET_Y);

    // CASE 2
    // The one-beat set A and B's first beat are taken in the two cycles
    // after P's last beat, and both wait through P's fusion while threshold 7
    // and limit 1 are written. B waits on through A's fusion.
    configure(FUSION_OPEN, DECODE_FULL);
    repeat (100) @(posedge clk_core);
    send_request = 2;
    wait (opened[SET_B]);
    write_while_waiting("case 2");

    // With limit 4, A's C2 pass corrects row 0 and a clean C1 pass follows
    // in a second iteration. With limit 1 it would stop after one, with 32
    // failed rows.
    check_status(3, 24'h00_00_91, 16'd0, 16'd0);
    check_status(4, 24'h00_00_a2, 16'd0, 16'd1);
    check_status(5, 24'h00_00_94, 16'd64, 16'd0);
    wait (send_done == 2);
    expect_follow("A", SET_P, SET_A);
    expect_follow("B", SET_A, SET_B);

    wait (words_seen == SETS * 390);
    repeat (200) @(posedge clk_core);
    if (words_seen != SETS * 390) begin
      fail($sformatf("%0d words sent", words_seen));
    end
    for (int set = 0; set < SETS; set++) begin
      if (words_wrong[set] != 0) begin
        fail($sformatf("set %0d: %0d of 390 words wrong or unresolved", set + 1, words_wrong[set]));
      end
    end

    if (errors == 0) begin
      $display("PASS set_config_tb: %0d words", words_seen);
    end else begin
      $display("FAIL set_config_tb: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #4ms;
    $display("FAIL set_config_tb: watchdog, %0d words", words_seen);
    $finish;
  end

endmodule
