// Vote, winner, confidence and erasure flag of one symbol lane.
module rfe_fuse_lane (
  input  wire        clk,
  input  wire [31:0] symbols,          // pass p in [8p+7:8p]
  input  wire [15:0] reliability,      // pass p in [4p+3:4p], 0 outside the set's mask
  input  wire [2:0]  threshold,
  input  wire [5:0]  split,
  output reg  [7:0]  fused_symbol,
  output reg  [3:0]  fused_map         // flag above confidence
);

  // VOTERS
  wire [7:0] symbol [0:3];
  wire [3:0] weight [0:3];
  wire [3:0] voter;

  genvar p;
  genvar q;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_voter
      assign symbol[p] = symbols[8*p+7:8*p];
      assign weight[p] = reliability[4*p+3:4*p];
      assign voter[p]  = |weight[p];
    end
  endgenerate

  // PAIRWISE AGREEMENT
  wire [3:0] agree [0:3];

  generate
    for (p = 0; p < 4; p = p + 1) begin : g_row
      for (q = 0; q < 4; q = q + 1) begin : g_column
        if (p == q) begin : g_self
          assign agree[p][q] = 1'b0;
        end else if (p < q) begin : g_pair
          assign agree[p][q] = voter[p] & voter[q] & (symbol[p] == symbol[q]);
        end else begin : g_mirror
          assign agree[p][q] = agree[q][p];
        end
      end
    end
  endgenerate

  // GROUP SUMS
  // Each value's sum is formed once, at the lowest pass that holds it (its
  // leader), from that pass and the higher passes that agree with it.
  wire [5:0] group_sum [0:3];

  assign group_sum[0] = {2'd0, weight[0]} + {2'd0, agree[0][1] ? weight[1] : 4'd0} +
                        {2'd0, agree[0][2] ? weight[2] : 4'd0} + {2'd0, agree[0][3] ? weight[3] : 4'd0};
  assign group_sum[1] = {2'd0, weight[1]} + {2'd0, agree[1][2] ? weight[2] : 4'd0} +
                        {2'd0, agree[1][3] ? weight[3] : 4'd0};
  assign group_sum[2] = {2'd0, weight[2]} + {2'd0, agree[2][3] ? weight[3] : 4'd0};
  assign group_sum[3] = {2'd0, weight[3]};

  wire [3:0] leader = voter & ~{agree[0][3] | agree[1][3] | agree[2][3], agree[0][2] | agree[1][2], agree[0][1], 1'b0};

  // MAJORITY
  wire [2:0] voters = {2'd0, voter[0]} + {2'd0, voter[1]} + {2'd0, voter[2]} + {2'd0, voter[3]};
  wire [3:0] majority;

  generate
    for (p = 0; p < 4; p = p + 1) begin : g_majority
      wire [2:0] holders = {2'd0, voter[p]} + {2'd0, agree[p][0]} + {2'd0, agree[p][1]} +
                           {2'd0, agree[p][2]} + {2'd0, agree[p][3]};

      assign majority[p] = voter[p] & ({holders, 1'b0} > {1'b0, voters});
    end
  endgenerate

  // HIGHEST RELIABILITY
  // at_least_as[p][q] for p < q, so that ties go to the lower pass index
  wire [3:0] at_least_as [0:3];
  wire [3:0] strongest;

  generate
    for (p = 0; p < 4; p = p + 1) begin : g_compare
      for (q = 0; q < 4; q = q + 1) begin : g_other
        if (p < q) begin : g_pair
          assign at_least_as[p][q] = weight[p] >= weight[q];
        end else begin : g_unused
          assign at_least_as[p][q] = 1'b1;
        end
      end
    end

    for (p = 0; p < 4; p = p + 1) begin : g_strongest
      wire [3:0] beats;
      for (q = 0; q < 4; q = q + 1) begin : g_beat
        if (q > p) begin : g_higher
          assign beats[q] = at_least_as[p][q];
        end else if (q < p) begin : g_lower
          assign beats[q] = ~at_least_as[q][p];
        end else begin : g_self
          assign beats[q] = 1'b1;
        end
      end
      assign strongest[p] = voter[p] & (&beats);
    end
  endgenerate

  // WINNER
  // Every pass in the majority holds the same value, so the winner may have
  // several bits set.
  wire [3:0] winner = (|majority) ? majority : strongest;
  wire [3:0] winning;

  generate
    for (p = 0; p < 4; p = p + 1) begin : g_winning
      assign winning[p] = winner[p] | (|(winner & agree[p]));
    end
  endgenerate

  wire [7:0] winner_symbol = ({8{winner[0]}} & symbol[0]) | ({8{winner[1]}} & symbol[1]) |
                             ({8{winner[2]}} & symbol[2]) | ({8{winner[3]}} & symbol[3]);

  // VOTE REGISTERS
  reg [20:0] vote_sum;                 // group sums of passes 0 to 3, 6, 6, 5 and 4 bits
  reg [3:0]  vote_best;                // leader of the winning value
  reg [3:0]  vote_excluded;            // leaders of the other values
  reg        vote_empty;
  reg [7:0]  vote_symbol;

  always @(posedge clk) begin
    vote_sum      <= {group_sum[3][3:0], group_sum[2][4:0], group_sum[1], group_sum[0]};
    vote_best     <= leader & winning;
    vote_excluded <= leader & ~winning;
    vote_empty    <= voters == 3'd0;
    vote_symbol   <= winner_symbol;
  end

  // MARGIN AGAINST EACH OTHER VALUE
  wire [5:0] leader_sum [0:3];

  assign leader_sum[0] = vote_sum[5:0];
  assign leader_sum[1] = vote_sum[11:6];
  assign leader_sum[2] = {1'b0, vote_sum[16:12]};
  assign leader_sum[3] = {2'd0, vote_sum[20:17]};

  wire [5:0] best = ({6{vote_best[0]}} & leader_sum[0]) | ({6{vote_best[1]}} & leader_sum[1]) |
                    ({6{vote_best[2]}} & leader_sum[2]) | ({6{vote_best[3]}} & leader_sum[3]);

  wire [6:0] difference [0:3];
  wire [3:0] close;

  generate
    for (p = 0; p < 4; p = p + 1) begin : g_difference
      assign difference[p] = {1'b0, best} - {1'b0, leader_sum[p]};
      assign close[p]      = vote_excluded[p] & (difference[p][6] | (difference[p][5:0] <= split));
    end
  endgenerate

  // CONFIDENCE
  // at_least[k] is set when the margin is 4k or more.
  wire [7:0] at_least;

  assign at_least[0] = 1'b1;

  genvar k;
  generate
    for (k = 1; k < 8; k = k + 1) begin : g_level
      localparam [5:0] LEVEL = 4 * k;

      wire [3:0] clear;
      for (p = 0; p < 4; p = p + 1) begin : g_other
        assign clear[p] = ~vote_excluded[p] | (~difference[p][6] & (difference[p][5:0] >= LEVEL));
      end
      assign at_least[k] = (best >= LEVEL) & (&clear);
    end
  endgenerate

  wire [2:0] confidence = {at_least[4],
                           at_least[2] & ~at_least[4] | at_least[6],
                           at_least[1] & ~at_least[2] | at_least[3] & ~at_least[4] | at_least[5] & ~at_least[6] | at_least[7]};

  wire flag = vote_empty | ~at_least[threshold] | (|close);

  // WRITE DATA
  always @(posedge clk) begin
    fused_symbol <= vote_symbol;
    fused_map    <= {flag, confidence};
  end

endmodule
