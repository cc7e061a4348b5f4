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

  assign copy = request_sync & ~acknowledge;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (copy) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
