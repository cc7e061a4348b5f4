// Receiving side of a four-phase crossing.
module rfe_handshake_receive (
  input  wire clk,
  input  wire rst_n,
  input  wire request,
  output reg  acknowledge,
  output wire copy
);

  wire request_sync;

  rfe_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // ARMING
  // A request that is high when this side leaves reset may carry data loaded
  // before the reset, so it is acknowledged but not copied. Copies start once
  // the request has been seen low. The synchronizer holds its reset value for
  // two edges, and only a sample after that counts.
  reg [1:0] primed;
  reg       armed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      primed <= 2'b00;
      armed  <= 1'b0;
    end else begin
      primed <= {primed[0], 1'b1};
      if (primed[1] && !request_sync) begin
        armed <= 1'b1;
      end
    end
  end

  // HANDSHAKE
  wire unanswered = request_sync & ~acknowledge;

  assign copy = unanswered & armed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (unanswered) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
