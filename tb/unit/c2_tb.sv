// Unit bench of the C2 decoder against vectors from tb/unit/c2_gen.py.
`timescale 1ns / 1ps

module c2_tb;

  localparam int MAX_PASSES = 64;
  localparam int PASS_LIMIT = 20000;
  localparam int RESET_PASS = 7;

  // A pass that writes nothing ends this long after its last read at most:
  // the root count of the group before (11), which holds the store, the solve
  // of the last group (24), its root count (11) and the pipeline.
  localparam int QUIET_DONE = 56;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // DUT
  logic         start;
  logic [5:0]   rows_done;
  logic [31:0]  failed_rows;
  logic         request;
  logic         write;
  logic [8:0]   address;
  logic [63:0]  symbols;
  logic [7:0]   lanes;
  logic         grant;
  logic [63:0]  read_symbols;
  logic [4:0]   written_group;
  logic [5:0]   written_row;
  logic [127:0] failed_columns;
  logic         unclean;
  logic [15:0]  words_written;
  logic         done;

  // The block builds C2 with 8 lanes at either lane count.
  rfe_c2 #(.LANES(8)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .c1_rows_done   (rows_done),
    .failed_rows    (failed_rows),
    .request        (request),
    .write          (write),
    .address        (address),
    .symbols        (symbols),
    .lanes          (lanes),
    .grant          (grant),
    .read_symbols   (read_symbols),
    .written_group  (written_group),
    .written_row    (written_row),
    .failed_columns (failed_columns),
    .unclean        (unclean),
    .words_written  (words_written),
    .done           (done)
  );

  // VECTORS
  logic [63:0]  initial_words  [0:MAX_PASSES*512-1];
  logic [63:0]  expected_words [0:MAX_PASSES*512-1];
  logic [255:0] records        [0:MAX_PASSES-1];
  logic [31:0]  pass_count     [0:0];

  int           pass;
  logic [255:0] record;
  wire  [31:0]  true_failed_rows     = record[255:224];
  wire  [127:0] true_failed_columns  = record[223:96];
  wire  [15:0]  true_words_written   = record[95:80];
  wire          true_unclean         = record[72];
  int           c1_mode;
  int           grant_percent;

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  always @(posedge clk) random_state <= next_random(random_state);

  // DECODE BANK
  logic [63:0] memory [0:511];
  logic [63:0] read_pipe1;
  logic [63:0] read_pipe2;
  logic        read_valid1 = 1'b0;
  logic        read_valid2 = 1'b0;

  assign grant = request && int'(random_state[15:0] % 100) < grant_percent;
  assign read_symbols = read_valid2 ? read_pipe2 : 64'hBAD0_C0DE_BAD0_C0DE;

  always @(posedge clk) begin
    if (request && grant) begin
      if (write) begin
        for (int lane = 0; lane < 8; lane++)
          if (lanes[lane])
            memory[address][8*lane +: 8] <= symbols[8*lane +: 8];
      end else begin
        read_pipe1 <= memory[address];
      end
    end
    read_valid1 <= request && grant && !write;
    read_valid2 <= read_valid1;
    read_pipe2 <= read_pipe1;
  end

  // C1 STUB
  int c1_wait;

  task automatic finish_row(input int row);
    for (int group = 0; group < 16; group++)
      memory[16*row + group] = initial_words[512*pass + 16*row + group];
  endtask

  assign failed_rows = rows_done == 6'd32 ? true_failed_rows : random_state ^ 32'h5A5A_0F0F;

  // CHECKS AND FIGURES
  int errors = 0;
  int cycle = 0;
  int pass_start;
  logic checking = 1'b0;
  int last_read_cycle;
  int group15_row0_cycle;
  int done_cycle;
  int done_count;
  int port_cycles;
  int reads_by_last;
  int writes_after_last;
  int previous_group;
  int previous_row;
  logic        previous_request = 1'b0;
  logic        previous_grant = 1'b0;
  logic        previous_write;
  logic [8:0]  previous_address;
  logic [7:0]  previous_lanes;
  logic [63:0] previous_symbols;
  logic [15:0] final_groups;

  int worst_latency = 0;
  int worst_done = 0;
  int worst_cycles = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR pass %0d cycle %0d: %s", pass, cycle - pass_start, message);
  endtask

  function automatic bit finished(input int group, input int row);
    return group < written_group || (group == written_group && row < written_row);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    previous_request <= request;
    previous_grant <= grant;
    previous_write <= write;
    previous_address <= address;
    previous_lanes <= lanes;
    previous_symbols <= symbols;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      // a refused request is held unchanged
      if (previous_request && !previous_grant) begin
        if (!request || write !== previous_write || address !== previous_address
            || (write && (lanes !== previous_lanes || symbols !== previous_symbols)))
          fail("request changed before its grant");
      end

      if (request && grant) begin
        port_cycles++;
        if (!write && int'(address[8:4]) >= int'(rows_done))
          fail($sformatf("read of row %0d group %0d before C1 finished it", address[8:4], address[3:0]));
        if (!write && address == {5'd31, 4'd15} && last_read_cycle == 0) begin
          last_read_cycle = cycle;
          reads_by_last = port_cycles;
        end
        if (write && last_read_cycle != 0 && group15_row0_cycle == 0)
          writes_after_last++;
        if (write) begin
          if (finished(address[3:0], address[8:4]))
            fail($sformatf("write of row %0d group %0d after it was reported finished", address[8:4], address[3:0]));
          if (lanes == 8'd0)
            fail("write without lanes");
          if ((lanes & true_failed_columns[8*address[3:0] +: 8]) != 8'd0)
            fail($sformatf("write into a failed column, group %0d", address[3:0]));
        end
      end
    end
  end

  // finished words must hold their final value, and failed bits must be final
  always @(negedge clk) begin
    if (checking) begin
      int group;
      int row;
      if (written_group < previous_group || (written_group == previous_group && written_row < previous_row))
        fail("finished rows went back");
      group = previous_group;
      row = previous_row;
      while (group < 16 && (group < written_group || (group == written_group && row < written_row))) begin
        if (memory[16*row + group] !== expected_words[512*pass + 16*row + group])
          fail($sformatf("row %0d group %0d reported finished with a wrong word", row, group));
        row++;
        if (row == 32) begin
          row = 0;
          group++;
        end
      end
      previous_group = written_group;
      previous_row = written_row;
      for (int index = 0; index < 16; index++) begin
        if (index < written_group || (index == written_group && written_row != 0)) begin
          if (failed_columns[8*index +: 8] !== true_failed_columns[8*index +: 8])
            fail($sformatf("failed columns of group %0d", index));
          final_groups[index] = 1'b1;
        end
      end
      if (group15_row0_cycle == 0 && (written_group > 15 || (written_group == 15 && written_row != 0)))
        group15_row0_cycle = cycle;
      if (done) begin
        done_count++;
        done_cycle = cycle;
      end
    end
  end

  // PASS SEQUENCE
  task automatic prepare_pass;
    record = records[pass];
    c1_mode = int'(records[pass][71:64]);
    grant_percent = int'(records[pass][63:56]);
    for (int word = 0; word < 512; word++)
      memory[word] = initial_words[512*pass + word] ^ 64'hA5C3_3C5A_0FF0_F00F;
    if (c1_mode == 0) begin
      for (int row = 0; row < 32; row++)
        finish_row(row);
      rows_done = 6'd32;
    end else begin
      rows_done = 6'd0;
    end

    @(posedge clk);
    start <= 1'b1;
    pass_start = cycle + 1;
    previous_group = 0;
    previous_row = 0;
    last_read_cycle = 0;
    writes_after_last = 0;
    group15_row0_cycle = 0;
    done_count = 0;
    port_cycles = 0;
    final_groups = 16'd0;
    @(posedge clk);
    start <= 1'b0;
    checking = 1'b1;
  endtask

  // C1 finishes its rows while C2 runs; a cut pass ends in a core reset
  task automatic run_pass(input bit cut);
    c1_wait = 0;
    while (done_count == 0) begin
      @(posedge clk);
      if (cut && cycle - pass_start == 400) begin
        checking = 1'b0;
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        rst_n = 1'b1;
        return;
      end
      if (rows_done < 6'd32) begin
        c1_wait++;
        if ((c1_mode == 1 && c1_wait >= 16) || (c1_mode == 2 && c1_wait >= int'(random_state[5:0]))) begin
          finish_row(int'(rows_done));
          rows_done <= rows_done + 6'd1;
          c1_wait = 0;
        end
      end
      if (cycle - pass_start > PASS_LIMIT) begin
        $display("state: request %0d write %0d address %0h, read %0d/%0d, hold %0d, solver %0d, store %0d, sweep %0d group %0d row %0d, entries %0d",
                 request, write, address, dut.u_control.read_group, dut.u_control.read_row, dut.u_control.hold_full,
                 dut.u_control.solver_busy, dut.u_control.store_state, dut.u_control.sweep_state,
                 dut.u_control.sweep_group, dut.u_control.sweep_row, dut.u_control.entry_count);
        $fatal(1, "watchdog: pass %0d did not finish", pass);
      end
    end
    @(negedge clk);
    checking = 1'b0;
  endtask

  task automatic check_pass;
    if (words_written !== true_words_written)
      fail($sformatf("words written %0d, expected %0d", words_written, true_words_written));
    if (unclean !== true_unclean)
      fail($sformatf("unclean %0d, expected %0d", unclean, true_unclean));
    if (failed_columns !== true_failed_columns)
      fail("failed columns at the end of the pass");
    if (written_group != 5'd16)
      fail("pass ended before group 16");
    if (final_groups != 16'hFFFF)
      fail("not every group was seen final");
    for (int word = 0; word < 512; word++)
      if (memory[word] !== expected_words[512*pass + word])
        fail($sformatf("word %0d (row %0d group %0d) differs", word, word / 16, word % 16));
    repeat (3) @(posedge clk);
    if (done_count != 1)
      fail($sformatf("%0d done pulses", done_count));
  endtask

  task automatic report_pass;
    int pass_cycles;
    int latency;
    pass_cycles = done_cycle - pass_start;
    latency = group15_row0_cycle - last_read_cycle;
    $display("pass %2d: %4d cycles, %3d words, port %4d, idle before last read %3d, last read to group 15 row 0: %3d (%3d less 2 per word), to done: %3d, c1 mode %0d, grant %0d%%",
             pass, pass_cycles, words_written, port_cycles, last_read_cycle - pass_start + 1 - reads_by_last,
             latency, latency - 2 * writes_after_last, done_cycle - last_read_cycle, c1_mode, grant_percent);
    if (c1_mode == 0 && grant_percent == 100 && words_written == 0 && done_cycle - last_read_cycle > QUIET_DONE)
      fail($sformatf("done %0d cycles after the last read, above %0d for a pass without writes",
                     done_cycle - last_read_cycle, QUIET_DONE));
    if (c1_mode == 0 && grant_percent == 100) begin
      if (latency - 2 * writes_after_last > worst_latency)
        worst_latency = latency - 2 * writes_after_last;
      if (done_cycle - last_read_cycle > worst_done)
        worst_done = done_cycle - last_read_cycle;
      if (pass_cycles - 2 * int'(words_written) > worst_cycles)
        worst_cycles = pass_cycles - 2 * int'(words_written);
    end
  endtask

  initial begin
    string folder;
    int passes;

    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/unit/c2";
    $readmemh({folder, "/c2_count.hex"}, pass_count);
    $readmemh({folder, "/c2_initial.hex"}, initial_words);
    $readmemh({folder, "/c2_expected.hex"}, expected_words);
    $readmemh({folder, "/c2_cases.hex"}, records);
    passes = int'(pass_count[0]);
    if (passes < 1 || passes > MAX_PASSES)
      $fatal(1, "no vectors in %s", folder);

    start = 1'b0;
    rows_done = 6'd0;
    pass = 0;
    record = records[0];
    c1_mode = 0;
    grant_percent = 100;
    pass_start = 0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (pass = 0; pass < passes; pass++) begin
      if (pass == RESET_PASS) begin
        prepare_pass();
        run_pass(1'b1);
      end
      prepare_pass();
      run_pass(1'b0);
      check_pass();
      report_pass();
      repeat (5) @(posedge clk);
    end

    $display("measured with C1 finished and no refused grant: pass cycles less 2 per word at most %0d, last read to group 15 row 0 less 2 per word written meanwhile at most %0d, to done at most %0d",
             worst_cycles, worst_latency, worst_done);
    if (errors != 0)
      $fatal(1, "C2 bench FAILED with %0d errors", errors);
    $display("C2 bench PASSED, %0d passes", passes);
    $finish;
  end

endmodule
