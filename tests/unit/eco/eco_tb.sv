// Bank arbiter revision testbench

`timescale 1ns/1ps

module eco_tb;

  localparam int LANES = 4;
  localparam int MAX_CYCLES = 20000;
  localparam int RANDOM_GROUPS = 600;

  // run the clock at 1.111 ns
  logic clk;
  logic rst_n;
  int   cycle;

  initial begin
    clk = 1'b0;
    forever begin
      #0.5555 clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // connect the arbiter
  logic [3:0]       head_valid;
  logic [3:0]       head_active;
  logic [3:0][3:0]  head_bank;
  logic [3:0][6:0]  head_row;
  logic [3:0]       head_half;
  logic [3:0]       lane_pop;
  logic [3:0]       operand_half;
  logic [3:0][11:0] operand_forward;
  logic             pipeline_busy;
  logic [3:0]       read_owner;
  logic [3:0]       read_enable;
  logic [3:0][3:0]  read_bank;
  logic [3:0][6:0]  read_row;
  logic [3:0]       write_valid;
  logic [3:0][3:0]  write_bank;
  logic [3:0][6:0]  write_row;
  logic [3:0]       write_half;

  chol_bank_arbiter dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .abort           (1'b0),
    .head_valid      (head_valid),
    .head_active     (head_active),
    .head_bank       (head_bank),
    .head_row        (head_row),
    .head_half       (head_half),
    .lane_pop        (lane_pop),
    .operand_half    (operand_half),
    .operand_forward (operand_forward),
    .pipeline_busy   (pipeline_busy),
    .read_owner      (read_owner),
    .read_enable     (read_enable),
    .read_bank       (read_bank),
    .read_row        (read_row),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_row       (write_row),
    .write_half      (write_half)
  );

  // keep every update in the order the lanes receive them
  typedef struct {
    int lane;
    int group;
    bit active;
    int bank;
    int row;
    int half;
  } update_t;

  typedef int lanes_t [LANES];

  update_t updates [$];
  int      lane_queue [LANES][$];
  int      popped [LANES];
  int      groups;
  int      failures;
  string   revision;

  function automatic int word_of(input int bank, input int row, input int half);
    return 256 * bank + 2 * row + half;
  endfunction

  function automatic int entry_of(input int bank, input int row);
    return 128 * bank + row;
  endfunction

  task automatic report_error(input string text);
    failures++;
    $display("  error at cycle %0d: %s", cycle, text);
  endtask

  // queue one group, one word a lane, bank -1 for an empty slot
  task automatic push_group(input lanes_t banks, input lanes_t rows, input lanes_t halves);
    for (int lane = 0; lane < LANES; lane++) begin
      update_t update;
      update.lane = lane;
      update.group = groups;
      update.active = (banks[lane] >= 0);
      update.bank = (banks[lane] >= 0) ? banks[lane] : 0;
      update.row = rows[lane];
      update.half = halves[lane];
      lane_queue[lane].push_back(updates.size());
      updates.push_back(update);
    end
    groups++;
  endtask

  // drive each lane's oldest update
  int head_id [LANES];

  task automatic drive_heads();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_queue[lane].size() > 0) begin
        update_t update;
        head_id[lane] = lane_queue[lane][0];
        update = updates[head_id[lane]];
        head_valid[lane] = 1'b1;
        head_active[lane] = update.active;
        head_bank[lane] = 4'(update.bank);
        head_row[lane] = 7'(update.row);
        head_half[lane] = 1'(update.half);
      end else begin
        head_id[lane] = -1;
        head_valid[lane] = 1'b0;
        head_active[lane] = 1'b0;
        head_bank[lane] = '0;
        head_row[lane] = '0;
        head_half[lane] = 1'b0;
      end
    end
  endtask

  // record the heads and the operand selects of every cycle
  int          head_history [MAX_CYCLES][LANES];
  logic [11:0] forward_history [MAX_CYCLES][LANES];
  logic        half_history [MAX_CYCLES][LANES];
  logic        read_history [MAX_CYCLES][LANES];

  // follow each issued update through the lane datapath
  int issue_cycle [$];
  int result [$];
  int last_update [int];
  int writes_edge [int][$];
  int writes_value [int][$];
  int expected_value [int];
  int entry_write_edge [int][$];
  int bank_entry_issue [int];
  int forwarded [3];
  int bank_reads;

  function automatic int read_word(input int word, input int edge_cycle);
    int value;
    value = 0;
    if (writes_edge.exists(word)) begin
      foreach (writes_edge[word][index]) begin
        if (writes_edge[word][index] < edge_cycle) begin
          value = writes_value[word][index];
        end
      end
    end
    return value;
  endfunction

  // Take an update whose write leaves stage W now, so it was issued five cycles ago. Its operand
  // is the sum that the select two cycles after issue names, or the bank word at the read edge.
  task automatic follow_write(input int lane);
    int      issued_at;
    int      id;
    int      word;
    int      entry;
    int      operand;
    int      previous;
    int      distance;
    logic [11:0] expected_forward;
    update_t update;
    issued_at = cycle - 5;
    id = head_history[issued_at][lane];
    if ((id < 0) || !updates[id].active) begin
      report_error($sformatf("lane %0d writes with no active update issued at cycle %0d", lane, issued_at));
      return;
    end
    update = updates[id];
    if (issue_cycle[id] >= 0) begin
      report_error($sformatf("update %0d issued twice", id));
      return;
    end
    issue_cycle[id] = issued_at;
    word = word_of(update.bank, update.row, update.half);
    entry = entry_of(update.bank, update.row);
    if ((write_bank[lane] != 4'(update.bank)) || (write_row[lane] != 7'(update.row))
        || (write_half[lane] != 1'(update.half))) begin
      report_error($sformatf("lane %0d writes bank %0d row %0d half %0d for update %0d", lane, write_bank[lane],
                             write_row[lane], write_half[lane], id));
    end
    if (half_history[issued_at + 2][lane] != 1'(update.half)) begin
      report_error($sformatf("lane %0d operand half wrong for update %0d", lane, id));
    end

    // keep one entry per bank in each issue cycle
    if (bank_entry_issue.exists(issued_at * 16 + update.bank)) begin
      if (bank_entry_issue[issued_at * 16 + update.bank] != entry) begin
        report_error($sformatf("two entries of bank %0d issued in cycle %0d", update.bank, issued_at));
      end
    end
    bank_entry_issue[issued_at * 16 + update.bank] = entry;

    // find the operand from the last update of the word
    expected_forward = '0;
    distance = 1000;
    if (last_update.exists(word)) begin
      previous = last_update[word];
      distance = issued_at - issue_cycle[previous];
      if (distance <= 2) begin
        report_error($sformatf("update %0d issued %0d cycles after update %0d of its word", id, distance, previous));
      end else if (distance <= 5) begin
        expected_forward[4 * (distance - 3) + updates[previous].lane] = 1'b1;
      end
    end
    if (forward_history[issued_at + 2][lane] !== expected_forward) begin
      report_error($sformatf("update %0d at distance %0d selects %03h, expected %03h", id, distance,
                             forward_history[issued_at + 2][lane], expected_forward));
    end
    if (read_history[issued_at][lane] !== (expected_forward == 12'd0)) begin
      report_error($sformatf("update %0d read enable %0b", id, read_history[issued_at][lane]));
    end
    if (expected_forward != 12'd0) begin
      operand = result[previous];
      forwarded[distance - 3]++;
    end else begin
      bank_reads++;
      if (entry_write_edge.exists(entry)) begin
        foreach (entry_write_edge[entry][index]) begin
          if (entry_write_edge[entry][index] == issued_at + 1) begin
            report_error($sformatf("update %0d reads entry %0d at the edge of its write", id, entry));
          end
        end
      end
      operand = read_word(word, issued_at + 1);
    end

    // add in an order-sensitive way, so that a swapped or lost update changes the word
    result[id] = operand * 31 + id + 1;
    writes_edge[word].push_back(issued_at + 6);
    writes_value[word].push_back(result[id]);
    entry_write_edge[entry].push_back(issued_at + 6);
    last_update[word] = id;
  endtask

  // sample the outputs in the middle of each cycle
  bit         running;
  logic [3:0] pop_sampled;

  always @(negedge clk) begin
    pop_sampled = lane_pop;
    if (running) begin
      for (int lane = 0; lane < LANES; lane++) begin
        head_history[cycle][lane] = head_id[lane];
        forward_history[cycle][lane] = operand_forward[lane];
        half_history[cycle][lane] = operand_half[lane];
        read_history[cycle][lane] = read_enable[lane];
      end

      // expect one row per bank, and every read on a row that an owner drives
      for (int lane = 0; lane < LANES; lane++) begin
        bit driven;
        driven = 1'b0;
        for (int other = 0; other < LANES; other++) begin
          if (read_owner[other] && (read_bank[other] == read_bank[lane])) begin
            if (read_owner[lane] && (read_row[other] != read_row[lane])) begin
              report_error($sformatf("lanes %0d and %0d drive bank %0d with two rows", other, lane, read_bank[lane]));
            end
            driven = driven || (read_row[other] == read_row[lane]);
          end
        end
        if (read_enable[lane] && !driven) begin
          report_error($sformatf("lane %0d reads bank %0d with no owner on its row", lane, read_bank[lane]));
        end
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (write_valid[lane]) begin
          follow_write(lane);
        end
      end

      // Check every bank read, also one of a lane that then does not issue, against the writes
      // issued so far. A write at the read edge was issued five cycles ago and is known by now.
      for (int lane = 0; lane < LANES; lane++) begin
        if (read_enable[lane]) begin
          int entry;
          entry = entry_of(int'(read_bank[lane]), int'(read_row[lane]));
          if (entry_write_edge.exists(entry)) begin
            foreach (entry_write_edge[entry][index]) begin
              if (entry_write_edge[entry][index] == cycle + 1) begin
                report_error($sformatf("lane %0d reads entry %0d at the edge of its write", lane, entry));
              end
            end
          end
        end
      end
    end
  end

  // pop after each edge, then present the new heads
  always @(posedge clk) begin
    #0.1;
    if (running) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (pop_sampled[lane]) begin
          if (lane_queue[lane].size() == 0) begin
            report_error($sformatf("lane %0d pops an empty queue", lane));
          end else begin
            void'(lane_queue[lane].pop_front());
            popped[lane]++;
          end
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int other = 0; other < LANES; other++) begin
          if (popped[lane] > popped[other] + 1) begin
            report_error($sformatf("lane %0d is %0d groups ahead of lane %0d", lane, popped[lane] - popped[other],
                                   other));
          end
        end
      end
    end
    drive_heads();
  end

  // wait until every queue is empty and no update is in flight
  task automatic drain();
    int waited;
    waited = 0;
    while ((lane_queue[0].size() + lane_queue[1].size() + lane_queue[2].size() + lane_queue[3].size() > 0)
           || pipeline_busy) begin
      @(negedge clk);
      waited++;
      if (waited > 5000) begin
        report_error("the lanes do not drain");
        return;
      end
    end
    repeat (8) @(negedge clk);
  endtask

  // reset the arbiter between episodes, which puts its pointer back on lane 0
  task automatic reset_arbiter();
    @(posedge clk);
    #0.05;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #0.05;
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  // run one directed episode and compare its issue cycles with the table of the revision
  task automatic episode(input string name, input lanes_t banks[$], input lanes_t rows[$], input lanes_t halves[$],
                         input lanes_t expected_a[$], input lanes_t expected_b[$]);
    int    first;
    int    start;
    int    errors_before;
    string seen;
    string wanted;
    bit    matched;
    errors_before = failures;
    first = updates.size();
    @(posedge clk);
    #0.05;
    foreach (banks[group]) begin
      push_group(banks[group], rows[group], halves[group]);
    end
    start = cycle;
    drain();
    matched = 1'b1;
    seen = "";
    wanted = "";
    foreach (banks[group]) begin
      seen = {seen, " |"};
      wanted = {wanted, " |"};
      for (int lane = 0; lane < LANES; lane++) begin
        int id;
        int expected;
        id = first + LANES * group + lane;
        expected = (revision == "A") ? expected_a[group][lane] : expected_b[group][lane];
        seen = {seen, $sformatf(" %0d", issue_cycle[id] - start)};
        wanted = {wanted, $sformatf(" %0d", expected)};
        if ((issue_cycle[id] - start) != expected) begin
          matched = 1'b0;
        end
      end
    end
    $display("  %s: issue cycles by group, lanes 0 to 3:%s", name, seen);
    if (!matched) begin
      report_error($sformatf("%s: revision %s issues at%s", name, revision, wanted));
    end
    $display("%s %s", (failures == errors_before) ? "PASS" : "FAIL", name);
  endtask

  // check every word against its updates in group order
  task automatic check_words(input string name);
    int errors_before;
    int checked;
    errors_before = failures;
    checked = 0;
    foreach (updates[id]) begin
      if (updates[id].active && (issue_cycle[id] < 0)) begin
        report_error($sformatf("%s: update %0d of lane %0d never issued", name, id, updates[id].lane));
      end
    end
    foreach (expected_value[word]) begin
      int value;
      value = last_update.exists(word) ? result[last_update[word]] : 0;
      if (value != expected_value[word]) begin
        report_error($sformatf("%s: bank %0d row %0d half %0d is %08h, expected %08h", name, word / 256,
                               (word % 256) / 2, word % 2, value, expected_value[word]));
      end
      checked++;
    end
    $display("%s %s: %0d words hold their sums in group order", (failures == errors_before) ? "PASS" : "FAIL", name,
             checked);
  endtask

  // fold the updates of each word in the order the groups were queued
  task automatic expect_words();
    expected_value.delete();
    foreach (updates[id]) begin
      if (updates[id].active) begin
        int word;
        word = word_of(updates[id].bank, updates[id].row, updates[id].half);
        if (!expected_value.exists(word)) begin
          expected_value[word] = 0;
        end
        expected_value[word] = expected_value[word] * 31 + id + 1;
      end
    end
  endtask

  // queue random groups with few banks and rows, so that conflicts and repeated words are frequent
  task automatic random_groups(output int cycles);
    int start;
    int made;
    start = cycle;
    made = 0;
    while (made < RANDOM_GROUPS) begin
      lanes_t banks;
      lanes_t rows;
      lanes_t halves;
      @(posedge clk);
      #0.05;
      if ((lane_queue[0].size() < 4) && (lane_queue[1].size() < 4) && (lane_queue[2].size() < 4)
          && (lane_queue[3].size() < 4) && ($urandom_range(0, 9) != 0)) begin
        for (int lane = 0; lane < LANES; lane++) begin
          bit repeated;
          do begin
            banks[lane] = ($urandom_range(0, 4) == 0) ? -1 : $urandom_range(0, 3);
            rows[lane] = 100 + $urandom_range(0, 2);
            halves[lane] = $urandom_range(0, 1);
            repeated = 1'b0;
            for (int other = 0; other < lane; other++) begin
              if ((banks[lane] >= 0) && (banks[other] == banks[lane]) && (rows[other] == rows[lane])
                  && (halves[other] == halves[lane])) begin
                repeated = 1'b1;
              end
            end
          end while (repeated);
        end
        push_group(banks, rows, halves);
        made++;
      end
    end
    drain();
    cycles = cycle - start;
  endtask

  // run the episodes
  initial begin
    int seed;
    int random_cycles;
    failures = 0;
    groups = 0;
    running = 1'b0;
    cycle = 0;
    popped = '{0, 0, 0, 0};
    if (!$value$plusargs("revision=%s", revision)) begin
      revision = "B";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int id = 0; id < 8 * RANDOM_GROUPS + 64; id++) begin
      issue_cycle.push_back(-1);
      result.push_back(0);
    end
    $display("bank arbiter testbench, expecting revision %s, seed %0d", revision, seed);

    // reset
    rst_n = 1'b0;
    drive_heads();
    repeat (4) @(posedge clk);
    #0.05;
    rst_n = 1'b1;
    running = 1'b1;
    repeat (2) @(negedge clk);

    // Lane 1 loses bank 1 to lane 0. Revision A holds every lane for the cycle, revision B only
    // lane 1, which issues in the next cycle while the others go on.
    episode("one_loser",
            '{'{1, 1, 2, 3}, '{4, 5, 6, 7}, '{8, 9, 10, 11}},
            '{'{1, 2, 1, 1}, '{1, 1, 1, 1}, '{1, 1, 1, 1}},
            '{'{0, 0, 0, 0}, '{0, 0, 0, 0}, '{0, 0, 0, 0}},
            '{'{0, 1, 0, 0}, '{2, 2, 2, 2}, '{3, 3, 3, 3}},
            '{'{0, 1, 0, 0}, '{1, 2, 1, 1}, '{2, 3, 2, 2}});

    // Lanes 0 and 1 meet again. Revision B's pointer now names lane 1, so lane 0 loses.
    episode("pointer_on_loser",
            '{'{1, 1, 2, 3}},
            '{'{3, 4, 3, 3}},
            '{'{0, 0, 0, 0}},
            '{'{0, 1, 0, 0}},
            '{'{1, 0, 0, 0}});

    // The pointer moved to lane 0, which beats lane 2, and then to lane 2.
    episode("pointer_to_two",
            '{'{1, 4, 1, 6}},
            '{'{5, 5, 6, 5}},
            '{'{0, 0, 0, 0}},
            '{'{0, 0, 1, 0}},
            '{'{0, 0, 1, 0}});

    // From lane 2 the order is 2, 3, 0, 1: lane 2 beats lane 1 and lane 3 beats lane 0.
    episode("pointer_wraps",
            '{'{2, 1, 1, 2}},
            '{'{7, 7, 8, 8}},
            '{'{0, 0, 0, 0}},
            '{'{0, 0, 1, 1}},
            '{'{1, 1, 0, 0}});

    // Lane 1 loses its word W of group 0 and lane 0 reaches W in group 1. The older update
    // must go first and the younger one must take its sum by forwarding at distance 3.
    reset_arbiter();
    episode("same_word_after_loss",
            '{'{1, 1, 2, 3}, '{1, 4, 5, 6}, '{7, 8, 9, 10}},
            '{'{9, 10, 9, 9}, '{10, 9, 9, 9}, '{9, 9, 9, 9}},
            '{'{0, 0, 0, 0}, '{0, 0, 0, 0}, '{0, 0, 0, 0}},
            '{'{0, 1, 0, 0}, '{4, 2, 2, 2}, '{5, 5, 5, 5}},
            '{'{0, 1, 0, 0}, '{4, 2, 1, 1}, '{5, 4, 4, 4}});

    // Lane 1 is held alone for the sum of word Z while the other lanes go on. Word X then gets
    // an update from lane 1 in group 2 and from lane 0 in group 3, and lane 0 must not pass
    // lane 1 on it, so it takes lane 1's sum by forwarding.
    episode("held_lane_keeps_order",
            '{'{4, 5, 1, 6}, '{7, 1, 8, 9}, '{10, 2, 11, 12}, '{2, 13, 14, 15}},
            '{'{15, 15, 15, 15}, '{15, 15, 15, 15}, '{15, 15, 15, 15}, '{15, 15, 15, 15}},
            '{'{0, 0, 0, 0}, '{0, 0, 0, 0}, '{0, 0, 0, 0}, '{0, 0, 0, 0}},
            '{'{0, 0, 0, 0}, '{1, 3, 1, 1}, '{4, 4, 4, 4}, '{7, 5, 5, 5}},
            '{'{0, 0, 0, 0}, '{1, 3, 1, 1}, '{3, 4, 3, 3}, '{7, 5, 4, 4}});

    // A lane behind and a lane ahead share one entry with both halves in one cycle.
    episode("merge_across_groups",
            '{'{1, 1, 2, 3}, '{1, 6, 4, 5}},
            '{'{13, 14, 13, 13}, '{14, 13, 13, 13}},
            '{'{0, 0, 0, 0}, '{1, 0, 0, 0}},
            '{'{0, 1, 0, 0}, '{2, 2, 2, 2}},
            '{'{0, 1, 0, 0}, '{1, 2, 1, 1}});

    // With the pointer on lane 1, lane 2 wants another entry of lane 1's bank and is ranked
    // between the two halves that lanes 1 and 3 want. Lane 3 still shares lane 1's entry.
    episode("merge_past_middle_lane",
            '{'{2, 1, 1, 1}},
            '{'{16, 16, 17, 16}},
            '{'{0, 0, 0, 1}},
            '{'{0, 0, 1, 0}},
            '{'{0, 0, 1, 0}});

    // Lanes 0 and 2 share one entry and lanes 1 and 3 another entry of the same bank, as two
    // columns of an update tile can. Both revisions need two issue cycles.
    episode("two_entries_one_bank",
            '{'{3, 3, 3, 3}},
            '{'{18, 19, 18, 19}},
            '{'{0, 0, 1, 1}},
            '{'{0, 1, 0, 1}},
            '{'{0, 1, 0, 1}});

    expect_words();
    check_words("directed");

    // random groups on four banks and three rows
    forwarded = '{0, 0, 0};
    bank_reads = 0;
    random_groups(random_cycles);
    $display("  random: %0d groups in %0d cycles, %0d bank reads, forwarded at distance 3, 4, 5: %0d, %0d, %0d",
             RANDOM_GROUPS, random_cycles, bank_reads, forwarded[0], forwarded[1], forwarded[2]);
    expect_words();
    check_words("random");

    if (failures == 0) begin
      $display("TEST PASS revision %s", revision);
    end else begin
      $display("TEST FAIL revision %s, %0d errors", revision, failures);
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    #(1.111 * (MAX_CYCLES - 10));
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
