// Reads corrected user words from the output bank and drives the cd link.
module rfe_out (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,

  // ITERATION CONTROL
  input  wire         output_start,
  input  wire [119:0] output_unresolved,
  output reg          output_done,

  // BANK READ PORT
  output reg          output_enable,
  output reg  [8:0]   output_address,
  input  wire [63:0]  read_symbols,

  // CORRECTED DATA LINK
  output reg          cd_valid,
  input  wire         cd_ready,
  output reg  [63:0]  cd_data,
  output reg  [7:0]   cd_status
);

  localparam LAST_ROW  = 5'd25;
  localparam LAST_WORD = 4'd14;
  localparam DEPTH     = 3'd4;

  // READ SEQUENCE
  reg       reading;
  reg [4:0] row;
  reg [3:0] word;

  // Words held or on their way: output register, skid entries and reads in
  // flight. A read is issued only while a place is certain for its data.
  reg [2:0] occupancy;

  wire last_word = (row == LAST_ROW) & (word == LAST_WORD);
  wire issue     = reading & (occupancy < DEPTH);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading        <= 1'b0;
      row            <= 5'd0;
      word           <= 4'd0;
      output_enable  <= 1'b0;
      output_address <= 9'd0;
    end else begin
      output_enable <= issue;
      if (issue) begin
        output_address <= {row, word};
      end

      if (output_start) begin
        reading <= 1'b1;
        row     <= 5'd0;
        word    <= 4'd0;
      end else if (issue) begin
        if (last_word) begin
          reading <= 1'b0;
        end
        if (word == LAST_WORD) begin
          word <= 4'd0;
          row  <= row + 5'd1;
        end else begin
          word <= word + 4'd1;
        end
      end
    end
  end

  // READS IN FLIGHT
  reg       flight_valid;
  reg [3:0] flight_word;
  reg       flight_last;
  reg       arrive_valid;
  reg [3:0] arrive_word;
  reg       arrive_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
      flight_last  <= 1'b0;
      arrive_valid <= 1'b0;
      arrive_last  <= 1'b0;
      output_done  <= 1'b0;
    end else begin
      flight_valid <= output_enable;
      flight_last  <= output_enable & (output_address == {LAST_ROW, LAST_WORD});
      arrive_valid <= flight_valid;
      arrive_last  <= flight_last;
      output_done  <= arrive_valid & arrive_last;
    end
  end

  always @(posedge clk) begin
    flight_word <= output_address[3:0];
    arrive_word <= flight_word;
  end

  // ARRIVING WORD
  wire [127:0] unresolved_words = {8'd0, output_unresolved};
  wire [7:0]   arrive_status    = unresolved_words[8*arrive_word+:8];
  wire [71:0] arrive_entry  = {arrive_status, read_symbols};

  // SKID ENTRIES
  // Every arriving word is written at the write pointer, and the entry is
  // passed over at once when the word goes straight to the output register.
  wire [71:0] skid_entry [0:2];
  reg [1:0]  write_pointer;
  reg [1:0]  read_pointer;
  reg [1:0]  skid_count;

  wire skid_empty = skid_count == 2'd0;

  genvar entry;
  generate
    for (entry = 0; entry < 3; entry = entry + 1) begin : g_entry
      wire       entry_clk;
      reg [71:0] contents;

      rfe_clock_gate u_gate (
        .clk         (clk),
        .enable      (arrive_valid & (write_pointer == entry)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        contents <= arrive_entry;
      end

      assign skid_entry[entry] = contents;
    end
  endgenerate

  // OUTPUT REGISTER
  // cd_ready reaches the load enable through this one gate only.
  wire load_output = cd_ready | ~cd_valid;
  wire take_skid   = load_output & ~skid_empty;
  wire take_arrive = load_output & skid_empty & arrive_valid;
  wire pop         = cd_valid & cd_ready;

  wire [71:0] skid_head = (read_pointer == 2'd0) ? skid_entry[0] :
                          (read_pointer == 2'd1) ? skid_entry[1] :
                                                   skid_entry[2];

  // An empty load keeps the last word, so the pins never show read data
  // that was not requested.
  wire [71:0] next_entry = ~skid_empty  ? skid_head :
                           arrive_valid ? arrive_entry :
                                          {cd_status, cd_data};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cd_status <= 8'd0;
      cd_data   <= 64'd0;
    end else if (load_output) begin
      {cd_status, cd_data} <= next_entry;
    end
  end

  wire [1:0] write_pointer_next = (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
  wire [1:0] read_pointer_next  = (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cd_valid      <= 1'b0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      skid_count    <= 2'd0;
      occupancy     <= 3'd0;
    end else begin
      if (load_output) begin
        cd_valid <= ~skid_empty | arrive_valid;
      end

      if (arrive_valid) begin
        write_pointer <= write_pointer_next;
      end
      if (take_skid || take_arrive) begin
        read_pointer <= read_pointer_next;
      end

      skid_count <= skid_count + {1'b0, arrive_valid} - {1'b0, take_skid | take_arrive};
      occupancy  <= occupancy + {2'd0, issue} - {2'd0, pop};
    end
  end

endmodule
