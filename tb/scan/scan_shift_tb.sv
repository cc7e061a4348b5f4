`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam int  MARGIN = 64;          // marker bits behind the flush pattern
  localparam int  LIMIT  = 8192;        // longest chain the bench takes
  localparam real PERIOD = 40.0;

  logic        clk_core   = 1'b0;
  logic        clk_reg    = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_reg_n  = 1'b0;
  logic        test_mode  = 1'b1;
  logic        scan_en    = 1'b1;
  logic [7:0]  scan_in    = '0;
  wire  [7:0]  scan_out;

  wire         rc_ready;
  wire         cd_valid;
  wire  [63:0] cd_data;
  wire  [7:0]  cd_status;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  // DESIGN
  rfe dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .rc_valid   (1'b0),
    .rc_ready   (rc_ready),
    .rc_data    (64'd0),
    .rc_rel     (32'd0),
    .rc_anchor  (8'd0),
    .rc_pass    (2'd0),
    .rc_first   (1'b0),
    .rc_last    (1'b0),
    .rc_final   (1'b0),
    .cd_valid   (cd_valid),
    .cd_ready   (1'b0),
    .cd_data    (cd_data),
    .cd_status  (cd_status),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) clk_reg  = ~clk_reg;

  // PATTERNS
  // Each chain gets 0011 over its own length, then a marker of its own, so a
  // chain that is short, long, crossed with another or broken shows the
  // marker at the wrong shift or not at all.
  int          length   [CHAINS];
  bit          inverted [CHAINS];
  int          size     [CHAINS];
  bit          pattern  [CHAINS][2 * LIMIT];
  logic        seen     [CHAINS][3 * LIMIT];

  function automatic bit marker_bit(int chain, int index);
    logic [63:0] marker;
    marker = 64'h9E37_79B9_7F4A_7C15 * (chain + 1);
    marker = marker ^ (marker >> 29);
    return marker[index % 64];
  endfunction

  function automatic bit pattern_at(int chain, int offset);
    for (int index = 0; index < size[chain]; index++)
      if (seen[chain][offset + index] !== (pattern[chain][index] ^ inverted[chain]))
        return 1'b0;
    return 1'b1;
  endfunction

  // SHIFT
  int shifts;
  int failures;

  initial begin
    failures = 0;
    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int given;
      int value;
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), given)
          || !$value$plusargs($sformatf("chain_inverted%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no length or inversion for chain %0d", chain);
        $error("chain %0d not given", chain);
        $finish;
      end
      length[chain] = given;
      inverted[chain] = value[0];
      if (length[chain] < 1 || length[chain] > LIMIT) begin
        $display("SCAN FAIL: chain %0d has length %0d", chain, length[chain]);
        $error("chain %0d length out of range", chain);
        $finish;
      end
      size[chain] = length[chain] + MARGIN;
      for (int index = 0; index < size[chain]; index++)
        pattern[chain][index] = index < length[chain] ? index[1] : marker_bit(chain, index - length[chain]);
      shifts = length[chain] + size[chain] > shifts ? length[chain] + size[chain] : shifts;
    end

    // Both resets are asserted for two cycles and released with the clocks
    // running. In test mode they bypass the reset synchronizers.
    repeat (2) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    @(negedge clk_core);

    // A bit applied before rising edge t is sampled after it, at the next
    // falling edge, as seen[t].
    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = shift < size[chain] ? pattern[chain][shift] : 1'b0;
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][shift] = scan_out[chain];
    end

    // CHECK
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (pattern_at(chain, length[chain] - 1)) begin
        $display("chain %0d: %0d bits seen after %0d shifts, pass", chain, size[chain], length[chain]);
      end else begin
        int found;
        found = -1;
        for (int offset = 0; offset + size[chain] <= shifts && found < 0; offset++)
          if (pattern_at(chain, offset))
            found = offset;
        if (found < 0)
          $display("SCAN FAIL: chain %0d: pattern never seen on scan_out[%0d], expected after %0d shifts",
                   chain, chain, length[chain]);
        else
          $display("SCAN FAIL: chain %0d: pattern seen after %0d shifts, expected after %0d",
                   chain, found + 1, length[chain]);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("%0d of %0d chains failed", failures, CHAINS);
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * (3 * LIMIT + 16));
    $display("SCAN FAIL: time out");
    $error("time out");
    $finish;
  end

endmodule
