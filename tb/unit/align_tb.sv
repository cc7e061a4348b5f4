`timescale 1ns / 1ps

module align_tb;

  localparam MAX_BEATS  = 65536;
  localparam MAX_SETS   = 32;
  localparam SET_LINES  = 1 + 12 + 2048;
  localparam WATCHDOG   = 3000000;

  localparam GAP_SHIFT    = 112;
  localparam APPLY_BIT    = 120;
  localparam GARBLE_BIT   = 121;
  localparam ENABLE_BIT   = 122;
  localparam STEADY_BIT   = 123;
  localparam RESET_BIT    = 124;
  localparam PAUSE_BIT    = 125;
  localparam QUEUE_BIT    = 126;
  localparam CONFIG_SHIFT = 128;
  localparam SETS_SHIFT   = 144;

  // CLOCK AND RESET
  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #4 clk = ~clk;

  // DUT
  reg         rc_valid = 1'b0;
  wire        rc_ready;
  reg  [63:0] rc_data = 64'd0;
  reg  [31:0] rc_rel = 32'd0;
  reg  [7:0]  rc_anchor = 8'd0;
  reg  [1:0]  rc_pass = 2'd0;
  reg         rc_first = 1'b0;
  reg         rc_last = 1'b0;
  reg         rc_final = 1'b0;

  reg         config_valid = 1'b0;
  reg         config_enable = 1'b1;
  reg  [2:0]  config_threshold = 3'd0;
  reg  [5:0]  config_split = 6'd0;
  reg  [2:0]  config_limit = 3'd0;

  wire [3:0]  pass_write;
  wire [8:0]  pass_address;
  wire [63:0] pass_symbols;
  wire [31:0] pass_reliability;

  wire        set_ready;
  wire [3:0]  set_mask;
  wire [2:0]  set_threshold;
  wire [5:0]  set_split;
  wire [2:0]  set_limit;
  wire [63:0] set_filled;
  wire [63:0] set_dropped;
  wire [63:0] set_ignored;
  reg         set_taken = 1'b0;
  reg         stores_free = 1'b0;

  reg         store_read = 1'b0;
  reg  [8:0]  store_address = 9'd0;
  wire [63:0] read_symbols [0:3];
  wire [31:0] read_reliability [0:3];

  rfe_align u_align (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .rc_valid         (rc_valid),
    .rc_ready         (rc_ready),
    .rc_data          (rc_data),
    .rc_rel           (rc_rel),
    .rc_anchor        (rc_anchor),
    .rc_pass          (rc_pass),
    .rc_first         (rc_first),
    .rc_last          (rc_last),
    .rc_final         (rc_final),
    .config_valid     (config_valid),
    .config_enable    (config_enable),
    .config_threshold (config_threshold),
    .config_split     (config_split),
    .config_limit     (config_limit),
    .pass_write       (pass_write),
    .pass_address     (pass_address),
    .pass_symbols     (pass_symbols),
    .pass_reliability (pass_reliability),
    .set_ready        (set_ready),
    .set_mask         (set_mask),
    .set_threshold    (set_threshold),
    .set_split        (set_split),
    .set_limit        (set_limit),
    .set_filled       (set_filled),
    .set_dropped      (set_dropped),
    .set_ignored      (set_ignored),
    .set_taken        (set_taken),
    .stores_free      (stores_free)
  );

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_store
      rfe_pass_store u_pass (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_enable       (1'b0),
        .write             (pass_write[index]),
        .write_address     (pass_address),
        .write_symbols     (pass_symbols),
        .write_reliability (pass_reliability),
        .read              (store_read),
        .read_address      (store_address),
        .read_symbols      (read_symbols[index]),
        .read_reliability  (read_reliability[index])
      );
    end
  endgenerate

  // VECTORS
  reg [159:0] beats [0:MAX_BEATS];
  reg [95:0]  sets [0:MAX_SETS*SET_LINES];
  integer     beat_count;
  integer     set_count;
  string      vectors;
  integer     seed;

  integer errors = 0;
  integer words_checked = 0;
  integer sets_checked = 0;
  integer released = 0;
  integer stalls = 0;
  integer steady_beats = 0;
  integer cycles = 0;
  bit     fusing = 1'b0;
  bit     corrupt = 1'b0;
  bit     early_free = 1'b0;
  bit     force_ready = 1'b0;
  integer pauses = 0;
  integer pause_left = 0;
  integer enable_low_edges = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("align_tb: %0t: %s", $time, message);
    end
  endtask

  // CYCLE CHECKS
  reg config_seen = 1'b0;

  always @(negedge clk) begin
    cycles = cycles + 1;
    if (cycles > WATCHDOG) begin
      $fatal(1, "align_tb: watchdog after %0d cycles", cycles);
    end
    if (rc_ready && !config_seen) begin
      fail("rc_ready before a configuration arrived");
    end
    if (rc_ready && (set_ready || fusing)) begin
      fail("rc_ready while a closed set waits for fusion");
    end
    if (rc_ready && enable_low_edges > 0 && u_align.set_state == 2'd1) begin
      fail("rc_ready while enable is 0 inside an open set");
    end
    config_seen = config_valid && rst_n;
  end

  // ENABLE
  // Ready is registered, so it must be low from the first edge that samples
  // enable at 0. A pause ends by itself after its cycles.
  always @(posedge clk) begin
    if (config_enable) begin
      enable_low_edges = 0;
    end else begin
      enable_low_edges = enable_low_edges + 1;
    end
    if (pause_left > 0) begin
      #1;
      pause_left = pause_left - 1;
      if (pause_left == 0) begin
        config_enable = 1'b1;
      end
    end
  end

  // COVERAGE
  localparam CASES = 20;
  integer covered [0:CASES-1];
  string  case_name [0:CASES-1];
  wire [CASES-1:0] case_hit;

  assign case_hit[0]  = u_align.do_place & u_align.take_end & u_align.anchor_next;
  assign case_hit[1]  = u_align.do_place & u_align.take_end & ~u_align.anchor_next;
  assign case_hit[2]  = u_align.do_place & u_align.take_refill & (u_align.memory_column[2:0] != 3'd0);
  assign case_hit[3]  = u_align.do_place & u_align.take_refill & (u_align.memory_column[2:0] == 3'd0);
  assign case_hit[4]  = u_align.do_place & u_align.take_restart & u_align.boundary;
  assign case_hit[5]  = u_align.do_place & u_align.take_restart & ~u_align.boundary & (u_align.anchor_lane == 3'd0);
  assign case_hit[6]  = u_align.do_place & u_align.take_restart & ~u_align.boundary & (u_align.anchor_lane != 3'd0);
  assign case_hit[7]  = u_align.do_place & u_align.take_ignore;
  assign case_hit[8]  = u_align.do_place & u_align.plain & u_align.boundary;
  assign case_hit[9]  = u_align.do_end;
  assign case_hit[10] = u_align.do_drop;
  assign case_hit[11] = u_align.do_resume;
  assign case_hit[12] = u_align.end_pending & u_align.row[5];
  assign case_hit[13] = u_align.do_anchor_fill & ~u_align.refill_valid;
  assign case_hit[14] = u_align.skid_count == 2'd2;
  assign case_hit[15] = u_align.do_place & u_align.start_pass & u_align.head_last;
  assign case_hit[16] = ~config_enable & (u_align.set_state == 2'd1) & u_align.link_take;
  assign case_hit[17] = ~config_enable & (u_align.set_state == 2'd1) & u_align.fill_active;
  assign case_hit[18] = ~config_enable & (u_align.set_state == 2'd1) & (u_align.skid_count == 2'd2);
  assign case_hit[19] = (u_align.skid_count == 2'd2) & u_align.skid_first[106] & u_align.skid_second[106];

  initial begin
    case_name[0]  = "rule 1, tail in the next word";
    case_name[1]  = "rule 1, tail in the same word";
    case_name[2]  = "rule 2, lanes kept in the first word";
    case_name[3]  = "rule 2, whole words";
    case_name[4]  = "rule 3 after the row end by count";
    case_name[5]  = "rule 3 on lane 0";
    case_name[6]  = "rule 3";
    case_name[7]  = "rule 4";
    case_name[8]  = "row end by count";
    case_name[9]  = "rc_first inside an open pass";
    case_name[10] = "beat outside a pass";
    case_name[11] = "lanes after a fill";
    case_name[12] = "pass end past row 31";
    case_name[13] = "anchor past row 31";
    case_name[14] = "skid buffer full";
    case_name[15] = "pass of one beat";
    case_name[16] = "beat in flight while enable is 0 in a set";
    case_name[17] = "fill while enable is 0 in a set";
    case_name[18] = "skid buffer full while enable is 0 in a set";
    case_name[19] = "two opening beats in the skid buffer";
    for (int number = 0; number < CASES; number++) begin
      covered[number] = 0;
    end
  end

  always @(posedge clk) begin
    for (int number = 0; number < CASES; number++) begin
      if (rst_n && case_hit[number]) begin
        covered[number] = covered[number] + 1;
      end
    end
  end

  // BROKEN READY
  // With +force_ready, ready is held high through a fill, which the skid
  // buffer cannot absorb.
  initial begin
    @(posedge rst_n);
    if ($test$plusargs("force_ready")) begin
      wait (u_align.fill_active && rc_valid);
      force u_align.rc_ready = 1'b1;
      repeat (20) @(posedge clk);
      release u_align.rc_ready;
    end
  end

  // QUEUED CONFIGURATION
  // A queued beat follows the beat before at once. Its configuration is
  // applied just after it is taken, so it holds in the cycle the aligner takes
  // the beat from the link, and it is scrambled in the cycle after, while the
  // beat waits in the skid buffer. The stimulus applies it 2 ns after the
  // edge, after the scramble of a queued beat taken one edge earlier.
  bit scramble = 1'b0;

  always @(posedge clk) begin
    if (scramble) begin
      #1;
      scramble = 1'b0;
      config_threshold = $urandom;
      config_split     = $urandom;
      config_limit     = $urandom;
    end
  end

  // READ CHANNEL
  task automatic idle_cycle();
    rc_valid  = 1'b0;
    rc_data   = {$urandom, $urandom};
    rc_rel    = $urandom;
    rc_anchor = $urandom;
    rc_first  = $urandom;
    rc_last   = $urandom;
    rc_final  = $urandom;
    @(posedge clk);
    #1;
  endtask

  task automatic core_reset();
    integer wait_cycles;
    wait_cycles = $urandom_range(0, 5);
    repeat (wait_cycles) @(posedge clk);
    #3;
    rst_n = 1'b0;
    rc_valid = 1'b0;
    config_valid = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat ($urandom_range(2, 12)) idle_cycle();
    config_valid = 1'b1;
  endtask

  task automatic apply_config(input reg [159:0] line);
    integer number;
    while (released != line[SETS_SHIFT+:8] || pause_left > 0) begin
      idle_cycle();
    end
    repeat (16) idle_cycle();
    if (line[ENABLE_BIT]) begin
      config_enable = 1'b0;
      idle_cycle();
      idle_cycle();
      for (number = 0; number < 40; number = number + 1) begin
        if (rc_ready) begin
          fail("rc_ready while enable is 0 and no set is open");
        end
        idle_cycle();
      end
    end
    config_threshold = line[CONFIG_SHIFT+:3];
    config_split     = line[CONFIG_SHIFT+3+:6];
    config_limit     = line[CONFIG_SHIFT+9+:3];
    config_enable    = 1'b1;
    idle_cycle();
    idle_cycle();
  endtask

  task automatic send(input reg [159:0] line);
    integer gap;
    bit     taken;
    bit     first_look;
    gap = line[GAP_SHIFT+:8];
    if (!line[STEADY_BIT] && !line[QUEUE_BIT] && $urandom_range(0, 19) == 0) begin
      gap = gap + $urandom_range(1, 4);
    end
    repeat (gap) idle_cycle();
    rc_valid  = 1'b1;
    rc_data   = line[63:0];
    rc_rel    = line[95:64];
    rc_anchor = line[103:96];
    rc_pass   = line[105:104];
    rc_first  = line[106];
    rc_last   = line[107];
    rc_final  = line[108];
    if (line[PAUSE_BIT] && pause_left == 0) begin
      config_enable = 1'b0;
      pause_left = $urandom_range(6, 40);
      pauses = pauses + 1;
    end
    first_look = 1'b1;
    taken = 1'b0;
    while (!taken) begin
      @(negedge clk);
      taken = rc_ready;
      if (line[STEADY_BIT] && first_look) begin
        steady_beats = steady_beats + 1;
        if (!taken) begin
          stalls = stalls + 1;
        end
      end
      first_look = 1'b0;
      @(posedge clk);
      #1;
    end
    rc_valid = 1'b0;
  endtask

  // FUSION SIDE
  task automatic check_set(input integer number);
    integer base;
    integer pass;
    integer address;
    integer slot;
    reg [95:0] header;
    reg [95:0] expected;
    reg [95:0] got [0:3];
    base = 1 + number * SET_LINES;
    header = sets[base];
    if (set_mask !== header[15:12]) begin
      fail($sformatf("set %0d: mask %h, expected %h", number, set_mask, header[15:12]));
    end
    if ({set_limit, set_split, set_threshold} !== header[11:0]) begin
      fail($sformatf("set %0d: configuration %h, expected %h", number, {set_limit, set_split, set_threshold}, header[11:0]));
    end
    for (pass = 0; pass < 4; pass = pass + 1) begin
      if (set_filled[16*pass+:16] !== sets[base+1+pass][15:0]) begin
        fail($sformatf("set %0d pass %0d: filled %0d, expected %0d", number, pass, set_filled[16*pass+:16], sets[base+1+pass][15:0]));
      end
      if (set_dropped[16*pass+:16] !== sets[base+5+pass][15:0]) begin
        fail($sformatf("set %0d pass %0d: dropped %0d, expected %0d", number, pass, set_dropped[16*pass+:16], sets[base+5+pass][15:0]));
      end
      if (set_ignored[16*pass+:16] !== sets[base+9+pass][15:0]) begin
        fail($sformatf("set %0d pass %0d: ignored %0d, expected %0d", number, pass, set_ignored[16*pass+:16], sets[base+9+pass][15:0]));
      end
    end

    // read the four stores as fusion does, data two cycles after the address
    for (slot = 0; slot < 514; slot = slot + 1) begin
      @(posedge clk);
      #1;
      store_read    = slot < 512;
      store_address = slot[8:0];
      @(negedge clk);
      if (slot >= 2) begin
        address = slot - 2;
        for (pass = 0; pass < 4; pass = pass + 1) begin
          got[pass] = {read_reliability[pass], read_symbols[pass]};
        end
        for (pass = 0; pass < 4; pass = pass + 1) begin
          if (header[12+pass]) begin
            expected = sets[base + 13 + 512 * pass + address];
            if (corrupt && number == 0 && address == 77) begin
              expected[5] = ~expected[5];
            end
            words_checked = words_checked + 1;
            if (got[pass] !== expected) begin
              fail($sformatf("set %0d pass %0d word %0d (row %0d word %0d): %h, expected %h",
                             number, pass, address, address / 16, address % 16, got[pass], expected));
            end
          end
        end
      end
    end
    sets_checked = sets_checked + 1;
  endtask

  initial begin : fusion
    forever begin
      @(negedge clk);
      if (set_ready && rst_n) begin
        repeat ($urandom_range(0, 20)) @(negedge clk);
        @(posedge clk);
        #1;
        if (early_free) begin
          stores_free = 1'b1;
          @(posedge clk);
          #1;
          stores_free = 1'b0;
        end
        set_taken = 1'b1;
        fusing = 1'b1;
        @(posedge clk);
        #1;
        set_taken = 1'b0;
        if (released >= set_count) begin
          fail("a set closed that was not expected");
        end else begin
          check_set(released);
        end
        @(posedge clk);
        #1;
        store_read = 1'b0;
        repeat ($urandom_range(0, 30)) @(posedge clk);
        #1;
        stores_free = 1'b1;
        @(posedge clk);
        #1;
        stores_free = 1'b0;
        fusing = 1'b0;
        released = released + 1;
      end
    end
  end

  // SEQUENCE
  initial begin : stimulus
    integer number;
    reg [159:0] line;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "align_tb: +vectors=DIR is required");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    corrupt = $test$plusargs("corrupt");
    early_free = $test$plusargs("early_free");
    force_ready = $test$plusargs("force_ready");
    void'($urandom(seed));
    beats[0] = 160'd0;
    sets[0] = 96'd0;
    $readmemh({vectors, "/align_beats.hex"}, beats);
    $readmemh({vectors, "/align_sets.hex"}, sets);
    beat_count = beats[0];
    set_count = sets[0];
    if (beat_count == 0 || set_count == 0) begin
      $fatal(1, "align_tb: no vectors in %s", vectors);
    end

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (20) idle_cycle();
    config_valid = 1'b1;

    for (number = 1; number <= beat_count; number = number + 1) begin
      line = beats[number];
      if (line[RESET_BIT]) begin
        core_reset();
      end
      if (line[APPLY_BIT]) begin
        apply_config(line);
      end
      if (line[GARBLE_BIT]) begin
        config_threshold = line[CONFIG_SHIFT+:3];
        config_split     = line[CONFIG_SHIFT+3+:6];
        config_limit     = line[CONFIG_SHIFT+9+:3];
      end
      send(line);
      if (line[QUEUE_BIT]) begin
        #1;
        config_threshold = line[CONFIG_SHIFT+:3];
        config_split     = line[CONFIG_SHIFT+3+:6];
        config_limit     = line[CONFIG_SHIFT+9+:3];
        scramble = 1'b1;
      end
    end

    number = 0;
    while (released < set_count && number < 20000) begin
      idle_cycle();
      number = number + 1;
    end
    repeat (50) idle_cycle();

    if (released != set_count) begin
      fail($sformatf("%0d of %0d sets closed", released, set_count));
    end
    if (stalls != 0) begin
      fail($sformatf("%0d of %0d beats of a clean pass were stalled", stalls, steady_beats));
    end
    for (number = 0; number < CASES; number = number + 1) begin
      $display("align_tb: %6d  %s", covered[number], case_name[number]);
      if (covered[number] == 0) begin
        fail($sformatf("not reached: %s", case_name[number]));
      end
    end
    $display("align_tb: %0d beats, %0d sets, %0d words compared, %0d steady beats with %0d stalls, %0d pauses, %0d cycles",
             beat_count, sets_checked, words_checked, steady_beats, stalls, pauses, cycles);
    if (errors != 0) begin
      $fatal(1, "align_tb: FAIL with %0d errors", errors);
    end
    $display("align_tb: PASS");
    $finish;
  end

endmodule
