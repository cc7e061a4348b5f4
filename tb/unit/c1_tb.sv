`timescale 1ns/1ps

module c1_tb #(
  parameter int LANES = 4
);

  localparam WORDS          = 512;
  localparam SCENARIO_WORDS = 4 + 3 * WORDS;
  localparam VECTOR_LIMIT   = 200000;
  localparam PASS_LIMIT     = 20000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4 clk = ~clk;

  // DEVICE UNDER TEST
  logic         start = 1'b0;
  logic         first_iteration = 1'b1;
  logic [127:0] failed_columns;
  logic [4:0]   c2_written_group = 5'd0;
  logic [5:0]   c2_written_row = 6'd0;
  wire          request;
  wire          write;
  wire  [8:0]   address;
  wire  [63:0]  symbols;
  wire  [7:0]   lanes;
  wire          grant;
  logic [63:0]  read_symbols;
  logic [31:0]  read_map;
  wire  [5:0]   rows_done;
  wire          unclean;
  wire  [31:0]  failed_rows;
  wire  [15:0]  words_written;
  wire          done;

  rfe_c1 #(
    .LANES (LANES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .start            (start),
    .first_iteration  (first_iteration),
    .failed_columns   (failed_columns),
    .c2_written_group (c2_written_group),
    .c2_written_row   (c2_written_row),
    .request          (request),
    .write            (write),
    .address          (address),
    .symbols          (symbols),
    .lanes            (lanes),
    .grant            (grant),
    .read_symbols     (read_symbols),
    .read_map         (read_map),
    .rows_done        (rows_done),
    .unclean          (unclean),
    .failed_rows      (failed_rows),
    .words_written    (words_written),
    .done             (done)
  );

  // VECTORS
  logic [63:0] vectors [0:VECTOR_LIMIT-1];

  // DECODE BANK MODEL
  // Symbols return two cycles after the granted address and the map three.
  // Cycles in which the port serves the other decoder return noise.
  logic [63:0] bank_symbols [0:WORDS-1];
  logic [31:0] bank_map [0:WORDS-1];
  logic [63:0] macro_symbols;
  logic [31:0] macro_map;
  logic [31:0] map_capture;
  logic        port_allow = 1'b1;
  integer      grant_percent = 100;

  assign grant = request & port_allow;

  always @(posedge clk) begin
    port_allow <= ($urandom % 100) < grant_percent;
    if (request && grant && !write) begin
      macro_symbols <= bank_symbols[address];
      macro_map     <= bank_map[address];
    end else begin
      macro_symbols <= {$urandom, $urandom};
      macro_map     <= $urandom;
    end
    read_symbols <= macro_symbols;
    map_capture  <= macro_map;
    read_map     <= map_capture;
    if (request && grant && write) begin
      for (int l = 0; l < 8; l++)
        if (lanes[l])
          bank_symbols[address][8*l+:8] <= symbols[8*l+:8];
    end
  end

  // C2 PROGRESS STUB
  // Position p means every row below p mod 32 of group p / 32 is written.
  // Failed-column bits are noise until their group is final, and always
  // in the first iteration.
  logic [127:0] true_columns;
  logic [127:0] noise_columns;
  integer       c2_position = 0;
  integer       c2_percent = 70;
  logic         interlocked = 1'b0;

  always @(*) begin
    for (int g = 0; g < 16; g++) begin
      logic final_bits;
      final_bits = !interlocked || (c2_written_group > g) || (c2_written_group == g && c2_written_row > 0);
      failed_columns[8*g+:8] = (final_bits && !first_iteration) ? true_columns[8*g+:8] : noise_columns[8*g+:8];
    end
  end

  always @(posedge clk) begin
    noise_columns <= {$urandom, $urandom, $urandom, $urandom};
    if (interlocked && c2_position < 512 && ($urandom % 100) < c2_percent)
      c2_position <= c2_position + 1;
    c2_written_group <= interlocked ? c2_position / 32 : 5'd0;
    c2_written_row   <= interlocked ? c2_position % 32 : 6'd0;
  end

  // PORT CHECKS AND MEASUREMENT
  integer cycle = 0;
  integer errors = 0;
  integer reads [0:WORDS-1];
  integer writes [0:WORDS-1];
  integer last_read [0:31];
  integer first_write [0:31];
  integer finished [0:31];
  integer row_reads;
  integer first_row_read;
  integer last_row_read;
  logic        held_request = 1'b0;
  logic        held_write;
  logic [8:0]  held_address;
  logic [63:0] held_symbols;
  logic [7:0]  held_lanes;
  logic [5:0]  previous_rows = 6'd0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (held_request && !(request && write == held_write && address == held_address &&
                            (!write || (symbols == held_symbols && lanes == held_lanes)))) begin
        $display("error: request dropped or changed before its grant");
        errors++;
      end
      held_request <= request && !grant;
      held_write   <= write;
      held_address <= address;
      held_symbols <= symbols;
      held_lanes   <= lanes;

      if (request && grant && !write) begin
        if (interlocked && !(address[3:0] < c2_written_group ||
                             (address[3:0] == c2_written_group && address[8:4] < c2_written_row))) begin
          $display("error: word (%0d, %0d) read before C2 finished it", address[8:4], address[3:0]);
          errors++;
        end
        if (reads[address] == 0) begin
          row_reads++;
          if (row_reads == 1)
            first_row_read = cycle;
          last_row_read = cycle;
        end
        // at 4 lanes a word is read twice, and the row ends with the second read
        if (address[3:0] == 4'd15 && reads[address] == 8 / LANES - 1)
          last_read[address[8:4]] = cycle;
        reads[address]++;
      end

      if (request && grant && write) begin
        writes[address]++;
        if (writes[address] > 1) begin
          $display("error: word %0d written twice in one pass", address);
          errors++;
        end
        if (lanes == 8'd0) begin
          $display("error: write of word %0d with no lanes", address);
          errors++;
        end
        if (first_write[address[8:4]] < 0)
          first_write[address[8:4]] = cycle;
      end

      // rows finish in order, one at a time
      if (rows_done != previous_rows && rows_done != 6'd0) begin
        if (rows_done != previous_rows + 6'd1) begin
          $display("error: rows_done moved from %0d to %0d", previous_rows, rows_done);
          errors++;
        end
        finished[previous_rows[4:0]] = cycle;
      end
      previous_rows <= rows_done;
    end
  end

  function automatic integer row_writes(input integer row);
    row_writes = 0;
    for (int w = 0; w < 16; w++)
      row_writes += writes[16 * row + w];
  endfunction

  // PASS CHECK
  task automatic check_pass(input integer number, input integer base, input integer done_count);
    longint control;
    longint result;
    integer bad;
    control = vectors[base];
    result  = vectors[base + 1];
    bad     = 0;
    if (done_count != 1) begin
      $display("error: pass %0d: done seen %0d times", number, done_count);
      bad++;
    end
    if (rows_done != 6'd32) begin
      $display("error: pass %0d: rows_done %0d", number, rows_done);
      bad++;
    end
    if (failed_rows != result[31:0]) begin
      $display("error: pass %0d: failed_rows %h, expected %h", number, failed_rows, result[31:0]);
      bad++;
    end
    if (unclean != result[32]) begin
      $display("error: pass %0d: unclean %0d, expected %0d", number, unclean, result[32]);
      bad++;
    end
    if (words_written != control[47:32]) begin
      $display("error: pass %0d: words_written %0d, expected %0d", number, words_written, control[47:32]);
      bad++;
    end
    for (int a = 0; a < WORDS; a++) begin
      // every correction reads its word once more before the write
      if (reads[a] != 8 / LANES + writes[a]) begin
        if (bad < 8)
          $display("error: pass %0d: word %0d read %0d times and written %0d times at %0d lanes", number, a,
                   reads[a], writes[a], LANES);
        bad++;
      end
      if (bank_symbols[a] !== vectors[base + 4 + 2 * WORDS + a]) begin
        if (bad < 8)
          $display("error: pass %0d: word %0d (row %0d) is %h, expected %h", number, a, a / 16,
                   bank_symbols[a], vectors[base + 4 + 2 * WORDS + a]);
        bad++;
      end
    end
    errors += bad;
  endtask

  // RUN
  integer scenarios;
  integer base;
  integer errors_before;
  integer passes_ok = 0;
  integer passes_bad = 0;
  integer done_count;
  integer latency;
  integer least_clean = 1 << 30;
  integer worst_clean = 0;
  integer least_write = 1 << 30;
  integer worst_write = 0;
  integer worst_done = 0;
  integer worst_tail = 0;
  longint control;
  string  path;

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "build/unit/c1/c1_vectors.hex";
    for (int i = 0; i < VECTOR_LIMIT; i++)
      vectors[i] = 64'd0;
    $readmemh(path, vectors);
    scenarios = vectors[0];
    if (scenarios <= 0 || 1 + scenarios * SCENARIO_WORDS > VECTOR_LIMIT) begin
      $display("error: no usable vectors in %s", path);
      $display("0 passed, 1 failed");
      $fatal(1, "c1 bench has nothing to run");
    end

    // a falling edge, so that registers behind the closed clock gate reset too
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (int n = 0; n < scenarios; n++) begin
      base = 1 + n * SCENARIO_WORDS;
      control = vectors[base];
      for (int a = 0; a < WORDS; a++) begin
        bank_symbols[a] = vectors[base + 4 + a];
        bank_map[a]     = vectors[base + 4 + WORDS + a][31:0];
        reads[a] = 0;
        writes[a] = 0;
      end
      for (int r = 0; r < 32; r++) begin
        last_read[r] = -1;
        first_write[r] = -1;
        finished[r] = -1;
      end
      row_reads = 0;
      true_columns = {vectors[base + 3], vectors[base + 2]};
      grant_percent = control[15:8];
      c2_position = 0;
      errors_before = errors;

      @(negedge clk);
      first_iteration = control[0];
      interlocked = control[1];
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;

      done_count = 0;
      for (int t = 0; t < PASS_LIMIT && done_count == 0; t++) begin
        @(posedge clk);
        if (done)
          done_count++;
      end
      repeat (3) begin
        @(posedge clk);
        if (done)
          done_count++;
      end

      check_pass(n, base, done_count);
      if (errors == errors_before)
        passes_ok++;
      else
        passes_bad++;

      // latencies from the grant of a row's last read
      for (int r = 0; r < 32; r++) begin
        latency = finished[r] - last_read[r];
        if (latency > worst_done)
          worst_done = latency;
        if (first_write[r] < 0) begin
          if (latency < least_clean)
            least_clean = latency;
          if (latency > worst_clean)
            worst_clean = latency;
        end else begin
          if (first_write[r] - last_read[r] < least_write)
            least_write = first_write[r] - last_read[r];
          if (first_write[r] - last_read[r] > worst_write)
            worst_write = first_write[r] - last_read[r];
        end
      end
      if (finished[31] - last_read[31] > worst_tail)
        worst_tail = finished[31] - last_read[31];
      if (grant_percent == 100 && !interlocked)
        $display("pass %0d: %0d row reads over %0d cycles, %0d words written, row 31 done %0d cycles after its last read (%0d words)",
                 n, row_reads, last_row_read - first_row_read + 1, words_written,
                 finished[31] - last_read[31], row_writes(31));
    end

    if (least_clean <= worst_clean)
      $display("last read to rows_done, rows without writes: %0d to %0d cycles", least_clean, worst_clean);
    if (least_write <= worst_write)
      $display("last read to first write, corrected rows: %0d to %0d cycles", least_write, worst_write);
    $display("last read to rows_done, any row: at most %0d cycles", worst_done);
    $display("last read of row 31 to rows_done = 32: at most %0d cycles", worst_tail);
    $display("%0d lanes: %0d passed, %0d failed", LANES, passes_ok, passes_bad);
    if (passes_bad != 0 || passes_ok != scenarios)
      $fatal(1, "c1 bench failed");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(8ns * 64 * PASS_LIMIT);
    $display("error: watchdog expired");
    $display("0 passed, 1 failed");
    $fatal(1, "c1 bench timed out");
  end

endmodule
