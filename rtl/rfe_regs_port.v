// Register port, configuration registers and status registers in clk_reg.
module rfe_regs_port #(
  parameter LANES = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,

  // REGISTER PORT
  input  wire         reg_req,
  input  wire         reg_we,
  input  wire [7:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output reg          reg_ack,
  output reg  [31:0]  reg_rdata,

  // CONFIGURATION CROSSING
  output wire         config_request,
  input  wire         config_acknowledge,
  output wire [21:0]  config_held,

  // STATUS CROSSING
  input  wire         status_request,
  output wire         status_acknowledge,
  input  wire [301:0] status_held
);

  // PORT INPUTS
  reg        request;
  reg        write;
  reg [7:0]  address;
  reg [2:0]  write_low;
  reg [5:0]  write_split;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always @(posedge clk) begin
    write      <= reg_we;
    address    <= reg_addr;
    write_low   <= reg_wdata[2:0];
    write_split <= reg_wdata[13:8];
  end

  wire access = request & ~reg_ack;

  // CONFIGURATION REGISTERS
  reg       enable;
  reg [2:0] threshold;
  reg [5:0] split;
  reg [2:0] limit;

  // A write of 0 stores the default of 4 (revision 1.3; 1 before), so that
  // software that clears the register keeps full decoding.
  wire [2:0] limit_written = (write_low == 3'd0) ? 3'd4 :
                             (write_low > 3'd4)  ? 3'd4 :
                             write_low;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable    <= 1'b1;
      threshold <= 3'd2;
      split     <= 6'd4;
      limit     <= 3'd4;
    end else if (access && write) begin
      case (address)
        8'h01: begin
          enable <= write_low[0];
        end
        8'h02: begin
          threshold <= write_low;
          split     <= write_split;
        end
        8'h03: begin
          limit <= limit_written;
        end
        default: begin
        end
      endcase
    end
  end

  // STATUS RECEIVER
  reg         status_valid;
  reg [301:0] status;
  wire        status_copy;

  rfe_handshake_receive u_status_receive (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (status_request),
    .acknowledge (status_acknowledge),
    .copy        (status_copy)
  );

  // SNAPSHOT CLOCK
  wire status_clk;

  rfe_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_copy),
    .test_enable (test_enable),
    .gated_clk   (status_clk)
  );

  always @(posedge status_clk) begin
    status <= status_held;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
    end else if (status_copy) begin
      status_valid <= 1'b1;
    end
  end

  // STATUS FIELDS
  wire [7:0]  set_sequence    = status[7:0];
  wire [3:0]  pass_mask        = status[11:8];
  wire [2:0]  iterations       = status[14:12];
  wire        stopped_clean    = status[15];
  wire [5:0]  rows_failed      = status[21:16];
  wire [7:0]  columns_failed   = status[29:22];
  wire [15:0] c1_words         = status[45:30];
  wire [15:0] c2_words         = status[61:46];
  wire [15:0] fuse_cycles      = status[77:62];
  wire [15:0] decode_cycles    = status[93:78];
  wire [15:0] iteration_cycles = status[109:94];
  wire [63:0] filled           = status[173:110];
  wire [63:0] dropped          = status[237:174];
  wire [63:0] ignored          = status[301:238];

  // CONFIGURATION SENDER
  // The core learns the last reported sequence number from here, so that
  // numbering continues across a core reset.
  rfe_handshake_send #(
    .WIDTH  (22),
    .SETTLE (3)
  ) u_config_send (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .send        (1'b1),
    .load        (1'b1),
    .data        ({status_valid ? set_sequence : 8'd0, status_valid, limit, split, threshold, enable}),
    .loaded      (),
    .delivered   (),
    .acknowledged(),
    .held        (config_held),
    .request     (config_request),
    .acknowledge (config_acknowledge)
  );

  // READ DATA
  reg [31:0] read_value;
  reg [15:0] counter_value;

  always @(*) begin
    case (address)
      8'h18, 8'h19, 8'h1a, 8'h1b: begin
        counter_value = filled[16*address[1:0]+:16];
      end
      8'h1c, 8'h1d, 8'h1e, 8'h1f: begin
        counter_value = dropped[16*address[1:0]+:16];
      end
      8'h20, 8'h21, 8'h22, 8'h23: begin
        counter_value = ignored[16*address[1:0]+:16];
      end
      8'h11: begin
        counter_value = c1_words;
      end
      8'h12: begin
        counter_value = c2_words;
      end
      8'h13: begin
        counter_value = fuse_cycles;
      end
      8'h14: begin
        counter_value = decode_cycles;
      end
      8'h15: begin
        counter_value = iteration_cycles;
      end
      default: begin
        counter_value = 16'd0;
      end
    endcase

    case (address)
      8'h00: begin
        // version 0x02 marks the metal revision 1.3 (0x01 up to release 1.2)
        read_value = {16'h5246, 8'h02, LANES[7:0]};
      end
      8'h01: begin
        read_value = {31'd0, enable};
      end
      8'h02: begin
        read_value = {18'd0, split, 5'd0, threshold};
      end
      8'h03: begin
        read_value = {29'd0, limit};
      end
      8'h10: begin
        read_value = {set_sequence, columns_failed, 2'd0, rows_failed, stopped_clean, iterations, pass_mask};
      end
      8'h11, 8'h12, 8'h13, 8'h14, 8'h15,
      8'h18, 8'h19, 8'h1a, 8'h1b,
      8'h1c, 8'h1d, 8'h1e, 8'h1f,
      8'h20, 8'h21, 8'h22, 8'h23: begin
        read_value = {set_sequence, 8'd0, counter_value};
      end
      default: begin
        read_value = 32'd0;
      end
    endcase

    // status reads 0 until a snapshot has arrived since the last reset
    if (address[7:4] != 4'h0 && !status_valid) begin
      read_value = 32'd0;
    end
  end

  // ACKNOWLEDGE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= request;
      if (access) begin
        reg_rdata <= read_value;
      end
    end
  end

endmodule
