// Bank roles, C1/C2 pass schedule, decode-port arbiter and per-set status.
module rfe_iter #(
  parameter LANES = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,

  // FUSION
  input  wire         fill_request,
  output reg          fill_grant,
  input  wire         fill_done,
  input  wire [3:0]   record_mask,
  input  wire [2:0]   record_limit,
  input  wire [63:0]  record_filled,
  input  wire [63:0]  record_dropped,
  input  wire [63:0]  record_ignored,
  input  wire [15:0]  record_fuse_cycles,

  // BANKS
  output wire [1:0]   bank0_role,
  output wire [1:0]   bank1_role,
  output reg          decode_bank,
  output reg          output_bank,

  // DECODE PORT
  output wire         decode_enable,
  output wire         decode_write,
  output wire [8:0]   decode_address,
  output wire [63:0]  decode_symbols,
  output wire [7:0]   decode_lanes,

  // C1
  input  wire         c1_request,
  input  wire         c1_write,
  input  wire [8:0]   c1_address,
  input  wire [63:0]  c1_symbols,
  input  wire [7:0]   c1_lanes,
  output wire         c1_grant,
  output reg          c1_start,
  output reg          c1_first_iteration,
  output reg  [127:0] c1_failed_columns,
  output reg  [4:0]   c1_written_group,
  output reg  [5:0]   c1_written_row,
  input  wire [5:0]   c1_rows_done,
  input  wire         c1_unclean,
  input  wire         c1_done,
  input  wire [31:0]  c1_failed_rows,
  input  wire [15:0]  c1_words_written,

  // C2
  input  wire         c2_request,
  input  wire         c2_write,
  input  wire [8:0]   c2_address,
  input  wire [63:0]  c2_symbols,
  input  wire [7:0]   c2_lanes,
  output wire         c2_grant,
  output reg          c2_start,
  output reg  [31:0]  c2_failed_rows,
  output reg  [5:0]   c2_rows_done,
  input  wire [4:0]   c2_written_group,
  input  wire [5:0]   c2_written_row,
  input  wire         c2_unclean,
  input  wire         c2_done,
  input  wire [127:0] c2_failed_columns,
  input  wire [15:0]  c2_words_written,

  // OUTPUT STAGE
  output reg          output_start,
  output reg  [119:0] output_unresolved,
  input  wire         output_done,

  // STATUS SNAPSHOT
  output reg          status_load,
  input  wire         status_taken,
  output reg  [3:0]   status_pass_mask,
  output reg  [2:0]   status_iterations,
  output reg          status_stopped_clean,
  output reg  [5:0]   status_rows_failed,
  output reg  [7:0]   status_columns_failed,
  output reg  [15:0]  status_c1_words,
  output reg  [15:0]  status_c2_words,
  output reg  [15:0]  status_fuse_cycles,
  output reg  [15:0]  status_decode_cycles,
  output reg  [15:0]  status_iteration_cycles,
  output reg  [63:0]  status_filled,
  output reg  [63:0]  status_dropped,
  output reg  [63:0]  status_ignored
);

  localparam ROLE_FREE   = 2'd0;
  localparam ROLE_FILL   = 2'd1;
  localparam ROLE_DECODE = 2'd2;
  localparam ROLE_OUTPUT = 2'd3;

  // BANK STATE
  // A bank keeps its role while it waits for the next one: a filled bank
  // stays in fill and a decoded bank stays in decode, flagged by bank_ready.
  reg [3:0] bank_role;
  reg [1:0] bank_ready;

  assign bank0_role = bank_role[1:0];
  assign bank1_role = bank_role[3:2];

  wire [1:0] bank_free;
  wire [1:0] bank_filling;
  wire [1:0] bank_filled;
  wire [1:0] bank_decoding;
  wire [1:0] bank_decoded;
  wire [1:0] bank_output;

  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : g_bank
      assign bank_free[b]     = bank_role[2*b+1:2*b] == ROLE_FREE;
      assign bank_filling[b]  = (bank_role[2*b+1:2*b] == ROLE_FILL) & ~bank_ready[b];
      assign bank_filled[b]   = (bank_role[2*b+1:2*b] == ROLE_FILL) & bank_ready[b];
      assign bank_decoding[b] = bank_role[2*b+1:2*b] == ROLE_DECODE;
      assign bank_decoded[b]  = (bank_role[2*b+1:2*b] == ROLE_DECODE) & bank_ready[b];
      assign bank_output[b]   = bank_role[2*b+1:2*b] == ROLE_OUTPUT;
    end
  endgenerate

  // PASS STATE
  reg       decoding;
  wire      status_busy;
  reg       counting;
  reg [2:0] limit;
  reg       c1_busy;
  reg [2:0] c1_count;
  reg       c1_result_unclean;
  reg       c1_read_seen;
  reg       c2_busy;
  reg [2:0] c2_count;
  reg       c2_result_unclean;
  reg       c2_failed_any;

  // SCHEDULE
  wire c1_idle = ~c1_start & ~c1_busy;
  wire c2_idle = ~c2_start & ~c2_busy;

  // C1 of iteration k inherits the failed columns of C2 of iteration k-1.
  wire c1_pass_unclean = (c1_busy ? c1_unclean : c1_result_unclean) | c2_failed_any;
  wire c2_pass_unclean = c2_busy ? c2_unclean : c2_result_unclean;
  wire c2_behind       = c2_count != c1_count;
  wire below_limit     = c1_count < limit;

  wire start_fill   = fill_request & ~(|bank_filling) & (|bank_free);
  wire start_decode = (|bank_filled) & ~(|bank_decoding) & ~counting & ~status_busy;
  // A set leaves only once its status has been counted and taken by the
  // register side, so that a core reset after its first word cannot lose it.
  wire start_output = (|bank_decoded) & ~(|bank_output) & ~counting & ~status_busy;
  wire next_c2      = decoding & c2_idle & c2_behind & ~c1_start & c1_pass_unclean;
  wire next_c1      = decoding & c1_idle & ~c2_behind & ~c2_start & c2_pass_unclean & below_limit;
  wire stop_c1      = decoding & c1_idle & c2_idle & c2_behind & ~c1_pass_unclean;
  wire stop_c2      = decoding & c1_idle & c2_idle & ~c2_behind & (~c2_pass_unclean | ~below_limit);
  wire stop         = stop_c1 | stop_c2;

  wire fill_target   = ~bank_free[0];
  wire decode_target = ~bank_filled[0];
  wire output_target = ~bank_decoded[0];

  // BANK ROLES
  wire [1:0] fill_select   = {fill_target, ~fill_target};
  wire [1:0] decode_select = {decode_target, ~decode_target};
  wire [1:0] stop_select   = {decode_bank, ~decode_bank};
  wire [1:0] output_select = {output_target, ~output_target};

  generate
    for (b = 0; b < 2; b = b + 1) begin : g_role
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          bank_role[2*b+1:2*b] <= ROLE_FREE;
          bank_ready[b]        <= 1'b0;
        end else if (start_fill && fill_select[b]) begin
          bank_role[2*b+1:2*b] <= ROLE_FILL;
          bank_ready[b]        <= 1'b0;
        end else if (fill_done && bank_filling[b]) begin
          bank_ready[b] <= 1'b1;
        end else if (start_decode && decode_select[b]) begin
          bank_role[2*b+1:2*b] <= ROLE_DECODE;
          bank_ready[b]        <= 1'b0;
        end else if (stop && stop_select[b]) begin
          bank_ready[b] <= 1'b1;
        end else if (start_output && output_select[b]) begin
          bank_role[2*b+1:2*b] <= ROLE_OUTPUT;
          bank_ready[b]        <= 1'b0;
        end else if (output_done && bank_output[b]) begin
          bank_role[2*b+1:2*b] <= ROLE_FREE;
        end
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_grant   <= 1'b0;
      decode_bank  <= 1'b0;
      output_bank  <= 1'b0;
      output_start <= 1'b0;
    end else begin
      fill_grant   <= start_fill;
      output_start <= start_output;
      if (start_decode) begin
        decode_bank <= decode_target;
      end
      if (start_output) begin
        output_bank <= output_target;
      end
    end
  end

  // UNRESOLVED COLUMNS
  // C2 holds its failed columns until its next start, which can only come
  // after this bank has left the decode role.
  wire unresolved_clk;

  rfe_clock_gate u_unresolved_gate (
    .clk         (clk),
    .enable      (start_output),
    .test_enable (test_enable),
    .gated_clk   (unresolved_clk)
  );

  always @(posedge unresolved_clk) begin
    output_unresolved <= (c2_count != 3'd0) ? c2_failed_columns[119:0] : 120'd0;
  end

  // WAITING SET RECORD
  reg [3:0]  waiting_mask;
  reg [2:0]  waiting_limit;
  reg [63:0] waiting_filled;
  reg [63:0] waiting_dropped;
  reg [63:0] waiting_ignored;
  reg [15:0] waiting_fuse_cycles;

  wire record_clk;

  rfe_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (fill_done),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  always @(posedge record_clk) begin
    waiting_mask        <= record_mask;
    waiting_limit       <= record_limit;
    waiting_filled      <= record_filled;
    waiting_dropped     <= record_dropped;
    waiting_ignored     <= record_ignored;
    waiting_fuse_cycles <= record_fuse_cycles;
  end

  // PASS CONTROL
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoding           <= 1'b0;
      limit              <= 3'd1;
      c1_start           <= 1'b0;
      c1_busy            <= 1'b0;
      c1_count           <= 3'd0;
      c1_first_iteration <= 1'b1;
      c1_result_unclean  <= 1'b0;
      c1_read_seen       <= 1'b0;
      c2_start           <= 1'b0;
      c2_busy            <= 1'b0;
      c2_count           <= 3'd0;
      c2_result_unclean  <= 1'b0;
      c2_failed_any      <= 1'b0;
    end else begin
      c1_start <= start_decode | next_c1;
      c2_start <= next_c2;

      if (start_decode) begin
        decoding <= 1'b1;
      end else if (stop) begin
        decoding <= 1'b0;
      end

      if (start_decode) begin
        limit <= waiting_limit;
      end

      if (start_decode) begin
        c1_count           <= 3'd1;
        c1_first_iteration <= 1'b1;
      end else if (next_c1) begin
        c1_count           <= c1_count + 3'd1;
        c1_first_iteration <= 1'b0;
      end

      if (c1_start) begin
        c1_busy <= 1'b1;
      end else if (c1_done) begin
        c1_busy           <= 1'b0;
        c1_result_unclean <= c1_unclean;
      end

      if (c1_start) begin
        c1_read_seen <= 1'b0;
      end else if (c1_grant && !c1_write) begin
        c1_read_seen <= 1'b1;
      end

      if (start_decode) begin
        c2_count <= 3'd0;
      end else if (next_c2) begin
        c2_count <= c2_count + 3'd1;
      end

      if (c2_start) begin
        c2_busy <= 1'b1;
      end else if (c2_done) begin
        c2_busy           <= 1'b0;
        c2_result_unclean <= c2_unclean;
      end

      if (start_decode) begin
        c2_failed_any <= 1'b0;
      end else if (c2_busy && c2_done) begin
        c2_failed_any <= |c2_failed_columns;
      end
    end
  end

  // PROGRESS SEEN BY C1
  // C1 of iteration k waits on C2 of iteration k-1. Once C2 moves on to
  // iteration k the view is frozen with the finished pass, because C2
  // clears its progress at every start.
  wire c1_view_hold = (c1_start | c1_busy) & ~c2_behind;

  // At 8 lanes each pass keeps the port busy on its own, so C1 is shown none
  // of C2's rows until C2 has written its last word. A word read earlier
  // would open the next iteration's cycle count while C2 still writes
  // corrections that its own iteration's count is charged with.
  wire c2_view_closed = (LANES == 8) & ~c2_written_group[4];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_written_group <= 5'd0;
      c1_written_row   <= 6'd0;
    end else if (!c1_view_hold) begin
      if (c2_start) begin
        c1_written_group <= 5'd0;
        c1_written_row   <= 6'd0;
      end else if (c2_idle && c2_count != 3'd0) begin
        c1_written_group <= 5'd16;
        c1_written_row   <= 6'd0;
      end else if (c2_view_closed) begin
        c1_written_group <= 5'd0;
        c1_written_row   <= 6'd0;
      end else begin
        c1_written_group <= c2_written_group;
        c1_written_row   <= c2_written_row;
      end
    end
  end

  // The copy is clocked only when it would change, because the view is
  // open for most of a decode while the columns stay the same.
  wire c1_columns_clk;

  rfe_clock_gate u_c1_columns_gate (
    .clk         (clk),
    .enable      (~c1_view_hold & (c1_failed_columns != c2_failed_columns)),
    .test_enable (test_enable),
    .gated_clk   (c1_columns_clk)
  );

  always @(posedge c1_columns_clk) begin
    c1_failed_columns <= c2_failed_columns;
  end

  // PROGRESS SEEN BY C2
  // Likewise C2 of iteration k-1 keeps the finished C1 pass of its own
  // iteration while C1 runs ahead.
  wire c2_view_hold = (c2_start | c2_busy) & c2_behind;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_rows_done <= 6'd0;
    end else if (!c2_view_hold) begin
      if (c1_start) begin
        c2_rows_done <= 6'd0;
      end else if (c1_idle && c1_count != 3'd0) begin
        c2_rows_done <= 6'd32;
      end else begin
        c2_rows_done <= c1_rows_done;
      end
    end
  end

  wire c2_rows_clk;

  rfe_clock_gate u_c2_rows_gate (
    .clk         (clk),
    .enable      (~c2_view_hold & (c2_failed_rows != c1_failed_rows)),
    .test_enable (test_enable),
    .gated_clk   (c2_rows_clk)
  );

  always @(posedge c2_rows_clk) begin
    c2_failed_rows <= c1_failed_rows;
  end

  // DECODE PORT ARBITER
  // The older pass wins: C1 while both work on the same iteration, C2 once
  // C1 has moved on to the next one.
  assign c1_grant = c1_request & (~c2_behind | ~c2_request);
  assign c2_grant = c2_request & ~c1_grant;

  assign decode_enable  = c1_grant | c2_grant;
  assign decode_write   = c1_grant ? c1_write : c2_write;
  assign decode_address = c1_grant ? c1_address : c2_address;
  assign decode_symbols = c1_grant ? c1_symbols : c2_symbols;
  assign decode_lanes   = c1_grant ? c1_lanes : c2_lanes;

  // ITERATION CYCLES
  // Each window runs from the first read of a C1 pass to the first read of
  // the next one and is charged two cycles for every word its own C1 and C2
  // passes write. C2 may still write after its window has closed, so a
  // closed window is kept until that C2 pass is done.
  reg               window_open;
  reg [2:0]         window_index;
  reg signed [17:0] window_cycles;
  reg               closed_open;
  reg signed [17:0] closed_cycles;

  wire first_read     = c1_grant & ~c1_write & ~c1_read_seen;
  wire c1_write_grant = c1_grant & c1_write;
  wire c2_write_grant = c2_grant & c2_write;
  wire c2_in_window   = c2_count == window_index;
  wire window_charge  = c1_write_grant | (c2_write_grant & c2_in_window);
  wire closed_charge  = c2_write_grant & ~c2_in_window;
  wire window_c2_done = ~c2_in_window | c2_idle | (c2_busy & c2_done);

  wire signed [17:0] window_next = window_cycles + (window_charge ? -18'sd1 : 18'sd1);
  wire signed [17:0] closed_next = closed_cycles - (closed_charge ? 18'sd2 : 18'sd0);

  wire close_now      = first_read & window_open & window_c2_done;
  wire close_later    = first_read & window_open & ~window_c2_done;
  wire closed_finish  = closed_open & c2_busy & c2_done;
  wire window_finish  = stop & window_open;

  // C2 is done only after its last write, so the closed count is final.
  wire signed [17:0] finished_cycles = closed_finish ? closed_cycles : window_cycles;
  wire               finish          = close_now | closed_finish | window_finish;

  wire [15:0] finished_clamped = finished_cycles[17] ? 16'd0 :
                                 finished_cycles[16] ? 16'hffff :
                                                       finished_cycles[15:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open  <= 1'b0;
      window_index <= 3'd0;
      closed_open  <= 1'b0;
    end else begin
      if (start_decode) begin
        window_open  <= 1'b0;
        window_index <= 3'd0;
        closed_open  <= 1'b0;
      end else begin
        if (first_read) begin
          window_open  <= 1'b1;
          window_index <= c1_count;
        end else if (stop) begin
          window_open <= 1'b0;
        end
        if (close_later) begin
          closed_open <= 1'b1;
        end else if (closed_finish) begin
          closed_open <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (first_read) begin
      window_cycles <= 18'sd1;
    end else begin
      window_cycles <= window_next;
    end

    if (close_later) begin
      closed_cycles <= window_cycles;
    end else begin
      closed_cycles <= closed_next;
    end
  end

  // FAILURE COUNTS
  // Rows and columns are counted a byte a cycle after the last pass, while
  // both decoders still hold their results.
  reg [4:0] count_index;
  reg       count_valid;
  reg       count_row;
  reg [7:0] count_byte;

  wire [7:0] row_byte    = c1_failed_rows[8*count_index[1:0]+:8];
  wire [7:0] column_byte = (c2_count != 3'd0) ? c2_failed_columns[8*count_index[3:0]+:8] : 8'd0;

  function [3:0] ones;
    input [7:0] value;
    integer k;
    begin
      ones = 4'd0;
      for (k = 0; k < 8; k = k + 1) begin
        ones = ones + {3'd0, value[k]};
      end
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting    <= 1'b0;
      count_index <= 5'd0;
      count_valid <= 1'b0;
    end else begin
      if (stop) begin
        counting    <= 1'b1;
        count_index <= 5'd0;
      end else if (counting) begin
        count_index <= count_index + 5'd1;
        if (count_index == 5'd20) begin
          counting <= 1'b0;
        end
      end
      count_valid <= counting & (count_index < 5'd20);
    end
  end

  always @(posedge clk) begin
    count_row  <= count_index[4];
    count_byte <= count_index[4] ? row_byte : column_byte;
  end

  // WORD TOTALS
  wire [16:0] c1_words_total = {1'b0, status_c1_words} + {1'b0, c1_words_written};
  wire [16:0] c2_words_total = {1'b0, status_c2_words} + {1'b0, c2_words_written};

  // STATUS SNAPSHOT
  // The snapshot fields count in place during decoding and are held from
  // the end of decoding until the next set starts to decode. The output of
  // the set and the next set's decoding wait for the register side to take
  // the snapshot, which needs about 30 cycles, but for 64 at most, so that a
  // register domain held in reset cannot stop the core. The status of that
  // set is then lost.
  reg [5:0] status_wait;

  assign status_busy = status_load & (status_wait != 6'd63);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_load <= 1'b0;
      status_wait <= 6'd0;
    end else begin
      if (start_decode || status_taken) begin
        status_load <= 1'b0;
      end else if (counting && count_index == 5'd20) begin
        status_load <= 1'b1;
      end

      if (counting && count_index == 5'd20) begin
        status_wait <= 6'd0;
      end else if (status_busy) begin
        status_wait <= status_wait + 6'd1;
      end
    end
  end

  wire snapshot_clk;

  rfe_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (start_decode),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always @(posedge snapshot_clk) begin
    status_pass_mask   <= waiting_mask;
    status_fuse_cycles <= waiting_fuse_cycles;
    status_filled      <= waiting_filled;
    status_dropped     <= waiting_dropped;
    status_ignored     <= waiting_ignored;
  end

  // RESULT FIELDS
  wire c1_finish = c1_busy & c1_done;
  wire c2_finish = c2_busy & c2_done;
  wire result_clk;

  rfe_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (start_decode | stop | count_valid | c1_finish | c2_finish),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk) begin
    if (start_decode) begin
      status_stopped_clean <= 1'b0;
    end else if (stop) begin
      status_stopped_clean <= stop_c1 | ~c2_pass_unclean;
    end

    if (stop) begin
      status_iterations <= c1_count;
    end

    if (start_decode) begin
      status_rows_failed    <= 6'd0;
      status_columns_failed <= 8'd0;
    end else if (count_valid && count_row) begin
      status_rows_failed <= status_rows_failed + {2'd0, ones(count_byte)};
    end else if (count_valid) begin
      status_columns_failed <= status_columns_failed + {4'd0, ones(count_byte)};
    end

    if (start_decode) begin
      status_c1_words <= 16'd0;
    end else if (c1_finish) begin
      status_c1_words <= c1_words_total[16] ? 16'hffff : c1_words_total[15:0];
    end

    if (start_decode) begin
      status_c2_words <= 16'd0;
    end else if (c2_finish) begin
      status_c2_words <= c2_words_total[16] ? 16'hffff : c2_words_total[15:0];
    end
  end

  always @(posedge clk) begin
    if (start_decode) begin
      status_decode_cycles <= 16'd0;
    end else if (first_read && c1_count == 3'd1) begin
      status_decode_cycles <= 16'd1;
    end else if (window_open && decoding && status_decode_cycles != 16'hffff) begin
      status_decode_cycles <= status_decode_cycles + 16'd1;
    end

    if (start_decode) begin
      status_iteration_cycles <= 16'd0;
    end else if (finish && finished_clamped > status_iteration_cycles) begin
      status_iteration_cycles <= finished_clamped;
    end
  end

endmodule
