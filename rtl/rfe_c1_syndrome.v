// Row syndromes and erasure locators of the C1 decoder.
module rfe_c1_syndrome #(
  parameter LANES     = 8,
  parameter BEAT_BITS = (LANES == 4) ? 5 : 4
) (
  input  wire                 clk,
  input  wire                 rst_n,

  // READ DATA
  input  wire                 capture_valid,
  input  wire [BEAT_BITS-1:0] capture_beat,
  input  wire [63:0]          capture_symbols,
  input  wire [LANES-1:0]     capture_erasable,
  input  wire [31:0]          beat_map,

  // ROW OUT
  output wire                 row_valid,
  output wire [63:0]          row_syndromes,
  output wire [63:0]          row_locators,
  output wire [3:0]           row_erasures,
  output wire                 row_overflow,
  output wire                 row_unclean
);

  localparam BEATS = 128 / LANES;

  localparam [BEAT_BITS-1:0] LAST_BEAT = {BEAT_BITS{1'b1}};

  // GF(256) CONSTANTS
  function automatic [7:0] gf_times;
    input [7:0] a;
    input [7:0] b;
    integer n;
    reg [7:0] shifted;
    begin
      gf_times = 8'd0;
      shifted = a;
      for (n = 0; n < 8; n = n + 1) begin
        if (b[n])
          gf_times = gf_times ^ shifted;
        shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
      end
    end
  endfunction

  function automatic [7:0] alpha_power;
    input integer exponent;
    integer n;
    begin
      alpha_power = 8'd1;
      for (n = 0; n < exponent % 255; n = n + 1)
        alpha_power = {alpha_power[6:0], 1'b0} ^ (alpha_power[7] ? 8'h1d : 8'h00);
    end
  endfunction

  localparam [7:0] ROW_LOCATOR = alpha_power(127);

  // locator of the first column of a beat, alpha^(127 - LANES * beat)
  function automatic [7:0] beat_locator;
    input [BEAT_BITS-1:0] beat;
    integer n;
    integer m;
    reg [7:0] power;
    begin
      beat_locator = 8'd0;
      power = ROW_LOCATOR;
      for (n = 0; n < BEATS; n = n + 1) begin
        if (beat == n[BEAT_BITS-1:0])
          beat_locator = power;
        for (m = 0; m < LANES; m = m + 1)
          power = {1'b0, power[7:1]} ^ (power[0] ? 8'h8e : 8'h00);
      end
    end
  endfunction

  // SYMBOL DELAY
  // The map arrives one cycle after the symbols, so the symbols wait here.
  // At 4 lanes a word is read twice, and odd beats take its upper half.
  wire capture_half = (LANES == 4) & capture_beat[0];

  reg                 beat_valid;
  reg [BEAT_BITS-1:0] beat_index;
  reg [8*LANES-1:0]   beat_symbols;
  reg [LANES-1:0]     beat_erasable;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= capture_valid;
    end
  end

  always @(posedge clk) begin
    if (capture_valid) begin
      beat_index    <= capture_beat;
      beat_symbols  <= capture_symbols[8*LANES*capture_half+:8*LANES];
      beat_erasable <= capture_erasable;
    end
  end

  wire beat_half  = (LANES == 4) & beat_index[0];
  wire beat_first = (beat_index == {BEAT_BITS{1'b0}});
  wire beat_last  = (beat_index == LAST_BEAT);

  // SYNDROME ACCUMULATORS
  reg  [63:0] accumulator;
  wire [63:0] accumulator_next;

  genvar i;
  genvar l;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_syndrome
      localparam [7:0] FEEDBACK = alpha_power(LANES * i);

      wire [8*LANES-1:0] terms;
      for (l = 0; l < LANES; l = l + 1) begin : g_term
        localparam [7:0] WEIGHT = alpha_power(i * (LANES - 1 - l));
        assign terms[8*l+7:8*l] = gf_times(beat_symbols[8*l+7:8*l], WEIGHT);
      end

      reg [7:0] sum;
      integer lane;
      always @(*) begin
        sum = beat_first ? 8'd0 : gf_times(accumulator[8*i+7:8*i], FEEDBACK);
        for (lane = 0; lane < LANES; lane = lane + 1)
          sum = sum ^ terms[8*lane+:8];
      end
      assign accumulator_next[8*i+7:8*i] = sum;
    end
  endgenerate

  always @(posedge clk) begin
    if (beat_valid) begin
      accumulator <= accumulator_next;
    end
  end

  // ERASURE POSITIONS
  wire [LANES-1:0] erased;

  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_erased
      assign erased[l] = beat_map[4*LANES*beat_half+4*l+3] & beat_erasable[l];
    end
  endgenerate

  reg [3:0] erasure_count;
  reg       erasure_overflow;
  reg [4:0] running;
  reg [5*LANES-1:0] slot_next;

  integer p;
  always @(*) begin
    running = beat_first ? 5'd0 : {1'b0, erasure_count};
    for (p = 0; p < LANES; p = p + 1) begin
      slot_next[5*p+:5] = running;
      running = running + {4'd0, erased[p]};
    end
  end

  wire       count_over = (running > 5'd8);
  wire [3:0] count_next = count_over ? 4'd8 : running[3:0];

  always @(posedge clk) begin
    if (beat_valid) begin
      erasure_count    <= count_next;
      erasure_overflow <= count_over | (erasure_overflow & ~beat_first);
    end
  end

  // list slot of each erased lane, registered before the compaction
  reg                 slot_valid;
  reg                 slot_last;
  reg [7:0]           slot_locator;
  reg [LANES-1:0]     slot_erased;
  reg [5*LANES-1:0]   slot_position;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= beat_valid;
    end
  end

  always @(posedge clk) begin
    if (beat_valid) begin
      slot_last     <= beat_last;
      slot_locator  <= beat_locator(beat_index);
      slot_erased   <= erased;
      slot_position <= slot_next;
    end
  end

  // LOCATOR LIST
  reg  [63:0]        locator_list;
  reg  [63:0]        locator_next;
  wire [8*LANES-1:0] lane_locator;

  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_locator
      localparam [7:0] STEP_BACK = alpha_power(255 - l);
      assign lane_locator[8*l+7:8*l] = gf_times(slot_locator, STEP_BACK);
    end
  endgenerate

  integer s;
  integer q;
  always @(*) begin
    locator_next = locator_list;
    for (s = 0; s < 8; s = s + 1)
      for (q = 0; q < LANES; q = q + 1)
        if (slot_erased[q] && slot_position[5*q+:5] == s[4:0])
          locator_next[8*s+:8] = lane_locator[8*q+:8];
  end

  always @(posedge clk) begin
    if (slot_valid) begin
      locator_list <= locator_next;
    end
  end

  // ROW OUT
  // The row is valid for one cycle and the solver must take it then. The
  // next row's first beat can overwrite the accumulator only one cycle later.
  assign row_valid     = slot_valid & slot_last;
  assign row_syndromes = accumulator;
  assign row_locators  = locator_next;
  assign row_erasures  = erasure_count;
  assign row_overflow  = erasure_overflow;
  assign row_unclean   = (accumulator != 64'd0) | erasure_overflow;

endmodule
