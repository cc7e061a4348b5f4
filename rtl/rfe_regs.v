// Register file with its two clock-domain crossings.
module rfe_regs #(
  parameter LANES = 8
) (
  input  wire         clk_reg,
  input  wire         rst_reg_n,
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         test_enable,

  // REGISTER PORT
  input  wire         reg_req,
  input  wire         reg_we,
  input  wire [7:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,

  // CONFIGURATION
  output wire         config_valid,
  output wire         config_enable,
  output wire [2:0]   config_threshold,
  output wire [5:0]   config_split,
  output wire [2:0]   config_limit,

  // SNAPSHOT
  input  wire         status_load,
  output wire         status_taken,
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

  // CROSSINGS
  wire         config_request;
  wire         config_acknowledge;
  wire [21:0]  config_held;
  wire         status_request;
  wire         status_acknowledge;
  wire [301:0] status_held;

  // REGISTER DOMAIN
  rfe_regs_port #(
    .LANES (LANES)
  ) u_port (
    .clk                (clk_reg),
    .rst_n              (rst_reg_n),
    .test_enable        (test_enable),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .config_request     (config_request),
    .config_acknowledge (config_acknowledge),
    .config_held        (config_held),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_held        (status_held)
  );

  // CORE DOMAIN
  rfe_regs_core u_core (
    .clk                     (clk_core),
    .rst_n                   (rst_core_n),
    .test_enable             (test_enable),
    .config_request          (config_request),
    .config_acknowledge      (config_acknowledge),
    .config_held             (config_held),
    .config_valid            (config_valid),
    .config_enable           (config_enable),
    .config_threshold        (config_threshold),
    .config_split            (config_split),
    .config_limit            (config_limit),
    .status_request          (status_request),
    .status_acknowledge      (status_acknowledge),
    .status_held             (status_held),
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

endmodule
