// C1 row decoder, RS(128,120) with errors and erasures, corrected in place.
module rfe_c1 #(
  parameter LANES = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,

  // ITERATION CONTROL
  input  wire         start,
  input  wire         first_iteration,
  input  wire [127:0] failed_columns,
  input  wire [4:0]   c2_written_group,
  input  wire [5:0]   c2_written_row,

  // DECODE PORT
  output reg          request,
  output reg          write,
  output reg  [8:0]   address,
  output wire [63:0]  symbols,
  output wire [7:0]   lanes,
  input  wire         grant,
  input  wire [63:0]  read_symbols,
  input  wire [31:0]  read_map,

  // PASS RESULT
  output reg  [5:0]   rows_done,
  output reg          unclean,
  output reg  [31:0]  failed_rows,
  output reg  [15:0]  words_written,
  output reg          done
);

  localparam BEAT_BITS = (LANES == 4) ? 5 : 4;
  localparam HALF      = (LANES == 4) ? 1 : 0;

  localparam [BEAT_BITS-1:0] LAST_BEAT = {BEAT_BITS{1'b1}};

  localparam SOURCE_ROW   = 2'd0;
  localparam SOURCE_RMW   = 2'd1;
  localparam SOURCE_WRITE = 2'd2;

  // UNIT WIRING
  wire        kes_empty;
  wire        row_complete;
  wire        row_unclean;
  wire [63:0] row_syndromes;
  wire [63:0] row_locators;
  wire [3:0]  row_erasures;
  wire        row_overflow;
  wire        kes_valid;
  wire [71:0] kes_psi;
  wire [63:0] kes_omega;
  wire [3:0]  kes_length;
  wire        kes_capable;
  wire        chien_ready;
  wire        list_valid;
  wire        list_take;
  wire [55:0] list_columns;
  wire [63:0] list_values;
  wire [63:0] list_odds;
  wire [3:0]  list_count;
  wire        list_ok;
  wire [3:0]  rmw_read_word;
  wire [3:0]  rmw_write_word;
  wire        rmw_read_ready;
  wire        rmw_write_ready;
  wire        row_finished;
  wire        row_failed;

  wire kes_load   = row_complete;
  wire chien_load = kes_valid & chien_ready;
  wire pass_end   = row_finished & (rows_done == 6'd31);

  // PASS CONTROL
  reg active;
  reg first_pass;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      first_pass <= 1'b0;
    end else if (start) begin
      active     <= 1'b1;
      first_pass <= first_iteration;
    end else if (pass_end) begin
      active <= 1'b0;
    end
  end

  // CLOCK GATE
  wire datapath_clk;

  rfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // ROW READ SEQUENCE
  reg                 sequencing;
  reg [4:0]           read_row;
  reg [BEAT_BITS-1:0] read_beat;

  wire [3:0] read_group = read_beat[BEAT_BITS-1:HALF];
  wire       beat_last  = (read_beat == LAST_BEAT);

  // word (r, g) waits until C2 has finished row r of group g
  wire interlock_open = first_pass |
                        ({1'b0, read_group} < c2_written_group) |
                        (({1'b0, read_group} == c2_written_group) & ({1'b0, read_row} < c2_written_row));

  // A row's last word waits for an empty solver, which then takes the row
  // in the cycle its syndromes complete. Only this row can load it before.
  wire row_ready = sequencing & interlock_open & ~(beat_last & ~kes_empty);

  // DECODE PORT
  reg [1:0]           source;
  reg [BEAT_BITS-1:0] request_beat;

  wire port_free  = ~request | grant;
  wire take_write = rmw_write_ready;
  wire take_rmw   = ~take_write & rmw_read_ready;
  wire take_row   = ~take_write & ~take_rmw & row_ready;
  wire issue_row  = port_free & take_row;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request      <= 1'b0;
      write        <= 1'b0;
      address      <= 9'd0;
      source       <= SOURCE_ROW;
      request_beat <= {BEAT_BITS{1'b0}};
    end else if (port_free) begin
      request      <= take_write | take_rmw | take_row;
      write        <= take_write;
      request_beat <= read_beat;
      if (take_write) begin
        address <= {rows_done[4:0], rmw_write_word};
        source  <= SOURCE_WRITE;
      end else if (take_rmw) begin
        address <= {rows_done[4:0], rmw_read_word};
        source  <= SOURCE_RMW;
      end else begin
        address <= {read_row, read_group};
        source  <= SOURCE_ROW;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequencing <= 1'b0;
      read_row   <= 5'd0;
      read_beat  <= {BEAT_BITS{1'b0}};
    end else if (start) begin
      sequencing <= 1'b1;
      read_row   <= 5'd0;
      read_beat  <= {BEAT_BITS{1'b0}};
    end else if (issue_row) begin
      read_beat <= beat_last ? {BEAT_BITS{1'b0}} : read_beat + {{(BEAT_BITS-1){1'b0}}, 1'b1};
      if (beat_last) begin
        read_row <= read_row + 5'd1;
        if (read_row == 5'd31)
          sequencing <= 1'b0;
      end
    end
  end

  // READS IN FLIGHT
  wire read_granted  = request & grant & ~write;
  wire write_granted = request & grant & write;

  reg                 tag1_valid;
  reg                 tag1_rmw;
  reg [BEAT_BITS-1:0] tag1_beat;
  reg                 tag2_valid;
  reg                 tag2_rmw;
  reg [BEAT_BITS-1:0] tag2_beat;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag1_rmw   <= 1'b0;
      tag1_beat  <= {BEAT_BITS{1'b0}};
      tag2_valid <= 1'b0;
      tag2_rmw   <= 1'b0;
      tag2_beat  <= {BEAT_BITS{1'b0}};
    end else begin
      tag1_valid <= read_granted;
      tag1_rmw   <= (source == SOURCE_RMW);
      tag1_beat  <= request_beat;
      tag2_valid <= tag1_valid;
      tag2_rmw   <= tag1_rmw;
      tag2_beat  <= tag1_beat;
    end
  end

  wire capture_valid = tag2_valid & ~tag2_rmw;
  wire rmw_data      = tag2_valid & tag2_rmw;

  // from the second iteration only the failed columns of C2 erase
  wire [LANES-1:0] erasable = failed_columns[LANES*tag2_beat+:LANES] | {LANES{first_pass}};

  // SYNDROMES
  rfe_c1_syndrome #(
    .LANES (LANES)
  ) u_syndrome (
    .clk              (datapath_clk),
    .rst_n            (rst_n),
    .capture_valid    (capture_valid),
    .capture_beat     (tag2_beat),
    .capture_symbols  (read_symbols),
    .capture_erasable (erasable),
    .beat_map         (read_map),
    .row_valid        (row_complete),
    .row_syndromes    (row_syndromes),
    .row_locators     (row_locators),
    .row_erasures     (row_erasures),
    .row_overflow     (row_overflow),
    .row_unclean      (row_unclean)
  );

  // KEY EQUATION
  rfe_c1_kes u_kes (
    .clk          (datapath_clk),
    .rst_n        (rst_n),
    .load         (kes_load),
    .empty        (kes_empty),
    .syndromes    (row_syndromes),
    .locators     (row_locators),
    .erasures     (row_erasures),
    .overflow     (row_overflow),
    .result_valid (kes_valid),
    .result_take  (chien_load),
    .psi          (kes_psi),
    .omega        (kes_omega),
    .length       (kes_length),
    .capable      (kes_capable)
  );

  // ROOT SEARCH
  rfe_c1_chien #(
    .LANES (LANES)
  ) u_chien (
    .clk          (datapath_clk),
    .rst_n        (rst_n),
    .load         (chien_load),
    .ready        (chien_ready),
    .psi          (kes_psi),
    .omega        (kes_omega),
    .length       (kes_length),
    .capable      (kes_capable),
    .list_valid   (list_valid),
    .list_take    (list_take),
    .list_columns (list_columns),
    .list_values  (list_values),
    .list_odds    (list_odds),
    .list_count   (list_count),
    .list_ok      (list_ok)
  );

  // CORRECTION WRITES
  rfe_c1_writeback u_writeback (
    .clk             (datapath_clk),
    .rst_n           (rst_n),
    .list_valid      (list_valid),
    .list_take       (list_take),
    .list_columns    (list_columns),
    .list_values     (list_values),
    .list_odds       (list_odds),
    .list_count      (list_count),
    .list_ok         (list_ok),
    .read_word       (rmw_read_word),
    .write_word      (rmw_write_word),
    .read_ready      (rmw_read_ready),
    .read_issued     (port_free & take_rmw),
    .read_data_valid (rmw_data),
    .read_symbols    (read_symbols),
    .write_ready     (rmw_write_ready),
    .write_issued    (port_free & take_write),
    .write_granted   (write_granted),
    .write_symbols   (symbols),
    .write_lanes     (lanes),
    .row_done        (row_finished),
    .row_failed      (row_failed)
  );

  // PASS RESULT
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_done     <= 6'd0;
      unclean       <= 1'b0;
      failed_rows   <= 32'd0;
      words_written <= 16'd0;
      done          <= 1'b0;
    end else if (start) begin
      rows_done     <= 6'd0;
      unclean       <= 1'b0;
      failed_rows   <= 32'd0;
      words_written <= 16'd0;
      done          <= 1'b0;
    end else begin
      done <= pass_end;
      if (row_finished) begin
        rows_done <= rows_done + 6'd1;
        if (row_failed)
          failed_rows[rows_done[4:0]] <= 1'b1;
      end
      if (kes_load && row_unclean)
        unclean <= 1'b1;
      if (write_granted)
        words_written <= words_written + 16'd1;
    end
  end

  // CHECKS
  always @(posedge clk) begin
    assert (!(start && active));
    assert (!(kes_load && !kes_empty));
  end

endmodule
