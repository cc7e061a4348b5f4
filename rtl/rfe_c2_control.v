// Schedule of the C2 pass: reads, solvers, sweeps, read-modify-writes and interlocks.
module rfe_c2_control #(
  parameter LANES = 8,
  parameter RESTORE_COPY = 0      // the lanes copy the locator at load
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 test_enable,

  // ITERATION CONTROL AND C1
  input  wire                 start,
  input  wire [5:0]           c1_rows_done,

  // DECODE PORT
  output reg                  request,
  output reg                  write,
  output reg  [8:0]           address,
  output reg  [LANES-1:0]     lanes,
  input  wire                 grant,

  // ERASURE LOCATORS
  output wire                 erasure_clear,
  output wire                 erasure_capture,
  output wire [2:0]           erasure_index,
  input  wire                 erasure_ready,
  input  wire [2:0]           erasure_count,

  // SYNDROMES
  output wire                 accumulate,
  output wire                 first,
  output wire                 last,
  output wire [1:0]           pair,
  input  wire [LANES-1:0]     zero,

  // SOLVERS
  output wire                 solver_load,
  output wire                 solver_step,
  output wire                 solver_erasure,
  output wire [LANES-1:0]     store_write,

  // SWEEPS
  output wire                 lane_load,
  output wire                 lane_restore,
  output wire [1:0]           locator_step,
  output wire [1:0]           evaluator_step,
  output wire                 count_enable,
  output wire                 count_third,
  input  wire [LANES-1:0]     need_now,
  input  wire [LANES-1:0]     need_next,
  input  wire [LANES-1:0]     failed_next,

  // MERGE
  output wire                 capture,
  output wire [1:0]           capture_entry,
  output wire                 merge,
  output wire [1:0]           merge_entry,
  output wire [1:0]           head,

  // RESULTS
  output reg  [4:0]           written_group,
  output reg  [5:0]           written_row,
  output reg  [16*LANES-1:0]  failed_columns,
  output reg                  unclean,
  output reg  [15:0]          words_written,
  output reg                  done,
  output reg                  active
);

  localparam integer PAIRS = LANES / 2;
  localparam [1:0] LAST_PAIR = PAIRS[1:0] - 2'd1;

  localparam KIND_GROUP = 2'd0;
  localparam KIND_FETCH = 2'd1;
  localparam KIND_WRITE = 2'd2;

  localparam STORE_EMPTY   = 2'd0;
  localparam STORE_FILLING = 2'd1;
  localparam STORE_FULL    = 2'd2;
  localparam STORE_LOADED  = 2'd3;    // in the lanes, held for the restore

  // With the lanes' own copy the store is free from the load, so the next
  // group's solve overlaps the root count. Without it the store is held
  // until the restore.
  localparam [1:0] STORE_AFTER_LOAD = RESTORE_COPY ? STORE_EMPTY : STORE_LOADED;
  localparam       RESTORE_FROM_STORE = !RESTORE_COPY;

  // the root count takes rows 3c to 3c+2 in cycle c, up to row 31 in cycle 10
  localparam [3:0] ROOT_STEPS = 4'd10;

  localparam SWEEP_IDLE  = 2'd0;
  localparam SWEEP_ROOTS = 2'd1;
  localparam SWEEP_FIX   = 2'd2;

  function [1:0] next_entry;
    input [1:0] entry;
    begin
      next_entry = (entry == 2'd2) ? 2'd0 : entry + 2'd1;
    end
  endfunction

  // STATE
  reg [4:0]  read_group;
  reg [4:0]  read_row;
  reg [1:0]  request_kind;
  reg [1:0]  request_entry;

  reg        return1_valid;
  reg        return1_group;
  reg [1:0]  return1_entry;
  reg [4:0]  return1_row;
  reg        return2_valid;
  reg        return2_group;
  reg [1:0]  return2_entry;
  reg [4:0]  return2_row;

  reg        hold_full;

  reg        solver_busy;
  reg [1:0]  solver_pair;
  reg [2:0]  solver_count;

  reg [1:0]  store_state;
  reg        store_zero;
  reg [LANES-1:0] store_clean;     // columns with zero syndromes

  reg [1:0]  sweep_state;
  reg [4:0]  sweep_group;
  reg [3:0]  sweep_cycle;
  reg [5:0]  sweep_row;
  reg [LANES-1:0] sweep_clean;
  reg [LANES-1:0] failed;

  reg [1:0]  entry_head;
  reg [1:0]  entry_read;
  reg [1:0]  entry_tail;
  reg [1:0]  entry_count;
  reg [1:0]  entry_unread;
  reg [2:0]  entry_merged;
  reg [8:0]  entry_address [0:2];
  reg [LANES-1:0] entry_lanes [0:2];

  reg        capture1_valid;
  reg [1:0]  capture1_entry;
  reg        capture2_valid;
  reg [1:0]  capture2_entry;

  // GRANTS
  wire granted       = request && grant;
  wire granted_group = granted && request_kind == KIND_GROUP;
  wire granted_fetch = granted && request_kind == KIND_FETCH;
  wire granted_write = granted && request_kind == KIND_WRITE;
  wire take          = !request || grant;

  // READ RETURNS
  assign accumulate  = return2_valid && return2_group;
  assign first       = return2_row == 5'd0;
  assign last        = return2_row == 5'd31;
  assign merge       = return2_valid && !return2_group;
  assign merge_entry = return2_entry;

  // ERASURES
  assign erasure_clear   = start;
  assign erasure_capture = active && c1_rows_done == 6'd32;

  // SOLVERS
  wire group_zero  = &zero;
  wire solve_ready = active && !solver_busy && hold_full && erasure_ready && store_state == STORE_EMPTY;
  wire solve_group = solve_ready && !group_zero;
  wire skip_group  = solve_ready && group_zero;
  wire last_step   = solver_busy && solver_count == 3'd6;
  wire next_pair   = last_step && solver_pair != LAST_PAIR;
  wire hold_release = skip_group || (next_pair && solver_pair == LAST_PAIR - 2'd1);

  assign solver_load    = solve_group || next_pair;
  assign solver_step    = solver_busy;
  assign solver_erasure = solver_count <= erasure_count;
  assign erasure_index  = solver_count - 3'd1;
  assign pair           = solver_busy ? solver_pair + 2'd1 : 2'd0;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_store
      localparam integer LANE_PAIR = lane / 2;
      assign store_write[lane] = last_step && solver_pair == LANE_PAIR[1:0];
    end
  endgenerate

  // SWEEPS
  wire [LANES-1:0] live = ~failed;
  wire need_now_any  = |(need_now & live);
  wire need_next_any = |(need_next & live) && sweep_row != 6'd31;
  wire entry_free    = entry_count != 2'd3;
  wire fixing        = sweep_state == SWEEP_FIX;
  wire moving        = fixing && (entry_free || !need_now_any);
  wire launch        = fixing && entry_free && need_now_any;
  wire advance_one   = moving && (need_now_any || need_next_any);
  wire advance_two   = moving && !need_now_any && !need_next_any;
  wire [5:0] row_one   = sweep_row + 6'd1;
  wire [5:0] row_two   = sweep_row + 6'd2;
  wire [5:0] row_after = advance_two ? row_two : (advance_one ? row_one : sweep_row);
  wire sweep_finish  = (advance_two && row_two[5]) || (advance_one && row_one[5]);
  wire roots_done    = sweep_state == SWEEP_ROOTS && sweep_cycle == ROOT_STEPS;
  wire zero_consume  = store_state == STORE_FULL && store_zero && sweep_state == SWEEP_IDLE;

  // A group whose columns all failed or had zero syndromes ends with its
  // root count, because a second sweep would write nothing.
  wire settled       = &(failed_next | sweep_clean);

  // The next group loads only from idle, so no row decision reaches the
  // wide register loads.
  assign lane_load      = store_state == STORE_FULL && !store_zero && sweep_state == SWEEP_IDLE;
  assign lane_restore   = roots_done;
  assign count_enable   = sweep_state == SWEEP_ROOTS;
  assign count_third    = !roots_done;
  assign locator_step   = sweep_state == SWEEP_ROOTS ? 2'd3 : (advance_two ? 2'd2 : (advance_one ? 2'd1 : 2'd0));
  assign evaluator_step = advance_two ? 2'd2 : (advance_one ? 2'd1 : 2'd0);

  // MERGE
  assign capture       = capture2_valid;
  assign capture_entry = capture2_entry;
  assign head          = entry_head;

  // NEXT REQUEST
  // Writes go first, then the reads of corrected words, then group reads, so
  // older groups finish first. Row 31 of a group is read only while the held
  // syndromes are free, because its return moves the sums into them.
  wire [4:0] read_row_after   = granted_group ? read_row + 5'd1 : read_row;
  wire [4:0] read_group_after = (granted_group && read_row == 5'd31) ? read_group + 5'd1 : read_group;
  wire group_ready = active && !read_group_after[4] && {1'b0, read_row_after} < c1_rows_done
                   && (read_row_after != 5'd31 || !hold_full);

  wire [1:0] head_after   = granted_write ? next_entry(entry_head) : entry_head;
  wire [1:0] count_after  = entry_count - {1'b0, granted_write};
  wire [1:0] read_after   = granted_fetch ? next_entry(entry_read) : entry_read;
  wire [1:0] unread_after = entry_unread - {1'b0, granted_fetch};
  wire [1:0] tail_next    = next_entry(entry_tail);

  // ENTRY SELECTS
  // Entries are numbered 0 to 2, so a select never reads past the arrays.
  wire [8:0] head_address = (entry_head == 2'd0) ? entry_address[0] :
                            (entry_head == 2'd1) ? entry_address[1] :
                                                   entry_address[2];
  wire [8:0] write_address = (head_after == 2'd0) ? entry_address[0] :
                             (head_after == 2'd1) ? entry_address[1] :
                                                    entry_address[2];
  wire [LANES-1:0] write_lanes = (head_after == 2'd0) ? entry_lanes[0] :
                                 (head_after == 2'd1) ? entry_lanes[1] :
                                                        entry_lanes[2];
  wire write_merged = (head_after == 2'd0) ? entry_merged[0] :
                      (head_after == 2'd1) ? entry_merged[1] :
                                             entry_merged[2];
  wire [8:0] fetch_address = (read_after == 2'd0) ? entry_address[0] :
                             (read_after == 2'd1) ? entry_address[1] :
                                                    entry_address[2];

  wire       head_merged  = write_merged || (merge && merge_entry == head_after);
  wire       head_ready   = count_after != unread_after && head_merged;

  // FRONTIER OF FINISHED ROWS
  wire [4:0] frontier_group = entry_count != 2'd0 ? {1'b0, head_address[3:0]} : sweep_group;
  wire [5:0] frontier_row = entry_count != 2'd0 ? {1'b0, head_address[8:4]} : (fixing ? sweep_row : 6'd0);

  // PORT AND READ STREAM
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      write <= 1'b0;
      address <= 9'd0;
      lanes <= {LANES{1'b0}};
      request_kind <= KIND_GROUP;
      request_entry <= 2'd0;
      read_group <= 5'd0;
      read_row <= 5'd0;
    end else if (start) begin
      request <= 1'b0;
      write <= 1'b0;
      read_group <= 5'd0;
      read_row <= 5'd0;
    end else begin
      read_row <= read_row_after;
      read_group <= read_group_after;
      if (take) begin
        if (head_ready) begin
          request <= 1'b1;
          write <= 1'b1;
          address <= write_address;
          lanes <= write_lanes;
          request_kind <= KIND_WRITE;
          request_entry <= head_after;
        end else if (unread_after != 2'd0) begin
          request <= 1'b1;
          write <= 1'b0;
          address <= fetch_address;
          lanes <= {LANES{1'b1}};
          request_kind <= KIND_FETCH;
          request_entry <= read_after;
        end else if (group_ready) begin
          request <= 1'b1;
          write <= 1'b0;
          address <= {read_row_after, read_group_after[3:0]};
          lanes <= {LANES{1'b1}};
          request_kind <= KIND_GROUP;
        end else begin
          request <= 1'b0;
          write <= 1'b0;
        end
      end
    end
  end

  // RETURN PIPELINE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return1_valid <= 1'b0;
      return1_group <= 1'b0;
      return1_entry <= 2'd0;
      return1_row <= 5'd0;
      return2_valid <= 1'b0;
      return2_group <= 1'b0;
      return2_entry <= 2'd0;
      return2_row <= 5'd0;
    end else begin
      return1_valid <= granted && !write;
      return1_group <= request_kind == KIND_GROUP;
      return1_entry <= request_entry;
      return1_row <= address[8:4];
      return2_valid <= return1_valid;
      return2_group <= return1_group;
      return2_entry <= return1_entry;
      return2_row <= return1_row;
    end
  end

  // HOLD, SOLVERS AND STORE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
      solver_busy <= 1'b0;
      solver_pair <= 2'd0;
      solver_count <= 3'd0;
      store_state <= STORE_EMPTY;
      store_zero <= 1'b0;
      store_clean <= {LANES{1'b0}};
    end else if (start) begin
      hold_full <= 1'b0;
      solver_busy <= 1'b0;
      store_state <= STORE_EMPTY;
    end else begin
      if (accumulate && last) begin
        hold_full <= 1'b1;
      end else if (hold_release) begin
        hold_full <= 1'b0;
      end

      if (solve_group) begin
        solver_busy <= 1'b1;
        solver_pair <= 2'd0;
        solver_count <= 3'd1;
      end else if (next_pair) begin
        solver_pair <= solver_pair + 2'd1;
        solver_count <= 3'd1;
      end else if (last_step) begin
        solver_busy <= 1'b0;
      end else if (solver_busy) begin
        solver_count <= solver_count + 3'd1;
      end

      if (solve_group) begin
        store_state <= STORE_FILLING;
        store_zero <= 1'b0;
        store_clean <= zero;
      end else if (skip_group) begin
        store_state <= STORE_FULL;
        store_zero <= 1'b1;
      end else if (last_step && !next_pair) begin
        store_state <= STORE_FULL;
      end else if (lane_load) begin
        store_state <= STORE_AFTER_LOAD;
      end else if ((lane_restore && RESTORE_FROM_STORE) || zero_consume) begin
        store_state <= STORE_EMPTY;
      end
    end
  end

  // SWEEP SEQUENCE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_state <= SWEEP_IDLE;
      sweep_group <= 5'd0;
      sweep_cycle <= 4'd0;
      sweep_row <= 6'd0;
      sweep_clean <= {LANES{1'b0}};
      failed <= {LANES{1'b0}};
    end else if (start) begin
      sweep_state <= SWEEP_IDLE;
      sweep_group <= 5'd0;
    end else begin
      case (sweep_state)
        SWEEP_IDLE: begin
          if (zero_consume) begin
            sweep_group <= sweep_group + 5'd1;
          end else if (lane_load) begin
            sweep_state <= SWEEP_ROOTS;
            sweep_cycle <= 4'd0;
            sweep_clean <= store_clean;
          end
        end
        SWEEP_ROOTS: begin
          sweep_cycle <= sweep_cycle + 4'd1;
          if (roots_done) begin
            sweep_state <= settled ? SWEEP_IDLE : SWEEP_FIX;
            sweep_row <= 6'd0;
            failed <= failed_next;
            if (settled) begin
              sweep_group <= sweep_group + 5'd1;
            end
          end
        end
        default: begin
          sweep_row <= row_after;
          if (sweep_finish) begin
            sweep_group <= sweep_group + 5'd1;
            sweep_state <= SWEEP_IDLE;
          end
        end
      endcase
    end
  end

  // FAILED COLUMNS
  // Every group of columns has a block of its own, so that each write has a
  // constant part-select, as in the C1 writeback slots.
  wire failed_clk;

  rfe_clock_gate u_failed_gate (
    .clk         (clk),
    .enable      (start | roots_done),
    .test_enable (test_enable),
    .gated_clk   (failed_clk)
  );

  genvar group;
  generate
    for (group = 0; group < 16; group = group + 1) begin : g_failed
      always @(posedge failed_clk or negedge rst_n) begin
        if (!rst_n) begin
          failed_columns[LANES*group +: LANES] <= {LANES{1'b0}};
        end else if (start) begin
          failed_columns[LANES*group +: LANES] <= {LANES{1'b0}};
        end else if (roots_done && sweep_group[3:0] == group) begin
          failed_columns[LANES*group +: LANES] <= failed_next;
        end
      end
    end
  endgenerate

  // CORRECTION ENTRIES
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_head <= 2'd0;
      entry_read <= 2'd0;
      entry_tail <= 2'd0;
      entry_count <= 2'd0;
      entry_unread <= 2'd0;
      entry_merged <= 3'd0;
      capture1_valid <= 1'b0;
      capture1_entry <= 2'd0;
      capture2_valid <= 1'b0;
      capture2_entry <= 2'd0;
    end else if (start) begin
      entry_head <= 2'd0;
      entry_read <= 2'd0;
      entry_tail <= 2'd0;
      entry_count <= 2'd0;
      entry_unread <= 2'd0;
      capture1_valid <= 1'b0;
      capture2_valid <= 1'b0;
    end else begin
      entry_head <= head_after;
      entry_read <= read_after;
      entry_count <= count_after + {1'b0, launch};
      entry_unread <= unread_after + {1'b0, launch};
      if (launch) begin
        entry_tail <= tail_next;
      end
      if (merge) begin
        entry_merged[merge_entry] <= 1'b1;
      end
      if (launch) begin
        entry_merged[entry_tail] <= 1'b0;
      end
      capture1_valid <= launch;
      capture1_entry <= entry_tail;
      capture2_valid <= capture1_valid;
      capture2_entry <= capture1_entry;
    end
  end

  always @(posedge clk) begin
    if (launch) begin
      entry_address[entry_tail] <= {sweep_row[4:0], sweep_group[3:0]};
      entry_lanes[entry_tail] <= need_now & live;
    end
  end

  // PASS RESULTS
  // A last group that settles ends the pass in the cycle of its verdict.
  wire last_settled = roots_done && settled && sweep_group[3:0] == 4'd15;
  wire finishing    = active && entry_count == 2'd0 && (sweep_group[4] || last_settled);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
      unclean <= 1'b0;
      words_written <= 16'd0;
      written_group <= 5'd0;
      written_row <= 6'd0;
    end else if (start) begin
      active <= 1'b1;
      done <= 1'b0;
      unclean <= 1'b0;
      words_written <= 16'd0;
      written_group <= 5'd0;
      written_row <= 6'd0;
    end else begin
      done <= 1'b0;
      if (finishing) begin
        active <= 1'b0;
        done <= 1'b1;
      end
      if (hold_full && !group_zero) begin
        unclean <= 1'b1;
      end
      if (granted_write) begin
        words_written <= words_written + 16'd1;
      end
      written_group <= finishing ? 5'd16 : frontier_group;
      written_row <= finishing ? 6'd0 : frontier_row;
    end
  end

endmodule
