// Register port holds under which revision 1.3 must equal release 1.2.
module rfe_change_holds #(
  parameter HOLD_LIMIT   = 1,
  parameter HOLD_ENABLE  = 1,
  parameter HOLD_VERSION = 1
) (
  input  wire        clk_reg,
  input  wire        rst_reg_n,

  // HOST SIDE
  input  wire        reg_we,
  input  wire [7:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output wire [31:0] reg_rdata,

  // DESIGN SIDE
  output reg  [31:0] port_wdata,
  input  wire        port_ack,
  input  wire [31:0] port_rdata
);

  // WRITE DATA
  // The port samples reg_we, reg_addr and reg_wdata on the same edge and uses
  // the data only for a write, so changing it in every such cycle changes
  // exactly the writes named.
  always @(*) begin
    port_wdata = reg_wdata;
    if (HOLD_LIMIT && reg_we && reg_addr == 8'h03 && reg_wdata[2:0] == 3'd0) begin
      port_wdata[0] = 1'b1;
    end
    if (HOLD_ENABLE && reg_we && reg_addr == 8'h01) begin
      port_wdata[0] = 1'b1;
    end
  end

  // ID VALUE ON THE READ DATA
  // The port loads reg_rdata on the edge where reg_ack rises, from the address
  // it sampled one edge earlier, and on writes too. The version byte is then
  // on the port from any access to 0x00 until the next access or reset.
  reg zero_sampled;                 // reg_addr was 0x00 at the last edge
  reg address_zero;                 // at the edge before, the access address
  reg ack_seen;
  reg id_loaded;

  always @(posedge clk_reg) begin
    zero_sampled <= (reg_addr == 8'h00);
    address_zero <= zero_sampled;
  end

  wire id_now = (port_ack && !ack_seen) ? address_zero : id_loaded;

  always @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      ack_seen  <= 1'b0;
      id_loaded <= 1'b0;
    end else begin
      ack_seen  <= port_ack;
      id_loaded <= id_now;
    end
  end

  assign reg_rdata = (HOLD_VERSION && id_now) ? {port_rdata[31:16], 8'h00, port_rdata[7:0]} : port_rdata;

endmodule

// The block behind the holds, with the ports of rfe.
module rfe_change_top #(
  parameter LANES        = 4,
  parameter HOLD_LIMIT   = 1,
  parameter HOLD_ENABLE  = 1,
  parameter HOLD_VERSION = 1
) (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        clk_reg,
  input  wire        rst_reg_n,
  input  wire        rc_valid,
  output wire        rc_ready,
  input  wire [63:0] rc_data,
  input  wire [31:0] rc_rel,
  input  wire [7:0]  rc_anchor,
  input  wire [1:0]  rc_pass,
  input  wire        rc_first,
  input  wire        rc_last,
  input  wire        rc_final,
  output wire        cd_valid,
  input  wire        cd_ready,
  output wire [63:0] cd_data,
  output wire [7:0]  cd_status,
  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [7:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output wire [31:0] reg_rdata,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  wire [31:0] port_wdata;
  wire [31:0] port_rdata;

  rfe_change_holds #(
    .HOLD_LIMIT   (HOLD_LIMIT),
    .HOLD_ENABLE  (HOLD_ENABLE),
    .HOLD_VERSION (HOLD_VERSION)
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

  rfe #(
    .LANES (LANES)
  ) u_rfe (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .rc_valid   (rc_valid),
    .rc_ready   (rc_ready),
    .rc_data    (rc_data),
    .rc_rel     (rc_rel),
    .rc_anchor  (rc_anchor),
    .rc_pass    (rc_pass),
    .rc_first   (rc_first),
    .rc_last    (rc_last),
    .rc_final   (rc_final),
    .cd_valid   (cd_valid),
    .cd_ready   (cd_ready),
    .cd_data    (cd_data),
    .cd_status  (cd_status),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (port_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (port_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule


// The register port behind the holds, reset through its synchronizer as in rfe.
module rfe_regs_port_change_top #(
  parameter LANES        = 4,
  parameter HOLD_LIMIT   = 1,
  parameter HOLD_ENABLE  = 1,
  parameter HOLD_VERSION = 1
) (
  input  wire         clk_reg,
  input  wire         rst_reg_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire         reg_req,
  input  wire         reg_we,
  input  wire [7:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,
  output wire         config_request,
  input  wire         config_acknowledge,
  output wire [21:0]  config_held,
  input  wire         status_request,
  output wire         status_acknowledge,
  input  wire [301:0] status_held
);

  wire        rst_reg_sync_n;
  wire [31:0] port_wdata;
  wire [31:0] port_rdata;

  rfe_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_reg_sync_n)
  );

  rfe_change_holds #(
    .HOLD_LIMIT   (HOLD_LIMIT),
    .HOLD_ENABLE  (HOLD_ENABLE),
    .HOLD_VERSION (HOLD_VERSION)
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

  rfe_regs_port #(
    .LANES (LANES)
  ) u_port (
    .clk                (clk_reg),
    .rst_n              (rst_reg_sync_n),
    .test_enable        (scan_en),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (port_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (port_rdata),
    .config_request     (config_request),
    .config_acknowledge (config_acknowledge),
    .config_held        (config_held),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_held        (status_held)
  );

endmodule
