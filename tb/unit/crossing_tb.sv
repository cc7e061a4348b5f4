// Bench of the register file's two crossings under resets of either side.
`timescale 1ns/1ps

module crossing_tb #(
  parameter int LANES = 4
);

  // Held data launched less than this before a copy edge may arrive late.
  localparam real CROSSING_NS = 7.0;

  // CLOCKS AND RESETS
  // clk_core starts high, so that its first edge at 3.0 ns falls and its
  // rising edges land where the failing case needs them.
  logic clk_reg  = 1'b0;
  logic clk_core = 1'b1;
  logic rst_reg_n  = 1'b0;
  logic rst_core_n = 1'b0;

  always #10.0 clk_reg = ~clk_reg;

  initial begin
    #3.0;
    forever begin
      clk_core = ~clk_core;
      #4.1665;
    end
  end

  wire rst_reg_sync_n;
  wire rst_core_sync_n;

  rfe_reset_sync u_reg_reset (
    .clk (clk_reg), .rst_in_n (rst_reg_n), .test_mode (1'b0), .rst_out_n (rst_reg_sync_n)
  );

  rfe_reset_sync u_core_reset (
    .clk (clk_core), .rst_in_n (rst_core_n), .test_mode (1'b0), .rst_out_n (rst_core_sync_n)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.3f ns: %s", $realtime, text);
    end
  endtask

  // DESIGN UNDER TEST
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = 8'd0;
  logic [31:0]  reg_wdata = 32'd0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         config_valid;
  logic         config_enable;
  logic [2:0]   config_threshold;
  logic [5:0]   config_split;
  logic [2:0]   config_limit;
  logic         status_load = 1'b0;
  logic         status_taken;
  logic [3:0]   status_pass_mask = 4'd0;
  logic [2:0]   status_iterations = 3'd0;
  logic         status_stopped_clean = 1'b0;
  logic [5:0]   status_rows_failed = 6'd0;
  logic [7:0]   status_columns_failed = 8'd0;
  logic [15:0]  status_c1_words = 16'd0;
  logic [15:0]  status_c2_words = 16'd0;
  logic [15:0]  status_fuse_cycles = 16'd0;
  logic [15:0]  status_decode_cycles = 16'd0;
  logic [15:0]  status_iteration_cycles = 16'd0;
  logic [63:0]  status_filled = 64'd0;
  logic [63:0]  status_dropped = 64'd0;
  logic [63:0]  status_ignored = 64'd0;

  rfe_regs #(.LANES (LANES)) u_regs (
    .clk_reg, .rst_reg_n (rst_reg_sync_n), .clk_core, .rst_core_n (rst_core_sync_n),
    .test_enable (1'b0),
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .config_valid, .config_enable, .config_threshold, .config_split, .config_limit,
    .status_load, .status_taken, .status_pass_mask, .status_iterations,
    .status_stopped_clean, .status_rows_failed, .status_columns_failed,
    .status_c1_words, .status_c2_words, .status_fuse_cycles, .status_decode_cycles,
    .status_iteration_cycles, .status_filled, .status_dropped, .status_ignored
  );

  // CROSSING PROBES
  // Entry 0 is the configuration crossing (clk_reg to clk_core), entry 1 the
  // status crossing (clk_core to clk_reg).
  wire loaded [2];
  wire copy [2];
  wire stage1 [2];
  wire stage2 [2];
  wire acknowledge [2];
  wire receiver_reset_n [2];

  assign loaded[0]           = u_regs.u_port.u_config_send.loaded;
  assign copy[0]             = u_regs.u_core.u_config_receive.copy;
  assign stage1[0]           = u_regs.u_core.u_config_receive.u_req_sync.stage1;
  assign stage2[0]           = u_regs.u_core.u_config_receive.u_req_sync.stage2;
  assign acknowledge[0]      = u_regs.u_core.u_config_receive.acknowledge;
  assign receiver_reset_n[0] = rst_core_sync_n;

  assign loaded[1]           = u_regs.u_core.u_status_send.loaded;
  assign copy[1]             = u_regs.u_port.u_status_receive.copy;
  assign stage1[1]           = u_regs.u_port.u_status_receive.u_req_sync.stage1;
  assign stage2[1]           = u_regs.u_port.u_status_receive.u_req_sync.stage2;
  assign acknowledge[1]      = u_regs.u_port.u_status_receive.acknowledge;
  assign receiver_reset_n[1] = rst_reg_sync_n;

  string crossing_name [2] = '{"configuration", "status"};

  // CROSSING RULES
  // A load of the held register fails when the receiver is copying, or holds
  // in its synchronizer a request that it has not acknowledged and will copy.
  // A receiver copies only a request it has seen low since its own reset, so
  // a request caught while it was still unarmed does not count. A copy edge
  // fails when the held register was loaded less than CROSSING_NS before it.
  realtime last_load [2] = '{-1.0e6, -1.0e6};
  int      loads [2] = '{0, 0};
  int      copies [2] = '{0, 0};
  int      copies_after_reset [2] = '{0, 0};
  bit      armed [2] = '{0, 0};
  int      receiver_edges [2] = '{0, 0};
  int      receiver_since_reset [2] = '{0, 0};

  task automatic sender_edge(input int k);
    if (loaded[k] === 1'b1) begin
      loads[k]++;
      last_load[k] = $realtime;
      if (copy[k] === 1'b1 || (armed[k] && (stage1[k] || stage2[k]) && !acknowledge[k])) begin
        fail($sformatf("%s held loaded while the receiver may copy it (stage1 %b, stage2 %b, acknowledge %b, copy %b)",
                       crossing_name[k], stage1[k], stage2[k], acknowledge[k], copy[k]));
      end
      // the snapshot fields change once the core withdraws status_load
      if (k == 1 && status_load !== 1'b1) begin
        fail("status held loaded after its snapshot was withdrawn");
      end
    end
  endtask

  task automatic receiver_edge(input int k);
    if (receiver_reset_n[k] !== 1'b1) begin
      receiver_reset(k);
      return;
    end
    if (copy[k] === 1'b1) begin
      copies[k]++;
      if (receiver_since_reset[k] < 40) begin
        copies_after_reset[k]++;
      end
      if ($realtime - last_load[k] < CROSSING_NS) begin
        fail($sformatf("%s copied %0.3f ns after the held register was loaded at %0.3f ns",
                       crossing_name[k], $realtime - last_load[k], last_load[k]));
      end
    end
    // the synchronizer output is a sample from the third edge after reset on
    if (receiver_edges[k] >= 2 && !stage2[k]) begin
      armed[k] = 1;
    end
    receiver_edges[k]++;
    receiver_since_reset[k]++;
  endtask

  task automatic receiver_reset(input int k);
    armed[k] = 0;
    receiver_edges[k] = 0;
    receiver_since_reset[k] = 0;
  endtask

  always @(negedge receiver_reset_n[0]) receiver_reset(0);
  always @(negedge receiver_reset_n[1]) receiver_reset(1);

  always @(posedge clk_reg) begin
    sender_edge(0);
    receiver_edge(1);
  end

  always @(posedge clk_core) begin
    sender_edge(1);
    receiver_edge(0);
  end

  // REGISTER HOST
  // An access gives up when reg_ack does not come, as in a register reset.
  task automatic reg_access(input bit write, input logic [7:0] address,
                            input logic [31:0] data, output logic [31:0] value);
    int edges;
    @(posedge clk_reg);
    #1;
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    edges = 0;
    do begin
      @(posedge clk_reg);
      #1;
      edges++;
    end while (!reg_ack && edges < 20);
    value = reg_rdata;
    reg_req = 1'b0;
    edges = 0;
    do begin
      @(posedge clk_reg);
      #1;
      edges++;
    end while (reg_ack && edges < 20);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'd0, value);
  endtask

  // STAND-IN SNAPSHOTS
  // A snapshot is offered until the register side takes it, or until the
  // next set would start to decode, at least 64 cycles later.
  bit      snapshots_on = 0;
  bit      withdraw_on_idle = 0;
  int      directed_snapshots = 0;
  int      directed_started = 0;
  logic [15:0] directed_words = 16'd0;
  int      snapshots = 0;
  int      snapshot_gap = 200;
  int      snapshot_hold = 0;
  int      snapshot_age = 0;

  always @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      status_load   <= 1'b0;
      snapshot_gap  <= 200;
      snapshot_age  <= 0;
    end else if (status_load) begin
      snapshot_age <= snapshot_age + 1;
      if (withdraw_on_idle) begin
        if (snapshot_age >= 64 && sender_goes_idle) begin
          status_load <= 1'b0;
        end
      end else if (status_taken || snapshot_age >= snapshot_hold) begin
        status_load <= 1'b0;
        status_pass_mask        <= 4'($urandom);
        status_iterations       <= 3'($urandom);
        status_stopped_clean    <= 1'($urandom);
        status_rows_failed      <= 6'($urandom);
        status_columns_failed   <= 8'($urandom);
        status_c1_words         <= 16'($urandom);
        status_c2_words         <= 16'($urandom);
        status_fuse_cycles      <= 16'($urandom);
        status_decode_cycles    <= 16'($urandom);
        status_iteration_cycles <= 16'($urandom);
        status_filled           <= {$urandom, $urandom};
        status_dropped          <= {$urandom, $urandom};
        status_ignored          <= {$urandom, $urandom};
        snapshot_gap            <= $urandom_range(20, 400);
      end
    end else if (directed_snapshots != directed_started) begin
      status_load      <= 1'b1;
      snapshot_age     <= 0;
      snapshot_hold    <= 300;
      status_c1_words  <= directed_words;
      directed_started <= directed_snapshots;
    end else if (snapshots_on && config_valid) begin
      if (snapshot_gap == 0) begin
        status_load   <= 1'b1;
        snapshot_age  <= 0;
        snapshot_hold <= $urandom_range(64, 300);
        snapshots     <= snapshots + 1;
      end else begin
        snapshot_gap <= snapshot_gap - 1;
      end
    end
  end

  // The status sender's acknowledge synchronizer falls on this edge with the
  // request low, so the sender is idle from the next cycle on.
  wire sender_goes_idle = u_regs.u_core.u_status_send.request === 1'b0
                          && u_regs.u_core.u_status_send.u_ack_sync.stage2 === 1'b1
                          && u_regs.u_core.u_status_send.u_ack_sync.stage1 === 1'b0;

  // RESET EVENTS
  // Most resets are short, down to a fraction of a cycle, because those end
  // the request before the other side has seen it.
  task automatic reset_pulse(input bit register_side);
    real length;
    case ($urandom_range(0, 9))
      0, 1, 2, 3: length = $urandom_range(100, 30000) / 1000.0;
      4, 5, 6, 7: length = $urandom_range(30, 250);
      default:    length = $urandom_range(250, 3000);
    endcase
    if (register_side) begin
      rst_reg_n = 1'b0;
      #(length);
      rst_reg_n = 1'b1;
    end else begin
      rst_core_n = 1'b0;
      #(length);
      rst_core_n = 1'b1;
    end
  endtask

  int reg_resets = 0;
  int core_resets = 0;

  task automatic random_event();
    logic [31:0] unused;
    int kind;
    #($urandom_range(0, 40000) / 1000.0);
    kind = $urandom_range(0, 4);
    if (kind <= 1) begin
      reg_resets++;
      reset_pulse(1'b1);
    end else if (kind <= 3) begin
      core_resets++;
      reset_pulse(1'b0);
    end else begin
      reg_resets++;
      core_resets++;
      fork
        reset_pulse(1'b1);
        begin
          #($urandom_range(0, 60000) / 1000.0);
          reset_pulse(1'b0);
        end
      join
    end
    repeat ($urandom_range(0, 2)) @(posedge clk_reg);
    for (int w = $urandom_range(0, 3); w > 0; w--) begin
      case ($urandom_range(0, 2))
        0: reg_write(8'h01, 32'($urandom_range(0, 1)));
        1: reg_write(8'h02, $urandom);
        default: reg_write(8'h03, 32'($urandom_range(0, 7)));
      endcase
    end
    if ($urandom_range(0, 3) == 0) begin
      reg_read(8'h10, unused);
    end
    #($urandom_range(0, 1500));
  endtask

  // LIVENESS
  // With both sides out of reset and no snapshot in flight, the core must
  // hold the registers' values, and the register side the held snapshot if
  // the core still sends it.
  task automatic check_settled(input string when);
    logic [31:0] control;
    logic [31:0] fusion;
    logic [31:0] decode;
    logic [31:0] status;
    logic [7:0]  held_sequence;
    bit          snapshots_were_on;
    snapshots_were_on = snapshots_on;
    snapshots_on = 0;
    wait (!status_load);
    repeat (80) @(posedge clk_core);
    reg_read(8'h01, control);
    reg_read(8'h02, fusion);
    reg_read(8'h03, decode);
    repeat (80) @(posedge clk_core);
    if (!config_valid || config_enable !== control[0] || config_threshold !== fusion[2:0]
        || config_split !== fusion[13:8] || config_limit !== decode[2:0]) begin
      fail($sformatf("%s: the core holds %b %0d %0d %0d, the registers %h %h %h", when,
                     config_enable, config_threshold, config_split, config_limit, control, fusion, decode));
    end
    reg_read(8'h10, status);
    held_sequence = u_regs.u_core.u_status_send.held[7:0];
    if (u_regs.u_core.status_valid === 1'b1 && (status[31:24] !== held_sequence
        || status[3:0] !== u_regs.u_core.u_status_send.held[11:8])) begin
      fail($sformatf("%s: SET_STATUS reads %h, the core sends sequence %0d", when, status, held_sequence));
    end
    snapshots_on = snapshots_were_on;
  endtask

  // FAILING CASE
  // The configuration request rises at 950 ns and rst_reg_n falls at 958 ns,
  // while the core's synchronizer holds the request. A core reset before it
  // sets the phase of the handshake, the same on every version of the RTL.
  int seed = 1;
  int events = 300;
  real phase_release = 790.0;

  initial begin
    realtime rise;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("events=%d", events));
    void'($value$plusargs("phase=%f", phase_release));
    void'($urandom(seed));

    #100;
    rst_reg_n  = 1'b1;
    rst_core_n = 1'b1;
    reg_write(8'h01, 32'h0000_0000);
    reg_write(8'h02, 32'h0000_0000);
    reg_write(8'h03, 32'h0000_0001);

    wait ($realtime >= 600.0);
    rst_core_n = 1'b0;
    wait ($realtime >= phase_release);
    rst_core_n = 1'b1;

    do begin
      @(posedge u_regs.u_port.u_config_send.request);
      rise = $realtime;
    end while (rise < 900.0);
    if (rise != 950.0) begin
      fail($sformatf("configuration request rose at %0.3f ns, not at 950 ns", rise));
    end
    if (u_regs.u_port.u_config_send.held !== 22'h000400) begin
      fail($sformatf("held configuration %h before the reset, not 000400", u_regs.u_port.u_config_send.held));
    end
    #8.0;
    rst_reg_n = 1'b0;
    $display("%0.3f ns: rst_reg_n falls, configuration request rose at %0.3f ns", $realtime, rise);
    #400.0;
    rst_reg_n = 1'b1;
    check_settled("after the failing case");
    $display("failing case: %0d configuration loads, %0d copies", loads[0], copies[0]);

    // WITHDRAWN SNAPSHOT
    // A snapshot taken during a register reset waits while the resend in
    // flight is stuck. The core withdraws it, as the next set's decoding
    // would after 64 cycles, on the edge after which the sender could first
    // load it. The snapshot is lost, nothing may be loaded from the changed
    // fields, and the older status is no longer sent.
    directed_words = 16'h5a5a;
    directed_snapshots++;
    repeat (2) @(posedge clk_core);
    wait (!status_load);
    repeat (200) @(posedge clk_core);
    @(posedge clk_reg);
    #(5.0);
    rst_reg_n = 1'b0;
    repeat (5) @(posedge clk_core);
    withdraw_on_idle = 1;
    directed_words = 16'ha5a5;
    directed_snapshots++;
    #(1000.0);
    rst_reg_n = 1'b1;
    wait (!status_load);
    withdraw_on_idle = 0;
    repeat (100) @(posedge clk_core);
    begin
      logic [31:0] value;
      reg_read(8'h11, value);
      if (value !== 32'd0) begin
        fail($sformatf("C1_WORDS reads %h after a lost snapshot, not 0", value));
      end
    end
    $display("withdrawn snapshot: status_load fell at %0.3f ns", $realtime);

    // RANDOM RESETS
    snapshots_on = 1;
    for (int e = 0; e < events; e++) begin
      random_event();
      if (e % 50 == 49) begin
        check_settled($sformatf("after event %0d", e + 1));
      end
    end
    check_settled("at the end");

    $display("crossing_tb: %0d register and %0d core resets, %0d snapshots", reg_resets, core_resets, snapshots);
    $display("crossing_tb: configuration %0d loads, %0d copies (%0d soon after a core reset)",
             loads[0], copies[0], copies_after_reset[0]);
    $display("crossing_tb: status %0d loads, %0d copies (%0d soon after a register reset)",
             loads[1], copies[1], copies_after_reset[1]);
    if (copies[0] < events || copies[1] < events / 4) begin
      fail("too few copies for the rules to mean anything");
    end
    if (errors == 0) begin
      $display("PASS crossing_tb: seed %0d, %0d events", seed, events);
    end else begin
      $display("FAIL crossing_tb: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #50ms;
    $display("FAIL crossing_tb: watchdog");
    $finish;
  end

endmodule
