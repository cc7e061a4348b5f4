// Formal checks of the change holds on the register file of the present RTL.
module rfe_change_checks #(
  parameter HOLD_ENABLE = 1
) (
  input  wire         clk_reg,
  input  wire         rst_reg_n,
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         reg_req,
  input  wire         reg_we,
  input  wire [7:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  input  wire         status_load,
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

  wire        rst_reg_sync_n;
  wire        rst_core_sync_n;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [31:0] port_wdata;
  wire [31:0] port_rdata;
  wire        config_valid;
  wire        config_enable;
  wire [2:0]  config_threshold;
  wire [5:0]  config_split;
  wire [2:0]  config_limit;
  wire        status_taken;

  rfe_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (rst_core_sync_n)
  );

  rfe_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (1'b0),
    .rst_out_n (rst_reg_sync_n)
  );

  rfe_change_holds #(
    .HOLD_ENABLE (HOLD_ENABLE)
  ) u_holds (
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .port_wdata (port_wdata),
    .port_ack   (reg_ack),
    .port_rdata (port_rdata)
  );

  rfe_regs #(
    .LANES (4)
  ) u_regs (
    .clk_reg                 (clk_reg),
    .rst_reg_n               (rst_reg_sync_n),
    .clk_core                (clk_core),
    .rst_core_n              (rst_core_sync_n),
    .test_enable             (1'b0),
    .reg_req                 (reg_req),
    .reg_we                  (reg_we),
    .reg_addr                (reg_addr),
    .reg_wdata               (port_wdata),
    .reg_ack                 (reg_ack),
    .reg_rdata               (port_rdata),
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

  // RESET AT THE START
  (* gclk *) reg formal_clk;
  reg started = 1'b0;

  always @(posedge formal_clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_reg_n && !rst_core_n);
    end
  end

  // CHECKS
  // The enable hold keeps the core's copy of enable at 1, which the aligner
  // proof takes as given. The version mask may change the read data only
  // while it holds the ID value.
  always @(*) begin
    assert (config_enable);
    assert (reg_rdata == port_rdata || port_rdata == {16'h5246, 8'h02, 8'd4});
  end

endmodule
