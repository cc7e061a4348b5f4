// Erasure locators of the rows that C1 left failed, gathered once per C2 pass.
module rfe_c2_erasure (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        clear,
  input  wire        capture,
  input  wire [31:0] failed_rows,
  input  wire [2:0]  index,
  output wire        ready,
  output wire [2:0]  count,
  output wire [7:0]  locator
);

  // alpha^(-row), the locator of a row
  function [7:0] row_locator;
    input [4:0] row;
    begin
      case (row)
        5'd0:    row_locator = 8'h01;
        5'd1:    row_locator = 8'h8E;
        5'd2:    row_locator = 8'h47;
        5'd3:    row_locator = 8'hAD;
        5'd4:    row_locator = 8'hD8;
        5'd5:    row_locator = 8'h6C;
        5'd6:    row_locator = 8'h36;
        5'd7:    row_locator = 8'h1B;
        5'd8:    row_locator = 8'h83;
        5'd9:    row_locator = 8'hCF;
        5'd10:   row_locator = 8'hE9;
        5'd11:   row_locator = 8'hFA;
        5'd12:   row_locator = 8'h7D;
        5'd13:   row_locator = 8'hB0;
        5'd14:   row_locator = 8'h58;
        5'd15:   row_locator = 8'h2C;
        5'd16:   row_locator = 8'h16;
        5'd17:   row_locator = 8'h0B;
        5'd18:   row_locator = 8'h8B;
        5'd19:   row_locator = 8'hCB;
        5'd20:   row_locator = 8'hEB;
        5'd21:   row_locator = 8'hFB;
        5'd22:   row_locator = 8'hF3;
        5'd23:   row_locator = 8'hF7;
        5'd24:   row_locator = 8'hF5;
        5'd25:   row_locator = 8'hF4;
        5'd26:   row_locator = 8'h7A;
        5'd27:   row_locator = 8'h3D;
        5'd28:   row_locator = 8'h90;
        5'd29:   row_locator = 8'h48;
        5'd30:   row_locator = 8'h24;
        default: row_locator = 8'h12;
      endcase
    end
  endfunction

  reg [31:0] pending;
  reg        busy;
  reg        complete;
  reg [2:0]  number;
  reg [2:0]  used;
  reg [47:0] list;

  // LOWEST FAILED ROW
  // A log-depth prefix OR tells for each row whether a failed row lies below it.
  wire [31:0] below1 = {pending[30:0], 1'b0};
  wire [31:0] below2 = below1 | {below1[30:0], 1'b0};
  wire [31:0] below4 = below2 | {below2[29:0], 2'b0};
  wire [31:0] below8 = below4 | {below4[27:0], 4'b0};
  wire [31:0] below16 = below8 | {below8[23:0], 8'b0};
  wire [31:0] below = below16 | {below16[15:0], 16'b0};
  wire [31:0] lowest = pending & ~below;
  wire [31:0] remaining = pending & ~lowest;

  reg [7:0] lowest_locator;
  integer row_index;
  always @(*) begin
    lowest_locator = 8'h00;
    for (row_index = 0; row_index < 32; row_index = row_index + 1)
      if (lowest[row_index])
        lowest_locator = lowest_locator | row_locator(row_index[4:0]);
  end

  // CONTROL
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 32'd0;
      busy <= 1'b0;
      complete <= 1'b0;
      number <= 3'd0;
      used <= 3'd0;
    end else if (clear) begin
      busy <= 1'b0;
      complete <= 1'b0;
    end else if (capture && !busy && !complete) begin
      pending <= failed_rows;
      busy <= 1'b1;
      number <= 3'd0;
    end else if (busy) begin
      if (pending == 32'd0) begin
        busy <= 1'b0;
        complete <= 1'b1;
        used <= number;
      end else if (number == 3'd6) begin
        // more than six failed rows: errors only
        busy <= 1'b0;
        complete <= 1'b1;
        used <= 3'd0;
      end else begin
        pending <= remaining;
        number <= number + 3'd1;
      end
    end
  end

  // LOCATOR LIST
  integer entry;
  always @(posedge clk) begin
    if (busy && pending != 32'd0 && number != 3'd6) begin
      for (entry = 0; entry < 6; entry = entry + 1)
        if (number == entry[2:0])
          list[8*entry +: 8] <= lowest_locator;
    end
  end

  // Entries 6 and 7 read as zero from the padding, so that no select leaves the list.
  wire [63:0] list_padded = {16'h0000, list};

  assign ready = complete;
  assign count = used;
  assign locator = list_padded[8*index +: 8];

endmodule
