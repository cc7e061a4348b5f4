// Read-channel link and anchor aligner that writes each pass into its store.
module rfe_align (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,

  // READ CHANNEL
  input  wire        rc_valid,
  output reg         rc_ready,
  input  wire [63:0] rc_data,
  input  wire [31:0] rc_rel,
  input  wire [7:0]  rc_anchor,
  input  wire [1:0]  rc_pass,
  input  wire        rc_first,
  input  wire        rc_last,
  input  wire        rc_final,

  // CONFIGURATION
  input  wire        config_valid,
  input  wire        config_enable,
  input  wire [2:0]  config_threshold,
  input  wire [5:0]  config_split,
  input  wire [2:0]  config_limit,

  // PASS STORES
  output reg  [3:0]  pass_write,
  output reg  [8:0]  pass_address,
  output reg  [63:0] pass_symbols,
  output reg  [31:0] pass_reliability,

  // SET RECORD
  output wire        set_ready,
  output reg  [3:0]  set_mask,
  output reg  [2:0]  set_threshold,
  output reg  [5:0]  set_split,
  output reg  [2:0]  set_limit,
  output wire [63:0] set_filled,
  output wire [63:0] set_dropped,
  output wire [63:0] set_ignored,
  input  wire        set_taken,
  input  wire        stores_free
);

  localparam SET_IDLE   = 2'd0;
  localparam SET_OPEN   = 2'd1;
  localparam SET_READY  = 2'd2;
  localparam SET_FUSING = 2'd3;

  localparam MEMORY_NONE     = 2'd0;
  localparam MEMORY_CURRENT  = 2'd1;
  localparam MEMORY_PREVIOUS = 2'd2;

  localparam LAST_ROW = 6'd33;         // row index saturates past the store

  // LINK REGISTERS
  reg         link_valid;
  reg         link_ready;
  reg [108:0] link_beat;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_ready <= 1'b0;
    end else begin
      link_valid <= rc_valid;
      link_ready <= rc_ready;
    end
  end

  always @(posedge clk) begin
    link_beat <= {rc_final, rc_last, rc_first, rc_pass, rc_anchor, rc_rel, rc_data};
  end

  wire link_take = link_valid & link_ready;

  // SKID BUFFER
  // Each entry keeps the configuration of the cycle its beat was taken from
  // the link, because a beat that opens a set can wait here through a whole
  // fusion and the set must not see writes made in that time.
  reg [1:0]   skid_count;
  reg [120:0] skid_first;              // configuration above the beat
  reg [120:0] skid_second;

  wire [120:0] link_entry = {config_limit, config_split, config_threshold, link_beat};

  wire         skid_empty = skid_count == 2'd0;
  wire         head_valid = ~skid_empty | link_take;
  wire [120:0] head       = skid_empty ? link_entry : skid_first;
  wire         pop;

  wire [1:0] skid_count_next = skid_count + {1'b0, link_take} - {1'b0, pop};

  wire skid_first_load  = (skid_empty & link_take & ~pop) |
                          ((skid_count == 2'd1) & link_take & pop) |
                          ((skid_count == 2'd2) & pop);
  wire skid_second_load = link_take & (((skid_count == 2'd1) & ~pop) | ((skid_count == 2'd2) & pop));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;

      // a beat taken while both entries are full would be lost
      assert (!((skid_count == 2'd2) && link_take && !pop));
    end
  end

  wire skid_first_clk;
  wire skid_second_clk;

  rfe_clock_gate u_skid_first_gate (
    .clk         (clk),
    .enable      (skid_first_load),
    .test_enable (test_enable),
    .gated_clk   (skid_first_clk)
  );

  rfe_clock_gate u_skid_second_gate (
    .clk         (clk),
    .enable      (skid_second_load),
    .test_enable (test_enable),
    .gated_clk   (skid_second_clk)
  );

  always @(posedge skid_first_clk) begin
    skid_first <= (skid_count == 2'd2) ? skid_second : link_entry;
  end

  always @(posedge skid_second_clk) begin
    skid_second <= link_entry;
  end

  // HEAD BEAT
  wire [63:0] head_data      = head[63:0];
  wire [31:0] head_rel       = head[95:64];
  wire [7:0]  head_anchor    = head[103:96];
  wire [1:0]  head_pass      = head[105:104];
  wire        head_first     = head[106];
  wire        head_last      = head[107];
  wire        head_final     = head[108];
  wire [2:0]  head_threshold = head[111:109];
  wire [5:0]  head_split     = head[117:112];
  wire [2:0]  head_limit     = head[120:118];

  // one 12-bit entry per lane, reliability above symbol
  wire [95:0] head_lanes;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_head
      assign head_lanes[12*lane+11:12*lane] = {head_rel[4*lane+3:4*lane], head_data[8*lane+7:8*lane]};
    end
  endgenerate

  // ALIGNER STATE
  reg [1:0]  set_state;
  reg        pass_open;
  reg [1:0]  pass_index;
  reg [5:0]  row;
  reg [6:0]  count;
  reg        by_count;                 // current row was started by count
  reg [83:0] buffer;                   // lanes 0..6 of the word being assembled
  reg [1:0]  memory_state;             // latest ignored anchor and the row it was in
  reg [6:0]  memory_column;
  reg [83:0] memory_lanes;             // lanes below that anchor in its word
  reg        resume;                   // head beat has lanes left after a fill
  reg        end_pending;
  reg        end_final;

  // FILL STATE
  reg        fill_active;
  reg [8:0]  fill_address;
  reg [4:0]  fill_end_row;
  reg        fill_first;
  reg [2:0]  fill_lanes;               // lanes of the first fill word that keep data
  reg        fill_close;

  // ANCHOR
  wire [7:0] honoured = head_anchor & (~head_anchor + 8'd1);
  wire [7:0] extra    = head_anchor & ~honoured;

  wire [2:0] anchor_lane = {honoured[4] | honoured[5] | honoured[6] | honoured[7],
                            honoured[2] | honoured[3] | honoured[6] | honoured[7],
                            honoured[1] | honoured[3] | honoured[5] | honoured[7]};

  wire [3:0] extra_count = {3'd0, extra[0]} + {3'd0, extra[1]} + {3'd0, extra[2]} + {3'd0, extra[3]} +
                           {3'd0, extra[4]} + {3'd0, extra[5]} + {3'd0, extra[6]} + {3'd0, extra[7]};

  // PLACEMENT STATE
  // A beat with rc_first is placed from row 0 in the same cycle.
  wire       start_pass     = head_first & ~pass_open;
  wire [6:0] place_count    = start_pass ? 7'd0 : count;
  wire [5:0] place_row      = start_pass ? 6'd0 : row;
  wire       place_by_count = ~start_pass & by_count;
  wire [1:0] place_memory   = start_pass ? MEMORY_NONE : memory_state;
  wire [2:0] offset         = place_count[2:0];

  wire boundary   = place_count[6:3] == 4'hF;
  wire row_stored = ~place_row[5];

  wire [3:0] word_next      = place_count[6:3] + 4'd1;
  wire       high_same      = memory_column[6:3] == place_count[6:3];
  wire       high_next      = memory_column[6:3] == word_next;
  wire       memory_prior   = (place_memory == MEMORY_PREVIOUS) & place_by_count;

  // RULES FOR AN ANCHOR ON EACH LANE
  // Rule 2 never meets the row end by count in one beat. The anchor it
  // refers to lies a beat or more after the start of its row, and the row
  // ends on the lane where it started, so the two are in different beats.
  wire [7:0] next_word;
  wire [7:0] rule_end;
  wire [7:0] rule_refill;
  wire [7:0] rule_restart;
  wire [7:0] rule_ignore;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_rule
      localparam [6:0] LANE = lane;

      wire [3:0] position   = {1'b0, offset} + LANE[3:0];
      wire       late       = place_count >= 7'd64 - LANE;
      wire       same_low   = memory_column[2:0] == position[2:0];
      wire       match      = same_low & (position[3] ? high_next : high_same);
      wire       in_old_row = ~(boundary & position[3]);
      wire       refill_ok  = in_old_row & ~late & match & memory_prior;
      wire       row_start  = (lane == 0) & (place_count == 7'd0) & ~place_by_count;

      assign next_word[lane]    = position[3];
      assign rule_end[lane]     = in_old_row & late;
      assign rule_refill[lane]  = refill_ok;
      assign rule_restart[lane] = ~in_old_row | (~late & place_by_count & ~refill_ok);
      assign rule_ignore[lane]  = in_old_row & ~late & ~place_by_count & ~row_start;
    end
  endgenerate

  wire take_end     = |(honoured & rule_end);
  wire take_refill  = |(honoured & rule_refill);
  wire take_restart = |(honoured & rule_restart);
  wire take_ignore  = |(honoured & rule_ignore);
  wire anchor_next  = |(honoured & next_word);

  wire anchor_fill = take_end | take_refill;
  wire plain       = ~anchor_fill & ~take_restart;
  wire advance     = boundary & ~take_end;

  wire [6:0] anchor_column = place_count + {4'd0, anchor_lane};
  wire [3:0] restart_count = 4'd8 - {1'b0, anchor_lane};

  // LANE PLACEMENT
  wire [95:0] rotate_one = offset[0] ? {head_lanes[83:0], head_lanes[95:84]} : head_lanes;
  wire [95:0] rotate_two = offset[1] ? {rotate_one[71:0], rotate_one[95:72]} : rotate_one;
  wire [95:0] rotated    = offset[2] ? {rotate_two[47:0], rotate_two[95:48]} : rotate_two;

  wire [95:0] shift_one  = anchor_lane[0] ? {12'd0, head_lanes[95:12]} : head_lanes;
  wire [95:0] shift_two  = anchor_lane[1] ? {24'd0, shift_one[95:24]} : shift_one;
  wire [83:0] restarted  = anchor_lane[2] ? {36'd0, shift_two[95:48]} : shift_two[83:0];

  wire [95:0] merged;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_merge
      localparam [2:0] LANE = lane;

      if (lane < 7) begin : g_buffered
        assign merged[12*lane+11:12*lane] = (LANE < offset) ? buffer[12*lane+11:12*lane] :
                                                              rotated[12*lane+11:12*lane];
      end else begin : g_top
        assign merged[95:84] = rotated[95:84];
      end
    end
  endgenerate

  wire [83:0] tail = anchor_next ? rotated[83:0] : merged[83:0];

  // FILL WORD
  wire [95:0] fill_word;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_fill
      localparam [2:0] LANE = lane;

      if (lane < 7) begin : g_kept
        assign fill_word[12*lane+11:12*lane] = (fill_first && LANE < fill_lanes) ? buffer[12*lane+11:12*lane] : 12'd0;
      end else begin : g_zero
        assign fill_word[95:84] = 12'd0;
      end
    end
  endgenerate

  // CYCLE DECISION
  wire core_free      = ~fill_active & ~end_pending & ~set_state[1];
  wire serve          = head_valid & core_free;
  wire do_resume      = serve & resume;
  wire do_end         = serve & ~resume & head_first & pass_open;
  wire do_drop        = serve & ~resume & ~head_first & ~pass_open;
  wire do_place       = serve & ~resume & ~do_end & ~do_drop;
  wire do_anchor_fill = do_place & anchor_fill;

  assign pop = do_resume | do_drop | (do_place & ~anchor_fill);

  // ROW AFTER THE BEAT
  wire       row_step  = advance | anchor_fill;
  wire [5:0] row_after = (row_step && place_row != LAST_ROW) ? place_row + 6'd1 : place_row;

  wire [1:0] memory_aged = (place_memory == MEMORY_CURRENT) ? MEMORY_PREVIOUS : MEMORY_NONE;

  // FILL AFTER AN ANCHOR
  // rule 1 fills the rest of its row, rule 2 the row before from its column
  wire [5:0] refill_row   = take_end ? place_row : place_row - 6'd1;
  wire [6:0] refill_from  = take_end ? anchor_column : memory_column;
  wire [4:0] refill_last  = row_stored ? place_row[4:0] : 5'd31;
  wire       refill_valid = ~refill_row[5];

  // DATA WORD
  wire write_merged = row_stored & (plain | (boundary & take_restart) | (take_end & anchor_next));
  wire write_beat   = row_stored & (anchor_lane == 3'd0) & (resume | (take_restart & ~boundary));
  wire write_data   = (do_place & (write_merged | write_beat)) | (do_resume & write_beat);
  wire write_now    = fill_active | write_data;

  wire [95:0] write_lanes   = fill_active ? fill_word : (write_merged & ~resume) ? merged : head_lanes;
  wire [8:0]  write_address = fill_active ? fill_address : {place_row[4:0], write_merged & ~resume ? place_count[6:3] : 4'd0};
  wire [1:0]  write_pass    = start_pass ? head_pass : pass_index;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_write <= 4'd0;
    end else begin
      pass_write <= {4{write_now}} & (4'd1 << write_pass);
    end
  end

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_write
      always @(posedge clk) begin
        pass_symbols[8*lane+7:8*lane]     <= write_lanes[12*lane+7:12*lane];
        pass_reliability[4*lane+3:4*lane] <= write_lanes[12*lane+11:12*lane+8];
      end
    end
  endgenerate

  always @(posedge clk) begin
    pass_address <= write_address;
  end

  // COUNTER INCREMENTS
  wire [3:0] placed       = anchor_fill ? {1'b0, anchor_lane} : 4'd8;
  wire [3:0] next_row_in  = advance ? {1'b0, offset} : 4'd0;
  wire [3:0] place_drops  = ~row_stored          ? placed :
                            (place_row == 6'd31) ? next_row_in :
                                                   4'd0;
  wire [3:0] resume_drops = row[5] ? restart_count : 4'd0;
  wire [3:0] fill_count   = fill_first ? 4'd8 - {1'b0, fill_lanes} : 4'd8;

  reg [3:0] add_filled;
  reg [3:0] add_dropped;
  reg [3:0] add_ignored;
  reg [1:0] add_pass;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_filled  <= 4'd0;
      add_dropped <= 4'd0;
      add_ignored <= 4'd0;
      add_pass    <= 2'd0;
    end else begin
      add_filled  <= fill_active ? fill_count : 4'd0;
      add_dropped <= do_resume ? resume_drops : do_place ? place_drops : 4'd0;
      add_ignored <= do_place ? extra_count + {3'd0, take_ignore} : 4'd0;
      add_pass    <= write_pass;
    end
  end

  // PASS COUNTERS
  // One saturating adder per counter serves the pass that the increment
  // belongs to.
  wire open_set = do_place & start_pass & (set_state == SET_IDLE);

  wire [63:0] filled_count;
  wire [63:0] dropped_count;
  wire [63:0] ignored_count;

  wire [16:0] filled_sum  = {1'b0, filled_count[16*add_pass+:16]} + {13'd0, add_filled};
  wire [16:0] dropped_sum = {1'b0, dropped_count[16*add_pass+:16]} + {13'd0, add_dropped};
  wire [16:0] ignored_sum = {1'b0, ignored_count[16*add_pass+:16]} + {13'd0, add_ignored};

  wire [15:0] filled_next  = filled_sum[16] ? 16'hFFFF : filled_sum[15:0];
  wire [15:0] dropped_next = dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
  wire [15:0] ignored_next = ignored_sum[16] ? 16'hFFFF : ignored_sum[15:0];

  // A counter is clocked only when it is cleared or has a non-zero
  // increment, since adding zero leaves it as it is.
  wire add_any = (add_filled != 4'd0) | (add_dropped != 4'd0) | (add_ignored != 4'd0);

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_counter
      wire clear  = open_set | (do_place & start_pass & (head_pass == index));
      wire target = add_pass == index;
      wire counter_clk;

      reg [15:0] filled;
      reg [15:0] dropped;
      reg [15:0] ignored;

      rfe_clock_gate u_gate (
        .clk         (clk),
        .enable      (clear | (target & add_any)),
        .test_enable (test_enable),
        .gated_clk   (counter_clk)
      );

      always @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n) begin
          filled  <= 16'd0;
          dropped <= 16'd0;
          ignored <= 16'd0;
        end else if (clear) begin
          filled  <= 16'd0;
          dropped <= 16'd0;
          ignored <= 16'd0;
        end else if (target) begin
          filled  <= filled_next;
          dropped <= dropped_next;
          ignored <= ignored_next;
        end
      end

      assign filled_count[16*index+15:16*index]  = filled;
      assign dropped_count[16*index+15:16*index] = dropped;
      assign ignored_count[16*index+15:16*index] = ignored;
    end
  endgenerate

  assign set_filled  = filled_count;
  assign set_dropped = dropped_count;
  assign set_ignored = ignored_count;

  // SET AND PASS FRAMING
  wire fill_last_word = fill_active & (fill_address == {fill_end_row, 4'hF});
  wire end_past_store = end_pending & row[5];
  wire close_pass     = end_past_store | (fill_last_word & fill_close);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_state     <= SET_IDLE;
      set_mask      <= 4'd0;
      set_threshold <= 3'd0;
      set_split     <= 6'd0;
      set_limit     <= 3'd0;
      pass_open     <= 1'b0;
      pass_index    <= 2'd0;
      end_pending   <= 1'b0;
      end_final     <= 1'b0;
    end else begin
      if (open_set) begin
        set_state     <= SET_OPEN;
        set_mask      <= 4'd1 << head_pass;
        set_threshold <= head_threshold;
        set_split     <= head_split;
        set_limit     <= head_limit;
      end else if (do_place && start_pass) begin
        set_mask <= set_mask | (4'd1 << head_pass);
      end else if (close_pass && end_final) begin
        set_state <= SET_READY;
      end else if (set_state == SET_READY && set_taken) begin
        set_state <= SET_FUSING;
      end else if (set_state == SET_FUSING && stores_free) begin
        set_state <= SET_IDLE;
      end

      if (do_place && start_pass) begin
        pass_open  <= 1'b1;
        pass_index <= head_pass;
      end else if (close_pass) begin
        pass_open <= 1'b0;
      end

      if (do_end) begin
        end_pending <= 1'b1;
        end_final   <= 1'b0;
      end else if ((do_resume || (do_place && !anchor_fill)) && head_last) begin
        end_pending <= 1'b1;
        end_final   <= head_final;
      end else if (end_pending) begin
        end_pending <= 1'b0;
      end

      assert (!(set_taken && set_state != SET_READY));
      assert (!(stores_free && set_state != SET_FUSING));
    end
  end

  assign set_ready = set_state == SET_READY;

  // ROW STATE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row          <= 6'd0;
      count        <= 7'd0;
      by_count     <= 1'b0;
      memory_state <= MEMORY_NONE;
      resume       <= 1'b0;
    end else if (do_resume) begin
      count  <= {3'd0, restart_count};
      resume <= 1'b0;
    end else if (do_place) begin
      row <= row_after;

      if (anchor_fill) begin
        count <= 7'd0;
      end else if (take_restart) begin
        count <= {3'd0, restart_count};
      end else if (boundary) begin
        count <= {4'd0, offset};
      end else begin
        count <= place_count + 7'd8;
      end

      by_count <= plain & (boundary | place_by_count);

      if (take_ignore) begin
        memory_state <= MEMORY_CURRENT;
      end else if (take_refill) begin
        memory_state <= MEMORY_NONE;
      end else if (advance | take_end) begin
        memory_state <= memory_aged;
      end else begin
        memory_state <= place_memory;
      end

      resume <= anchor_fill;
    end
  end

  // ASSEMBLY REGISTERS
  always @(posedge clk) begin
    if (do_resume) begin
      buffer <= restarted;
    end else if (do_place) begin
      if (take_refill) begin
        buffer <= memory_lanes;
      end else if (take_end) begin
        buffer <= tail;
      end else if (take_restart) begin
        buffer <= restarted;
      end else begin
        buffer <= rotated[83:0];
      end
    end
  end

  // IGNORED ANCHOR MEMORY
  wire memory_load = do_place & take_ignore;
  wire memory_clk;

  rfe_clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (memory_load),
    .test_enable (test_enable),
    .gated_clk   (memory_clk)
  );

  always @(posedge memory_clk) begin
    memory_column <= anchor_column;
    memory_lanes  <= tail;
  end

  // FILL ENGINE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_active  <= 1'b0;
      fill_address <= 9'd0;
      fill_end_row <= 5'd0;
      fill_first   <= 1'b0;
      fill_lanes   <= 3'd0;
      fill_close   <= 1'b0;
    end else if (fill_active) begin
      fill_address <= fill_address + 9'd1;
      fill_first   <= 1'b0;
      if (fill_last_word) begin
        fill_active <= 1'b0;
      end
    end else if (end_pending && !row[5]) begin
      fill_active  <= 1'b1;
      fill_address <= {row[4:0], count[6:3]};
      fill_end_row <= 5'd31;
      fill_first   <= 1'b1;
      fill_lanes   <= count[2:0];
      fill_close   <= 1'b1;
    end else if (do_anchor_fill && refill_valid) begin
      fill_active  <= 1'b1;
      fill_address <= {refill_row[4:0], refill_from[6:3]};
      fill_end_row <= refill_last;
      fill_first   <= 1'b1;
      fill_lanes   <= refill_from[2:0];
      fill_close   <= 1'b0;
    end
  end

  // READY
  // The sender may hold a beat in flight when rc_ready falls, so ready is
  // only given while the skid has room for both that beat and the next.
  wire room = ({1'b0, skid_count_next} + {2'd0, rc_ready}) <= 3'd1;

  // While enable is 0 ready stays low, inside an open set too (revision 1.3;
  // before, only while no set was open). A set in flight pauses with its
  // state held and goes on with the next beat once enable is 1 again.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rc_ready <= 1'b0;
    end else begin
      rc_ready <= config_valid & config_enable & ~fill_active & ~end_pending &
                  ~set_state[1] & room;
    end
  end

endmodule
