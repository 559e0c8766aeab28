// Array unit testbench

module array_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import chol_pkg::*;

  localparam int ENTRIES = 2048;
  localparam int TILES = 512;
  localparam longint WATCHDOG = 200000;

  // clock and run settings
  logic   clk;
  logic   rst_n;
  int     pivots;
  int     rows_below;
  int     diagonal_cycles;
  int     refuse_percent;
  int     abort_at;
  int     reset_at;
  int     seed;
  string  case_dir;
  string  case_name;
  longint cycle;

  initial begin
    clk = 1'b0;
    forever #0.5555 clk = ~clk;
  end

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT ports
  logic             abort;
  logic             array_start;
  logic [5:0]       fac_pivots;
  logic [6:0]       fac_rows_below;
  logic             fac_set;
  logic             solve_done;
  logic             array_done;
  logic [5:0]       diag_cols_done;
  logic [4:0]       inv_pair;
  logic [63:0]      inv_value;
  logic [1:0]       rd_req;
  logic [1:0][10:0] rd_entry;
  logic [1:0]       rd_gnt;
  logic [1:0]       rd_valid;
  logic [1:0][63:0] rd_data;
  logic             wr_req;
  logic [10:0]      wr_entry;
  logic [63:0]      wr_data;
  logic [1:0]       wr_mask;
  logic             wr_gnt;
  logic             ub_wr_en;
  logic             ub_wr_set;
  logic [8:0]       ub_wr_tile;
  logic [127:0]     ub_wr_data;

  chol_array dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .abort           (abort),
    .array_start     (array_start),
    .fac_pivots      (fac_pivots),
    .fac_rows_below  (fac_rows_below),
    .fac_set         (fac_set),
    .solve_done      (solve_done),
    .array_done      (array_done),
    .diag_cols_done  (diag_cols_done),
    .inv_pair        (inv_pair),
    .inv_value       (inv_value),
    .rd_req          (rd_req),
    .rd_entry        (rd_entry),
    .rd_gnt          (rd_gnt),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .wr_req          (wr_req),
    .wr_entry        (wr_entry),
    .wr_data         (wr_data),
    .wr_mask         (wr_mask),
    .wr_gnt          (wr_gnt),
    .ub_wr_en        (ub_wr_en),
    .ub_wr_set       (ub_wr_set),
    .ub_wr_tile      (ub_wr_tile),
    .ub_wr_data      (ub_wr_data)
  );

  // case data
  logic [63:0]  bank [ENTRIES];
  logic [63:0]  bank_start [ENTRIES];
  logic [63:0]  bank_final [ENTRIES];
  logic [63:0]  bank_diagonal [ENTRIES];
  logic [7:0]   bank_diagonal_column [ENTRIES];
  logic [31:0]  inverses [MAX_PIVOTS];
  logic [127:0] tiles [TILES];
  logic [3:0]   tile_masks [TILES];
  logic [127:0] update_buffer [TILES];
  int           tile_writes [TILES];
  int           errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // ---------------------------------------------------------------- bank model

  int     diagonal_apply;
  int     diagonal_next;
  longint diagonal_time;
  logic   running;
  logic   load_request;

  // A busy bank stands for a requester of higher priority. Port 1 also loses to port 0.
  logic [3:0] busy_bank;
  logic       busy;
  logic       write_busy;

  always_ff @(posedge clk) begin
    busy_bank <= 4'($urandom_range(15, 0));
    busy <= ($urandom_range(99, 0) < refuse_percent);
    write_busy <= ($urandom_range(99, 0) < refuse_percent);
  end

  always_comb begin
    rd_gnt[0] = rd_req[0] && !(busy && rd_entry[0][3:0] == busy_bank);
    rd_gnt[1] = rd_req[1] && !(busy && rd_entry[1][3:0] == busy_bank)
                && !(rd_req[0] && rd_entry[0][3:0] == rd_entry[1][3:0]);
    wr_gnt = wr_req && !write_busy;
  end

  // reads sample the bank at the end of the cycle after the grant, data two cycles after the grant
  logic [1:0]       read_stage;
  logic [1:0][10:0] read_entry;
  logic             write_stage;
  logic [10:0]      write_entry_held;
  logic [63:0]      write_data_held;
  logic [1:0]       write_mask_held;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      read_stage[p] <= rd_gnt[p];
      read_entry[p] <= rd_entry[p];
      rd_valid[p] <= read_stage[p];
      if (read_stage[p]) begin
        if (write_stage && write_entry_held == read_entry[p]) begin
          fail($sformatf("port %0d read entry %0d in the cycle its write was granted", p, read_entry[p]));
          rd_data[p] <= 'x;
        end else begin
          rd_data[p] <= bank[read_entry[p]];
        end
      end else begin
        rd_data[p] <= 'x;
      end
    end
    write_stage <= wr_gnt;
    write_entry_held <= wr_entry;
    write_data_held <= wr_data;
    write_mask_held <= wr_mask;
    if (write_stage) begin
      if (write_mask_held[0]) begin
        bank[write_entry_held][31:0] <= write_data_held[31:0];
      end
      if (write_mask_held[1]) begin
        bank[write_entry_held][63:32] <= write_data_held[63:32];
      end
    end
    if (diagonal_apply >= 0) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (int'(bank_diagonal_column[e]) == diagonal_apply) begin
          bank[e] <= bank_diagonal[e];
        end
      end
    end
    if (load_request) begin
      for (int e = 0; e < ENTRIES; e++) begin
        bank[e] <= bank_start[e];
      end
    end
  end

  // ---------------------------------------------------------------- diagonal unit stand-in

  // column j is written to the banks, then counted, every diagonal_cycles after the start

  always_ff @(posedge clk) begin
    if (!running) begin
      diagonal_apply <= -1;
      diagonal_next <= 0;
      diagonal_time <= 0;
      diag_cols_done <= 6'd0;
    end else begin
      diagonal_time <= diagonal_time + 1;
      diagonal_apply <= -1;
      if (diagonal_next < pivots && diagonal_time >= longint'(diagonal_cycles) * longint'(diagonal_next + 1)) begin
        diagonal_apply <= diagonal_next;
        diagonal_next <= diagonal_next + 1;
      end
      if (diagonal_apply >= 0) begin
        diag_cols_done <= 6'(diagonal_apply + 1);
      end
    end
  end

  // inverses of a pair one cycle after the request, nonsense until both columns are done
  always_ff @(posedge clk) begin
    if (2 * int'(inv_pair) + 2 <= int'(diag_cols_done) || int'(diag_cols_done) == pivots) begin
      inv_value <= {inverses[2*inv_pair+1], inverses[2*inv_pair]};
    end else begin
      inv_value <= 64'hdead_beef_dead_beef;
    end
  end

  // ---------------------------------------------------------------- update buffer capture

  always_ff @(posedge clk) begin
    if (load_request) begin
      for (int t = 0; t < TILES; t++) begin
        update_buffer[t] <= '0;
        tile_writes[t] <= 0;
      end
    end else if (ub_wr_en) begin
      if (ub_wr_set != fac_set) begin
        fail("update buffer write to the wrong set");
      end
      update_buffer[ub_wr_tile] <= ub_wr_data;
      tile_writes[ub_wr_tile] <= tile_writes[ub_wr_tile] + 1;
    end
  end

  // ---------------------------------------------------------------- activity and pulses

  longint start_cycle;
  longint solve_cycle;
  longint done_cycle;
  int     solve_pulses;
  int     done_pulses;
  longint stream_reads;
  longint strip_reads;
  longint bank_writes;

  always_ff @(posedge clk) begin
    if (solve_done) begin
      solve_pulses <= solve_pulses + 1;
      solve_cycle <= cycle;
    end
    if (array_done) begin
      done_pulses <= done_pulses + 1;
      done_cycle <= cycle;
    end
    if (rd_gnt[0]) begin
      stream_reads <= stream_reads + 1;
    end
    if (rd_gnt[1]) begin
      strip_reads <= strip_reads + 1;
    end
    if (wr_gnt) begin
      bank_writes <= bank_writes + 1;
    end
  end

  // ---------------------------------------------------------------- sequence

  task automatic load_case();
    @(negedge clk);
    load_request = 1'b1;
    @(negedge clk);
    load_request = 1'b0;
  endtask

  task automatic start_array();
    @(negedge clk);
    running = 1'b1;
    array_start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    array_start = 1'b0;
  endtask

  task automatic compare_bank(input string when);
    int mismatches;
    mismatches = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (bank[e] !== bank_final[e]) begin
        mismatches++;
        if (mismatches <= 8) begin
          fail($sformatf("%s: bank entry %0d is %h, expected %h", when, e, bank[e], bank_final[e]));
        end
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("%s: %0d bank entries differ", when, mismatches));
    end
  endtask

  task automatic compare_tiles();
    int mismatches;
    int tiles_expected;
    tiles_expected = ((rows_below + 1) / 2) * ((rows_below + 1) / 2 + 1) / 2;
    mismatches = 0;
    for (int t = 0; t < TILES; t++) begin
      if (t < tiles_expected && tile_writes[t] != 1) begin
        fail($sformatf("tile %0d written %0d times", t, tile_writes[t]));
      end
      if (t >= tiles_expected && tile_writes[t] != 0) begin
        fail($sformatf("tile %0d outside the update written", t));
      end
      for (int w = 0; w < 4; w++) begin
        if (tile_masks[t][w] && update_buffer[t][32*w +: 32] !== tiles[t][32*w +: 32]) begin
          mismatches++;
          if (mismatches <= 8) begin
            fail($sformatf("tile %0d word %0d is %h, expected %h", t, w, update_buffer[t][32*w +: 32],
                           tiles[t][32*w +: 32]));
          end
        end
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("%0d update words differ", mismatches));
    end
  endtask

  initial begin
    int    tiles_expected;
    int    multiply_adds;
    real   rate;

    if (!$value$plusargs("case=%s", case_name)) case_name = "case";
    if (!$value$plusargs("dir=%s", case_dir)) case_dir = ".";
    if (!$value$plusargs("pivots=%d", pivots)) pivots = 15;
    if (!$value$plusargs("rows=%d", rows_below)) rows_below = 60;
    if (!$value$plusargs("diagonal_cycles=%d", diagonal_cycles)) diagonal_cycles = 0;
    if (!$value$plusargs("refuse_percent=%d", refuse_percent)) refuse_percent = 0;
    if (!$value$plusargs("abort_at=%d", abort_at)) abort_at = 0;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    $readmemh({case_dir, "/bank_start.hex"}, bank_start);
    $readmemh({case_dir, "/bank_final.hex"}, bank_final);
    $readmemh({case_dir, "/bank_diagonal.hex"}, bank_diagonal);
    $readmemh({case_dir, "/bank_diagonal_column.hex"}, bank_diagonal_column);
    $readmemh({case_dir, "/inverses.hex"}, inverses);
    $readmemh({case_dir, "/tiles.hex"}, tiles);
    $readmemh({case_dir, "/tile_masks.hex"}, tile_masks);

    errors = 0;
    cycle = 0;
    running = 1'b0;
    load_request = 1'b0;
    rst_n = 1'b0;
    abort = 1'b0;
    array_start = 1'b0;
    fac_pivots = 6'(pivots);
    fac_rows_below = 7'(rows_below);
    fac_set = 1'(seed);
    solve_pulses = 0;
    done_pulses = 0;
    stream_reads = 0;
    strip_reads = 0;
    bank_writes = 0;
    load_case();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // abandon a first run part way, then start again from the original banks
    if (abort_at > 0) begin
      $display("%s: abort after %0d cycles", case_name, abort_at);
      start_array();
      repeat (abort_at) @(negedge clk);
      abort = 1'b1;
      @(negedge clk);
      abort = 1'b0;
      running = 1'b0;
      @(negedge clk);
      if (rd_req != 2'b00 || wr_req || ub_wr_en || solve_done || array_done) begin
        fail("array still active one cycle after abort");
      end
      repeat (10) @(negedge clk);
      load_case();
      solve_pulses = 0;
      done_pulses = 0;
      stream_reads = 0;
      strip_reads = 0;
      bank_writes = 0;
    end

    // Reset a first run part way, in a cycle whose bank write is refused, so that a write
    // request is pending at the reset edge. No request or pulse may show from the first
    // reset edge to the release, and the run then starts again from the original banks.
    if (reset_at > 0) begin
      int reset_cycles;
      $display("%s: reset after %0d cycles, at the next refused write", case_name, reset_at);
      start_array();
      repeat (reset_at) @(negedge clk);
      while (!(wr_req && !wr_gnt) && cycle - start_cycle < WATCHDOG) @(negedge clk);
      if (!(wr_req && !wr_gnt)) begin
        fail("no refused bank write to reset on");
      end
      $display("%s: reset at cycle %0d with the write of entry %0d pending", case_name, cycle - start_cycle, wr_entry);
      rst_n = 1'b0;
      running = 1'b0;
      reset_cycles = 0;
      repeat (8) begin
        @(negedge clk);
        if (rd_req != 2'b00 || wr_req || ub_wr_en || solve_done || array_done) begin
          fail($sformatf("request in reset cycle %0d: rd_req %b wr_req %b ub_wr_en %b solve_done %b array_done %b",
                         reset_cycles, rd_req, wr_req, ub_wr_en, solve_done, array_done));
        end
        reset_cycles++;
      end
      rst_n = 1'b1;
      repeat (3) @(negedge clk);
      load_case();
      solve_pulses = 0;
      done_pulses = 0;
      stream_reads = 0;
      strip_reads = 0;
      bank_writes = 0;
    end

    $display("%s: n=%0d r=%0d diagonal %0d cycles a column, %0d%% refused", case_name, pivots, rows_below,
             diagonal_cycles, refuse_percent);
    start_array();

    while (solve_pulses == 0 && cycle - start_cycle < WATCHDOG) @(negedge clk);
    if (solve_pulses == 0) begin
      fail("no solve_done");
    end else begin
      $display("%s: solve done after %0d cycles, %0d bank writes", case_name, solve_cycle - start_cycle, bank_writes);
      compare_bank("solve");
    end

    while (done_pulses == 0 && cycle - start_cycle < WATCHDOG) @(negedge clk);
    if (done_pulses == 0) begin
      fail("no array_done");
    end
    repeat (20) @(negedge clk);
    if (rd_req != 2'b00 || wr_req || ub_wr_en) begin
      fail("array active after array_done");
    end
    if (solve_pulses != 1 || done_pulses != 1) begin
      fail($sformatf("%0d solve_done and %0d array_done pulses", solve_pulses, done_pulses));
    end

    compare_bank("done");
    compare_tiles();
    tiles_expected = ((rows_below + 1) / 2) * ((rows_below + 1) / 2 + 1) / 2;
    multiply_adds = tiles_expected * pivots;
    rate = 4.0 * real'(multiply_adds) / real'(done_cycle - solve_cycle);
    $display("%s: update %0d cycles for %0d tiles, %0d multiply-add cycles, %.3f multiply-adds a cycle (%.4f of %0d)",
             case_name, done_cycle - solve_cycle, tiles_expected, multiply_adds * 4 / ARRAY_PES, rate,
             rate / real'(ARRAY_PES), ARRAY_PES);
    $display("%s: %0d stream reads, %0d strip and start reads", case_name, stream_reads, strip_reads);
    $display("FIGURE %s_solve_cycles %0d", case_name, solve_cycle - start_cycle);
    $display("FIGURE %s_update_cycles %0d", case_name, done_cycle - solve_cycle);
    if (errors == 0) begin
      $display("CASE %s PASS", case_name);
    end else begin
      $display("CASE %s FAIL (%0d errors)", case_name, errors);
    end
    $finish;
  end

endmodule
