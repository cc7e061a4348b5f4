// Fusion of the passes of a closed set into the decode bank that fills.
module rfe_fuse #(
  parameter LANES = 8
) (
  input  wire         clk,
  input  wire         rst_n,

  // SET FROM THE ALIGNER
  input  wire         set_ready,
  input  wire [3:0]   set_mask,
  input  wire [2:0]   set_threshold,
  input  wire [5:0]   set_split,
  input  wire [2:0]   set_limit,
  input  wire [63:0]  set_filled,
  input  wire [63:0]  set_dropped,
  input  wire [63:0]  set_ignored,
  output reg          set_taken,
  output reg          stores_free,

  // PASS STORES
  output reg          store_read,
  output wire [8:0]   store_address,
  input  wire [255:0] store_symbols,       // store p in [64p+63:64p]
  input  wire [127:0] store_reliability,   // store p in [32p+31:32p]

  // FILL PORT
  output reg          fill_request,
  input  wire         fill_grant,
  output reg          fill_write,
  output wire [8:0]   fill_address,
  output wire [63:0]  fill_symbols,
  output wire [31:0]  fill_map,
  output wire [7:0]   fill_lanes,
  output reg          fill_done,

  // SET RECORD AT FILL DONE
  output wire [3:0]   record_mask,
  output wire [2:0]   record_limit,
  output wire [63:0]  record_filled,
  output wire [63:0]  record_dropped,
  output wire [63:0]  record_ignored,
  output wire [15:0]  record_fuse_cycles
);

  localparam GROUPS      = 8 / LANES;
  localparam GROUP_BITS  = (GROUPS == 2) ? 1 : 0;
  localparam COUNT_BITS  = 10 + GROUP_BITS;
  localparam [COUNT_BITS-1:0] LAST = {COUNT_BITS{1'b1}} >> 1;

  // SEQUENCE
  reg                  busy;
  reg [COUNT_BITS-1:0] read_count;       // reads issued, also the fusion cycle count
  reg [COUNT_BITS-1:0] write_count;
  reg [3:0]            in_flight;        // read valid at each stage before the write

  wire start      = fill_request & fill_grant;
  wire last_read  = store_read & (read_count == LAST);
  wire last_write = fill_write & (write_count == LAST);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      fill_request <= 1'b0;
      set_taken    <= 1'b0;
      stores_free  <= 1'b0;
      fill_done    <= 1'b0;
      store_read   <= 1'b0;
      read_count   <= {COUNT_BITS{1'b0}};
      write_count  <= {COUNT_BITS{1'b0}};
      in_flight    <= 4'd0;
      fill_write   <= 1'b0;
    end else begin
      fill_request <= ~busy & set_ready & ~start;
      set_taken    <= start;

      // The aligner holds the set record until stores_free, so the stores
      // are released with fill_done rather than after the last read.
      stores_free <= last_write;
      fill_done   <= last_write;

      if (start) begin
        busy <= 1'b1;
      end else if (last_write) begin
        busy <= 1'b0;
      end

      if (start) begin
        store_read <= 1'b1;
        read_count <= {COUNT_BITS{1'b0}};
      end else if (store_read) begin
        store_read <= ~last_read;
        read_count <= read_count + 1'b1;
      end

      if (start) begin
        write_count <= {COUNT_BITS{1'b0}};
      end else if (fill_write) begin
        write_count <= write_count + 1'b1;
      end

      in_flight  <= {in_flight[2:0], store_read};
      fill_write <= in_flight[3];
    end
  end

  assign store_address      = read_count[GROUP_BITS+8:GROUP_BITS];
  assign fill_address       = write_count[GROUP_BITS+8:GROUP_BITS];
  assign record_mask        = set_mask;
  assign record_limit       = set_limit;
  assign record_filled      = set_filled;
  assign record_dropped     = set_dropped;
  assign record_ignored     = set_ignored;
  assign record_fuse_cycles = {{(16-COUNT_BITS){1'b0}}, read_count};

  // TRANSPORT REGISTERS
  // A pass outside the set's mask arrives with reliability 0 and so takes no
  // part in the vote. Masking here keeps the aligner's mask register off the
  // vote logic of every lane.
  reg [32*LANES-1:0] transport_symbols;
  reg [16*LANES-1:0] transport_reliability;

  genvar lane;
  genvar p;
  generate
    if (GROUPS == 1) begin : g_whole
      for (p = 0; p < 4; p = p + 1) begin : g_store
        always @(posedge clk) begin
          transport_symbols[64*p+63:64*p]     <= store_symbols[64*p+63:64*p];
          transport_reliability[32*p+31:32*p] <= set_mask[p] ? store_reliability[32*p+31:32*p] : 32'd0;
        end
      end

      assign fill_lanes = 8'hFF;
    end else begin : g_half
      // half-word select, taken from the read count two cycles back
      reg [1:0] group_delay;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          group_delay <= 2'd0;
        end else begin
          group_delay <= {group_delay[0], read_count[0]};
        end
      end

      for (p = 0; p < 4; p = p + 1) begin : g_store
        always @(posedge clk) begin
          transport_symbols[32*p+31:32*p]     <= group_delay[1] ? store_symbols[64*p+63:64*p+32] :
                                                                  store_symbols[64*p+31:64*p];
          transport_reliability[16*p+15:16*p] <= ~set_mask[p] ? 16'd0 :
                                                  group_delay[1] ? store_reliability[32*p+31:32*p+16] :
                                                                   store_reliability[32*p+15:32*p];
        end
      end

      assign fill_lanes = write_count[0] ? 8'hF0 : 8'h0F;
    end
  endgenerate

  // LANES
  wire [8*LANES-1:0] fused_symbols;
  wire [4*LANES-1:0] fused_map;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wire [31:0] lane_symbols;
      wire [15:0] lane_reliability;

      for (p = 0; p < 4; p = p + 1) begin : g_pass
        assign lane_symbols[8*p+7:8*p]     = transport_symbols[8*LANES*p+8*lane+7:8*LANES*p+8*lane];
        assign lane_reliability[4*p+3:4*p] = transport_reliability[4*LANES*p+4*lane+3:4*LANES*p+4*lane];
      end

      rfe_fuse_lane u_lane (
        .clk          (clk),
        .symbols      (lane_symbols),
        .reliability  (lane_reliability),
        .threshold    (set_threshold),
        .split        (set_split),
        .fused_symbol (fused_symbols[8*lane+7:8*lane]),
        .fused_map    (fused_map[4*lane+3:4*lane])
      );
    end
  endgenerate

  // a half-word result is presented on both halves and masked by fill_lanes
  assign fill_symbols = {GROUPS{fused_symbols}};
  assign fill_map     = {GROUPS{fused_map}};

  // READ-TO-WRITE LATENCY
  // Each write must leave exactly 5 cycles after the read of its word and
  // lane group. The history below serves only this check.
  reg [4:0]            check_read;
  reg [COUNT_BITS-1:0] check_count [0:4];

  integer stage;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read <= 5'd0;
    end else begin
      check_read <= {check_read[3:0], store_read};

      assert (fill_write == check_read[4]);
      assert (!fill_write || write_count == check_count[4]);
    end
  end

  always @(posedge clk) begin
    check_count[0] <= read_count;
    for (stage = 1; stage < 5; stage = stage + 1) begin
      check_count[stage] <= check_count[stage-1];
    end
  end

endmodule
