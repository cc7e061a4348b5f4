// Erasure locator and riBM key-equation solver of the C1 decoder.
module rfe_c1_kes (
  input  wire        clk,
  input  wire        rst_n,

  // ROW IN
  input  wire        load,
  output wire        empty,
  input  wire [63:0] syndromes,
  input  wire [63:0] locators,
  input  wire [3:0]  erasures,
  input  wire        overflow,

  // RESULT
  output reg         result_valid,
  input  wire        result_take,
  output wire [71:0] psi,
  output wire [63:0] omega,
  output wire [3:0]  length,
  output wire        capable
);

  // Cells 0 to 7 end with the evaluator's high part and cells 8 to 16 with
  // the errata locator, whose degree reaches 8 when all 8 checks are erasures.
  localparam CELLS = 17;

  // STATE
  reg [8*CELLS-1:0] delta;
  reg [8*CELLS-1:0] theta;
  reg [7:0]         gamma;
  reg [4:0]         balance;         // riBM k, two's complement
  reg [63:0]        locator_queue;
  reg [3:0]         erasures_left;
  reg [3:0]         erasure_total;
  reg               erasure_overflow;
  reg               running;
  reg [2:0]         step;

  wire erasure_step = (erasures_left != 4'd0);
  wire head_nonzero = (delta[7:0] != 8'd0);
  wire swap         = ~erasure_step & head_nonzero & ~balance[4];

  // an erasure step multiplies by (1 + X x), a solver step by the discrepancy
  wire [7:0] factor = erasure_step ? locator_queue[7:0] : delta[7:0];

  // PROCESSING CELLS
  wire [8*CELLS-1:0] delta_next;
  wire [8*CELLS-1:0] theta_next;

  genvar i;
  generate
    for (i = 0; i < CELLS; i = i + 1) begin : g_cell
      wire [7:0] upper;
      wire [7:0] scaled;
      wire [7:0] update;

      if (i < CELLS - 1) begin : g_scale
        assign upper = delta[8*i+15:8*i+8];
        rfe_gf_mul u_scale (
          .a       (gamma),
          .b       (upper),
          .product (scaled)
        );
      end else begin : g_top
        assign upper  = 8'd0;
        assign scaled = 8'd0;
      end

      rfe_gf_mul u_update (
        .a       (factor),
        .b       (theta[8*i+7:8*i]),
        .product (update)
      );

      assign delta_next[8*i+7:8*i] = scaled ^ update;
      assign theta_next[8*i+7:8*i] = erasure_step ? delta_next[8*i+7:8*i] :
                                     swap         ? upper :
                                                    theta[8*i+7:8*i];
    end
  endgenerate

  // CONTROL
  assign empty = ~running & ~result_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      result_valid <= 1'b0;
      step         <= 3'd0;
    end else if (load) begin
      // a row with more than 8 erasures has failed already and skips the steps
      running      <= ~overflow;
      result_valid <= overflow;
      step         <= 3'd0;
    end else if (running) begin
      step <= step + 3'd1;
      if (step == 3'd7) begin
        running      <= 1'b0;
        result_valid <= 1'b1;
      end
    end else if (result_take) begin
      result_valid <= 1'b0;
    end
  end

  // DATAPATH
  wire [8*CELLS-1:0] initial_cells = {8'd1, 64'd0, syndromes};

  always @(posedge clk) begin
    if (load) begin
      delta            <= initial_cells;
      theta            <= initial_cells;
      gamma            <= 8'd1;
      balance          <= 5'd0;
      locator_queue    <= locators;
      erasures_left    <= erasures;
      erasure_total    <= erasures;
      erasure_overflow <= overflow;
    end else if (running) begin
      delta <= delta_next;
      theta <= theta_next;
      if (erasure_step) begin
        erasures_left <= erasures_left - 4'd1;
        locator_queue <= {8'd0, locator_queue[63:8]};
      end else if (swap) begin
        gamma   <= delta[7:0];
        balance <= ~balance;
      end else begin
        balance <= balance + 5'd1;
      end
    end
  end

  // RESULT
  // errata length (8 + f - k) / 2, and k >= 0 is the test 2d + f <= 8
  wire [4:0] length_twice = 5'd8 + {1'b0, erasure_total} - balance;

  assign psi     = delta[8*CELLS-1:64];
  assign omega   = delta[63:0];
  assign length  = length_twice[4:1];
  assign capable = ~balance[4] & ~erasure_overflow;

endmodule
