// Sending side of a four-phase crossing with a held data register.
module rfe_handshake_send #(
  parameter WIDTH  = 8,
  parameter SETTLE = 3   // cycles after reset with the request held low
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             test_enable,
  input  wire             send,
  input  wire             load,
  input  wire [WIDTH-1:0] data,
  output wire             loaded,
  output wire             delivered,
  output wire             acknowledged,
  output reg  [WIDTH-1:0] held,
  output reg              request,
  input  wire             acknowledge
);

  wire acknowledge_sync;

  rfe_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // RESET SETTLING
  // A reset of this side drops the request without waiting for the
  // acknowledge, and the other side may still copy a request from before the
  // reset. The request is held low for SETTLE cycles after the reset, which
  // must last longer than three cycles of the other clock, so that the
  // other side has seen it low and finished any such copy before a low
  // acknowledge lets the held register load.
  localparam SETTLE_BITS = $clog2(SETTLE + 1);

  reg [SETTLE_BITS-1:0] settle;

  wire settled = (settle == SETTLE);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= {SETTLE_BITS{1'b0}};
    end else if (!settled) begin
      settle <= settle + 1'b1;
    end
  end

  // HANDSHAKE
  wire idle = settled & ~request & ~acknowledge_sync;

  assign loaded    = idle & load;
  assign delivered = request & acknowledge_sync;

  // The other side has answered a transfer of the held register, with the
  // request high or after a reset of this side dropped it.
  assign acknowledged = acknowledge_sync;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (idle && (send || load)) begin
      request <= 1'b1;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // HELD DATA
  // Never reset, so that a reset of this side cannot change what the other
  // side may be sampling. Its clock runs only in the cycle of a load, while
  // the request and the synchronized acknowledge are both low.
  wire held_clk;

  rfe_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (loaded),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always @(posedge held_clk) begin
    held <= data;
  end

endmodule
