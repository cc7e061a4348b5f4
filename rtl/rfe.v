// Multi-read erasure-fusion retry engine, top level.
module rfe #(
  parameter LANES = 8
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

  // chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
