// Multi-read erasure-fusion retry engine, top level.
module rfe #(
  parameter LANES = 4
) (
  // CLOCKS AND RESETS
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        clk_reg,
  input  wire        rst_reg_n,

  // READ CHANNEL
  input  wire        rc_valid,
  output wire        rc_ready,
  input  wire [63:0] rc_data,
  input  wire [31:0] rc_rel,
  input  wire [7:0]  rc_anchor,
  input  wire [1:0]  rc_pass,
  input  wire        rc_first,
  input  wire        rc_last,
  input  wire        rc_final,

  // CORRECTED DATA
  output wire        cd_valid,
  input  wire        cd_ready,
  output wire [63:0] cd_data,
  output wire [7:0]  cd_status,

  // REGISTER PORT
  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [7:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output wire [31:0] reg_rdata,

  // TEST
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // RESETS
  wire rst_core_sync_n;
  wire rst_reg_sync_n;

  rfe_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  rfe_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_reg_sync_n)
  );

  // CONFIGURATION
  wire       config_valid;
  wire       config_enable;
  wire [2:0] config_threshold;
  wire [5:0] config_split;
  wire [2:0] config_limit;

  // ALIGNER TO STORES AND FUSION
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
  wire        set_taken;
  wire        stores_free;

  // FUSION READS
  wire         store_read;
  wire [8:0]   store_address;
  wire [255:0] store_symbols;
  wire [127:0] store_reliability;

  // FILL PORT
  wire        fill_request;
  wire        fill_grant;
  wire        fill_write;
  wire [8:0]  fill_address;
  wire [63:0] fill_symbols;
  wire [31:0] fill_map;
  wire [7:0]  fill_lanes;
  wire        fill_done;
  wire [3:0]  record_mask;
  wire [2:0]  record_limit;
  wire [63:0] record_filled;
  wire [63:0] record_dropped;
  wire [63:0] record_ignored;
  wire [15:0] record_fuse_cycles;

  // BANKS
  wire [1:0]  bank0_role;
  wire [1:0]  bank1_role;
  wire        decode_bank;
  wire        output_bank;
  wire [63:0] bank0_symbols;
  wire [31:0] bank0_map;
  wire [63:0] bank1_symbols;
  wire [31:0] bank1_map;

  // DECODE PORT
  wire        decode_enable;
  wire        decode_write;
  wire [8:0]  decode_address;
  wire [63:0] decode_symbols;
  wire [7:0]  decode_lanes;

  // C1
  wire         c1_request;
  wire         c1_write;
  wire [8:0]   c1_address;
  wire [63:0]  c1_symbols;
  wire [7:0]   c1_lanes;
  wire         c1_grant;
  wire         c1_start;
  wire         c1_first_iteration;
  wire [127:0] c1_failed_columns;
  wire [4:0]   c1_written_group;
  wire [5:0]   c1_written_row;
  wire [5:0]   c1_rows_done;
  wire         c1_unclean;
  wire [31:0]  c1_failed_rows;
  wire [15:0]  c1_words_written;
  wire         c1_done;

  // C2
  wire         c2_request;
  wire         c2_write;
  wire [8:0]   c2_address;
  wire [63:0]  c2_symbols;
  wire [7:0]   c2_lanes;
  wire         c2_grant;
  wire         c2_start;
  wire [31:0]  c2_failed_rows;
  wire [5:0]   c2_rows_done;
  wire [4:0]   c2_written_group;
  wire [5:0]   c2_written_row;
  wire         c2_unclean;
  wire [127:0] c2_failed_columns;
  wire [15:0]  c2_words_written;
  wire         c2_done;

  // OUTPUT
  wire         output_start;
  wire [119:0] output_unresolved;
  wire         output_done;
  wire         output_enable;
  wire [8:0]   output_address;

  // STATUS SNAPSHOT
  wire        status_load;
  wire        status_taken;
  wire [3:0]  status_pass_mask;
  wire [2:0]  status_iterations;
  wire        status_stopped_clean;
  wire [5:0]  status_rows_failed;
  wire [7:0]  status_columns_failed;
  wire [15:0] status_c1_words;
  wire [15:0] status_c2_words;
  wire [15:0] status_fuse_cycles;
  wire [15:0] status_decode_cycles;
  wire [15:0] status_iteration_cycles;
  wire [63:0] status_filled;
  wire [63:0] status_dropped;
  wire [63:0] status_ignored;

  // BANK READ DATA BY ROLE
  wire [63:0] decode_read_symbols = decode_bank ? bank1_symbols : bank0_symbols;
  wire [31:0] decode_read_map     = decode_bank ? bank1_map : bank0_map;
  wire [63:0] output_read_symbols = output_bank ? bank1_symbols : bank0_symbols;

  // REGISTER FILE
  rfe_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk_reg                 (clk_reg),
    .rst_reg_n               (rst_reg_sync_n),
    .clk_core                (clk_core),
    .rst_core_n              (rst_core_sync_n),
    .test_enable             (scan_en),
    .reg_req                 (reg_req),
    .reg_we                  (reg_we),
    .reg_addr                (reg_addr),
    .reg_wdata               (reg_wdata),
    .reg_ack                 (reg_ack),
    .reg_rdata               (reg_rdata),
    .config_valid            (config_valid),
    .config_enable           (config_enable),
    .config_threshold        (config_threshold),
    .config_split            (config_split),
    .config_limit            (config_limit),
    .status_load             (status_load),
    .status_taken            (status_taken),
    .status_pass_mask        (status_pass_mask),
    .status_iterations       (status_iterations),
    .status_stopped_clean    (status_stopped_clean),
    .status_rows_failed      (status_rows_failed),
    .status_columns_failed   (status_columns_failed),
    .status_c1_words         (status_c1_words),
    .status_c2_words         (status_c2_words),
    .status_fuse_cycles      (status_fuse_cycles),
    .status_decode_cycles    (status_decode_cycles),
    .status_iteration_cycles (status_iteration_cycles),
    .status_filled           (status_filled),
    .status_dropped          (status_dropped),
    .status_ignored          (status_ignored)
  );

  // ANCHOR ALIGNER
  rfe_align u_align (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .test_enable      (scan_en),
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

  // PASS STORES
  rfe_pass_store u_pass0 (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .test_enable       (scan_en),
    .write             (pass_write[0]),
    .write_address     (pass_address),
    .write_symbols     (pass_symbols),
    .write_reliability (pass_reliability),
    .read              (store_read),
    .read_address      (store_address),
    .read_symbols      (store_symbols[63:0]),
    .read_reliability  (store_reliability[31:0])
  );

  rfe_pass_store u_pass1 (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .test_enable       (scan_en),
    .write             (pass_write[1]),
    .write_address     (pass_address),
    .write_symbols     (pass_symbols),
    .write_reliability (pass_reliability),
    .read              (store_read),
    .read_address      (store_address),
    .read_symbols      (store_symbols[127:64]),
    .read_reliability  (store_reliability[63:32])
  );

  rfe_pass_store u_pass2 (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .test_enable       (scan_en),
    .write             (pass_write[2]),
    .write_address     (pass_address),
    .write_symbols     (pass_symbols),
    .write_reliability (pass_reliability),
    .read              (store_read),
    .read_address      (store_address),
    .read_symbols      (store_symbols[191:128]),
    .read_reliability  (store_reliability[95:64])
  );

  rfe_pass_store u_pass3 (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .test_enable       (scan_en),
    .write             (pass_write[3]),
    .write_address     (pass_address),
    .write_symbols     (pass_symbols),
    .write_reliability (pass_reliability),
    .read              (store_read),
    .read_address      (store_address),
    .read_symbols      (store_symbols[255:192]),
    .read_reliability  (store_reliability[127:96])
  );

  // FUSION
  rfe_fuse #(
    .LANES (LANES)
  ) u_fuse (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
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

  // DECODE BANKS
  rfe_decode_bank u_bank0 (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .test_enable    (scan_en),
    .role           (bank0_role),
    .fill_write     (fill_write),
    .fill_address   (fill_address),
    .fill_symbols   (fill_symbols),
    .fill_map       (fill_map),
    .fill_lanes     (fill_lanes),
    .decode_enable  (decode_enable),
    .decode_write   (decode_write),
    .decode_address (decode_address),
    .decode_symbols (decode_symbols),
    .decode_lanes   (decode_lanes),
    .output_enable  (output_enable),
    .output_address (output_address),
    .read_symbols   (bank0_symbols),
    .read_map       (bank0_map)
  );

  rfe_decode_bank u_bank1 (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .test_enable    (scan_en),
    .role           (bank1_role),
    .fill_write     (fill_write),
    .fill_address   (fill_address),
    .fill_symbols   (fill_symbols),
    .fill_map       (fill_map),
    .fill_lanes     (fill_lanes),
    .decode_enable  (decode_enable),
    .decode_write   (decode_write),
    .decode_address (decode_address),
    .decode_symbols (decode_symbols),
    .decode_lanes   (decode_lanes),
    .output_enable  (output_enable),
    .output_address (output_address),
    .read_symbols   (bank1_symbols),
    .read_map       (bank1_map)
  );

  // C1 DECODER
  rfe_c1 #(
    .LANES (LANES)
  ) u_c1 (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .test_enable      (scan_en),
    .start            (c1_start),
    .first_iteration  (c1_first_iteration),
    .failed_columns   (c1_failed_columns),
    .c2_written_group (c1_written_group),
    .c2_written_row   (c1_written_row),
    .request          (c1_request),
    .write            (c1_write),
    .address          (c1_address),
    .symbols          (c1_symbols),
    .lanes            (c1_lanes),
    .grant            (c1_grant),
    .read_symbols     (decode_read_symbols),
    .read_map         (decode_read_map),
    .rows_done        (c1_rows_done),
    .unclean          (c1_unclean),
    .failed_rows      (c1_failed_rows),
    .words_written    (c1_words_written),
    .done             (c1_done)
  );

  // C2 DECODER
  // C2 always works on groups of eight columns, whatever the lane count. At
  // 8 lanes its reads fill the shared port, so it keeps the restore copy and
  // solves each group within the group's 32 reads.
  rfe_c2 #(
    .LANES        (8),
    .RESTORE_COPY (LANES == 8)
  ) u_c2 (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .scan_en        (scan_en),
    .start          (c2_start),
    .failed_rows    (c2_failed_rows),
    .c1_rows_done   (c2_rows_done),
    .request        (c2_request),
    .write          (c2_write),
    .address        (c2_address),
    .symbols        (c2_symbols),
    .lanes          (c2_lanes),
    .grant          (c2_grant),
    .read_symbols   (decode_read_symbols),
    .written_group  (c2_written_group),
    .written_row    (c2_written_row),
    .unclean        (c2_unclean),
    .failed_columns (c2_failed_columns),
    .words_written  (c2_words_written),
    .done           (c2_done)
  );

  // ITERATION CONTROL
  rfe_iter #(
    .LANES (LANES)
  ) u_iter (
    .clk                     (clk_core),
    .rst_n                   (rst_core_sync_n),
    .test_enable             (scan_en),
    .fill_request            (fill_request),
    .fill_grant              (fill_grant),
    .fill_done               (fill_done),
    .record_mask             (record_mask),
    .record_limit            (record_limit),
    .record_filled           (record_filled),
    .record_dropped          (record_dropped),
    .record_ignored          (record_ignored),
    .record_fuse_cycles      (record_fuse_cycles),
    .bank0_role              (bank0_role),
    .bank1_role              (bank1_role),
    .decode_bank             (decode_bank),
    .output_bank             (output_bank),
    .decode_enable           (decode_enable),
    .decode_write            (decode_write),
    .decode_address          (decode_address),
    .decode_symbols          (decode_symbols),
    .decode_lanes            (decode_lanes),
    .c1_request              (c1_request),
    .c1_write                (c1_write),
    .c1_address              (c1_address),
    .c1_symbols              (c1_symbols),
    .c1_lanes                (c1_lanes),
    .c1_grant                (c1_grant),
    .c1_start                (c1_start),
    .c1_first_iteration      (c1_first_iteration),
    .c1_failed_columns       (c1_failed_columns),
    .c1_written_group        (c1_written_group),
    .c1_written_row          (c1_written_row),
    .c1_rows_done            (c1_rows_done),
    .c1_unclean              (c1_unclean),
    .c1_done                 (c1_done),
    .c1_failed_rows          (c1_failed_rows),
    .c1_words_written        (c1_words_written),
    .c2_request              (c2_request),
    .c2_write                (c2_write),
    .c2_address              (c2_address),
    .c2_symbols              (c2_symbols),
    .c2_lanes                (c2_lanes),
    .c2_grant                (c2_grant),
    .c2_start                (c2_start),
    .c2_failed_rows          (c2_failed_rows),
    .c2_rows_done            (c2_rows_done),
    .c2_written_group        (c2_written_group),
    .c2_written_row          (c2_written_row),
    .c2_unclean              (c2_unclean),
    .c2_done                 (c2_done),
    .c2_failed_columns       (c2_failed_columns),
    .c2_words_written        (c2_words_written),
    .output_start            (output_start),
    .output_unresolved       (output_unresolved),
    .output_done             (output_done),
    .status_load             (status_load),
    .status_taken            (status_taken),
    .status_pass_mask        (status_pass_mask),
    .status_iterations       (status_iterations),
    .status_stopped_clean    (status_stopped_clean),
    .status_rows_failed      (status_rows_failed),
    .status_columns_failed   (status_columns_failed),
    .status_c1_words         (status_c1_words),
    .status_c2_words         (status_c2_words),
    .status_fuse_cycles      (status_fuse_cycles),
    .status_decode_cycles    (status_decode_cycles),
    .status_iteration_cycles (status_iteration_cycles),
    .status_filled           (status_filled),
    .status_dropped          (status_dropped),
    .status_ignored          (status_ignored)
  );

  // OUTPUT STAGE
  rfe_out u_out (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .test_enable       (scan_en),
    .output_start      (output_start),
    .output_unresolved (output_unresolved),
    .output_done       (output_done),
    .output_enable     (output_enable),
    .output_address    (output_address),
    .read_symbols      (output_read_symbols),
    .cd_valid          (cd_valid),
    .cd_ready          (cd_ready),
    .cd_data           (cd_data),
    .cd_status         (cd_status)
  );

  // SCAN
  // chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
