// Bank side unit testbench

`timescale 1ns/1ps

module bank_tb;
  import chol_pkg::*;

`include "bank_fp32.svh"

  localparam int LANES = 4;
  localparam int ENTRIES = BANKS * BANK_ROWS;
  localparam int WORDS = 2 * ENTRIES;
  localparam int VECTORS = 4096;

  // run the clock at 1.111 ns
  logic   clk;
  logic   rst_n;
  longint cycle;

  initial begin
    clk = 1'b0;
    forever begin
      #0.5555 clk = ~clk;
    end
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle = cycle + 1;
    end
  end

  // declare the unit ports
  logic         abort;
  logic         map_wr_valid;
  logic [8:0]   map_wr_addr;
  logic [31:0]  map_wr_data;
  logic         pan_valid;
  logic         pan_ready;
  logic [5:0]   pan_column;
  logic [4:0]   pan_quad;
  logic [127:0] pan_data;
  logic [3:0]   pan_mask;
  logic         upd_start;
  logic         upd_set;
  logic [6:0]   upd_rows_below;
  logic [8:0]   upd_map_offset;
  logic [5:0]   upd_parent_pivots;
  logic [6:0]   upd_parent_rows;
  logic         upd_ready;
  logic         upd_done;
  logic         lanes_idle;
  logic         scatter_fault;
  logic         ub_rd_en;
  logic         ub_rd_set;
  logic [8:0]   ub_rd_tile;
  logic [127:0] ub_rd_data;
  bank_mode_t   bank_mode;
  logic         clear_start;
  logic         clear_done;

  logic [READ_PORTS-1:0]        cmp_rd_req;
  logic [READ_PORTS-1:0][10:0]  cmp_rd_entry;
  logic [READ_PORTS-1:0]        cmp_rd_gnt;
  logic [READ_PORTS-1:0]        cmp_rd_valid;
  logic [READ_PORTS-1:0][63:0]  cmp_rd_data;
  logic [WRITE_PORTS-1:0]       cmp_wr_req;
  logic [WRITE_PORTS-1:0][10:0] cmp_wr_entry;
  logic [WRITE_PORTS-1:0][63:0] cmp_wr_data;
  logic [WRITE_PORTS-1:0][1:0]  cmp_wr_mask;
  logic [WRITE_PORTS-1:0]       cmp_wr_gnt;

  // wire the bank side as in the top
  logic [3:0]       lane_head_valid;
  logic [3:0]       lane_head_active;
  logic [3:0][3:0]  lane_head_bank;
  logic [3:0][6:0]  lane_head_row;
  logic [3:0]       lane_head_half;
  logic [3:0]       lane_pop;
  logic [3:0]       lane_operand_half;
  logic [3:0][11:0] lane_operand_forward;
  logic             lane_pipeline_busy;
  logic [3:0]       lane_read_owner;
  logic [3:0]       lane_read_enable;
  logic [3:0][3:0]  lane_read_bank;
  logic [3:0][6:0]  lane_read_row;
  logic [3:0][63:0] lane_read_data;
  logic [3:0]       lane_write_valid;
  logic [3:0][3:0]  lane_write_bank;
  logic [3:0][6:0]  lane_write_row;
  logic [3:0]       lane_write_half;
  logic [3:0][31:0] lane_write_data;

  chol_scatter u_scatter (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .abort              (abort),
    .map_wr_valid       (map_wr_valid),
    .map_wr_addr        (map_wr_addr),
    .map_wr_data        (map_wr_data),
    .pan_valid          (pan_valid),
    .pan_ready          (pan_ready),
    .pan_column         (pan_column),
    .pan_quad           (pan_quad),
    .pan_data           (pan_data),
    .pan_mask           (pan_mask),
    .upd_start          (upd_start),
    .upd_set            (upd_set),
    .upd_rows_below     (upd_rows_below),
    .upd_map_offset     (upd_map_offset),
    .upd_parent_pivots  (upd_parent_pivots),
    .upd_parent_rows    (upd_parent_rows),
    .upd_ready          (upd_ready),
    .upd_done           (upd_done),
    .lanes_idle         (lanes_idle),
    .scatter_fault      (scatter_fault),
    .ub_rd_en           (ub_rd_en),
    .ub_rd_set          (ub_rd_set),
    .ub_rd_tile         (ub_rd_tile),
    .ub_rd_data         (ub_rd_data),
    .head_valid         (lane_head_valid),
    .head_active        (lane_head_active),
    .head_bank          (lane_head_bank),
    .head_row           (lane_head_row),
    .head_half          (lane_head_half),
    .lane_pop           (lane_pop),
    .operand_half       (lane_operand_half),
    .operand_forward    (lane_operand_forward),
    .pipeline_busy      (lane_pipeline_busy),
    .lane_read_data     (lane_read_data),
    .lane_write_data    (lane_write_data)
  );

  chol_bank_arbiter u_bank_arbiter (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .abort            (abort),
    .head_valid       (lane_head_valid),
    .head_active      (lane_head_active),
    .head_bank        (lane_head_bank),
    .head_row         (lane_head_row),
    .head_half        (lane_head_half),
    .lane_pop         (lane_pop),
    .operand_half     (lane_operand_half),
    .operand_forward  (lane_operand_forward),
    .pipeline_busy    (lane_pipeline_busy),
    .read_owner       (lane_read_owner),
    .read_enable      (lane_read_enable),
    .read_bank        (lane_read_bank),
    .read_row         (lane_read_row),
    .write_valid      (lane_write_valid),
    .write_bank       (lane_write_bank),
    .write_row        (lane_write_row),
    .write_half       (lane_write_half)
  );

  chol_bank_crossbar u_bank_crossbar (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (1'b0),
    .abort             (abort),
    .bank_mode         (bank_mode),
    .clear_start       (clear_start),
    .clear_done        (clear_done),
    .rd_req            (cmp_rd_req),
    .rd_entry          (cmp_rd_entry),
    .rd_gnt            (cmp_rd_gnt),
    .rd_valid          (cmp_rd_valid),
    .rd_data           (cmp_rd_data),
    .wr_req            (cmp_wr_req),
    .wr_entry          (cmp_wr_entry),
    .wr_data           (cmp_wr_data),
    .wr_mask           (cmp_wr_mask),
    .wr_gnt            (cmp_wr_gnt),
    .lane_read_owner   (lane_read_owner),
    .lane_read_enable  (lane_read_enable),
    .lane_read_bank    (lane_read_bank),
    .lane_read_row     (lane_read_row),
    .lane_read_data    (lane_read_data),
    .lane_write_valid  (lane_write_valid),
    .lane_write_bank   (lane_write_bank),
    .lane_write_row    (lane_write_row),
    .lane_write_half   (lane_write_half),
    .lane_write_data   (lane_write_data)
  );

  // model the update buffers, read data the cycle after the read
  logic [127:0] update_memory [2][512];

  always @(posedge clk) begin
    if (ub_rd_en) begin
      ub_rd_data <= update_memory[ub_rd_set][ub_rd_tile];
    end else begin
      ub_rd_data <= 'x;
    end
  end

  // count the results
  int passed;
  int failed;
  int case_errors;
  int total_errors;

  task automatic report_error(input string text);
    case_errors++;
    total_errors++;
    if (case_errors <= 8) begin
      $display("  error at cycle %0d: %s", cycle, text);
    end
  endtask

  task automatic finish_case(input string name, input string detail);
    if (case_errors == 0) begin
      passed++;
      $display("PASS %s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s %s (%0d errors)", name, detail, case_errors);
    end
    case_errors = 0;
  endtask

  // find the entry of (pair, column) from the layout rule, independent of the package
  function automatic int layout_entry(input int pair, input int column);
    int offset;
    offset = 0;
    for (int j = 0; j < column; j++) begin
      offset += 44 - j / 2;
    end
    return offset + pair - column / 2;
  endfunction

  // find the word index of F[row][column]
  function automatic int word_of(input int row, input int column);
    return 2 * layout_entry(row / 2, column) + row % 2;
  endfunction

  // keep the expected bank contents
  logic [31:0] expected [WORDS];

  task automatic expect_cleared();
    for (int word = 0; word < WORDS; word++) begin
      expected[word] = 32'd0;
    end
  endtask

  task automatic expect_add(input int word, input logic [31:0] addend);
    expected[word] = fp32_add(expected[word], addend);
  endtask

  // draw an FP32 word: ties, zeros, subnormals, large values and the odd special value
  function automatic logic [31:0] random_word();
    int kind;
    kind = $urandom_range(0, 39);
    case (kind)
      0: return 32'h0000_0000;
      1: return 32'h8000_0000;
      2: return {1'($urandom), 8'h00, 23'($urandom)};
      3: return {1'($urandom), 8'($urandom_range(250, 254)), 23'($urandom)};
      4: return {1'($urandom), 8'($urandom_range(1, 4)), 23'($urandom)};
      5: return {1'($urandom), 8'd127, 23'($urandom) & 23'h7f_0000};
      default: return {1'($urandom), 8'($urandom_range(120, 134)), 23'($urandom)};
    endcase
  endfunction

  // drive inputs just after the edge
  task automatic step(input int count = 1);
    repeat (count) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  // set every input idle
  task automatic idle_inputs();
    abort = 1'b0;
    map_wr_valid = 1'b0;
    map_wr_addr = '0;
    map_wr_data = '0;
    pan_valid = 1'b0;
    pan_column = '0;
    pan_quad = '0;
    pan_data = '0;
    pan_mask = '0;
    upd_start = 1'b0;
    upd_set = 1'b0;
    upd_rows_below = '0;
    upd_map_offset = '0;
    upd_parent_pivots = '0;
    upd_parent_rows = '0;
    bank_mode = BANK_MODE_LANES;
    clear_start = 1'b0;
    cmp_rd_req = '0;
    cmp_rd_entry = '0;
    cmp_wr_req = '0;
    cmp_wr_entry = '0;
    cmp_wr_data = '0;
    cmp_wr_mask = '0;
  endtask

  // clear all banks, return the cycles from clear_start to clear_done
  task automatic clear_banks(output int cycles);
    longint start;
    bank_mode = BANK_MODE_CLEAR;
    clear_start = 1'b1;
    start = cycle;
    step();
    clear_start = 1'b0;
    cycles = -1;
    for (int wait_cycle = 0; wait_cycle < 300; wait_cycle++) begin
      @(negedge clk);
      if (clear_done) begin
        cycles = int'(cycle - start);
        break;
      end
    end
    step();
    bank_mode = BANK_MODE_LANES;
    expect_cleared();
  endtask

  // read every entry through compute read port 0 and compare with the expected words
  task automatic check_banks(input string where);
    int mismatches;
    mismatches = 0;
    bank_mode = BANK_MODE_COMPUTE;
    step();
    for (int request = 0; request < ENTRIES + 2; request++) begin
      cmp_rd_req[0] = (request < ENTRIES);
      cmp_rd_entry[0] = 11'(request);
      @(negedge clk);
      if ((request < ENTRIES) && !cmp_rd_gnt[0]) begin
        report_error($sformatf("%s: read of entry %0d not granted", where, request));
      end
      if (request >= 2) begin
        if (!cmp_rd_valid[0]) begin
          report_error($sformatf("%s: no read data for entry %0d", where, request - 2));
        end else begin
          for (int half = 0; half < 2; half++) begin
            if (cmp_rd_data[0][32*half +: 32] !== expected[2*(request-2) + half]) begin
              mismatches++;
              report_error($sformatf("%s: entry %0d half %0d is %08h, expected %08h", where, request - 2, half,
                                     cmp_rd_data[0][32*half +: 32], expected[2*(request-2) + half]));
            end
          end
        end
      end
      step();
    end
    cmp_rd_req = '0;
    bank_mode = BANK_MODE_LANES;
    step();
  endtask

  // write the index map
  task automatic write_map(input int offset, input int indices[$]);
    for (int word = 0; word < (indices.size() + 3) / 4; word++) begin
      map_wr_valid = 1'b1;
      map_wr_addr = 9'(offset + word);
      map_wr_data = '0;
      for (int slot = 0; slot < 4; slot++) begin
        if (4 * word + slot < indices.size()) begin
          map_wr_data[8*slot +: 8] = 8'(indices[4*word + slot]);
        end
      end
      step();
    end
    map_wr_valid = 1'b0;
  endtask

  // describe a child's update matrix
  typedef struct {
    int set;
    int rows;
    int offset;
    int parent_pivots;
    int parent_rows;
    int rows_applied;
  } child_t;

  int child_map [$];

  // fill the child's tiles with random words and add the scattered ones to the expected image
  task automatic load_child(input child_t child, input int indices[$]);
    int pairs;
    int tile;
    pairs = (child.rows + 1) / 2;
    tile = 0;
    for (int a = 0; a < pairs; a++) begin
      for (int b = 0; b <= a; b++) begin
        logic [127:0] data;
        for (int lane = 0; lane < LANES; lane++) begin
          data[32*lane +: 32] = random_word();
        end
        update_memory[child.set][tile] = data;
        for (int lane = 0; lane < LANES; lane++) begin
          int i;
          int k;
          i = 2 * a + lane / 2;
          k = 2 * b + lane % 2;
          if ((i < child.rows_applied) && (k < child.rows) && (i >= k)) begin
            expect_add(word_of(indices[i], indices[k]), data[32*lane +: 32]);
          end
        end
        tile++;
      end
    end
  endtask

  // start a child in the first cycle the tile stage can take it
  task automatic start_child(input child_t child);
    @(negedge clk);
    while (!upd_ready) begin
      @(negedge clk);
    end
    upd_start = 1'b1;
    upd_set = 1'(child.set);
    upd_rows_below = 7'(child.rows);
    upd_map_offset = 9'(child.offset);
    upd_parent_pivots = 6'(child.parent_pivots);
    upd_parent_rows = 7'(child.parent_pivots + child.parent_pivots % 2 + child.parent_rows);
    @(posedge clk);
    #0.1;
    upd_start = 1'b0;
  endtask

  // wait for upd_done, return 1 when it came
  task automatic wait_done(input int limit, output bit seen);
    seen = 1'b0;
    for (int wait_cycle = 0; wait_cycle < limit; wait_cycle++) begin
      @(negedge clk);
      if (upd_done) begin
        seen = 1'b1;
        break;
      end
    end
    step();
  endtask

  task automatic wait_idle(input int limit);
    for (int wait_cycle = 0; wait_cycle < limit; wait_cycle++) begin
      @(negedge clk);
      if (lanes_idle) begin
        break;
      end
    end
    @(negedge clk);
    if (!lanes_idle) begin
      report_error("lanes not idle");
    end
    step();
  endtask

  // queue panel beats: column, quad, four words, mask, idle cycles before it
  typedef struct {
    int           column;
    int           quad;
    logic [127:0] data;
    logic [3:0]   mask;
    int           gap;
  } beat_t;

  beat_t beats [$];

  task automatic send_beats();
    foreach (beats[index]) begin
      pan_valid = 1'b0;
      repeat (beats[index].gap) begin
        step();
      end
      pan_valid = 1'b1;
      pan_column = 6'(beats[index].column);
      pan_quad = 5'(beats[index].quad);
      pan_data = beats[index].data;
      pan_mask = beats[index].mask;
      @(negedge clk);
      while (!pan_ready) begin
        @(negedge clk);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (beats[index].mask[lane]) begin
          expect_add(word_of(4 * beats[index].quad + lane, beats[index].column), beats[index].data[32*lane +: 32]);
        end
      end
      @(posedge clk);
      #0.1;
    end
    pan_valid = 1'b0;
    beats.delete();
  endtask

  function automatic beat_t make_beat(input int column, input int quad, input logic [3:0] mask, input int gap);
    beat_t beat;
    beat.column = column;
    beat.quad = quad;
    beat.mask = mask;
    beat.gap = gap;
    for (int lane = 0; lane < LANES; lane++) begin
      beat.data[32*lane +: 32] = random_word();
    end
    return beat;
  endfunction

  // Watch every issue. Record, for each pair of updates to one word, how soon the later one asked
  // to issue after the earlier one issued, and check that its operand source follows the stage table.
  longint      last_issue [WORDS];
  int          last_lane [WORDS];
  longint      entry_issue [ENTRIES];
  int          coverage [9][2];
  int          forwarded [3];
  int          issue_cycles;
  bit          watch_writes;
  bit          aborted;
  int          late_writes;
  bit          trace;

  // Hold the issue state of the revision under test (+revision=A or B). In revision A issued
  // marks the lanes done in the current group, in revision B the lanes one group ahead.
  localparam int WAIT_BOUND = 18;
  string       revision;
  logic [3:0]  model_issued;
  logic [3:0]  model_pointer;
  longint      prior_issue [WORDS];
  longint      group_since;
  int          longest_wait;
  int          order_cycles;
  int          order_errors;
  int          wait_errors;
  int          meetings;
  int          meetings_after_loss;
  logic [3:0]  lost_before;
  int          head_serial [LANES];
  int          head_nearest [LANES];
  int          head_nearest_lane [LANES];
  int          issuer_serial [WORDS];
  int          watch_word;
  int          watch_order [$];

  task automatic reset_watch();
    for (int word = 0; word < WORDS; word++) begin
      last_issue[word] = -100;
      last_lane[word] = 0;
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_issue[entry] = -100;
    end
    for (int distance = 0; distance < 9; distance++) begin
      coverage[distance] = '{0, 0};
    end
    forwarded = '{0, 0, 0};
    issue_cycles = 0;
    for (int word = 0; word < WORDS; word++) begin
      prior_issue[word] = -100;
      issuer_serial[word] = -1;
    end
  endtask

  function automatic bit issued_at(input int word, input longint when);
    return (last_issue[word] == when) || (prior_issue[word] == when);
  endfunction

  // Work out this cycle's issues and pops from the lane heads, the issue history and the revision's
  // rules, and compare them with the arbiter. Runs before the history takes this cycle's issues.
  task automatic check_order();
    int         entry [LANES];
    int         word [LANES];
    int         order [LANES];
    int         rank [LANES];
    int         count;
    int         start;
    logic [3:0] request;
    logic [3:0] lost;
    logic [3:0] owner;
    logic [3:0] held;
    logic [3:0] ready;
    logic [3:0] issue;
    logic [3:0] pop;
    bit         complete;
    bit         present;

    for (int lane = 0; lane < LANES; lane++) begin
      entry[lane] = 16 * int'(lane_head_row[lane]) + int'(lane_head_bank[lane]);
      word[lane] = 2 * entry[lane] + int'(lane_head_half[lane]);
      request[lane] = lane_head_valid[lane] && lane_head_active[lane] && ((revision == "B") || !model_issued[lane]);
    end

    // rank the lanes: by number in revision A, from the pointer with the oldest group first in B
    count = 0;
    start = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (model_pointer[lane]) begin
        start = lane;
      end
    end
    for (int set = 0; set < 2; set++) begin
      for (int step = 0; step < LANES; step++) begin
        int lane;
        lane = (revision == "A") ? step : (start + step) % LANES;
        if ((revision == "A") ? (set == 0) : (int'(model_issued[lane]) == set)) begin
          order[count] = lane;
          count++;
        end
      end
    end
    foreach (order[position]) begin
      rank[order[position]] = position;
    end

    // let the first requester of a bank pick its entry, merge the other half, lose the rest
    for (int lane = 0; lane < LANES; lane++) begin
      int first;
      first = lane;
      lost[lane] = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        if (request[other] && (lane_head_bank[other] == lane_head_bank[lane]) && (rank[other] < rank[first])) begin
          first = other;
        end
        if (request[other] && (rank[other] < rank[lane]) && (word[other] == word[lane])) begin
          lost[lane] = request[lane];
        end
      end
      if (request[lane] && (entry[first] != entry[lane])) begin
        lost[lane] = 1'b1;
      end
    end
    owner = request & ~lost;

    // hold a word issued 1 or 2 cycles ago, and the other half of an entry issued 5 cycles ago
    for (int lane = 0; lane < LANES; lane++) begin
      held[lane] = issued_at(word[lane], cycle - 1) || issued_at(word[lane], cycle - 2)
                   || (issued_at(word[lane] ^ 1, cycle - 5) && !issued_at(word[lane], cycle - 5));
    end

    if (revision == "A") begin
      issue = abort ? 4'd0 : (owner & ~held);
      complete = !abort && (&lane_head_valid) && (&(~lane_head_active | model_issued | issue));
      pop = {4{complete}};
      present = &lane_head_valid;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        ready[lane] = lane_head_valid[lane] && !(lane_head_active[lane] && (lost[lane] || held[lane]));
      end
      complete = !abort && (&(model_issued | ready));
      for (int lane = 0; lane < LANES; lane++) begin
        pop[lane] = !abort && ready[lane] && (!model_issued[lane] || complete);
      end
      issue = pop & lane_head_active;
      present = (&(model_issued | lane_head_valid)) && !(&model_issued);
    end

    // compare with the arbiter
    if (|(request | lane_head_valid)) begin
      order_cycles++;
    end
    if ((u_bank_arbiter.lane_issue !== issue) || (lane_pop !== pop)) begin
      order_errors++;
      report_error($sformatf("revision %s order: issue %b pop %b, expected issue %b pop %b (pointer %b, issued %b)",
                             revision, u_bank_arbiter.lane_issue, lane_pop, issue, pop, model_pointer, model_issued));
    end

    // count an older and a newer update of one word requesting together (review item S1)
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        if (request[lane] && request[other] && !model_issued[lane] && model_issued[other] && (word[lane] == word[other])) begin
          meetings++;
          if (lost_before[lane]) begin
            meetings_after_loss++;
          end
        end
      end
    end
    lost_before = lost_before | lost;

    // Follow the arbiter's own issues and pops from here on, so that one mismatch is reported
    // once and the wait below is measured on the design.
    issue = u_bank_arbiter.lane_issue;
    pop = lane_pop;
    if (revision == "A") begin
      complete = &pop;
    end else begin
      complete = (&(model_issued | pop)) && (|pop);
    end

    // bound the wait of the oldest group from the cycle it stands at every lane head
    if (present && (group_since < 0)) begin
      group_since = cycle;
    end
    if (group_since >= 0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (issue[lane] && ((revision == "A") || !model_issued[lane]) && (int'(cycle - group_since) > longest_wait)) begin
          longest_wait = int'(cycle - group_since);
        end
      end
      assert ((cycle - group_since) < WAIT_BOUND)
        else begin
          wait_errors++;
          report_error($sformatf("group waited %0d cycles from cycle %0d, bound %0d", cycle - group_since, group_since,
                                 WAIT_BOUND));
        end
    end
    if (complete || abort) begin
      group_since = -1;
    end

    // move to the next state
    if (abort) begin
      model_issued = 4'd0;
      model_pointer = 4'b0001;
    end else if (revision == "A") begin
      model_issued = complete ? 4'd0 : (model_issued | issue);
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        model_issued[lane] = model_issued[lane] ? (!complete || pop[lane]) : (pop[lane] && !complete);
      end
      for (int position = LANES - 1; position >= 0; position--) begin
        if (lost[order[position]]) begin
          model_pointer = 4'(1 << order[position]);
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      check_order();
    end
    if (rst_n && (bank_mode == BANK_MODE_LANES)) begin
      logic [3:0] issue;
      issue = u_bank_arbiter.lane_issue;
      if (issue != 4'd0) begin
        issue_cycles++;
      end

      // note how close each head came to an earlier update of its word before it issues
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_head_valid[lane] && lane_head_active[lane]) begin
          int entry;
          int word;
          entry = 16 * int'(lane_head_row[lane]) + int'(lane_head_bank[lane]);
          word = 2 * entry + int'(lane_head_half[lane]);
          for (int other = 0; other < LANES; other++) begin
            if (issue[other] && (other != lane) && (2 * (16 * int'(lane_head_row[other]) + int'(lane_head_bank[other]))
                                                    + int'(lane_head_half[other]) == word) && !issue[lane]) begin
              head_nearest[lane] = 0;
              head_nearest_lane[lane] = other;
            end
          end
          for (int distance = 2; distance >= 1; distance--) begin
            if ((last_issue[word] == cycle - distance)
                && !((last_lane[word] == lane) && (issuer_serial[word] == head_serial[lane]))
                && (distance < head_nearest[lane])) begin
              head_nearest[lane] = distance;
              head_nearest_lane[lane] = last_lane[word];
            end
          end
        end
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (issue[lane]) begin
          int     entry;
          int     word;
          longint distance;
          int     nearest;
          int     earlier_lane;
          logic [11:0] expected_forward;
          entry = 16 * int'(lane_head_row[lane]) + int'(lane_head_bank[lane]);
          word = 2 * entry + int'(lane_head_half[lane]);
          distance = cycle - last_issue[word];
          nearest = (distance <= 8) ? int'(distance) : 99;
          earlier_lane = last_lane[word];
          if (head_nearest[lane] < nearest) begin
            nearest = head_nearest[lane];
            earlier_lane = head_nearest_lane[lane];
          end
          if (nearest <= 8) begin
            coverage[nearest][(earlier_lane == lane) ? 0 : 1]++;
          end
          expected_forward = '0;
          if (distance <= 2) begin
            report_error($sformatf("lane %0d issued word %0d at distance %0d", lane, word, distance));
          end else if (distance <= 5) begin
            expected_forward[4 * (distance - 3) + last_lane[word]] = 1'b1;
            forwarded[distance - 3]++;
          end else if ((cycle - entry_issue[entry]) == 5) begin
            report_error($sformatf("lane %0d reads entry %0d at the edge of its write", lane, entry));
          end
          if (u_bank_arbiter.forward[lane] !== expected_forward) begin
            report_error($sformatf("lane %0d word %0d distance %0d forward %03h, expected %03h", lane, word,
                                   distance, u_bank_arbiter.forward[lane], expected_forward));
          end
          if (lane_read_enable[lane] !== (expected_forward == 12'd0)) begin
            report_error($sformatf("lane %0d read enable wrong", lane));
          end
          if (word == watch_word) begin
            watch_order.push_back(lane);
          end
          if (trace) begin
            $display("  issue cycle %0d lane %0d bank %0d row %0d half %0d nearest %0d distance %0d", cycle, lane,
                     lane_head_bank[lane], lane_head_row[lane], lane_head_half[lane], nearest, distance);
          end
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (issue[lane]) begin
          int entry;
          int word;
          entry = 16 * int'(lane_head_row[lane]) + int'(lane_head_bank[lane]);
          word = 2 * entry + int'(lane_head_half[lane]);
          prior_issue[word] = last_issue[word];
          last_issue[word] = cycle;
          last_lane[word] = lane;
          issuer_serial[word] = head_serial[lane];
          entry_issue[entry] = cycle;
        end
      end
    end

    // start a new head after each pop
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n || abort || lane_pop[lane]) begin
        head_serial[lane]++;
        head_nearest[lane] = 99;
        lost_before[lane] = 1'b0;
      end
    end
    if (!rst_n || abort) begin
      for (int word = 0; word < WORDS; word++) begin
        last_issue[word] = -100;
        prior_issue[word] = -100;
      end
    end
  end

  // count bank writes after an abort
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_write_watch
    always @(negedge clk) begin
      if (aborted && watch_writes && u_bank_crossbar.g_bank[bank].write_enable) begin
        late_writes++;
      end
    end
  end

  // print the distance coverage of one case
  function automatic string coverage_text();
    string text;
    text = "same/cross lane by distance:";
    for (int distance = 0; distance < 9; distance++) begin
      text = {text, $sformatf(" %0d:%0d/%0d", distance, coverage[distance][0], coverage[distance][1])};
    end
    return text;
  endfunction

  // check the reference add against the model's vectors
  logic [95:0] vectors [VECTORS];

  task automatic case_reference();
    string path;
    int    checked;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("SKIP reference: no +vectors file");
      return;
    end
    $readmemh(path, vectors);
    checked = 0;
    for (int index = 0; index < VECTORS; index++) begin
      if (vectors[index] !== 'x) begin
        if (fp32_add(vectors[index][95:64], vectors[index][63:32]) !== vectors[index][31:0]) begin
          report_error($sformatf("add(%08h, %08h) = %08h, model %08h", vectors[index][95:64],
                                 vectors[index][63:32], fp32_add(vectors[index][95:64], vectors[index][63:32]),
                                 vectors[index][31:0]));
        end
        checked++;
      end
    end
    finish_case("reference", $sformatf("bench add against %0d model vectors", checked));
  endtask

  // test the compute port: grants, data two cycles after the grant, write then read
  task automatic case_compute_port();
    int cycles;
    clear_banks(cycles);
    bank_mode = BANK_MODE_COMPUTE;
    step();

    // write port 1 loses bank 5 to port 0, then gets it
    cmp_wr_req = 2'b11;
    cmp_wr_entry[0] = 11'h015;
    cmp_wr_entry[1] = 11'h025;
    cmp_wr_data[0] = 64'h3f80_0000_4000_0000;
    cmp_wr_data[1] = 64'h4040_0000_4080_0000;
    cmp_wr_mask[0] = 2'b11;
    cmp_wr_mask[1] = 2'b11;
    @(negedge clk);
    if (cmp_wr_gnt !== 2'b01) begin
      report_error($sformatf("write grants %b on one bank, expected 01", cmp_wr_gnt));
    end
    step();
    cmp_wr_req = 2'b10;
    cmp_wr_mask[1] = 2'b10;
    @(negedge clk);
    if (cmp_wr_gnt !== 2'b10) begin
      report_error("write port 1 not granted alone");
    end

    // port 0 reads the entry of port 1's write one cycle after its grant, ports 1 and 3 lose bank 5
    step();
    cmp_wr_req = '0;
    cmp_rd_req = 4'b1111;
    cmp_rd_entry[0] = 11'h025;
    cmp_rd_entry[1] = 11'h035;
    cmp_rd_entry[2] = 11'h016;
    cmp_rd_entry[3] = 11'h015;
    @(negedge clk);
    if (cmp_rd_gnt !== 4'b0101) begin
      report_error($sformatf("read grants %b, expected 0101", cmp_rd_gnt));
    end
    step();
    cmp_rd_req = 4'b1000;
    @(negedge clk);
    if (cmp_rd_gnt !== 4'b1000) begin
      report_error("port 3 not granted alone");
    end
    if (cmp_rd_valid !== 4'b0000) begin
      report_error("read data one cycle after the grant");
    end
    step();
    cmp_rd_req = '0;
    @(negedge clk);
    if (cmp_rd_valid !== 4'b0101) begin
      report_error($sformatf("read valid %b two cycles after the grant", cmp_rd_valid));
    end
    if (cmp_rd_data[0] !== 64'h4040_0000_0000_0000) begin
      report_error($sformatf("port 0 read %016h, expected the masked write", cmp_rd_data[0]));
    end
    if (cmp_rd_data[2] !== 64'd0) begin
      report_error($sformatf("port 2 read %016h from a cleared entry", cmp_rd_data[2]));
    end
    step();
    @(negedge clk);
    if ((cmp_rd_valid !== 4'b1000) || (cmp_rd_data[3] !== 64'h3f80_0000_4000_0000)) begin
      report_error($sformatf("port 3 read %016h after losing its bank", cmp_rd_data[3]));
    end
    step();
    expected[2 * 11'h015] = 32'h4000_0000;
    expected[2 * 11'h015 + 1] = 32'h3f80_0000;
    expected[2 * 11'h025 + 1] = 32'h4040_0000;

    // expect no grant outside compute mode
    bank_mode = BANK_MODE_LANES;
    cmp_rd_req = 4'b0001;
    cmp_wr_req = 2'b01;
    @(negedge clk);
    if ((cmp_rd_gnt !== 4'd0) || (cmp_wr_gnt !== 2'd0)) begin
      report_error("compute grant outside compute mode");
    end
    step();
    cmp_rd_req = '0;
    cmp_wr_req = '0;
    check_banks("compute port");
    finish_case("compute_port", "priority, two-cycle read data, masked writes");
  endtask

  // clear all rows after random writes
  task automatic case_clear();
    int cycles;
    bank_mode = BANK_MODE_COMPUTE;
    step();
    for (int entry = 0; entry < ENTRIES; entry += 7) begin
      cmp_wr_req = 2'b01;
      cmp_wr_entry[0] = 11'(entry);
      cmp_wr_data[0] = {$urandom, $urandom};
      cmp_wr_mask[0] = 2'b11;
      step();
    end
    cmp_wr_req = '0;
    clear_banks(cycles);
    check_banks("clear");
    if (cycles != 130) begin
      report_error($sformatf("clear took %0d cycles", cycles));
    end
    finish_case("clear", $sformatf("clear_done %0d cycles after clear_start (128 write cycles)", cycles));
  endtask

  // add a whole panel to cleared banks, then a second one on top
  task automatic case_panel();
    int cycles;
    int pivots;
    int front;
    clear_banks(cycles);
    reset_watch();
    pivots = 15;
    front = 16 + 60;
    for (int pass = 0; pass < 2; pass++) begin
      for (int column = 0; column < pivots; column++) begin
        for (int quad = 0; quad < (front + 3) / 4; quad++) begin
          logic [3:0] mask;
          for (int lane = 0; lane < LANES; lane++) begin
            int row;
            row = 4 * quad + lane;
            mask[lane] = (row >= column) && (row < front) && (row != pivots);
          end
          beats.push_back(make_beat(column, quad, mask, 0));
        end
      end
      send_beats();
    end
    wait_idle(100);
    check_banks("panel");
    finish_case("panel", $sformatf("n = 15, m' = 76, two passes, %0d issue cycles", issue_cycles));
  endtask

  // repeat a word in the same lane at distance 1 to 8
  task automatic case_same_lane();
    int cycles;
    clear_banks(cycles);
    reset_watch();
    for (int distance = 1; distance <= 8; distance++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int column;
        int quad;
        column = $urandom_range(0, 31);
        quad = $urandom_range(column / 4 + 1, 20);
        beats.push_back(make_beat(column, quad, 4'(1 << lane), 12));
        beats.push_back(make_beat(column, quad, 4'(1 << lane), distance - 1));
        beats.push_back(make_beat(column, quad, 4'(1 << lane), 0));
      end
    end
    send_beats();
    wait_idle(100);
    check_banks("same lane");
    for (int distance = 1; distance <= 8; distance++) begin
      if (coverage[distance][0] == 0) begin
        report_error($sformatf("no same-lane pair at distance %0d", distance));
      end
    end
    finish_case("same_lane", coverage_text());
  endtask

  // run children back to back on one parent
  task automatic run_children(input int count, input int parent_pivots, input int parent_rows, input int most_rows);
    child_t children [$];
    int     maps [$][$];
    int     offset;
    int     front;
    bit     seen;
    offset = 0;
    front = parent_pivots + parent_pivots % 2 + parent_rows;
    for (int index = 0; index < count; index++) begin
      child_t child;
      int     indices [$];
      int     candidates [$];
      child.set = index % 2;
      child.rows = $urandom_range(1, most_rows);
      child.offset = offset;
      child.parent_pivots = parent_pivots;
      child.parent_rows = parent_rows;
      child.rows_applied = child.rows;
      for (int value = 0; value < front; value++) begin
        if (!((parent_pivots % 2 == 1) && (value == parent_pivots))) begin
          candidates.push_back(value);
        end
      end
      candidates.shuffle();
      for (int row = 0; row < child.rows; row++) begin
        indices.push_back(candidates[row]);
      end
      indices.sort();
      write_map(offset, indices);
      offset += (child.rows + 3) / 4;
      children.push_back(child);
      maps.push_back(indices);
    end

    // start each child while the last one drains
    foreach (children[index]) begin
      load_child(children[index], maps[index]);
      start_child(children[index]);
    end
    wait_done(2000, seen);
    if (!seen) begin
      report_error("no upd_done after the children");
    end
  endtask

  // a long child that backs the lanes up, then a short one that starts on its last indices
  task automatic child_pair(input int parent_pivots, input int parent_rows);
    child_t long_child;
    child_t short_child;
    int     long_map [$];
    int     short_map [$];
    int     candidates [$];
    int     front;
    int     tail;
    bit     seen;
    front = parent_pivots + parent_pivots % 2 + parent_rows;
    for (int value = 0; value < front; value++) begin
      if (!((parent_pivots % 2 == 1) && (value == parent_pivots))) begin
        candidates.push_back(value);
      end
    end
    long_child = '{set: 0, rows: $urandom_range(8, 24), offset: 0, parent_pivots: parent_pivots,
                   parent_rows: parent_rows, rows_applied: 0};
    long_child.rows_applied = long_child.rows;
    candidates.shuffle();
    for (int row = 0; row < long_child.rows; row++) begin
      long_map.push_back(candidates[row]);
    end
    long_map.sort();
    short_child = '{set: 1, rows: $urandom_range(2, 6), offset: 8, parent_pivots: parent_pivots,
                    parent_rows: parent_rows, rows_applied: 0};
    short_child.rows_applied = short_child.rows;
    tail = long_child.rows - 1 - (long_child.rows - 1) % 2;
    short_map.push_back(long_map[tail - $urandom_range(0, 1)]);
    short_map.push_back(long_map[long_child.rows - 1]);
    if (short_map[0] == short_map[1]) begin
      short_map[0] = long_map[tail - 2];
    end
    candidates.shuffle();
    foreach (candidates[index]) begin
      if ((short_map.size() < short_child.rows) && (candidates[index] > short_map[1])) begin
        short_map.push_back(candidates[index]);
      end
    end
    short_map.sort();
    short_child.rows = short_map.size();
    short_child.rows_applied = short_map.size();
    write_map(long_child.offset, long_map);
    write_map(short_child.offset, short_map);
    load_child(long_child, long_map);
    start_child(long_child);
    load_child(short_child, short_map);
    start_child(short_child);
    wait_done(1000, seen);
    if (!seen) begin
      report_error("no upd_done after a child pair");
    end
  endtask

  // Back the lanes up with held panel beats, end the panel on word (14, 14) in lane 2, and queue a
  // child whose first word is (14, 14) in lane 0. Its request comes 1 or 2 cycles after that issue.
  task automatic near_cross_lane(input int builders, input int distance);
    child_t child;
    int     indices [$];
    bit     seen;
    for (int beat = 0; beat < builders; beat++) begin
      beats.push_back(make_beat(0, 10, 4'b0010, 0));
    end
    if (distance == 1) begin
      beats.push_back(make_beat(14, 3, 4'b0100, 0));
      beats.push_back(make_beat(14, 3, 4'b0100, 0));
    end else begin
      beats.push_back(make_beat(14, 3, 4'b1000, 0));
      beats.push_back(make_beat(20, 6, 4'b0001, 0));
      beats.push_back(make_beat(14, 3, 4'b1100, 0));
    end
    child = '{set: 0, rows: 2, offset: 50, parent_pivots: 20, parent_rows: 60, rows_applied: 2};
    indices = '{14, 30};
    write_map(child.offset, indices);
    send_beats();
    load_child(child, indices);
    start_child(child);
    wait_done(300, seen);
    if (!seen) begin
      report_error("no upd_done after the panel and child");
    end
  endtask

  task automatic case_cross_lane();
    int cycles;
    clear_banks(cycles);
    reset_watch();
    for (int builders = 2; builders <= 6; builders++) begin
      near_cross_lane(builders, 1);
      near_cross_lane(builders, 2);
    end
    for (int round = 0; round < 6; round++) begin
      run_children(24, 4, 4, 8);
    end
    for (int round = 0; round < 200; round++) begin
      child_pair(9, 40);
    end
    for (int round = 0; round < 20; round++) begin
      backed_up_pair(9, 40);
    end
    wait_idle(100);
    check_banks("cross lane");
    for (int distance = 1; distance <= 8; distance++) begin
      if (coverage[distance][1] == 0) begin
        report_error($sformatf("no cross-lane pair at distance %0d", distance));
      end
    end
    finish_case("cross_lane", coverage_text());
  endtask

  // Put three lanes on one word in one cycle, three times over. Only a repeated index leads there, so
  // the index check is forced off. The words are added in issue order, which the order check holds
  // to the revision's rule, so the expected word is folded in that order.
  task automatic case_same_cycle();
    int     cycles;
    child_t child;
    int     indices [$];
    bit     seen;
    string  orders;
    clear_banks(cycles);
    reset_watch();
    child = '{set: 0, rows: 2, offset: 3, parent_pivots: 8, parent_rows: 20, rows_applied: 2};
    indices = '{9, 9};
    write_map(child.offset, indices);
    watch_word = word_of(9, 9);
    orders = "";
    for (int round = 0; round < 3; round++) begin
      logic [31:0] earlier_sum;
      earlier_sum = expected[watch_word];
      watch_order.delete();
      load_child(child, indices);
      force u_scatter.row_fault = 1'b0;
      start_child(child);
      wait_done(200, seen);
      release u_scatter.row_fault;
      if (!seen) begin
        report_error("no upd_done");
      end
      wait_idle(20);
      if (watch_order.size() != 3) begin
        report_error($sformatf("%0d issues of the word, expected 3", watch_order.size()));
      end
      expected[watch_word] = earlier_sum;
      orders = {orders, " "};
      foreach (watch_order[index]) begin
        expected[watch_word] = fp32_add(expected[watch_word], update_memory[0][0][32*watch_order[index] +: 32]);
        orders = {orders, $sformatf("%0d", watch_order[index])};
      end
    end
    watch_word = -1;
    check_banks("same cycle");
    if (coverage[0][1] != 6) begin
      report_error($sformatf("%0d same-cycle pairs, expected 6", coverage[0][1]));
    end
    finish_case("same_cycle", $sformatf("three lanes on one word, lane orders%s: %s", orders, coverage_text()));
  endtask

  // Scatter a child whose rows come in pairs (x, y) with columns x and y on one bank, so that every
  // off-diagonal tile puts lanes 0 and 1, and lanes 2 and 3, on two entries of one bank. Its lanes
  // fall behind the tile stage, and the next child, which starts on the last row y, queues up
  // behind the last tile. Its lane 0 update of (y, y) can then reach the head while lane 3 still
  // waits with the last child's update of the same word (review item S1).
  task automatic backed_up_pair(input int parent_pivots, input int parent_rows);
    child_t long_child;
    child_t short_child;
    int     long_map [$];
    int     short_map [$];
    int     front;
    int     row;
    int     pairs;
    bit     seen;
    front = parent_pivots + parent_pivots % 2 + parent_rows;
    pairs = $urandom_range(3, 6);
    row = $urandom_range(0, 3);
    while ((long_map.size() < 2 * pairs) && (row < front - 8)) begin
      int partner;
      partner = -1;
      for (int other = row + 1; (other < front - 6) && (partner < 0); other++) begin
        if ((((layout_entry(43, row) - layout_entry(43, other)) % 16) == 0) && (other != parent_pivots)
            && ($urandom_range(0, 1) == 0)) begin
          partner = other;
        end
      end
      if ((row != parent_pivots) && (partner > 0)) begin
        long_map.push_back(row);
        long_map.push_back(partner);
        row = partner;
      end
      row = row + 1 + $urandom_range(0, 2);
    end
    short_map.push_back(long_map[long_map.size() - 1] + ($test$plusargs("apart") ? 1 : 0));
    for (int value = short_map[0] + 1; (value < front) && (short_map.size() < 4); value++) begin
      if ((value != parent_pivots) && ($urandom_range(0, 2) == 0)) begin
        short_map.push_back(value);
      end
    end
    long_child = '{set: 0, rows: long_map.size(), offset: 0, parent_pivots: parent_pivots,
                   parent_rows: parent_rows, rows_applied: long_map.size()};
    short_child = '{set: 1, rows: short_map.size(), offset: 8, parent_pivots: parent_pivots,
                    parent_rows: parent_rows, rows_applied: short_map.size()};
    write_map(long_child.offset, long_map);
    write_map(short_child.offset, short_map);
    load_child(long_child, long_map);
    load_child(short_child, short_map);
    start_child(long_child);
    start_child(short_child);
    wait_done(1000, seen);
    if (!seen) begin
      report_error($sformatf("no upd_done after a child pair, maps %p and %p", long_map, short_map));
    end
    wait_idle(100);
  endtask

  task automatic case_group_meeting();
    int cycles;
    clear_banks(cycles);
    reset_watch();
    meetings = 0;
    meetings_after_loss = 0;
    for (int round = 0; round < 120; round++) begin
      backed_up_pair(9, 60);
    end
    check_banks("group meeting");
    if ((revision == "B") && (meetings_after_loss == 0)) begin
      report_error("no lane that lost met a later group's update of its word");
    end
    finish_case("group_meeting", $sformatf("120 child pairs, %0d cycles with two groups on one word (%0d after a loss), %s",
                                           meetings, meetings_after_loss, coverage_text()));
  endtask

  // count the issue cycles of a tile whose four lanes sit on two entries
  task automatic tile_on_two_entries(input bit same_bank, output int tile_cycles);
    int     cycles;
    child_t child;
    int     indices [$];
    bit     seen;
    int     pair;
    int     low;
    int     high;
    int     first;
    longint first_issue;
    longint last;
    pair = 30;
    first = -1;
    for (low = 0; (low < 58) && (first < 0); low++) begin
      for (high = low + 1; high < 60; high++) begin
        if (((layout_entry(pair, low) % 16) == (layout_entry(pair, high) % 16)) == same_bank) begin
          first = low;
          break;
        end
      end
    end
    low = first;
    clear_banks(cycles);
    reset_watch();
    child = '{set: 1, rows: 4, offset: 100, parent_pivots: 20, parent_rows: 68, rows_applied: 4};
    indices = '{low, high, 2 * pair, 2 * pair + 1};
    write_map(child.offset, indices);
    load_child(child, indices);
    start_child(child);
    wait_done(200, seen);
    if (!seen) begin
      report_error("no upd_done");
    end
    check_banks("two entries");
    first_issue = last_issue[word_of(2 * pair, low)];
    last = first_issue;
    for (int lane = 0; lane < LANES; lane++) begin
      longint issued;
      issued = last_issue[word_of(2 * pair + lane / 2, (lane % 2 == 1) ? high : low)];
      first_issue = (issued < first_issue) ? issued : first_issue;
      last = (issued > last) ? issued : last;
    end
    tile_cycles = int'(last - first_issue) + 1;
  endtask

  task automatic case_two_entries();
    int merged;
    int one_bank;
    tile_on_two_entries(1'b0, merged);
    tile_on_two_entries(1'b1, one_bank);
    if (merged != 1) begin
      report_error($sformatf("four lanes on two entries of two banks took %0d cycles, expected 1", merged));
    end
    if (one_bank != 2) begin
      report_error($sformatf("four lanes on two entries of one bank took %0d cycles, expected 2", one_bank));
    end
    finish_case("two_entries", $sformatf("four lanes on two entries: %0d issue cycle on two banks, %0d on one bank",
                                         merged, one_bank));
  endtask

  // meet two children on parent words, the second started on upd_done and then at once
  task automatic case_two_children();
    int     cycles;
    child_t first;
    child_t second;
    int     first_indices [$];
    int     second_indices [$];
    bit     seen;
    for (int overlap = 0; overlap < 2; overlap++) begin
      clear_banks(cycles);
      reset_watch();
      first = '{set: 0, rows: 6, offset: 10, parent_pivots: 9, parent_rows: 30, rows_applied: 6};
      second = '{set: 1, rows: 5, offset: 20, parent_pivots: 9, parent_rows: 30, rows_applied: 5};
      first_indices = '{3, 11, 12, 20, 21, 38};
      second_indices = '{11, 12, 21, 30, 38};
      write_map(first.offset, first_indices);
      write_map(second.offset, second_indices);
      load_child(first, first_indices);
      load_child(second, second_indices);
      start_child(first);
      if (overlap == 0) begin
        wait_done(300, seen);
      end
      start_child(second);
      wait_done(300, seen);
      if (!seen) begin
        report_error("no upd_done");
      end
      check_banks("two children");
      finish_case(overlap ? "two_children_overlapped" : "two_children", coverage_text());
    end
  endtask

  // run random children and panels on random parents
  task automatic case_random();
    int cycles;
    clear_banks(cycles);
    reset_watch();
    for (int round = 0; round < 4; round++) begin
      int pivots;
      int rows;
      pivots = $urandom_range(1, 32);
      rows = $urandom_range(2, 88 - pivots - pivots % 2);
      run_children($urandom_range(4, 12), pivots, rows, (rows + pivots > 62) ? 62 : rows + pivots);
      for (int beat = 0; beat < 200; beat++) begin
        int column;
        int quad;
        logic [3:0] mask;
        column = $urandom_range(0, pivots - 1);
        quad = $urandom_range(column / 4, (pivots + pivots % 2 + rows - 1) / 4);
        for (int lane = 0; lane < LANES; lane++) begin
          int row;
          row = 4 * quad + lane;
          mask[lane] = (row >= column) && (row < pivots + pivots % 2 + rows) && !((pivots % 2 == 1) && (row == pivots))
                       && ($urandom_range(0, 3) != 0);
        end
        beats.push_back(make_beat(column, quad, mask, $urandom_range(0, 3) == 0 ? $urandom_range(0, 6) : 0));
      end
      send_beats();
      wait_idle(100);
    end
    check_banks("random");
    finish_case("random", $sformatf("%s, forwarded from W/B/last %0d/%0d/%0d", coverage_text(),
                                    forwarded[0], forwarded[1], forwarded[2]));
  endtask

  // time a chain child of the workload shape (r = 60) into its parent (n = 15, r = 45)
  task automatic case_chain_time();
    int     cycles;
    child_t child;
    int     indices [$];
    bit     seen;
    longint start;
    clear_banks(cycles);
    reset_watch();
    child = '{set: 1, rows: 60, offset: 300, parent_pivots: 15, parent_rows: 45, rows_applied: 60};
    for (int row = 0; row < 60; row++) begin
      indices.push_back((row < 15) ? row : row + 1);
    end
    write_map(child.offset, indices);
    load_child(child, indices);
    start = cycle + 1;
    if ($test$plusargs("break_wait")) begin
      fork
        begin
          step(100);
          force u_bank_arbiter.hold = 4'b1111;
          step(WAIT_BOUND + 4);
          release u_bank_arbiter.hold;
        end
      join_none
    end
    start_child(child);
    wait_done(2000, seen);
    cycles = int'(cycle - start);
    if (!seen) begin
      report_error("no upd_done");
    end
    check_banks("chain");
    finish_case("chain_time", $sformatf("1830 words in 465 tiles: %0d cycles from upd_start to upd_done, %0d issue cycles",
                                        cycles, issue_cycles));
  endtask

  // raise index faults: out of range, the pad row, not increasing
  task automatic case_index_fault();
    int     cycles;
    child_t child;
    int     indices [$];
    bit     seen;
    bit     fault_seen;
    string  names [3];
    names = '{"index >= m'", "pad row", "not increasing"};
    for (int kind = 0; kind < 3; kind++) begin
      clear_banks(cycles);
      reset_watch();
      child = '{set: 0, rows: 14, offset: 40, parent_pivots: 7, parent_rows: 30, rows_applied: 8};
      indices = '{0, 2, 3, 5, 8, 9, 10, 12, 13, 15, 16, 20, 25, 30};
      case (kind)
        0: indices[10] = 38;
        1: begin
          indices[4] = 7;
          child.rows_applied = 4;
        end
        default: indices[8] = 12;
      endcase
      write_map(child.offset, indices);
      load_child(child, indices);
      start_child(child);
      fault_seen = 1'b0;
      seen = 1'b0;
      for (int wait_cycle = 0; wait_cycle < 200; wait_cycle++) begin
        @(negedge clk);
        fault_seen = fault_seen || scatter_fault;
        seen = seen || upd_done;
      end
      step();
      if (!fault_seen) begin
        report_error("no scatter_fault");
      end
      if (seen) begin
        report_error("upd_done after a fault");
      end
      if (!lanes_idle) begin
        report_error("lanes not idle after a fault");
      end
      check_banks("index fault");
      finish_case("index_fault", names[kind]);
    end
  endtask

  // abort in mid-scatter, no write may reach a bank from the abort cycle on
  task automatic case_abort();
    int     cycles;
    child_t child;
    int     indices [$];
    bit     seen;
    clear_banks(cycles);
    child = '{set: 1, rows: 40, offset: 200, parent_pivots: 10, parent_rows: 60, rows_applied: 40};
    for (int row = 0; row < 40; row++) begin
      indices.push_back(row + row / 3);
    end
    write_map(child.offset, indices);
    load_child(child, indices);
    start_child(child);
    step(60);
    late_writes = 0;
    watch_writes = 1'b1;
    abort = 1'b1;
    aborted = 1'b1;
    @(negedge clk);
    if (lane_write_valid == 4'd0) begin
      report_error("no write in flight at the abort");
    end
    step();
    abort = 1'b0;
    wait_done(50, seen);
    watch_writes = 1'b0;
    aborted = 1'b0;
    if (seen) begin
      report_error("upd_done after an abort");
    end
    if (late_writes != 0) begin
      report_error($sformatf("%0d bank writes after the abort", late_writes));
    end
    if (!lanes_idle) begin
      report_error("lanes not idle after the abort");
    end
    clear_banks(cycles);
    check_banks("abort");
    finish_case("abort", "no write after the abort, lanes idle");
  endtask

  // break the hold rule to see the checks fail
  initial begin
    if ($test$plusargs("break_hold")) begin
      #1;
      force u_bank_arbiter.hold = 4'b0000;
    end
  end

  initial begin
    int seed;
    passed = 0;
    failed = 0;
    case_errors = 0;
    total_errors = 0;
    watch_writes = 1'b0;
    aborted = 1'b0;
    late_writes = 0;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("revision=%s", revision)) begin
      revision = "A";
    end
    model_issued = 4'd0;
    model_pointer = 4'b0001;
    group_since = -1;
    longest_wait = 0;
    order_cycles = 0;
    order_errors = 0;
    wait_errors = 0;
    meetings = 0;
    meetings_after_loss = 0;
    lost_before = 4'd0;
    watch_word = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      head_serial[lane] = 0;
      head_nearest[lane] = 99;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("bank testbench, revision %s issue order, seed %0d", revision, seed);
    idle_inputs();
    rst_n = 1'b0;
    step(10);
    rst_n = 1'b1;
    step(2);
    reset_watch();

    case_reference();
    case_compute_port();
    case_clear();
    case_panel();
    case_same_lane();
    case_cross_lane();
    case_same_cycle();
    case_two_entries();
    case_two_children();
    case_random();
    case_chain_time();
    case_index_fault();
    case_group_meeting();
    case_abort();

    $display("order: revision %s, %0d cycles checked, %0d mismatches, %0d cycles over the wait bound, longest group wait %0d cycles (bound %0d)",
             revision, order_cycles, order_errors, wait_errors, longest_wait, WAIT_BOUND);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // stop a run that hangs
  initial begin
    #2000000;
    $display("watchdog expired at cycle %0d", cycle);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
