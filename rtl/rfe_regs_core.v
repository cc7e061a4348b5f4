// Core half of the register file: configuration copy and status sender.
module rfe_regs_core (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,

  // CONFIGURATION CROSSING
  input  wire         config_request,
  output wire         config_acknowledge,
  input  wire [21:0]  config_held,

  // CONFIGURATION COPY
  output reg          config_valid,
  output reg          config_enable,
  output reg  [2:0]   config_threshold,
  output reg  [5:0]   config_split,
  output reg  [2:0]   config_limit,

  // STATUS CROSSING
  output wire         status_request,
  input  wire         status_acknowledge,
  output wire [301:0] status_held,

  // SNAPSHOT
  input  wire         status_load,
  output reg          status_taken,
  input  wire [3:0]   status_pass_mask,
  input  wire [2:0]   status_iterations,
  input  wire         status_stopped_clean,
  input  wire [5:0]   status_rows_failed,
  input  wire [7:0]   status_columns_failed,
  input  wire [15:0]  status_c1_words,
  input  wire [15:0]  status_c2_words,
  input  wire [15:0]  status_fuse_cycles,
  input  wire [15:0]  status_decode_cycles,
  input  wire [15:0]  status_iteration_cycles,
  input  wire [63:0]  status_filled,
  input  wire [63:0]  status_dropped,
  input  wire [63:0]  status_ignored
);

  // CONFIGURATION RECEIVER
  wire config_copy;

  rfe_handshake_receive u_config_receive (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (config_request),
    .acknowledge (config_acknowledge),
    .copy        (config_copy)
  );

  wire [7:0] reported_sequence = config_held[21:14];
  wire       reported_valid    = config_held[13];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_valid     <= 1'b0;
      config_enable    <= 1'b1;
      config_threshold <= 3'd2;
      config_split     <= 6'd4;
      config_limit     <= 3'd4;
    end else if (config_copy) begin
      config_valid     <= 1'b1;
      config_limit     <= config_held[12:10];
      config_split     <= config_held[9:4];
      config_threshold <= config_held[3:1];
      config_enable    <= config_held[0];
    end
  end

  // SEQUENCE
  // Each snapshot is numbered as it is taken, and waits as pending until the
  // sender can load it. A snapshot that the next set replaces while still
  // pending is lost, and the older held status is no longer sent, so that the
  // register side shows nothing older than the latest snapshot.
  //
  // After a core reset, until the first snapshot, the held register is the
  // one status that the register side can still take, and status_valid tells
  // that it has taken it. The count is the held number once the register side
  // has acknowledged a transfer since the reset (a copy sampled before the
  // reset included) or once a configuration reports that number, which also
  // sends the held status again. Before that the count follows the number that
  // each configuration reports. A configuration that reports no status, as
  // after a register reset, leaves the count as it is, so the count is 0 only
  // while no number has reached the core since its reset.
  reg  [7:0] last_sequence;
  reg        status_valid;
  reg        status_pending;
  reg        status_unreported;
  reg        status_load_seen;
  reg        resuming;
  wire       status_loaded;
  wire       status_delivered;
  wire       status_acknowledged;

  wire [7:0] held_sequence = status_held[7:0];
  wire       held_taken    = resuming & status_acknowledged;
  wire       follow_report = config_copy & resuming & reported_valid & ~status_valid;
  wire       held_reported = follow_report & (held_sequence == reported_sequence);
  wire [7:0] sequence_base = held_taken    ? held_sequence :
                             follow_report ? reported_sequence :
                             last_sequence;
  wire       snapshot      = status_load & ~status_load_seen;
  wire       snapshot_lost = status_pending & status_load_seen & ~status_load;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_load_seen <= 1'b0;
      last_sequence    <= 8'd0;
      status_pending   <= 1'b0;
      status_valid     <= 1'b0;
      resuming         <= 1'b1;
    end else begin
      status_load_seen <= status_load;

      if (snapshot) begin
        resuming <= 1'b0;
      end

      if (snapshot) begin
        last_sequence <= sequence_base + 8'd1;
      end else begin
        last_sequence <= sequence_base;
      end

      if (snapshot) begin
        status_pending <= 1'b1;
      end else if (status_loaded || snapshot_lost) begin
        status_pending <= 1'b0;
      end

      if (held_taken || held_reported || status_loaded) begin
        status_valid <= 1'b1;
      end else if (snapshot_lost) begin
        status_valid <= 1'b0;
      end
    end
  end

  // REPORT
  // A snapshot counts as taken once the register side has acknowledged the
  // transfer that carries it. Until then a core reset would lose it, because
  // only a reported snapshot is sent again. A new snapshot leaves the older
  // transfer uncounted, so its late acknowledge cannot release the new one.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_unreported <= 1'b0;
      status_taken      <= 1'b0;
    end else begin
      status_taken <= status_unreported & status_delivered;
      if (status_loaded) begin
        status_unreported <= 1'b1;
      end else if (status_delivered || snapshot) begin
        status_unreported <= 1'b0;
      end
    end
  end

  // STATUS SENDER
  // The older held status is not sent while a snapshot is pending, so that
  // in the cycle in which a pending snapshot is lost no resend can start.
  rfe_handshake_send #(
    .WIDTH  (302),
    .SETTLE (31)
  ) u_status_send (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .send        (status_valid & ~status_pending),
    .load        (status_pending & status_load),
    .data        ({status_ignored, status_dropped, status_filled,
                   status_iteration_cycles, status_decode_cycles, status_fuse_cycles,
                   status_c2_words, status_c1_words,
                   status_columns_failed, status_rows_failed, status_stopped_clean,
                   status_iterations, status_pass_mask, last_sequence}),
    .loaded      (status_loaded),
    .delivered   (status_delivered),
    .acknowledged(status_acknowledged),
    .held        (status_held),
    .request     (status_request),
    .acknowledge (status_acknowledge)
  );

endmodule
