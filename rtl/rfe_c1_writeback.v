// Forney magnitudes and read-modify-write of the corrected words of a C1 row.
module rfe_c1_writeback (
  input  wire        clk,
  input  wire        rst_n,

  // ROOT LIST
  input  wire        list_valid,
  output wire        list_take,
  input  wire [55:0] list_columns,
  input  wire [63:0] list_values,
  input  wire [63:0] list_odds,
  input  wire [3:0]  list_count,
  input  wire        list_ok,

  // DECODE PORT
  output wire [3:0]  read_word,
  output wire [3:0]  write_word,
  output wire        read_ready,
  input  wire        read_issued,
  input  wire        read_data_valid,
  input  wire [63:0] read_symbols,
  output wire        write_ready,
  input  wire        write_issued,
  input  wire        write_granted,
  output wire [63:0] write_symbols,
  output wire [7:0]  write_lanes,

  // ROW RESULT
  output wire        row_done,
  output wire        row_failed
);

  // GF(256) SQUARE
  function automatic [7:0] gf_square;
    input [7:0] a;
    integer n;
    reg [7:0] power;
    begin
      gf_square = 8'd0;
      power = 8'd1;
      for (n = 0; n < 8; n = n + 1) begin
        if (a[n])
          gf_square = gf_square ^ power;
        power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1d : 8'h00);
        power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1d : 8'h00);
      end
    end
  endfunction

  // ROW ENTRIES
  // Entries come in column order, so the corrections of one word are
  // neighbours and a word ends where the next correction has another word.
  reg        busy;
  reg        failed;
  reg [55:0] columns;
  reg [63:0] values;
  reg [63:0] odds;
  reg [7:0]  todo;                   // magnitude not yet started
  reg [7:0]  word_end;               // last correction of its word

  wire [7:0] list_corrections;
  wire [7:0] list_word_end;

  genvar g;
  genvar h;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_entry
      wire [7:0] same_later;
      for (h = 0; h < 8; h = h + 1) begin : g_later
        if (h > g) begin : g_compare
          assign same_later[h] = list_corrections[h] & (list_columns[7*h+6:7*h+3] == list_columns[7*g+6:7*g+3]);
        end else begin : g_none
          assign same_later[h] = 1'b0;
        end
      end
      assign list_corrections[g] = list_ok & (list_count > g) & (list_values[8*g+7:8*g] != 8'd0);
      assign list_word_end[g]    = list_corrections[g] & (same_later == 8'd0);
    end
  endgenerate

  // SLOTS
  // A corrected word holds a slot from its first magnitude to its write
  // grant, so two words overlap. Slots are used in turn, one pointer a step.
  localparam SLOT_FREE  = 2'd0;
  localparam SLOT_FILL  = 2'd1;
  localparam SLOT_READ  = 2'd2;
  localparam SLOT_WRITE = 2'd3;

  reg [3:0]   slot_state;
  reg [7:0]   slot_word;
  reg [127:0] slot_symbols;
  reg [15:0]  slot_lanes;
  reg         fill_slot;             // slot of the word started last
  reg         fill_open;             // that word has magnitudes to start
  reg         read_slot;
  reg         return_slot;
  reg         write_slot;
  reg         write_in_port;

  wire [1:0] read_state   = slot_state[2*read_slot+:2];
  wire [1:0] write_state  = slot_state[2*write_slot+:2];
  wire       spare_slot   = ~fill_slot;
  wire [1:0] spare_state  = slot_state[2*spare_slot+:2];
  wire       any_writing  = (slot_state[1:0] == SLOT_WRITE) | (slot_state[3:2] == SLOT_WRITE);

  // FORNEY START
  reg [2:0] start_index;

  integer e;
  always @(*) begin
    start_index = 3'd0;
    for (e = 7; e >= 0; e = e - 1)
      if (todo[e])
        start_index = e[2:0];
  end

  // a new word needs the other slot free, the rest of a word follows it
  wire       start_valid = (todo != 8'd0) & (fill_open | (spare_state == SLOT_FREE));
  wire       start_slot  = fill_open ? fill_slot : spare_slot;
  wire       start_end   = word_end[start_index];
  wire [7:0] start_mask  = {7'd0, start_valid} << start_index;
  wire [3:0] start_word  = columns[7*start_index+3+:4];

  // the word's last magnitude may start in the cycle before its read
  wire open_after = start_valid ? ~start_end : fill_open;
  wire read_open  = open_after & ((start_valid ? start_slot : fill_slot) == read_slot);

  // READ AND WRITE REQUESTS
  // A word of one correction may ask for its read in the cycle its
  // magnitude starts, into the free slot that reads next.
  wire read_at_start = start_valid & ~fill_open & start_end & (read_state == SLOT_FREE);

  assign read_ready    = ((read_state == SLOT_FILL) & ~read_open) | read_at_start;
  assign read_word     = (read_state == SLOT_FILL) ? slot_word[4*read_slot+:4] : start_word;
  assign write_ready   = ((write_state == SLOT_WRITE) & ~write_in_port) | (read_data_valid & ~any_writing);
  assign write_word    = slot_word[4*write_slot+:4];
  assign write_symbols = slot_symbols[64*write_slot+:64];
  assign write_lanes   = slot_lanes[8*write_slot+:8];

  // ROW STATE
  // A row without non-zero magnitudes retires in the cycle it is taken,
  // and any other row in the cycle its last write is granted.
  wire [3:0] slot_after_grant = write_granted ? (slot_state & ~(4'b0011 << (2 * write_slot))) : slot_state;

  wire quick    = list_valid & ~busy & (list_corrections == 8'd0);
  wire finished = busy & (todo == 8'd0) & (slot_after_grant == 4'd0);

  assign row_done   = quick | finished;
  assign row_failed = busy ? failed : ~list_ok;
  assign list_take  = list_valid & (~busy | finished);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      todo          <= 8'd0;
      fill_slot     <= 1'b1;         // first word into slot 0, where the pointers start
      fill_open     <= 1'b0;
      read_slot     <= 1'b0;
      return_slot   <= 1'b0;
      write_slot    <= 1'b0;
      write_in_port <= 1'b0;
    end else begin
      if (list_take) begin
        busy <= ~quick;
      end else if (finished) begin
        busy <= 1'b0;
      end

      if (list_take) begin
        todo <= list_corrections;
      end else begin
        todo <= todo & ~start_mask;
      end

      if (start_valid) begin
        fill_slot <= start_slot;
        fill_open <= ~start_end;
      end

      if (read_issued) begin
        read_slot <= ~read_slot;
      end
      if (read_data_valid) begin
        return_slot <= ~return_slot;
      end
      if (write_granted) begin
        write_slot <= ~write_slot;
      end

      if (write_granted) begin
        write_in_port <= 1'b0;
      end else if (write_issued) begin
        write_in_port <= 1'b1;
      end
    end
  end

  // SLOT STATE
  // Every slot has blocks of its own, so that each write has a constant
  // part-select. Yosys writes a variable one as a select with a negative
  // start, which Verilator reads wrongly in the sign-off mutant check.
  generate
    for (g = 0; g < 2; g = g + 1) begin : g_slot
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_state[2*g+:2] <= SLOT_FREE;
        end else begin
          if (start_valid && !fill_open && start_slot == g) begin
            slot_state[2*g+:2] <= SLOT_FILL;
          end
          if (read_issued && read_slot == g) begin
            slot_state[2*g+:2] <= SLOT_READ;
          end
          if (read_data_valid && return_slot == g) begin
            slot_state[2*g+:2] <= SLOT_WRITE;
          end
          if (write_granted && write_slot == g) begin
            slot_state[2*g+:2] <= SLOT_FREE;
          end
        end
      end

      always @(posedge clk) begin
        if (start_valid && !fill_open && start_slot == g) begin
          slot_word[4*g+:4] <= start_word;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (list_take) begin
      failed   <= ~list_ok;
      columns  <= list_columns;
      values   <= list_values;
      odds     <= list_odds;
      word_end <= list_word_end;
    end
  end

  // FORNEY PIPELINE
  // The magnitude value / odd is value * odd^14 * odd^240, one multiply deep
  // in each of three stages, and lands before the word's read data returns.
  wire [7:0] start_odd    = odds[8*start_index+:8];
  wire [7:0] start_value  = values[8*start_index+:8];
  wire [7:0] odd_squared  = gf_square(start_odd);
  wire [7:0] odd_cubed;
  wire [7:0] value_scaled;

  rfe_gf_mul u_cube (
    .a       (odd_squared),
    .b       (start_odd),
    .product (odd_cubed)
  );

  rfe_gf_mul u_scale_value (
    .a       (odd_squared),
    .b       (start_value),
    .product (value_scaled)
  );

  reg       chain_valid;
  reg [7:0] chain_cubed;             // odd^3
  reg [7:0] chain_value;             // value * odd^2
  reg [2:0] chain_lane;
  reg       chain_slot;

  wire [7:0] odd_twelfth = gf_square(gf_square(chain_cubed));
  wire [7:0] value_fourteenth;
  wire [7:0] odd_fifteenth;

  rfe_gf_mul u_value_fourteenth (
    .a       (odd_twelfth),
    .b       (chain_value),
    .product (value_fourteenth)
  );

  rfe_gf_mul u_odd_fifteenth (
    .a       (odd_twelfth),
    .b       (chain_cubed),
    .product (odd_fifteenth)
  );

  reg       inverse_valid;
  reg [7:0] inverse_value;           // value * odd^14
  reg [7:0] inverse_odd;             // odd^15
  reg [2:0] inverse_lane;
  reg       inverse_slot;

  wire [7:0] odd_power = gf_square(gf_square(gf_square(gf_square(inverse_odd))));
  wire [7:0] magnitude;

  rfe_gf_mul u_magnitude (
    .a       (odd_power),
    .b       (inverse_value),
    .product (magnitude)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_valid   <= 1'b0;
      inverse_valid <= 1'b0;
    end else begin
      chain_valid   <= start_valid;
      inverse_valid <= chain_valid;
    end
  end

  always @(posedge clk) begin
    if (start_valid) begin
      chain_cubed <= odd_cubed;
      chain_value <= value_scaled;
      chain_lane  <= columns[7*start_index+:3];
      chain_slot  <= start_slot;
    end
    if (chain_valid) begin
      inverse_value <= value_fourteenth;
      inverse_odd   <= odd_fifteenth;
      inverse_lane  <= chain_lane;
      inverse_slot  <= chain_slot;
    end
  end

  // SLOT DATA
  // Lanes without a magnitude hold zero, so the whole word is XORed. A slot
  // is cleared by its write grant before it takes the next word.
  generate
    for (g = 0; g < 2; g = g + 1) begin : g_slot_data
      for (h = 0; h < 8; h = h + 1) begin : g_lane
        always @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            slot_symbols[64*g+8*h+:8] <= 8'd0;
            slot_lanes[8*g+h]         <= 1'b0;
          end else begin
            if (inverse_valid && inverse_slot == g && inverse_lane == h) begin
              slot_symbols[64*g+8*h+:8] <= magnitude;
              slot_lanes[8*g+h]         <= 1'b1;
            end
            if (read_data_valid && return_slot == g) begin
              slot_symbols[64*g+8*h+:8] <= slot_symbols[64*g+8*h+:8] ^ read_symbols[8*h+:8];
            end
            if (write_granted && write_slot == g) begin
              slot_symbols[64*g+8*h+:8] <= 8'd0;
              slot_lanes[8*g+h]         <= 1'b0;
            end
          end
        end
      end
    end
  endgenerate

  // CHECKS
  always @(posedge clk) begin
    assert (!(read_data_valid && inverse_valid && inverse_slot == return_slot));
    assert (!(inverse_valid && slot_state[2*inverse_slot+1] == 1'b0 && slot_state[2*inverse_slot] == 1'b0));
    assert (!(inverse_valid && slot_state[2*inverse_slot+:2] == SLOT_WRITE));
    assert (!(read_data_valid && write_granted && return_slot == write_slot));
    assert (!(list_take && busy && !finished));
  end

endmodule
