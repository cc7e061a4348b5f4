`timescale 1ns / 1ps

module fuse_tb #(
  parameter int LANES = 4
);

  localparam SETS        = 12;
  localparam WATCHDOG    = 200000;
  localparam FUSE_CYCLES = 512 * 8 / LANES;

  // CLOCK AND RESET
  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #4 clk = ~clk;

  // DUT
  reg          set_ready = 1'b0;
  reg  [3:0]   set_mask = 4'd0;
  reg  [2:0]   set_threshold = 3'd0;
  reg  [5:0]   set_split = 6'd0;
  reg  [2:0]   set_limit = 3'd0;
  reg  [63:0]  set_filled = 64'd0;
  reg  [63:0]  set_dropped = 64'd0;
  reg  [63:0]  set_ignored = 64'd0;
  wire         set_taken;
  wire         stores_free;

  wire         store_read;
  wire [8:0]   store_address;
  wire [255:0] store_symbols;
  wire [127:0] store_reliability;

  wire         fill_request;
  reg          fill_grant = 1'b0;
  wire         fill_write;
  wire [8:0]   fill_address;
  wire [63:0]  fill_symbols;
  wire [31:0]  fill_map;
  wire [7:0]   fill_lanes;
  wire         fill_done;

  wire [3:0]   record_mask;
  wire [2:0]   record_limit;
  wire [63:0]  record_filled;
  wire [63:0]  record_dropped;
  wire [63:0]  record_ignored;
  wire [15:0]  record_fuse_cycles;

  reg          load = 1'b0;
  reg  [3:0]   load_store = 4'd0;
  reg  [8:0]   load_address = 9'd0;
  reg  [63:0]  load_symbols = 64'd0;
  reg  [31:0]  load_reliability = 32'd0;

  rfe_fuse #(
    .LANES (LANES)
  ) u_fuse (
    .clk                (clk),
    .rst_n              (rst_n),
    .set_ready          (set_ready),
    .set_mask           (set_mask),
    .set_threshold      (set_threshold),
    .set_split          (set_split),
    .set_limit          (set_limit),
    .set_filled         (set_filled),
    .set_dropped        (set_dropped),
    .set_ignored        (set_ignored),
    .set_taken          (set_taken),
    .stores_free        (stores_free),
    .store_read         (store_read),
    .store_address      (store_address),
    .store_symbols      (store_symbols),
    .store_reliability  (store_reliability),
    .fill_request       (fill_request),
    .fill_grant         (fill_grant),
    .fill_write         (fill_write),
    .fill_address       (fill_address),
    .fill_symbols       (fill_symbols),
    .fill_map           (fill_map),
    .fill_lanes         (fill_lanes),
    .fill_done          (fill_done),
    .record_mask        (record_mask),
    .record_limit       (record_limit),
    .record_filled      (record_filled),
    .record_dropped     (record_dropped),
    .record_ignored     (record_ignored),
    .record_fuse_cycles (record_fuse_cycles)
  );

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_store
      rfe_pass_store u_pass (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_enable       (1'b0),
        .write             (load && load_store[index]),
        .write_address     (load_address),
        .write_symbols     (load_symbols),
        .write_reliability (load_reliability),
        .read              (store_read),
        .read_address      (store_address),
        .read_symbols      (store_symbols[64*index+63:64*index]),
        .read_reliability  (store_reliability[32*index+31:32*index])
      );
    end
  endgenerate

  // MACRO PINS
  // Write-through is never used, so a pass store's macros read only in cycles
  // that do not write them.
  for (genvar p = 0; p < 4; p++) begin : g_pins
    a_symbols_read: assert property (@(posedge clk) disable iff (!rst_n)
        g_store[p].u_pass.u_sym.u_macro.A_WEN |-> !g_store[p].u_pass.u_sym.u_macro.A_REN)
      else $error("pass store %0d: symbol macro read during a write", p);
    a_reliability_read: assert property (@(posedge clk) disable iff (!rst_n)
        g_store[p].u_pass.u_rel.u_macro.A_WEN |-> !g_store[p].u_pass.u_rel.u_macro.A_REN)
      else $error("pass store %0d: reliability macro read during a write", p);
  end

  // BOOKKEEPING
  integer errors = 0;
  integer cycles = 0;
  integer words_checked = 0;
  integer flagged = 0;
  integer majority_wins = 0;
  integer empty_symbols = 0;
  integer read_cycles = 0;
  integer taken_pulses = 0;
  integer free_pulses = 0;
  integer done_pulses = 0;
  integer writes = 0;
  integer set_number = 0;
  bit     break_latency = 1'b0;
  bit     corrupt = 1'b0;

  // outcomes the random stores must reach
  integer confidence_seen [0:7];
  integer split_flags = 0;
  integer reliability_ties = 0;
  integer weak_majorities = 0;

  reg [7:0]  symbol_memory [0:3][0:4095];
  reg [3:0]  weight_memory [0:3][0:4095];
  reg [11:0] expected [0:4095];
  reg        read_history_valid [0:5];
  reg [8:0]  read_history_address [0:5];
  bit        symbol_written [0:4095];
  integer    set_symbols = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("fuse_tb: %0t: %s", $time, message);
    end
  endtask

  // FUSION RULE
  // returns {flag, confidence, symbol}
  function automatic [11:0] fuse_symbol(input integer position);
    integer p;
    integer q;
    integer voters;
    integer holders [0:3];
    integer sum [0:3];
    integer winner;
    integer best;
    integer other;
    integer margin;
    integer confidence;
    bit     voter [0:3];
    bit     flag;
    voters = 0;
    for (p = 0; p < 4; p = p + 1) begin
      voter[p] = set_mask[p] && weight_memory[p][position] != 0;
      voters = voters + voter[p];
    end
    if (voters == 0) begin
      return {1'b1, 3'd0, 8'd0};
    end
    for (p = 0; p < 4; p = p + 1) begin
      holders[p] = 0;
      sum[p] = 0;
      for (q = 0; q < 4; q = q + 1) begin
        if (voter[p] && voter[q] && symbol_memory[q][position] == symbol_memory[p][position]) begin
          holders[p] = holders[p] + 1;
          sum[p] = sum[p] + weight_memory[q][position];
        end
      end
    end
    winner = -1;
    for (p = 0; p < 4; p = p + 1) begin
      if (winner < 0 && voter[p] && 2 * holders[p] > voters) begin
        winner = p;
      end
    end
    if (winner >= 0) begin
      majority_wins = majority_wins + 1;
    end else begin
      for (p = 0; p < 4; p = p + 1) begin
        if (voter[p] && (winner < 0 || weight_memory[p][position] > weight_memory[winner][position])) begin
          winner = p;
        end
      end
      for (p = winner + 1; p < 4; p = p + 1) begin
        if (voter[p] && weight_memory[p][position] == weight_memory[winner][position] &&
            symbol_memory[p][position] != symbol_memory[winner][position]) begin
          reliability_ties = reliability_ties + 1;
        end
      end
    end
    best = sum[winner];
    other = 0;
    for (q = 0; q < 4; q = q + 1) begin
      if (voter[q] && symbol_memory[q][position] != symbol_memory[winner][position] && sum[q] > other) begin
        other = sum[q];
      end
    end
    margin = best > other ? best - other : 0;
    confidence = margin / 4 > 7 ? 7 : margin / 4;
    flag = confidence < set_threshold || (other != 0 && best <= other + set_split);
    confidence_seen[confidence] = confidence_seen[confidence] + 1;
    split_flags = split_flags + (confidence >= set_threshold && flag);
    weak_majorities = weak_majorities + (best < other);
    return {flag, confidence[2:0], symbol_memory[winner][position]};
  endfunction

  // STORE CONTENTS
  // Values are drawn from a small alphabet so that passes often agree.
  task automatic load_set(input integer profile);
    integer pass;
    integer address;
    integer lane;
    integer position;
    integer alphabet;
    integer zero_chance;
    reg [7:0] base;
    for (address = 0; address < 512; address = address + 1) begin
      for (pass = 0; pass < 4; pass = pass + 1) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
          position = 8 * address + lane;
          alphabet = (profile % 4) + 1;
          zero_chance = (profile % 3) * 15;
          base = position[7:0] ^ 8'h5A;
          symbol_memory[pass][position] = base + $urandom_range(0, alphabet - 1);
          weight_memory[pass][position] = $urandom_range(0, 99) < zero_chance ? 4'd0 : $urandom_range(1, 15);
          if (profile == 5) begin
            weight_memory[pass][position] = $urandom_range(0, 1) ? 4'd15 : 4'd1;
          end
        end
      end
    end
    for (address = 0; address < 512; address = address + 1) begin
      for (pass = 0; pass < 4; pass = pass + 1) begin
        @(posedge clk);
        #1;
        load = 1'b1;
        load_store = 4'd1 << pass;
        load_address = address[8:0];
        for (lane = 0; lane < 8; lane = lane + 1) begin
          load_symbols[8*lane+:8] = symbol_memory[pass][8*address+lane];
          load_reliability[4*lane+:4] = weight_memory[pass][8*address+lane];
        end
      end
    end
    @(posedge clk);
    #1;
    load = 1'b0;
  endtask

  // CYCLE CHECKS
  integer stage;
  bit     fusing = 1'b0;

  always @(posedge clk) begin
    cycles = cycles + 1;
    if (cycles > WATCHDOG) begin
      $fatal(1, "fuse_tb: watchdog after %0d cycles", cycles);
    end
    if (rst_n) begin
      // each write leaves exactly 5 cycles after the read of its word
      if (fill_write !== read_history_valid[4]) begin
        fail($sformatf("fill_write %b, but a read 5 cycles back is %b", fill_write, read_history_valid[4]));
      end
      if (fill_write) begin
        writes = writes + 1;
        if (fill_address !== read_history_address[4]) begin
          fail($sformatf("write to %0d, but the read 5 cycles back was %0d", fill_address, read_history_address[4]));
        end
        // at 4 lanes each word is written as two halves, lower half first
        if (LANES == 8 ? fill_lanes !== 8'hFF : fill_lanes !== (writes % 2 == 1 ? 8'h0F : 8'hF0)) begin
          fail($sformatf("fill_lanes %h at write %0d", fill_lanes, writes));
        end
        for (int lane = 0; lane < 8; lane++) begin
          automatic reg [11:0] want = expected[8*fill_address+lane] ^ {11'd0, corrupt && fill_address == 9'd300 && lane == 5};
          automatic reg [11:0] got = {fill_map[4*lane+:4], fill_symbols[8*lane+:8]};
          if (!fill_lanes[lane]) begin
            continue;
          end
          if (symbol_written[8*fill_address+lane]) begin
            fail($sformatf("set %0d word %0d lane %0d written twice", set_number, fill_address, lane));
          end
          symbol_written[8*fill_address+lane] = 1'b1;
          set_symbols = set_symbols + 1;
          words_checked = words_checked + 1;
          flagged = flagged + want[11];
          empty_symbols = empty_symbols + (want[10:0] == 11'd0 && want[11]);
          if (got !== want) begin
            fail($sformatf("set %0d word %0d lane %0d: flag/confidence/symbol %h, expected %h",
                           set_number, fill_address, lane, got, want));
          end
        end
      end
      // A taken set no longer waits, so the request stays low from set_taken
      // to fill_done. Another grant in that time would start the set again.
      assert (!((set_taken || fusing) && fill_request))
        else $error("fill_request in set %0d after the set was taken", set_number);
      if (set_taken) begin
        fusing = 1'b1;
      end
      if (fill_done) begin
        fusing = 1'b0;
      end

      read_cycles = read_cycles + store_read;
      taken_pulses = taken_pulses + set_taken;
      free_pulses = free_pulses + stores_free;
      done_pulses = done_pulses + fill_done;
      if (fill_done) begin
        if (record_mask !== set_mask || record_limit !== set_limit || record_filled !== set_filled ||
            record_dropped !== set_dropped || record_ignored !== set_ignored) begin
          fail("set record at fill_done differs from the aligner's");
        end
        if (record_fuse_cycles !== 16'(FUSE_CYCLES)) begin
          fail($sformatf("fusion cycle count %0d, expected %0d", record_fuse_cycles, FUSE_CYCLES));
        end
        if (writes != FUSE_CYCLES * (set_number + 1)) begin
          fail($sformatf("fill_done after %0d writes", writes));
        end
        if (set_symbols != 4096) begin
          fail($sformatf("set %0d: %0d of 4096 symbols written", set_number, set_symbols));
        end
      end
    end
    for (stage = 5; stage > 0; stage = stage - 1) begin
      read_history_valid[stage] = read_history_valid[stage-1];
      read_history_address[stage] = read_history_address[stage-1];
    end
    read_history_valid[0] = store_read;
    read_history_address[0] = store_address;
  end

  // SEQUENCE
  initial begin : stimulus
    integer number;
    integer position;
    integer seed;
    integer wait_cycles;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    break_latency = $test$plusargs("break_latency");
    corrupt = $test$plusargs("corrupt");
    for (number = 0; number < 8; number = number + 1) begin
      confidence_seen[number] = 0;
    end
    for (number = 0; number < 6; number = number + 1) begin
      read_history_valid[number] = 1'b0;
      read_history_address[number] = 9'd0;
    end

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    for (set_number = 0; set_number < SETS; set_number = set_number + 1) begin
      load_set(set_number);
      set_mask      = (set_number == 0) ? 4'hF : $urandom_range(1, 15);
      set_threshold = (set_number % 4 == 1) ? 3'd0 : $urandom;
      set_split     = (set_number % 3 == 0) ? 6'd0 : $urandom_range(0, 40);
      set_limit     = $urandom;
      set_filled    = {$urandom, $urandom};
      set_dropped   = {$urandom, $urandom};
      set_ignored   = {$urandom, $urandom};
      for (position = 0; position < 4096; position = position + 1) begin
        expected[position] = fuse_symbol(position);
        symbol_written[position] = 1'b0;
      end
      set_symbols = 0;

      set_ready = 1'b1;
      wait_cycles = 0;
      while (!fill_request) begin
        @(posedge clk);
        #1;
        wait_cycles = wait_cycles + 1;
        if (wait_cycles > 10) begin
          fail("no fill_request with a set ready");
          break;
        end
      end
      repeat ($urandom_range(0, 30)) @(posedge clk);
      #1;
      fill_grant = 1'b1;
      @(posedge clk);
      #1;
      fill_grant = 1'b0;
      while (!set_taken) begin
        @(posedge clk);
        #1;
      end
      @(posedge clk);
      #1;
      set_ready = 1'b0;

      if (break_latency && set_number == 1) begin
        repeat (100) @(posedge clk);
        #1;
        force u_fuse.in_flight[3] = 1'b0;
        @(posedge clk);
        #1;
        release u_fuse.in_flight[3];
      end

      wait_cycles = 0;
      while (!fill_done && wait_cycles < 2000) begin
        @(posedge clk);
        #1;
        wait_cycles = wait_cycles + 1;
        if (fill_request) begin
          fail("fill_request while no set is ready");
        end
      end
      if (!fill_done) begin
        fail("no fill_done");
      end
      if (!stores_free) begin
        fail("stores_free is not given with fill_done");
      end
      repeat ($urandom_range(1, 10)) @(posedge clk);
      #1;
    end

    repeat (20) @(posedge clk);
    if (taken_pulses != SETS || free_pulses != SETS || done_pulses != SETS) begin
      fail($sformatf("pulses per set: set_taken %0d, stores_free %0d, fill_done %0d for %0d sets",
                     taken_pulses, free_pulses, done_pulses, SETS));
    end
    if (read_cycles != FUSE_CYCLES * SETS) begin
      fail($sformatf("%0d read cycles for %0d sets", read_cycles, SETS));
    end
    for (number = 0; number < 8; number = number + 1) begin
      if (confidence_seen[number] == 0) begin
        fail($sformatf("not reached: confidence %0d", number));
      end
    end
    if (split_flags == 0 || reliability_ties == 0 || weak_majorities == 0) begin
      fail($sformatf("not reached: %0d flags by split margin alone, %0d reliability ties, %0d majorities below the other sum",
                     split_flags, reliability_ties, weak_majorities));
    end
    $display("fuse_tb: confidence 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d", confidence_seen[0], confidence_seen[1],
             confidence_seen[2], confidence_seen[3], confidence_seen[4], confidence_seen[5], confidence_seen[6],
             confidence_seen[7]);
    $display("fuse_tb: %0d flags by split margin alone, %0d reliability ties, %0d majorities below the other sum",
             split_flags, reliability_ties, weak_majorities);
    $display("fuse_tb: %0d lanes, %0d sets, %0d symbols compared, %0d flagged, %0d with no voter, %0d majority wins, %0d cycles",
             LANES, SETS, words_checked, flagged, empty_symbols, majority_wins, cycles);
    if (errors != 0) begin
      $fatal(1, "fuse_tb: FAIL with %0d errors", errors);
    end
    $display("fuse_tb: PASS");
    $finish;
  end

endmodule
