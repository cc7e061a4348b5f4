// Bench of the control units with stand-in fusion and decoders.
`timescale 1ns/1ps

module control_tb #(
  parameter int LANES = 4
);

  localparam logic [31:0] IDENTITY = {24'h5246_02, 8'(LANES)};

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n  = 1'b0;

  always #4.1665 clk_core = ~clk_core;
  always #10.0   clk_reg  = ~clk_reg;

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // SCENARIOS
  // Per set: iteration limit, and for each pass k the decoder outcome.
  localparam int SETS = 5;

  int          set_limit      [SETS];
  bit          c1_dirty       [SETS][1:4];
  bit [31:0]   c1_fail_rows   [SETS][1:4];
  int          c1_fix_words   [SETS][1:4];
  bit          c2_dirty       [SETS][1:4];
  bit [127:0]  c2_fail_columns[SETS][1:4];
  int          c2_fix_words   [SETS][1:4];

  initial begin
    for (int s = 0; s < SETS; s++) begin
      set_limit[s] = 4;
      for (int k = 1; k <= 4; k++) begin
        c1_dirty[s][k] = 0;
        c1_fail_rows[s][k] = 0;
        c1_fix_words[s][k] = 0;
        c2_dirty[s][k] = 0;
        c2_fail_columns[s][k] = 0;
        c2_fix_words[s][k] = 0;
      end
    end

    // set 1: two iterations, clean C1 in iteration 2
    c1_dirty[1][1] = 1;
    c1_fail_rows[1][1] = 32'h0000_0088;
    c1_fix_words[1][1] = 5;
    c2_dirty[1][1] = 1;
    c2_fix_words[1][1] = 4;

    // set 2: stopped by a limit of 2 with columns left failed
    set_limit[2] = 2;
    c1_dirty[2][1] = 1;
    c1_fail_rows[2][1] = 32'h4000_0006;
    c1_fix_words[2][1] = 3;
    c2_dirty[2][1] = 1;
    c2_fail_columns[2][1] = (128'hff) | (128'h1 << 20);
    c2_fix_words[2][1] = 6;
    c1_dirty[2][2] = 1;
    c1_fail_rows[2][2] = 32'h0000_0020;
    c1_fix_words[2][2] = 2;
    c2_dirty[2][2] = 1;
    c2_fail_columns[2][2] = (128'h1) | (128'h1 << 20) | (128'h1 << 119) | (128'h1 << 127);
    c2_fix_words[2][2] = 1;

    // set 3: C1 of iteration 2 clean by itself but a column is still failed
    c1_dirty[3][1] = 1;
    c1_fail_rows[3][1] = 32'h0000_0001;
    c2_dirty[3][1] = 1;
    c2_fail_columns[3][1] = 128'h1 << 50;
    c2_dirty[3][2] = 1;
    c2_fix_words[3][2] = 2;

    // set 4: limit 1
    set_limit[4] = 1;
    c1_dirty[4][1] = 1;
    c1_fail_rows[4][1] = 32'h8000_0000;
    c1_fix_words[4][1] = 1;
    c2_dirty[4][1] = 1;
    c2_fail_columns[4][1] = 128'h3 << 118;
    c2_fix_words[4][1] = 3;
  end

  // DESIGN UNDER TEST
  logic         fill_request;
  logic         fill_grant;
  wire          fill_bank = u_iter.bank_filling[1];
  logic         fill_done;
  logic [3:0]   record_mask;
  logic [2:0]   record_limit;
  logic [63:0]  record_filled;
  logic [63:0]  record_dropped;
  logic [63:0]  record_ignored;
  logic [15:0]  record_fuse_cycles;
  logic [1:0]   bank0_role;
  logic [1:0]   bank1_role;
  logic         decode_bank;
  logic         output_bank;
  logic         decode_enable;
  logic         decode_write;
  logic [8:0]   decode_address;
  logic [63:0]  decode_symbols;
  logic [7:0]   decode_lanes;
  logic         c1_request;
  logic         c1_write;
  logic [8:0]   c1_address;
  logic [63:0]  c1_symbols;
  logic [7:0]   c1_lanes;
  logic         c1_grant;
  logic         c1_start;
  logic         c1_first_iteration;
  logic [127:0] c1_failed_columns;
  logic [4:0]   c1_written_group;
  logic [5:0]   c1_written_row;
  logic [5:0]   c1_rows_done;
  logic         c1_unclean;
  logic         c1_done;
  logic [31:0]  c1_failed_rows;
  logic         c2_request;
  logic         c2_write;
  logic [8:0]   c2_address;
  logic [63:0]  c2_symbols;
  logic [7:0]   c2_lanes;
  logic         c2_grant;
  logic         c2_start;
  logic [31:0]  c2_failed_rows;
  logic [5:0]   c2_rows_done;
  logic [4:0]   c2_written_group;
  logic [5:0]   c2_written_row;
  logic         c2_unclean;
  logic         c2_done;
  logic [127:0] c2_failed_columns;
  logic         output_start;
  logic [119:0] output_unresolved;
  logic         output_done;
  logic         status_load;
  logic         status_taken;
  logic [3:0]   status_pass_mask;
  logic [2:0]   status_iterations;
  logic         status_stopped_clean;
  logic [5:0]   status_rows_failed;
  logic [7:0]   status_columns_failed;
  logic [15:0]  status_c1_words;
  logic [15:0]  status_c2_words;
  logic [15:0]  status_fuse_cycles;
  logic [15:0]  status_decode_cycles;
  logic [15:0]  status_iteration_cycles;
  logic [63:0]  status_filled;
  logic [63:0]  status_dropped;
  logic [63:0]  status_ignored;
  logic         fill_write;
  logic [8:0]   fill_address;
  logic [63:0]  fill_symbols;
  logic [31:0]  fill_map;
  logic         output_enable;
  logic [8:0]   output_address;
  logic [63:0]  bank0_symbols;
  logic [31:0]  bank0_map;
  logic [63:0]  bank1_symbols;
  logic [31:0]  bank1_map;
  logic         cd_valid;
  logic         cd_ready;
  logic [63:0]  cd_data;
  logic [7:0]   cd_status;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = 8'd0;
  logic [31:0]  reg_wdata = 32'd0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         config_valid;
  logic         config_enable;
  logic [2:0]   config_threshold;
  logic [5:0]   config_split;
  logic [2:0]   config_limit;

  wire [63:0] decode_read_symbols = decode_bank ? bank1_symbols : bank0_symbols;
  wire [31:0] decode_read_map     = decode_bank ? bank1_map : bank0_map;
  wire [63:0] output_read_symbols = output_bank ? bank1_symbols : bank0_symbols;

  rfe_iter #(.LANES (LANES)) u_iter (
    .clk (clk_core), .rst_n (rst_core_n), .test_enable (1'b0),
    .fill_request, .fill_grant, .fill_done,
    .record_mask, .record_limit, .record_filled, .record_dropped, .record_ignored,
    .record_fuse_cycles,
    .bank0_role, .bank1_role, .decode_bank, .output_bank,
    .decode_enable, .decode_write, .decode_address, .decode_symbols, .decode_lanes,
    .c1_request, .c1_write, .c1_address, .c1_symbols, .c1_lanes, .c1_grant,
    .c1_start, .c1_first_iteration, .c1_failed_columns, .c1_written_group, .c1_written_row,
    .c1_rows_done, .c1_unclean, .c1_done, .c1_failed_rows, .c1_words_written (16'(c1_fixes)),
    .c2_request, .c2_write, .c2_address, .c2_symbols, .c2_lanes, .c2_grant,
    .c2_start, .c2_failed_rows, .c2_rows_done,
    .c2_written_group, .c2_written_row, .c2_unclean, .c2_done, .c2_failed_columns,
    .c2_words_written (16'(c2_fixes)),
    .output_start, .output_unresolved, .output_done,
    .status_load, .status_taken, .status_pass_mask, .status_iterations,
    .status_stopped_clean, .status_rows_failed, .status_columns_failed,
    .status_c1_words, .status_c2_words, .status_fuse_cycles, .status_decode_cycles,
    .status_iteration_cycles, .status_filled, .status_dropped, .status_ignored
  );

  rfe_decode_bank u_bank0 (
    .clk (clk_core), .rst_n (rst_core_n), .test_enable (1'b0), .role (bank0_role),
    .fill_write, .fill_address, .fill_symbols, .fill_map, .fill_lanes (8'hff),
    .decode_enable, .decode_write, .decode_address, .decode_symbols, .decode_lanes,
    .output_enable, .output_address,
    .read_symbols (bank0_symbols), .read_map (bank0_map)
  );

  rfe_decode_bank u_bank1 (
    .clk (clk_core), .rst_n (rst_core_n), .test_enable (1'b0), .role (bank1_role),
    .fill_write, .fill_address, .fill_symbols, .fill_map, .fill_lanes (8'hff),
    .decode_enable, .decode_write, .decode_address, .decode_symbols, .decode_lanes,
    .output_enable, .output_address,
    .read_symbols (bank1_symbols), .read_map (bank1_map)
  );

  rfe_out u_out (
    .clk (clk_core), .rst_n (rst_core_n), .test_enable (1'b0),
    .output_start, .output_unresolved, .output_done,
    .output_enable, .output_address, .read_symbols (output_read_symbols),
    .cd_valid, .cd_ready, .cd_data, .cd_status
  );

  rfe_regs #(.LANES (LANES)) u_regs (
    .clk_reg, .rst_reg_n, .clk_core, .rst_core_n, .test_enable (1'b0),
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .config_valid, .config_enable, .config_threshold, .config_split, .config_limit,
    .status_load, .status_taken, .status_pass_mask, .status_iterations,
    .status_stopped_clean, .status_rows_failed, .status_columns_failed,
    .status_c1_words, .status_c2_words, .status_fuse_cycles, .status_decode_cycles,
    .status_iteration_cycles, .status_filled, .status_dropped, .status_ignored
  );

  // BANK SHADOW
  logic [63:0] shadow_symbols [2][512];
  logic [31:0] shadow_map     [2][512];

  function automatic logic [63:0] fused_word(int set, int address);
    return {32'(set * 32'h9e37_79b9 + address * 32'h85eb_ca6b), 32'(address * 32'hc2b2_ae35 ^ set)};
  endfunction

  // STAND-IN FUSION
  int fill_set = 0;
  int sets_checked = 0;
  int fill_index;
  logic filling = 1'b0;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fill_request <= 1'b0;
      fill_write   <= 1'b0;
      fill_done    <= 1'b0;
      filling      <= 1'b0;
    end else begin
      fill_done  <= 1'b0;
      fill_write <= 1'b0;
      if (!filling && !fill_request && fill_set < SETS && fill_set <= sets_checked + 1) begin
        fill_request <= 1'b1;
      end
      if (fill_grant) begin
        fill_request <= 1'b0;
        filling      <= 1'b1;
        fill_index   <= 0;
      end
      if (filling) begin
        if (fill_index < 512) begin
          fill_write   <= 1'b1;
          fill_address <= 9'(fill_index);
          fill_symbols <= fused_word(fill_set, fill_index);
          fill_map     <= 32'(fill_index * 7 + fill_set);
          shadow_symbols[fill_bank][fill_index] <= fused_word(fill_set, fill_index);
          shadow_map[fill_bank][fill_index]     <= 32'(fill_index * 7 + fill_set);
          fill_index <= fill_index + 1;
        end else if (fill_index < 516) begin
          fill_index <= fill_index + 1;
        end else begin
          fill_done          <= 1'b1;
          record_mask        <= 4'(fill_set + 1);
          record_limit       <= 3'(set_limit[fill_set]);
          record_filled      <= {16'(fill_set), 16'h1111, 16'h2222, 16'(fill_set * 3)};
          record_dropped     <= {16'h0d0d, 16'(fill_set), 16'h0b0b, 16'h0a0a};
          record_ignored     <= {16'h1234, 16'h5678, 16'(fill_set + 9), 16'h0001};
          record_fuse_cycles <= 16'(512 + fill_set);
          filling            <= 1'b0;
          fill_set           <= fill_set + 1;
        end
      end
    end
  end

  // SET BOOKKEEPING
  // Sets enter decoding in fill order, so the decoder stubs count them.
  int decode_set = -1;

  always @(posedge clk_core) begin
    if (c1_start && c1_first_iteration) begin
      decode_set <= decode_set + 1;
    end
  end

  function automatic logic [63:0] correction(int set, int pass, int address);
    logic [63:0] value;
    value = {8'(set + 1), 8'(pass), 16'(address), 32'h0000_0101};
    return value;
  endfunction

  // STAND-IN C1
  int        c1_pass;
  int        c1_row;
  int        c1_word;
  int        c1_fixes;
  bit        c1_running = 0;
  bit        c1_fixing = 0;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      c1_request     <= 1'b0;
      c1_done        <= 1'b0;
      c1_running     <= 0;
      c1_rows_done   <= 6'd0;
      c1_unclean     <= 1'b0;
      c1_failed_rows <= 32'd0;
    end else begin
      c1_done <= 1'b0;
      if (c1_start) begin
        c1_pass        <= c1_first_iteration ? 1 : c1_pass + 1;
        c1_running     <= 1;
        c1_fixing      <= 0;
        c1_row         <= 0;
        c1_word        <= 0;
        c1_fixes       <= 0;
        c1_rows_done   <= 6'd0;
        c1_unclean     <= 1'b0;
        c1_failed_rows <= 32'd0;
        c1_request     <= 1'b0;
      end else if (c1_running) begin
        if (c1_request && c1_grant) begin
          if (c1_write) begin
            for (int l = 0; l < 8; l++) begin
              if (c1_lanes[l]) begin
                shadow_symbols[decode_bank][c1_address][8*l+:8] <= c1_symbols[8*l+:8];
              end
            end
            c1_fixes <= c1_fixes + 1;
            c1_fixing <= 0;
            c1_rows_done <= 6'(c1_row + 1);
            c1_row <= c1_row + 1;
            c1_word <= 0;
          end else if (c1_word == 15) begin
            c1_word <= 0;
            if (c1_fixes < c1_fix_words[decode_set][c1_pass] && c1_row >= 32 - c1_fix_words[decode_set][c1_pass]) begin
              c1_fixing <= 1;
            end else begin
              c1_rows_done <= 6'(c1_row + 1);
              c1_row <= c1_row + 1;
            end
            if (c1_fail_rows[decode_set][c1_pass][c1_row]) begin
              c1_failed_rows[c1_row] <= 1'b1;
            end
            if (c1_dirty[decode_set][c1_pass]) begin
              c1_unclean <= 1'b1;
            end
          end else begin
            c1_word <= c1_word + 1;
          end
          c1_request <= 1'b0;
        end else if (c1_row == 32) begin
          c1_running <= 0;
          c1_done    <= 1'b1;
        end else if (c1_fixing) begin
          c1_request <= 1'b1;
          c1_write   <= 1'b1;
          c1_address <= 9'(16 * c1_row + (c1_row % 15));
          c1_symbols <= shadow_symbols[decode_bank][16 * c1_row + (c1_row % 15)] ^ correction(decode_set, c1_pass, 16 * c1_row);
          c1_lanes   <= 8'(8'h81 | (8'h1 << (c1_row % 8)));
        end else if (c1_first_iteration || c1_word < c1_written_group ||
                     (c1_word == c1_written_group && c1_row < c1_written_row)) begin
          c1_request <= 1'b1;
          c1_write   <= 1'b0;
          c1_address <= 9'(16 * c1_row + c1_word);
        end
      end
    end
  end

  // STAND-IN C2
  int  c2_pass;
  int  c2_group;
  int  c2_row;
  int  c2_fixes;
  bit  c2_running = 0;
  bit  c2_sweeping = 0;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      c2_request        <= 1'b0;
      c2_done           <= 1'b0;
      c2_running        <= 0;
      c2_unclean        <= 1'b0;
      c2_written_group  <= 5'd0;
      c2_written_row    <= 6'd0;
      c2_failed_columns <= 128'd0;
    end else begin
      c2_done <= 1'b0;
      if (c2_start) begin
        c2_pass           <= c1_pass;
        c2_running        <= 1;
        c2_sweeping       <= 0;
        c2_group          <= 0;
        c2_row            <= 0;
        c2_fixes          <= 0;
        c2_unclean        <= 1'b0;
        c2_written_group  <= 5'd0;
        c2_written_row    <= 6'd0;
        c2_failed_columns <= 128'd0;
        c2_request        <= 1'b0;
      end else if (c2_running) begin
        if (c2_request && c2_grant) begin
          if (c2_write) begin
            for (int l = 0; l < 8; l++) begin
              if (c2_lanes[l]) begin
                shadow_symbols[decode_bank][c2_address][8*l+:8] <= c2_symbols[8*l+:8];
              end
            end
            c2_fixes <= c2_fixes + 1;
            c2_row <= c2_row + 1;
            c2_written_row <= 6'(c2_row + 1);
          end else if (c2_row == 31) begin
            c2_row <= 0;
            c2_sweeping <= 1;
            c2_failed_columns[8*c2_group+:8] <= c2_fail_columns[decode_set][c2_pass][8*c2_group+:8];
            if (c2_dirty[decode_set][c2_pass]) begin
              c2_unclean <= 1'b1;
            end
          end else begin
            c2_row <= c2_row + 1;
          end
          c2_request <= 1'b0;
        end else if (c2_group == 16) begin
          c2_running <= 0;
          c2_done    <= 1'b1;
        end else if (c2_sweeping) begin
          if (c2_row == 32) begin
            c2_sweeping      <= 0;
            c2_row           <= 0;
            c2_group         <= c2_group + 1;
            c2_written_group <= 5'(c2_group + 1);
            c2_written_row   <= 6'd0;
          end else if (c2_group == 15 - c2_row && c2_fixes < c2_fix_words[decode_set][c2_pass]) begin
            c2_request <= 1'b1;
            c2_write   <= 1'b1;
            c2_address <= 9'(16 * c2_row + c2_group);
            c2_symbols <= shadow_symbols[decode_bank][16 * c2_row + c2_group] ^ correction(decode_set, c2_pass + 8, c2_row);
            c2_lanes   <= 8'hff;
          end else begin
            c2_row <= c2_row + 1;
            c2_written_row <= 6'(c2_row + 1);
          end
        end else if (c2_rows_done > c2_row) begin
          c2_request <= 1'b1;
          c2_write   <= 1'b0;
          c2_address <= 9'(16 * c2_row + c2_group);
        end
      end
    end
  end

  // CROSSING RULES
  // Each receiver copies the held register once for every request it sees,
  // and keeps its acknowledge high until it sees the request low again.
  // Sampled at the falling edge of the receiver's clock. Entry 0 is the
  // configuration crossing, entry 1 the status crossing.
  bit crossing_seen   [2] = '{0, 0};
  bit crossing_ack    [2] = '{0, 0};
  bit crossing_copied [2] = '{0, 0};
  int crossing_copies [2] = '{0, 0};

  task automatic crossing_check(input int k, input string name, input bit in_reset,
                                input bit seen, input bit ack, input bit copy);
    if (in_reset) begin
      crossing_seen[k] = 0;
      crossing_ack[k] = 0;
      crossing_copied[k] = 0;
      return;
    end
    assert (!(crossing_ack[k] && crossing_seen[k] && !ack))
      else $error("%s acknowledge fell while the request was still seen high", name);
    assert (!(copy && crossing_copied[k]))
      else $error("%s copied twice in one transfer", name);
    if (copy) begin
      crossing_copies[k]++;
    end
    crossing_copied[k] = (crossing_copied[k] | copy) & seen;
    crossing_seen[k] = seen;
    crossing_ack[k] = ack;
  endtask

  always @(negedge clk_core) begin
    crossing_check(0, "configuration", !rst_core_n, u_regs.u_core.u_config_receive.request_sync,
                   u_regs.u_core.u_config_receive.acknowledge, u_regs.u_core.u_config_receive.copy);
  end

  always @(negedge clk_reg) begin
    crossing_check(1, "status", !rst_reg_n, u_regs.u_port.u_status_receive.request_sync,
                   u_regs.u_port.u_status_receive.acknowledge, u_regs.u_port.u_status_receive.copy);
  end

  // READ DATA CHECK
  logic        read_valid [1:3];
  logic [63:0] read_symbols_expected [1:3];
  logic [31:0] read_map_expected [1:3];
  logic [8:0]  read_address [1:3];

  always @(posedge clk_core) begin
    read_valid[1]            <= decode_enable & ~decode_write;
    read_symbols_expected[1] <= shadow_symbols[decode_bank][decode_address];
    read_map_expected[1]     <= shadow_map[decode_bank][decode_address];
    read_address[1]          <= decode_address;
    for (int d = 2; d <= 3; d++) begin
      read_valid[d]            <= read_valid[d-1];
      read_symbols_expected[d] <= read_symbols_expected[d-1];
      read_map_expected[d]     <= read_map_expected[d-1];
      read_address[d]          <= read_address[d-1];
    end
    if (read_valid[2] && decode_read_symbols !== read_symbols_expected[2]) begin
      fail($sformatf("decode read %0d: symbols %h, expected %h", read_address[2], decode_read_symbols, read_symbols_expected[2]));
    end
    if (read_valid[3] && decode_read_map !== read_map_expected[3]) begin
      fail($sformatf("decode read %0d: map %h, expected %h", read_address[3], decode_read_map, read_map_expected[3]));
    end
    if (c1_grant && c2_grant) begin
      fail("both decoders granted");
    end
  end

  // EXPECTED OUTCOME
  int          expect_iterations [SETS];
  bit          expect_clean [SETS];
  int          expect_rows [SETS];
  int          expect_columns [SETS];
  int          expect_c1_words [SETS];
  int          expect_c2_words [SETS];
  bit [119:0]  expect_unresolved [SETS];

  initial begin
    #1;
    for (int s = 0; s < SETS; s++) begin
      bit c2_failed;
      bit [127:0] last_columns;
      bit [31:0] last_rows;
      int k;
      bit ran_c2;
      c2_failed = 0;
      last_columns = 0;
      ran_c2 = 0;
      expect_c1_words[s] = 0;
      expect_c2_words[s] = 0;
      for (k = 1; k <= 4; k++) begin
        expect_c1_words[s] += c1_fix_words[s][k];
        last_rows = c1_fail_rows[s][k];
        if (!(c1_dirty[s][k] || c2_failed)) begin
          expect_clean[s] = 1;
          break;
        end
        ran_c2 = 1;
        expect_c2_words[s] += c2_fix_words[s][k];
        last_columns = c2_fail_columns[s][k];
        c2_failed = |c2_fail_columns[s][k];
        if (!c2_dirty[s][k]) begin
          expect_clean[s] = 1;
          break;
        end
        if (k == set_limit[s]) begin
          expect_clean[s] = 0;
          break;
        end
      end
      expect_iterations[s] = k;
      expect_rows[s] = $countones(last_rows);
      expect_columns[s] = ran_c2 ? $countones(last_columns) : 0;
      expect_unresolved[s] = ran_c2 ? last_columns[119:0] : 120'd0;
    end
  end

  // ITERATION CYCLES AT THE SNAPSHOT
  // The last iteration of a set runs until stop and holds a whole C1 read
  // pass, 512 reads here, less two cycles for each word the set writes. The
  // snapshot of ITER_CYCLES is therefore never near its cleared value.
  int snapshots = 0;
  wire [2:0] set_loaded = 3'(snapshots < SETS ? snapshots : SETS - 1);

  always @(posedge clk_core) begin
    if (rst_core_n && status_load) begin
      snapshots <= snapshots + 1;
    end
  end

  a_iteration_cycles: assert property (@(posedge clk_core) disable iff (!rst_core_n)
      status_load |-> int'(status_iteration_cycles) >= 512 - 2 * (expect_c1_words[set_loaded] + expect_c2_words[set_loaded]))
    else $error("set %0d: ITER_CYCLES %0d at the snapshot, below one read pass less the writes",
                $sampled(set_loaded), $sampled(status_iteration_cycles));

  // OUTPUT CHECK
  logic [71:0] expected_words [$];
  int          output_set = 0;
  int          words_seen = 0;

  always @(posedge clk_core) begin
    if (output_start) begin
      for (int r = 0; r < 26; r++) begin
        for (int w = 0; w < 15; w++) begin
          expected_words.push_back({expect_unresolved[output_set][8*w+:8], shadow_symbols[output_bank][16*r+w]});
        end
      end
      if (output_unresolved !== expect_unresolved[output_set]) begin
        fail($sformatf("set %0d: unresolved %h, expected %h", output_set, output_unresolved, expect_unresolved[output_set]));
      end
      output_set <= output_set + 1;
    end
    if (cd_valid && cd_ready) begin
      logic [71:0] expected;
      if (expected_words.size() == 0) begin
        fail("word sent with none expected");
      end else begin
        expected = expected_words.pop_front();
        if ({cd_status, cd_data} !== expected) begin
          fail($sformatf("word %0d: %h %h, expected %h", words_seen, cd_status, cd_data, expected));
        end
      end
      words_seen <= words_seen + 1;
    end
  end

  // the receiver drops ready at random, and for long stretches in between
  int stall = 0;

  always @(posedge clk_core) begin
    if (stall > 0) begin
      stall    <= stall - 1;
      cd_ready <= 1'b0;
    end else if ($urandom_range(0, 999) == 0) begin
      stall    <= 3000;
      cd_ready <= 1'b0;
    end else begin
      cd_ready <= ($urandom_range(0, 3) != 0);
    end
  end

  // REGISTER HOST
  task automatic reg_access(input bit write, input logic [7:0] address,
                            input logic [31:0] data, output logic [31:0] value);
    int edges;
    @(posedge clk_reg);
    #1;
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    edges = 0;
    do begin
      @(posedge clk_reg);
      edges++;
      #1;
    end while (!reg_ack && edges < 50);
    if (edges != 2) begin
      fail($sformatf("reg_ack rose %0d edges after the request", edges));
    end
    value = reg_rdata;
    reg_req = 1'b0;
    edges = 0;
    do begin
      @(posedge clk_reg);
      edges++;
      #1;
    end while (reg_ack && edges < 50);
    if (edges != 2) begin
      fail($sformatf("reg_ack fell %0d edges after the request", edges));
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'd0, value);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  // STATUS CHECK
  task automatic check_status(input int set);
    logic [31:0] value;
    logic [7:0]  sequence_number;
    logic [63:0] filled;
    logic [63:0] dropped;
    logic [63:0] ignored;
    int polls;
    sequence_number = 8'(set + 1);
    polls = 0;
    do begin
      reg_read(8'h10, value);
      polls++;
    end while (value[31:24] != sequence_number && polls < 2000);
    reg_expect(8'h10, {sequence_number, 8'(expect_columns[set]), 2'd0, 6'(expect_rows[set]),
                       expect_clean[set], 3'(expect_iterations[set]), 4'(set + 1)});
    reg_expect(8'h11, {sequence_number, 8'd0, 16'(expect_c1_words[set])});
    reg_expect(8'h12, {sequence_number, 8'd0, 16'(expect_c2_words[set])});
    reg_expect(8'h13, {sequence_number, 8'd0, 16'(512 + set)});
    filled  = {16'(set), 16'h1111, 16'h2222, 16'(set * 3)};
    dropped = {16'h0d0d, 16'(set), 16'h0b0b, 16'h0a0a};
    ignored = {16'h1234, 16'h5678, 16'(set + 9), 16'h0001};
    for (int p = 0; p < 4; p++) begin
      reg_expect(8'h18 + 8'(p), {sequence_number, 8'd0, filled[16*p+:16]});
      reg_expect(8'h1c + 8'(p), {sequence_number, 8'd0, dropped[16*p+:16]});
      reg_expect(8'h20 + 8'(p), {sequence_number, 8'd0, ignored[16*p+:16]});
    end
    reg_read(8'h14, value);
    if (value[31:24] != sequence_number || value[15:0] < 16'd512) begin
      fail($sformatf("set %0d: decode cycles %h", set, value));
    end
    $display("set %0d: iterations %0d, decode cycles %0d", set, expect_iterations[set], value[15:0]);
    reg_read(8'h15, value);
    if (value[31:24] != sequence_number || value[15:0] < 16'd512) begin
      fail($sformatf("set %0d: iteration cycles %h", set, value));
    end
    $display("set %0d: largest iteration %0d cycles", set, value[15:0]);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    cd_ready = 1'b0;
    repeat (5) @(posedge clk_core);
    rst_reg_n = 1'b1;
    repeat (3) @(posedge clk_core);
    rst_core_n = 1'b1;

    // defaults, identity and clamping
    reg_expect(8'h00, IDENTITY);
    reg_expect(8'h01, 32'h0000_0001);
    reg_expect(8'h02, 32'h0000_0402);
    reg_expect(8'h03, 32'h0000_0004);
    reg_expect(8'h10, 32'h0000_0000);
    reg_expect(8'h40, 32'h0000_0000);
    reg_write(8'h03, 32'h0000_0001);
    reg_expect(8'h03, 32'h0000_0001);
    reg_write(8'h03, 32'h0000_0000);
    reg_expect(8'h03, 32'h0000_0004);
    reg_write(8'h03, 32'h0000_0007);
    reg_expect(8'h03, 32'h0000_0004);
    reg_write(8'h03, 32'hffff_fffb);
    reg_expect(8'h03, 32'h0000_0003);
    reg_write(8'h02, 32'hffff_ffff);
    reg_expect(8'h02, 32'h0000_3f07);
    reg_write(8'h00, 32'h0000_0000);
    reg_expect(8'h00, IDENTITY);
    reg_write(8'h01, 32'h0000_0000);
    reg_expect(8'h01, 32'h0000_0000);
    repeat (80) @(posedge clk_core);
    if (!config_valid || config_enable || config_threshold != 3'd7 || config_split != 6'h3f || config_limit != 3'd3) begin
      fail("configuration did not reach the core");
    end

    for (int s = 0; s < SETS; s++) begin
      check_status(s);
      sets_checked = s + 1;
    end

    wait (words_seen == SETS * 390);
    repeat (20) @(posedge clk_core);
    if (expected_words.size() != 0) begin
      fail("words left unsent");
    end

    // a register reset alone keeps the core running and the status returns
    rst_reg_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    rst_reg_n = 1'b1;
    reg_expect(8'h03, 32'h0000_0004);
    repeat (40) @(posedge clk_reg);
    reg_read(8'h10, value);
    if (value[31:24] != 8'(SETS)) begin
      fail($sformatf("status after register reset %h", value));
    end

    // a core reset alone keeps the register file and the numbering
    rst_core_n = 1'b0;
    repeat (3) @(posedge clk_core);
    rst_core_n = 1'b1;
    if (config_valid) begin
      fail("configuration valid right after a core reset");
    end
    repeat (80) @(posedge clk_core);
    if (!config_valid || config_limit != 3'd4 || u_regs.u_core.last_sequence != 8'(SETS)) begin
      fail("core did not recover configuration and sequence after its reset");
    end
    reg_read(8'h10, value);
    if (value[31:24] != 8'(SETS)) begin
      fail($sformatf("status after core reset %h", value));
    end

    if (crossing_copies[0] == 0 || crossing_copies[1] == 0) begin
      fail($sformatf("crossing rules saw %0d configuration and %0d status copies", crossing_copies[0], crossing_copies[1]));
    end
    $display("control_tb: %0d configuration and %0d status copies under the crossing rules",
             crossing_copies[0], crossing_copies[1]);

    if (errors == 0) begin
      $display("PASS control_tb: %0d sets, %0d words", SETS, words_seen);
    end else begin
      $display("FAIL control_tb: %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20ms;
    $display("FAIL control_tb: watchdog, %0d words, output set %0d, fill set %0d", words_seen, output_set, fill_set);
    $finish;
  end

endmodule
