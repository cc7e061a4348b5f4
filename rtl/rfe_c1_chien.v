// Chien search of the C1 errata locator, LANES columns a cycle.
module rfe_c1_chien #(
  parameter LANES     = 8,
  parameter BEAT_BITS = (LANES == 4) ? 5 : 4
) (
  input  wire        clk,
  input  wire        rst_n,

  // LOCATOR IN
  input  wire        load,
  output wire        ready,
  input  wire [71:0] psi,
  input  wire [63:0] omega,
  input  wire [3:0]  length,
  input  wire        capable,

  // ROOT LIST
  output reg         list_valid,
  input  wire        list_take,
  output reg  [55:0] list_columns,
  output reg  [63:0] list_values,
  output reg  [63:0] list_odds,
  output reg  [3:0]  list_count,
  output reg         list_ok
);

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

  // SEARCH REGISTERS
  // Column c is a root when psi(alpha^(c + 128)) is zero. Term j of beat b
  // is psi_j alpha^(j (128 + LANES b)), and lane l adds alpha^(j l). The
  // evaluator terms carry x^8 so that the magnitude is value / odd part.
  wire [63:0]         locator_terms;   // psi 1 to 8
  reg  [7:0]          locator_constant;
  wire [63:0]         evaluator_terms;
  reg [BEAT_BITS-1:0] beat;
  reg                 searching;
  reg [3:0]           search_length;
  reg                 search_capable;

  wire stall;
  wire search_end = (beat == LAST_BEAT);
  wire advance    = searching & ~stall;

  assign ready = ~stall & (~searching | search_end);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
      beat      <= {BEAT_BITS{1'b0}};
    end else if (load) begin
      // A row that can't be corrected searches its last beat only, which
      // closes its list as failed without the other beats.
      searching <= 1'b1;
      beat      <= capable ? {BEAT_BITS{1'b0}} : LAST_BEAT;
    end else if (advance) begin
      beat <= beat + {{(BEAT_BITS-1){1'b0}}, 1'b1};
      if (search_end)
        searching <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      locator_constant <= psi[7:0];
      search_length    <= length;
      search_capable   <= capable;
    end
  end

  genvar j;
  generate
    for (j = 1; j <= 8; j = j + 1) begin : g_locator_term
      localparam [7:0] START = alpha_power(128 * j);
      localparam [7:0] STEP  = alpha_power(LANES * j);
      reg [7:0] term;
      always @(posedge clk) begin
        if (load)
          term <= gf_times(psi[8*j+7:8*j], START);
        else if (advance)
          term <= gf_times(term, STEP);
      end
      assign locator_terms[8*j-1:8*j-8] = term;
    end

    for (j = 0; j < 8; j = j + 1) begin : g_evaluator_term
      localparam [7:0] START = alpha_power(128 * (j + 8));
      localparam [7:0] STEP  = alpha_power(LANES * (j + 8));
      reg [7:0] term;
      always @(posedge clk) begin
        if (load)
          term <= gf_times(omega[8*j+7:8*j], START);
        else if (advance)
          term <= gf_times(term, STEP);
      end
      assign evaluator_terms[8*j+7:8*j] = term;
    end
  endgenerate

  // LANE EVALUATION
  wire [LANES-1:0]   lane_root;
  wire [8*LANES-1:0] lane_odd;
  wire [8*LANES-1:0] lane_value;

  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : g_lane
      wire [63:0] locator_products;
      wire [63:0] evaluator_products;

      for (j = 0; j < 8; j = j + 1) begin : g_product
        localparam [7:0] LOCATOR_WEIGHT   = alpha_power((j + 1) * l);
        localparam [7:0] EVALUATOR_WEIGHT = alpha_power((j + 8) * l);
        assign locator_products[8*j+7:8*j]   = gf_times(locator_terms[8*j+7:8*j], LOCATOR_WEIGHT);
        assign evaluator_products[8*j+7:8*j] = gf_times(evaluator_terms[8*j+7:8*j], EVALUATOR_WEIGHT);
      end

      reg [7:0] odd;
      reg [7:0] even;
      reg [7:0] value;
      integer t;
      always @(*) begin
        odd = 8'd0;
        even = locator_constant;
        value = 8'd0;
        for (t = 0; t < 8; t = t + 1) begin
          if (t % 2 == 0)
            odd = odd ^ locator_products[8*t+:8];
          else
            even = even ^ locator_products[8*t+:8];
          value = value ^ evaluator_products[8*t+:8];
        end
      end
      assign lane_root[l]          = (odd == even);
      assign lane_odd[8*l+7:8*l]   = odd;
      assign lane_value[8*l+7:8*l] = value;
    end
  endgenerate

  // EVALUATION REGISTERS
  reg                 found_valid;
  reg [BEAT_BITS-1:0] found_beat;
  reg [LANES-1:0]     found_root;
  reg [8*LANES-1:0]   found_odd;
  reg [8*LANES-1:0]   found_value;
  reg [3:0]           found_length;
  reg                 found_capable;

  // the next row's first beat waits while the previous list is not taken
  assign stall = found_valid & list_valid & ~list_take;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_valid <= 1'b0;
    end else if (!stall) begin
      found_valid <= searching;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      found_beat    <= beat;
      found_root    <= lane_root;
      found_odd     <= lane_odd;
      found_value   <= lane_value;
      found_length  <= search_length;
      found_capable <= search_capable;
    end
  end

  // ROOT COMPACTION
  wire found_first = (found_beat == {BEAT_BITS{1'b0}});
  wire found_last  = (found_beat == LAST_BEAT);
  wire compact     = found_valid & ~stall;

  reg [4:0]         root_total;
  reg [5*LANES-1:0] root_position;
  reg               root_overflow;

  integer p;
  always @(*) begin
    root_total = found_first ? 5'd0 : {1'b0, list_count};
    for (p = 0; p < LANES; p = p + 1) begin
      root_position[5*p+:5] = root_total;
      root_total = root_total + {4'd0, found_root[p]};
    end
  end

  wire       total_over = (root_total > 5'd8);
  wire [3:0] count_next = total_over ? 4'd8 : root_total[3:0];
  wire       over_next  = total_over | (root_overflow & ~found_first);

  // a row is corrected when 2d + f <= 8 and the roots number the length
  wire decision = found_capable & ~over_next & (count_next == found_length);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= 1'b0;
    end else if (compact && found_last) begin
      list_valid <= 1'b1;
    end else if (list_take) begin
      list_valid <= 1'b0;
    end
  end

  wire [6:0] column_base = found_beat * LANES[6:0];

  integer s;
  integer q;
  always @(posedge clk) begin
    if (compact) begin
      list_count    <= count_next;
      root_overflow <= over_next;
      list_ok       <= decision;
      for (s = 0; s < 8; s = s + 1)
        for (q = 0; q < LANES; q = q + 1)
          if (found_root[q] && root_position[5*q+:5] == s[4:0]) begin
            list_columns[7*s+:7] <= column_base + q[6:0];
            list_values[8*s+:8]  <= found_value[8*q+:8];
            list_odds[8*s+:8]    <= found_odd[8*q+:8];
          end
    end
  end

endmodule
