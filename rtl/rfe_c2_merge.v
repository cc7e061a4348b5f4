// Row corrections waiting for their read-modify-write, merged with the word read back.
module rfe_c2_merge #(
  parameter LANES = 8
) (
  input  wire               clk,
  input  wire               capture,
  input  wire [1:0]         capture_entry,
  input  wire [8*LANES-1:0] corrections,
  input  wire               merge,
  input  wire [1:0]         merge_entry,
  input  wire [8*LANES-1:0] read_symbols,
  input  wire [1:0]         head,
  output wire [8*LANES-1:0] symbols
);

  localparam ENTRIES = 3;

  wire [8*LANES*ENTRIES-1:0] words;

  // An entry is captured two cycles after its launch and merged at least two
  // cycles later, when its read returns, so the two never meet.
  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
      reg [8*LANES-1:0] word;

      always @(posedge clk) begin
        if (capture && capture_entry == entry) begin
          word <= corrections;
        end else if (merge && merge_entry == entry) begin
          word <= word ^ read_symbols;
        end
      end

      assign words[8*LANES*entry +: 8*LANES] = word;
    end
  endgenerate

  // WRITE DATA OF THE OLDEST ENTRY
  assign symbols = (head == 2'd0) ? words[0 +: 8*LANES] :
                   (head == 2'd1) ? words[8*LANES +: 8*LANES] :
                                    words[16*LANES +: 8*LANES];

endmodule
