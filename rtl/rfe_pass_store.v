// Store of one pass, symbols and reliabilities, with read capture registers.
module rfe_pass_store (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,

  // WRITE PORT
  input  wire        write,
  input  wire [8:0]  write_address,
  input  wire [63:0] write_symbols,
  input  wire [31:0] write_reliability,

  // READ PORT
  input  wire        read,
  input  wire [8:0]  read_address,
  output reg  [63:0] read_symbols,
  output reg  [31:0] read_reliability
);

  // PORT SELECT
  wire       enable  = write | read;
  wire [8:0] address = write ? write_address : read_address;

  reg capture;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= read & ~write;

      // the aligner and fusion never use one store at once
      assert (!(write && read));
    end
  end

  // CLOCK GATE
  // The gate stays open for the cycle after a read so that the capture
  // registers, which share the macro clock, take the data.
  wire gated_clk;

  rfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable | capture),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // MACROS
  wire [63:0] macro_symbols;
  wire [31:0] macro_reliability;

  rfe_sram_512x64 u_sym (
    .clk        (gated_clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_symbols),
    .write_mask ({64{1'b1}}),
    .read_data  (macro_symbols)
  );

  rfe_sram_512x32 u_rel (
    .clk        (gated_clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_reliability),
    .write_mask ({32{1'b1}}),
    .read_data  (macro_reliability)
  );

  // READ CAPTURE
  always @(posedge gated_clk) begin
    read_symbols     <= macro_symbols;
    read_reliability <= macro_reliability;
  end

endmodule
