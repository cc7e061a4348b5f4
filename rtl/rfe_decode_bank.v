// One half of the double-buffered decode array, fused symbols and map.
module rfe_decode_bank (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,
  input  wire [1:0]  role,

  // FILL PORT
  input  wire        fill_write,
  input  wire [8:0]  fill_address,
  input  wire [63:0] fill_symbols,
  input  wire [31:0] fill_map,
  input  wire [7:0]  fill_lanes,

  // DECODE PORT
  input  wire        decode_enable,
  input  wire        decode_write,
  input  wire [8:0]  decode_address,
  input  wire [63:0] decode_symbols,
  input  wire [7:0]  decode_lanes,

  // OUTPUT PORT
  input  wire        output_enable,
  input  wire [8:0]  output_address,

  // READ DATA
  output reg  [63:0] read_symbols,
  output reg  [31:0] read_map
);

  localparam ROLE_FILL   = 2'd1;
  localparam ROLE_DECODE = 2'd2;
  localparam ROLE_OUTPUT = 2'd3;

  // PORT SELECT
  wire fill_access   = (role == ROLE_FILL) & fill_write;
  wire decode_access = (role == ROLE_DECODE) & decode_enable;
  wire output_access = (role == ROLE_OUTPUT) & output_enable;

  wire       symbol_enable = fill_access | decode_access | output_access;
  wire       symbol_write  = fill_access | (decode_access & decode_write);
  wire       map_enable    = fill_access | (decode_access & ~decode_write);
  wire [8:0] address       = fill_access   ? fill_address :
                             decode_access ? decode_address :
                                             output_address;
  wire [63:0] symbol_data  = fill_access ? fill_symbols : decode_symbols;
  wire [7:0]  lanes        = fill_access ? fill_lanes : decode_lanes;

  // LANE WRITE MASKS
  wire [63:0] symbol_mask;
  wire [31:0] map_mask;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      assign symbol_mask[8*lane+7:8*lane] = {8{lanes[lane]}};
      assign map_mask[4*lane+3:4*lane]    = {4{lanes[lane]}};
    end
  endgenerate

  // READS IN FLIGHT
  // The gate stays open for two edges after a read so that both capture
  // stages still load once the role has moved on.
  reg [1:0] read_pending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 2'b00;
    end else begin
      read_pending <= {read_pending[0], symbol_enable & ~symbol_write};
    end
  end

  // CLOCK GATE
  wire gated_clk;

  rfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (symbol_enable | read_pending[0] | read_pending[1]),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // MACROS
  wire [63:0] symbol_out;
  wire [31:0] map_out;

  rfe_sram_512x64 u_sym (
    .clk        (gated_clk),
    .enable     (symbol_enable),
    .write      (symbol_write),
    .address    (address),
    .write_data (symbol_data),
    .write_mask (symbol_mask),
    .read_data  (symbol_out)
  );

  rfe_sram_512x32 u_map (
    .clk        (gated_clk),
    .enable     (map_enable),
    .write      (fill_access),
    .address    (address),
    .write_data (fill_map),
    .write_mask (map_mask),
    .read_data  (map_out)
  );

  // CAPTURE
  reg [31:0] map_capture;

  always @(posedge gated_clk) begin
    read_symbols <= symbol_out;
    map_capture  <= map_out;
    read_map     <= map_capture;
  end

endmodule
