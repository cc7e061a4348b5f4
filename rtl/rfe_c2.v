// C2 column decoder, RS(32,26) with errors and erasures over groups of eight columns.
module rfe_c2 #(
  parameter LANES = 8,
  parameter RESTORE_COPY = 0
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,

  // ITERATION CONTROL AND C1
  input  wire                start,
  input  wire [5:0]          c1_rows_done,
  input  wire [31:0]         failed_rows,

  // DECODE PORT
  output wire                request,
  output wire                write,
  output wire [8:0]          address,
  output wire [63:0]         symbols,
  output wire [7:0]          lanes,
  input  wire                grant,
  input  wire [63:0]         read_symbols,

  // RESULTS
  output wire [4:0]          written_group,
  output wire [5:0]          written_row,
  output wire [127:0]        failed_columns,
  output wire                unclean,
  output wire [15:0]         words_written,
  output wire                done
);

  // A group is one word of eight columns. Other lane counts need a group
  // select inside the word.
  wire [8*LANES-1:0]  lane_symbols = read_symbols[8*LANES-1:0];
  wire [8*LANES-1:0]  write_symbols;
  wire [LANES-1:0]    write_lanes;
  wire [16*LANES-1:0] lane_failed;

  assign symbols = write_symbols;
  assign lanes = write_lanes;
  assign failed_columns = lane_failed;

  wire active;
  wire datapath_clk;

  // DATAPATH CLOCK
  rfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // CONTROL
  wire             erasure_clear;
  wire             erasure_capture;
  wire [2:0]       erasure_index;
  wire             erasure_ready;
  wire [2:0]       erasure_count;
  wire [7:0]       locator;
  wire             accumulate;
  wire             first;
  wire             last;
  wire [1:0]       pair;
  wire [LANES-1:0] zero;
  wire             solver_load;
  wire             solver_step;
  wire             solver_erasure;
  wire [LANES-1:0] store_write;
  wire             lane_load;
  wire             lane_restore;
  wire [1:0]       locator_step;
  wire [1:0]       evaluator_step;
  wire             count_enable;
  wire             count_third;
  wire [LANES-1:0] need_now;
  wire [LANES-1:0] need_next;
  wire [LANES-1:0] failed_next;
  wire             capture;
  wire [1:0]       capture_entry;
  wire             merge;
  wire [1:0]       merge_entry;
  wire [1:0]       head;

  rfe_c2_control #(
    .LANES        (LANES),
    .RESTORE_COPY (RESTORE_COPY)
  ) u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .start           (start),
    .c1_rows_done    (c1_rows_done),
    .request         (request),
    .write           (write),
    .address         (address),
    .lanes           (write_lanes),
    .grant           (grant),
    .erasure_clear   (erasure_clear),
    .erasure_capture (erasure_capture),
    .erasure_index   (erasure_index),
    .erasure_ready   (erasure_ready),
    .erasure_count   (erasure_count),
    .accumulate      (accumulate),
    .first           (first),
    .last            (last),
    .pair            (pair),
    .zero            (zero),
    .solver_load     (solver_load),
    .solver_step     (solver_step),
    .solver_erasure  (solver_erasure),
    .store_write     (store_write),
    .lane_load       (lane_load),
    .lane_restore    (lane_restore),
    .locator_step    (locator_step),
    .evaluator_step  (evaluator_step),
    .count_enable    (count_enable),
    .count_third     (count_third),
    .need_now        (need_now),
    .need_next       (need_next),
    .failed_next     (failed_next),
    .capture         (capture),
    .capture_entry   (capture_entry),
    .merge           (merge),
    .merge_entry     (merge_entry),
    .head            (head),
    .written_group   (written_group),
    .written_row     (written_row),
    .failed_columns  (lane_failed),
    .unclean         (unclean),
    .words_written   (words_written),
    .done            (done),
    .active          (active)
  );

  // ERASURE LOCATORS
  rfe_c2_erasure u_erasure (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (erasure_clear),
    .capture     (erasure_capture),
    .failed_rows (failed_rows),
    .index       (erasure_index),
    .ready       (erasure_ready),
    .count       (erasure_count),
    .locator     (locator)
  );

  // DATAPATH BANK CLOCKS
  // Each bank of the datapath has a gate of its own on the free clock, with
  // the load condition of the bank and the pass both in its enable.
  wire sums_clk;
  wire held_clk;
  wire solver_clk;
  wire load_clk;
  wire sweep_clk;
  wire merge_clk;

  wire sweep_enable = lane_load | lane_restore | (locator_step != 2'd0) | (evaluator_step != 2'd0) | count_enable;

  rfe_clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (active & accumulate),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  rfe_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (active & accumulate & last),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  rfe_clock_gate u_solver_gate (
    .clk         (clk),
    .enable      (active & (solver_load | solver_step)),
    .test_enable (scan_en),
    .gated_clk   (solver_clk)
  );

  rfe_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (active & lane_load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  rfe_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (active & sweep_enable),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  rfe_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (active & (capture | merge)),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  // SYNDROMES
  wire [47:0] even_syndromes;
  wire [47:0] odd_syndromes;

  rfe_c2_syndrome #(
    .LANES (LANES)
  ) u_syndrome (
    .sums_clk       (sums_clk),
    .held_clk       (held_clk),
    .first          (first),
    .data           (lane_symbols),
    .pair           (pair),
    .even_syndromes (even_syndromes),
    .odd_syndromes  (odd_syndromes),
    .zero           (zero)
  );

  // KEY-EQUATION SOLVERS
  wire [103:0] even_result;
  wire [103:0] odd_result;
  wire [3:0]   even_balance;
  wire [3:0]   odd_balance;

  rfe_c2_solver u_solver_even (
    .clk            (solver_clk),
    .load           (solver_load),
    .step           (solver_step),
    .erasure        (solver_erasure),
    .locator        (locator),
    .syndromes      (even_syndromes),
    .result         (even_result),
    .result_balance (even_balance)
  );

  rfe_c2_solver u_solver_odd (
    .clk            (solver_clk),
    .load           (solver_load),
    .step           (solver_step),
    .erasure        (solver_erasure),
    .locator        (locator),
    .syndromes      (odd_syndromes),
    .result         (odd_result),
    .result_balance (odd_balance)
  );

  // COLUMN LANES
  wire [8*LANES-1:0] corrections;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wire store_clk;

      rfe_clock_gate u_store_gate (
        .clk         (clk),
        .enable      (active & store_write[lane]),
        .test_enable (scan_en),
        .gated_clk   (store_clk)
      );

      rfe_c2_lane #(
        .RESTORE_COPY (RESTORE_COPY)
      ) u_lane (
        .clk            (datapath_clk),
        .store_clk      (store_clk),
        .load_clk       (load_clk),
        .sweep_clk      (sweep_clk),
        .result         (lane % 2 == 0 ? even_result : odd_result),
        .result_balance (lane % 2 == 0 ? even_balance : odd_balance),
        .load           (lane_load),
        .restore        (lane_restore),
        .locator_step   (locator_step),
        .evaluator_step (evaluator_step),
        .count_enable   (count_enable),
        .count_third    (count_third),
        .erasures       (erasure_count),
        .need_now       (need_now[lane]),
        .need_next      (need_next[lane]),
        .failed_next    (failed_next[lane]),
        .correction     (corrections[8*lane +: 8])
      );
    end
  endgenerate

  // READ-MODIFY-WRITE DATA
  rfe_c2_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk           (merge_clk),
    .capture       (capture),
    .capture_entry (capture_entry),
    .corrections   (corrections),
    .merge         (merge),
    .merge_entry   (merge_entry),
    .read_symbols  (lane_symbols),
    .head          (head),
    .symbols       (write_symbols)
  );

endmodule
