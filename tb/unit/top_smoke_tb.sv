// Smoke run of the whole block: two one-pass sets in, 390 words each out.
`timescale 1ns/1ps

module top_smoke_tb #(
  parameter int LANES = 4
);

  localparam logic [31:0] IDENTITY  = {24'h5246_02, 8'(LANES)};
  localparam int          FUSION    = 512 * 8 / LANES;
  localparam int          ITERATION = 1100 * 8 / LANES;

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

  localparam int SETS = 2;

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
  // Set 1 carries 10 weak wrong symbols in rows 3 and 17, which C1 leaves
  // failed and C2 fills as erasures, and 2 strong errors in row 10 for C1.
  function automatic bit weak_error(int set, int row, int column);
    return set == 1 && ((row == 3 && column < 10) || (row == 17 && column >= 40 && column < 50));
  endfunction

  function automatic bit strong_error(int set, int row, int column);
    return set == 1 && row == 10 && (column == 25 || column == 29);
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
        if (weak_error(set, row, column)) begin
          rc_data[8*l+:8] = sent[set][row][column] ^ 8'h5a;
          rc_rel[4*l+:4]  = 4'h4;
        end
        if (strong_error(set, row, column)) begin
          rc_data[8*l+:8] = sent[set][row][column] ^ 8'h81;
        end
      end
      rc_anchor = (word == 0) ? 8'h01 : 8'h00;
      rc_pass   = 2'd0;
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

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_access(1'b0, address, 32'd0, value);
    if (value !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  // STATUS
  task automatic check_status(input logic [7:0] number, input logic [31:0] set_status,
                              input logic [15:0] c1_words, input logic [15:0] c2_words);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_access(1'b0, 8'h10, 32'd0, value);
      polls++;
    end while (value[31:24] != number && polls < 5000);
    reg_expect(8'h10, {number, set_status[23:0]});
    reg_expect(8'h11, {number, 8'd0, c1_words});
    reg_expect(8'h12, {number, 8'd0, c2_words});
    reg_expect(8'h13, {number, 8'd0, 16'(FUSION)});
    for (int p = 0; p < 4; p++) begin
      reg_expect(8'h18 + 8'(p), {number, 24'd0});
      reg_expect(8'h1c + 8'(p), {number, 24'd0});
      reg_expect(8'h20 + 8'(p), {number, 24'd0});
    end
    reg_access(1'b0, 8'h14, 32'd0, value);
    $display("set %0d: decode cycles %0d", number, value[15:0]);
    reg_access(1'b0, 8'h15, 32'd0, value);
    $display("set %0d: largest iteration %0d cycles", number, value[15:0]);
    if (value[31:24] != number || value[15:0] > 16'(ITERATION)) begin
      fail($sformatf("iteration cycles %h", value));
    end
  endtask

  // SEQUENCE
  initial begin
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    for (int set = 0; set < SETS; set++) begin
      encode_set();
      check_encoding();
      sent[set] = symbol;
    end
    // Release the resets briefly and assert them again before the real
    // release. A reset that starts low never falls in a two-state run, and a
    // flop behind a clock gate that is off during reset keeps its start value.
    repeat (4) @(posedge clk_reg);
    rst_reg_n  = 1'b1;
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    rst_reg_n  = 1'b0;
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    rst_reg_n  = 1'b1;
    rst_core_n = 1'b1;

    reg_expect(8'h00, IDENTITY);
    send_pass(0);
    check_status(8'd1, 32'h0000_0091, 16'd0, 16'd0);

    // two iterations: C2 corrects rows 3 and 17, then C1 finds the set clean
    send_pass(1);
    check_status(8'd2, 32'h0000_00a1, 16'd1, 16'd4);

    wait (words_seen == SETS * 390);
    repeat (200) @(posedge clk_core);
    if (words_seen != SETS * 390) begin
      fail($sformatf("%0d words sent", words_seen));
    end
    if (scan_out !== 8'd0) begin
      fail("scan_out not 0");
    end

    if (errors == 0) begin
      $display("PASS top_smoke_tb: %0d words", words_seen);
    end else begin
      $display("FAIL top_smoke_tb: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("FAIL top_smoke_tb: watchdog, %0d words", words_seen);
    $finish;
  end

endmodule
