// Control and stream unit testbench

module control_tb;
  import chol_pkg::*;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // stream ports
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic         done;
  logic         error;

  // unit connections, named as in the top
  logic        in_hold;
  logic        abort;
  logic        panel_allow;
  logic        desc_loading;
  logic [6:0]  panel_index;
  logic [5:0]  panel_pivots;
  logic [6:0]  panel_rows;
  logic        cfg_valid;
  logic [7:0]  cfg_count;
  logic [9:0]  cfg_map_words;
  logic        desc_valid;
  logic [6:0]  desc_index;
  logic [63:0] desc_data;
  logic        panel_done;
  logic        in_fault;
  logic        map_wr_valid;
  logic [8:0]  map_wr_addr;
  logic [31:0] map_wr_data;
  logic        pan_valid;
  logic        pan_ready;
  logic [5:0]  pan_column;
  logic [4:0]  pan_quad;
  logic [127:0] pan_data;
  logic [3:0]  pan_mask;
  logic        upd_start;
  logic        upd_set;
  logic [6:0]  upd_rows_below;
  logic [8:0]  upd_map_offset;
  logic [5:0]  upd_parent_pivots;
  logic [6:0]  upd_parent_rows;
  logic        upd_ready;
  logic        upd_done;
  logic        lanes_idle;
  logic        scatter_fault;
  logic        fac_start;
  logic        array_start;
  logic [5:0]  fac_pivots;
  logic [6:0]  fac_rows_below;
  logic        fac_set;
  logic        diag_done;
  logic        pivot_fault;
  logic        solve_done;
  logic        array_done;
  logic        out_start;
  logic [6:0]  out_index;
  logic [5:0]  out_pivots;
  logic [6:0]  out_rows_below;
  logic [10:0] out_first_column;
  logic        out_done;
  bank_mode_t  bank_mode;
  logic        clear_start;
  logic        clear_done;
  logic        rd_req;
  logic [10:0] rd_entry;
  logic        rd_gnt;
  logic        rd_valid;
  logic [63:0] rd_data;

  chol_stream_in u_stream_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .in_hold        (in_hold),
    .abort          (abort),
    .panel_allow    (panel_allow),
    .desc_loading   (desc_loading),
    .panel_index    (panel_index),
    .panel_pivots   (panel_pivots),
    .panel_rows     (panel_rows),
    .cfg_valid      (cfg_valid),
    .cfg_count      (cfg_count),
    .cfg_map_words  (cfg_map_words),
    .desc_valid     (desc_valid),
    .desc_index     (desc_index),
    .desc_data      (desc_data),
    .panel_done     (panel_done),
    .in_fault       (in_fault),
    .map_wr_valid   (map_wr_valid),
    .map_wr_addr    (map_wr_addr),
    .map_wr_data    (map_wr_data),
    .pan_valid      (pan_valid),
    .pan_ready      (pan_ready),
    .pan_column     (pan_column),
    .pan_quad       (pan_quad),
    .pan_data       (pan_data),
    .pan_mask       (pan_mask)
  );

  chol_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_hold            (in_hold),
    .abort              (abort),
    .panel_allow        (panel_allow),
    .desc_loading       (desc_loading),
    .panel_index        (panel_index),
    .panel_pivots       (panel_pivots),
    .panel_rows         (panel_rows),
    .cfg_valid          (cfg_valid),
    .cfg_count          (cfg_count),
    .cfg_map_words      (cfg_map_words),
    .desc_valid         (desc_valid),
    .desc_index         (desc_index),
    .desc_data          (desc_data),
    .panel_done         (panel_done),
    .in_fault           (in_fault),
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
    .fac_start          (fac_start),
    .array_start        (array_start),
    .fac_pivots         (fac_pivots),
    .fac_rows_below     (fac_rows_below),
    .fac_set            (fac_set),
    .diag_done          (diag_done),
    .pivot_fault        (pivot_fault),
    .solve_done         (solve_done),
    .array_done         (array_done),
    .out_start          (out_start),
    .out_index          (out_index),
    .out_pivots         (out_pivots),
    .out_rows_below     (out_rows_below),
    .out_first_column   (out_first_column),
    .out_done           (out_done),
    .bank_mode          (bank_mode),
    .clear_start        (clear_start),
    .clear_done         (clear_done),
    .done               (done),
    .error              (error)
  );

  chol_stream_out u_stream_out (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (1'b0),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tready     (m_axis_tready),
    .out_start         (out_start),
    .out_index         (out_index),
    .out_pivots        (out_pivots),
    .out_rows_below    (out_rows_below),
    .out_first_column  (out_first_column),
    .out_done          (out_done),
    .rd_req            (rd_req),
    .rd_entry          (rd_entry),
    .rd_gnt            (rd_gnt),
    .rd_valid          (rd_valid),
    .rd_data           (rd_data)
  );

  // settings of the current scenario
  int  errors = 0;
  int  cycle = 0;
  int  in_gap_percent = 20;
  int  out_stall_percent = 20;
  int  pan_stall_percent = 20;
  int  grant_refuse_percent = 30;
  int  pivot_fault_at = -1;
  int  scatter_fault_at = -1;
  bit  break_check = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // expected and observed events of one job
  typedef struct {
    int n;
    int r;
    int parent;
    int offset;
    int first_column;
  } descriptor_model_t;

  logic [128:0] in_beats [$];
  int           in_pointer = 0;
  logic [63:0]  expect_desc [$];
  logic [40:0]  expect_map [$];
  logic [143:0] expect_pan [$];
  logic [29:0]  expect_upd [$];
  logic [128:0] expect_out [$];
  logic [63:0]  seen_desc [$];
  logic [40:0]  seen_map [$];
  logic [143:0] seen_pan [$];
  logic [29:0]  seen_upd [$];
  logic [128:0] seen_out [$];
  int           in_fault_count = 0;
  int           abort_count = 0;
  int           out_start_count = 0;

  // panel word mask, as the packet format defines it
  function automatic logic [3:0] word_mask(int n, int front, int column, int quad);
    logic [3:0] mask;
    for (int l = 0; l < 4; l++) begin
      int row;
      row = 4 * quad + l;
      mask[l] = (row >= column) && (row < front) && !((n % 2 == 1) && (row == n));
    end
    return mask;
  endfunction

  // bank word that the read port model returns
  function automatic logic [31:0] bank_word(int supernode, int entry, int half);
    return {supernode[6:0], entry[10:0], 13'h0a5, half[0]};
  endfunction

  // s_axis driver
  always @(posedge clk) begin
    int next_pointer;
    if (!rst_n) begin
      s_axis_tvalid <= 1'b0;
      s_axis_tlast <= 1'b0;
      s_axis_tdata <= '0;
      in_pointer <= 0;
    end else begin
      next_pointer = in_pointer + ((s_axis_tvalid && s_axis_tready) ? 1 : 0);
      in_pointer <= next_pointer;
      if (s_axis_tvalid && !s_axis_tready) begin
        s_axis_tvalid <= 1'b1;
      end else if ((next_pointer < in_beats.size()) && ($urandom_range(99) >= in_gap_percent)) begin
        s_axis_tvalid <= 1'b1;
        {s_axis_tlast, s_axis_tdata} <= in_beats[next_pointer];
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // m_axis sink
  always @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= ($urandom_range(99) >= out_stall_percent);
      if (m_axis_tvalid && m_axis_tready) begin
        seen_out.push_back({m_axis_tlast, m_axis_tdata});
      end
    end
  end

  // Scatter stand-in: a tile stage that takes the next child once it has read the last one's
  // tiles, and lanes that drain for a while after it
  int tile_timer = 0;
  int drain_timer = 0;
  int fault_timer = 0;
  int lanes_busy = 0;
  int overlapped_starts = 0;

  assign upd_ready = (tile_timer == 0) && (fault_timer == 0);
  assign lanes_idle = (lanes_busy == 0) && (tile_timer == 0) && (drain_timer == 0) && (fault_timer == 0);

  always @(posedge clk) begin
    upd_done <= 1'b0;
    scatter_fault <= 1'b0;
    if (!rst_n) begin
      pan_ready <= 1'b0;
      tile_timer <= 0;
      drain_timer <= 0;
      fault_timer <= 0;
      lanes_busy <= 0;
    end else begin
      pan_ready <= ($urandom_range(99) >= pan_stall_percent);
      if (lanes_busy != 0) begin
        lanes_busy <= lanes_busy - 1;
      end
      if (pan_valid && pan_ready) begin
        seen_pan.push_back({pan_column, 1'b0, pan_quad, pan_mask, pan_data});
        lanes_busy <= 7;
      end
      if (map_wr_valid) begin
        seen_map.push_back({map_wr_addr, map_wr_data});
      end
      if (drain_timer != 0) begin
        drain_timer <= drain_timer - 1;
      end
      if (abort) begin
        tile_timer <= 0;
        drain_timer <= 0;
        fault_timer <= 0;
      end else if (upd_start) begin
        if (!upd_ready) begin
          $display("ERROR cycle %0d: upd_start while the tile stage is busy", cycle);
          errors++;
        end
        if (drain_timer > 1) begin
          overlapped_starts++;
        end
        seen_upd.push_back({upd_set, upd_rows_below, upd_map_offset, upd_parent_pivots, upd_parent_rows});
        tile_timer <= 3 + $urandom_range(15);
        if ((scatter_fault_at >= 0) && (int'(out_index) == scatter_fault_at)) begin
          tile_timer <= 0;
          fault_timer <= 3;
        end
      end else if (fault_timer == 1) begin
        scatter_fault <= 1'b1;
        fault_timer <= 0;
      end else if (fault_timer > 1) begin
        fault_timer <= fault_timer - 1;
      end else if (tile_timer == 1) begin
        tile_timer <= 0;
        drain_timer <= 3 + $urandom_range(8);
      end else if (tile_timer > 1) begin
        tile_timer <= tile_timer - 1;
      end else if (drain_timer == 1) begin
        upd_done <= 1'b1;
      end
    end
  end

  // diagonal unit and array stand-ins
  int diag_timer = 0;
  int solve_timer = 0;
  int array_timer = 0;

  always @(posedge clk) begin
    diag_done <= 1'b0;
    pivot_fault <= 1'b0;
    solve_done <= 1'b0;
    array_done <= 1'b0;
    if (!rst_n || abort) begin
      diag_timer <= 0;
      solve_timer <= 0;
      array_timer <= 0;
    end else begin
      if (fac_start) begin
        diag_timer <= 10 + $urandom_range(30);
      end else if (diag_timer == 1) begin
        diag_timer <= 0;
        if (int'(out_index) == pivot_fault_at) begin
          pivot_fault <= 1'b1;
        end else begin
          diag_done <= 1'b1;
          if (solve_timer < 0) begin
            solve_timer <= 3;
          end
        end
      end else if (diag_timer > 1) begin
        diag_timer <= diag_timer - 1;
      end

      if (array_start) begin
        solve_timer <= -1;
        array_timer <= -1;
      end else if (solve_timer == 1) begin
        solve_done <= 1'b1;
        solve_timer <= 0;
        array_timer <= 200 + $urandom_range(100);
      end else if (solve_timer > 1) begin
        solve_timer <= solve_timer - 1;
      end

      if (array_timer == 1) begin
        array_done <= 1'b1;
        array_timer <= 0;
      end else if (array_timer > 1) begin
        array_timer <= array_timer - 1;
      end
    end
  end

  // bank clear and compute read port stand-ins
  int          clear_timer = 0;
  logic        grant_allow;
  logic [1:0]  read_pipe_valid;
  logic [63:0] read_pipe_data [2];

  assign rd_gnt = rd_req && grant_allow;
  assign rd_valid = read_pipe_valid[1];
  assign rd_data = read_pipe_data[1];

  always @(posedge clk) begin
    clear_done <= 1'b0;
    if (!rst_n) begin
      clear_timer <= 0;
      read_pipe_valid <= 2'b00;
      grant_allow <= 1'b0;
    end else begin
      grant_allow <= ($urandom_range(99) >= grant_refuse_percent);
      if (clear_start) begin
        if (bank_mode != BANK_MODE_CLEAR) begin
          $display("ERROR cycle %0d: clear started outside clear mode", cycle);
          errors++;
        end
        clear_timer <= 128;
      end else if (clear_timer == 1) begin
        clear_done <= 1'b1;
        clear_timer <= 0;
      end else if (clear_timer > 1) begin
        clear_timer <= clear_timer - 1;
      end

      if (rd_req && rd_gnt && (bank_mode != BANK_MODE_COMPUTE)) begin
        $display("ERROR cycle %0d: factor read outside compute mode", cycle);
        errors++;
      end
      read_pipe_valid <= {read_pipe_valid[0], rd_req && rd_gnt};
      read_pipe_data[0] <= {bank_word(out_index, rd_entry, 1), bank_word(out_index, rd_entry, 0)};
      read_pipe_data[1] <= read_pipe_data[0];
    end
  end

  // port and level rules that hold in every cycle
  logic in_hold_before = 1'b1;
  logic [1:0] reset_before = 2'b11;
  logic at_packet_start = 1'b1;
  bit   check_panel_gate = 1'b0;
  int   config_count = 0;
  int   job_configs = 0;
  logic panel_allow_before = 1'b0;
  logic m_valid_before = 1'b0;
  logic m_ready_before = 1'b0;
  logic [128:0] m_beat_before;

  always @(posedge clk) begin
    in_hold_before <= in_hold;
    reset_before <= {reset_before[0], !rst_n};
    if (cfg_valid) begin
      config_count++;
    end
    panel_allow_before <= panel_allow;
    m_valid_before <= m_axis_tvalid;
    m_ready_before <= m_axis_tready;
    m_beat_before <= {m_axis_tlast, m_axis_tdata};
    if (in_fault) begin
      in_fault_count++;
    end
    if (abort) begin
      abort_count++;
    end
    if (out_start) begin
      out_start_count++;
    end
    if (desc_valid) begin
      seen_desc.push_back(desc_data);
    end
    if (rst_n) begin
      if (panel_allow && !panel_allow_before && !lanes_idle) begin
        $display("ERROR cycle %0d: panel allowed while the lanes are busy", cycle);
        errors++;
      end
      if (done && error) begin
        $display("ERROR cycle %0d: done and error both high", cycle);
        errors++;
      end
      if (s_axis_tready && in_hold_before) begin
        $display("ERROR cycle %0d: s_axis_tready high after in_hold", cycle);
        errors++;
      end
      if (m_valid_before && !m_ready_before && (!m_axis_tvalid || ({m_axis_tlast, m_axis_tdata} !== m_beat_before))) begin
        $display("ERROR cycle %0d: m_axis beat changed before it was accepted", cycle);
        errors++;
      end
    end else if (reset_before[1]) begin
      if (s_axis_tready || m_axis_tvalid || done || error) begin
        $display("ERROR cycle %0d: port active in reset", cycle);
        errors++;
      end
    end
  end

  // a panel header is taken only while the sequencer allows it
  always @(posedge clk) begin
    if (!rst_n) begin
      at_packet_start <= 1'b1;
    end else if (s_axis_tvalid && s_axis_tready) begin
      at_packet_start <= s_axis_tlast;
      if (check_panel_gate && at_packet_start && (s_axis_tdata[3:0] == PACKET_PANEL)
          && (!panel_allow_before || (panel_index != s_axis_tdata[14:8]))) begin
        $display("ERROR cycle %0d: panel header %0d taken while not allowed", cycle, s_axis_tdata[14:8]);
        errors++;
      end
    end
  end

  // job builder
  function automatic logic [63:0] pack_descriptor(descriptor_model_t d);
    return {24'd0, d.first_column[10:0], d.offset[8:0], d.parent[6:0], d.r[6:0], d.n[5:0]};
  endfunction

  task automatic add_beat(logic last, logic [127:0] data);
    in_beats.push_back({last, data});
  endtask

  task automatic clear_logs();
    expect_desc.delete();
    expect_map.delete();
    expect_pan.delete();
    expect_upd.delete();
    expect_out.delete();
    seen_desc.delete();
    seen_map.delete();
    seen_pan.delete();
    seen_upd.delete();
    seen_out.delete();
  endtask

  task automatic build_job(int count, descriptor_model_t d[], int map_words);
    logic [127:0] beat;
    int           set_busy [2];
    int           set_child [2];
    descriptor_model_t set_descriptor [2];
    logic [31:0]  map [];

    job_configs = config_count;
    // configuration
    add_beat(1'b1, {96'd0, 6'd0, map_words[9:0], count[7:0], 4'd0, PACKET_CONFIG});

    // descriptors, two a beat
    add_beat(1'b0, {124'd0, PACKET_DESCRIPTORS});
    for (int b = 0; b < (count + 1) / 2; b++) begin
      beat[63:0] = pack_descriptor(d[2 * b]);
      expect_desc.push_back(beat[63:0]);
      if (2 * b + 1 < count) begin
        beat[127:64] = pack_descriptor(d[2 * b + 1]);
        expect_desc.push_back(beat[127:64]);
      end else begin
        beat[127:64] = {$urandom, $urandom};
      end
      add_beat(b == (count + 1) / 2 - 1, beat);
    end

    // index map, four words a beat
    map = new[map_words];
    add_beat(map_words == 0, {124'd0, PACKET_INDEX_MAP});
    for (int b = 0; b < (map_words + 3) / 4; b++) begin
      for (int l = 0; l < 4; l++) begin
        beat[32 * l +: 32] = $urandom;
        if (4 * b + l < map_words) begin
          expect_map.push_back({9'(4 * b + l), beat[32 * l +: 32]});
        end
      end
      add_beat(b == (map_words + 3) / 4 - 1, beat);
    end

    // panels, scatters and factor packets in supernode order
    set_busy = '{0, 0};
    for (int s = 0; s < count; s++) begin
      int padded;
      int front;
      int quads;
      padded = d[s].n + (d[s].n % 2);
      front = padded + d[s].r;
      quads = (front + 3) / 4;
      for (int pass = 0; pass < 2; pass++) begin
        int pick;
        pick = -1;
        for (int k = 0; k < 2; k++) begin
          if (set_busy[k] != 0 && set_descriptor[k].parent == s && (pick < 0 || set_child[k] < set_child[pick])) begin
            pick = k;
          end
        end
        if (pick >= 0) begin
          expect_upd.push_back({pick[0], set_descriptor[pick].r[6:0], set_descriptor[pick].offset[8:0],
                                d[s].n[5:0], front[6:0]});
          set_busy[pick] = 0;
        end
      end
      if (d[s].r > 0) begin
        int k;
        k = (set_busy[0] != 0) ? 1 : 0;
        set_busy[k] = 1;
        set_child[k] = s;
        set_descriptor[k] = d[s];
      end

      add_beat(1'b0, {113'd0, s[6:0], 4'd0, PACKET_PANEL});
      for (int j = 0; j < d[s].n; j++) begin
        for (int q = 0; q < quads; q++) begin
          logic [3:0] mask;
          beat = {$urandom, $urandom, $urandom, $urandom};
          mask = word_mask(d[s].n, front, j, q);
          expect_pan.push_back({6'(j), 1'b0, 5'(q), mask, beat});
          add_beat((j == d[s].n - 1) && (q == quads - 1), beat);
        end
      end

      beat = {64'd0, 21'd0, d[s].first_column[10:0], 4'd0, d[s].r[6:0], d[s].n[5:0], s[6:0], 4'd0, PACKET_FACTOR};
      expect_out.push_back({1'b0, beat});
      for (int j = 0; j < d[s].n; j++) begin
        for (int q = 0; q < quads; q++) begin
          logic [3:0] mask;
          mask = word_mask(d[s].n, front, j, q);
          for (int l = 0; l < 4; l++) begin
            int row;
            row = 4 * q + l;
            beat[32 * l +: 32] = mask[l] ? bank_word(s, int'(entry_index(6'(row / 2), 7'(j))), row % 2) : 32'd0;
          end
          expect_out.push_back({(j == d[s].n - 1) && (q == quads - 1), beat});
        end
      end
    end
  endtask

  // compare what the units produced with the job
  task automatic compare_logs(string name);
    int mismatches;
    mismatches = 0;
    if (break_check && expect_out.size() > 2) begin
      expect_out[2][5] = ~expect_out[2][5];
    end
    if (seen_desc.size() != expect_desc.size()) mismatches++;
    if (seen_map.size() != expect_map.size()) mismatches++;
    if (seen_pan.size() != expect_pan.size()) mismatches++;
    if (seen_upd.size() != expect_upd.size()) mismatches++;
    if (seen_out.size() != expect_out.size()) mismatches++;
    for (int i = 0; i < seen_desc.size() && i < expect_desc.size(); i++) begin
      if (seen_desc[i] !== expect_desc[i]) mismatches++;
    end
    for (int i = 0; i < seen_map.size() && i < expect_map.size(); i++) begin
      if (seen_map[i] !== expect_map[i]) mismatches++;
    end
    for (int i = 0; i < seen_pan.size() && i < expect_pan.size(); i++) begin
      if (seen_pan[i] !== expect_pan[i]) begin
        if (mismatches < 4) $display("  panel beat %0d: got %h expected %h", i, seen_pan[i], expect_pan[i]);
        mismatches++;
      end
    end
    for (int i = 0; i < seen_upd.size() && i < expect_upd.size(); i++) begin
      if (seen_upd[i] !== expect_upd[i]) begin
        $display("  update %0d: got %h expected %h", i, seen_upd[i], expect_upd[i]);
        mismatches++;
      end
    end
    for (int i = 0; i < seen_out.size() && i < expect_out.size(); i++) begin
      if (seen_out[i] !== expect_out[i]) begin
        if (mismatches < 8) $display("  factor beat %0d: got %h expected %h", i, seen_out[i], expect_out[i]);
        mismatches++;
      end
    end
    $display("  %s: %0d descriptors, %0d map words, %0d panel beats, %0d updates, %0d factor beats, %0d mismatches",
             name, seen_desc.size(), seen_map.size(), seen_pan.size(), seen_upd.size(), seen_out.size(), mismatches);
    if (mismatches != 0) begin
      $display("ERROR %s: %0d mismatches", name, mismatches);
      errors++;
    end
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // wait until the job ends with done or error and the stream is idle again
  task automatic wait_outcome(string name, bit expect_error, int limit);
    int waited;
    waited = 0;
    while ((config_count == job_configs) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (2) @(posedge clk);
    while (!(done || error) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    while ((in_hold || (in_pointer < in_beats.size())) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $display("ERROR %s: no outcome after %0d cycles (done %0b, error %0b, beats %0d of %0d)",
               name, limit, done, error, in_pointer, in_beats.size());
      errors++;
    end else if (error != expect_error || done == expect_error) begin
      $display("ERROR %s: done %0b error %0b, expected error %0b", name, done, error, expect_error);
      errors++;
    end else begin
      $display("  %s: %s after %0d cycles", name, error ? "error" : "done", waited);
    end
  endtask

  // small root job used after every fault
  task automatic run_recovery(string name);
    descriptor_model_t d [];
    d = new[1];
    d[0] = '{n: 3, r: 0, parent: 0, offset: 0, first_column: 100};
    clear_logs();
    build_job(1, d, 0);
    wait_outcome({name, " recovery"}, 1'b0, 20000);
    compare_logs({name, " recovery"});
  endtask

  // one faulty stream, then a clean job
  task automatic run_fault(string name, bit expect_error, int expect_in_fault);
    int faults_before;
    int aborts_before;
    faults_before = in_fault_count;
    aborts_before = abort_count;
    wait_outcome(name, expect_error, 20000);
    if (expect_error && (abort_count - aborts_before != 1)) begin
      $display("ERROR %s: %0d aborts", name, abort_count - aborts_before);
      errors++;
    end
    if (in_fault_count - faults_before != expect_in_fault) begin
      $display("ERROR %s: %0d stream faults, expected %0d", name, in_fault_count - faults_before, expect_in_fault);
      errors++;
    end
    run_recovery(name);
  endtask

  // scenarios
  initial begin
    descriptor_model_t d [];
    int start_cycle;
    int reads;
    int packets_before;
    int starts_before;

    if ($test$plusargs("break_check")) begin
      break_check = 1'b1;
    end

    // reset, with a beat offered during reset and the clear
    $display("control_tb: reset");
    add_beat(1'b1, {96'd0, 6'd0, 10'd0, 8'd1, 4'd0, PACKET_CONFIG});
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    for (int i = 0; i < 100; i++) begin
      @(posedge clk);
      if (s_axis_tready || done || error) begin
        $display("ERROR: stream ready or status high during the reset clear");
        errors++;
        break;
      end
    end
    // the lone configuration starts a job whose descriptors never come
    wait_cycles(200);
    if (in_pointer != 1 || in_hold || panel_allow) begin
      $display("ERROR: configuration after the reset clear not taken");
      errors++;
    end
    rst_n <= 1'b0;
    repeat (8) @(posedge clk);
    in_beats.delete();
    @(posedge clk);
    rst_n <= 1'b1;

    // two update sets in use, odd pivot counts, short index map beat
    $display("control_tb: job with two pending updates");
    check_panel_gate = 1'b1;
    d = new[4];
    d[0] = '{n: 3, r: 5, parent: 2, offset: 0, first_column: 0};
    d[1] = '{n: 2, r: 3, parent: 2, offset: 2, first_column: 3};
    d[2] = '{n: 2, r: 6, parent: 3, offset: 3, first_column: 5};
    d[3] = '{n: 6, r: 0, parent: 0, offset: 0, first_column: 7};
    clear_logs();
    build_job(4, d, 5);
    starts_before = overlapped_starts;
    wait_outcome("two pending", 1'b0, 40000);
    compare_logs("two pending");
    $display("  two pending: %0d child started while the last one drained", overlapped_starts - starts_before);
    if (overlapped_starts - starts_before != 1) begin
      $display("ERROR two pending: the second child of supernode 2 did not start while the first drained");
      errors++;
    end

    // the sizes of the workload supernode, then an odd root that fills 32 columns
    $display("control_tb: n = 15, r = 60 and a 31-column root");
    d = new[2];
    d[0] = '{n: 15, r: 60, parent: 1, offset: 0, first_column: 0};
    d[1] = '{n: 31, r: 0, parent: 0, offset: 0, first_column: 15};
    clear_logs();
    build_job(2, d, 15);
    wait_outcome("large", 1'b0, 60000);
    compare_logs("large");

    // the read port alone sets the factor packet pace
    $display("control_tb: factor packet pace with a ready sink and free read port");
    out_stall_percent = 0;
    grant_refuse_percent = 0;
    d = new[2];
    d[0] = '{n: 32, r: 56, parent: 1, offset: 0, first_column: 0};
    d[1] = '{n: 2, r: 0, parent: 0, offset: 0, first_column: 32};
    clear_logs();
    build_job(2, d, 14);
    @(posedge out_start);
    start_cycle = cycle;
    @(posedge out_done);
    reads = 0;
    for (int j = 0; j < 32; j++) begin
      reads += 44 - j / 2;
    end
    $display("  pace: %0d beats and %0d reads in %0d cycles", 1 + 32 * 22, reads, cycle - start_cycle);
    if (cycle - start_cycle > reads + 32 + 40) begin
      $display("ERROR pace: more than one cycle a read");
      errors++;
    end
    wait_outcome("pace", 1'b0, 60000);
    compare_logs("pace");
    out_stall_percent = 20;
    grant_refuse_percent = 30;

    check_panel_gate = 1'b0;

    // stream framing faults
    $display("control_tb: packets that are discarded while idle");
    clear_logs();
    add_beat(1'b0, {124'd0, PACKET_DESCRIPTORS});
    add_beat(1'b1, {128'd0});
    add_beat(1'b1, {124'd0, PACKET_PANEL});
    run_recovery("idle discard");

    $display("control_tb: configuration faults");
    job_configs = config_count;
    add_beat(1'b1, {96'd0, 6'd0, 10'd0, 8'd0, 4'd0, PACKET_CONFIG});
    run_fault("count zero", 1'b1, 1);
    job_configs = config_count;
    add_beat(1'b1, {96'd0, 6'd0, 10'd0, 8'd129, 4'd0, PACKET_CONFIG});
    run_fault("count 129", 1'b1, 1);
    job_configs = config_count;
    add_beat(1'b1, {96'd0, 6'd0, 10'd513, 8'd1, 4'd0, PACKET_CONFIG});
    run_fault("map words 513", 1'b1, 1);
    job_configs = config_count;
    add_beat(1'b0, {96'd0, 6'd0, 10'd0, 8'd1, 4'd0, PACKET_CONFIG});
    add_beat(1'b1, {128'd0});
    run_fault("configuration without tlast", 1'b1, 1);

    $display("control_tb: packet order and length faults");
    d = new[2];
    d[0] = '{n: 2, r: 2, parent: 1, offset: 0, first_column: 0};
    d[1] = '{n: 4, r: 0, parent: 0, offset: 0, first_column: 2};

    build_job(2, d, 1);
    in_beats[in_pointer + 1][3:0] = PACKET_PANEL;
    run_fault("panel header instead of descriptors", 1'b1, 1);

    build_job(2, d, 1);
    in_beats[in_pointer + 1][128] = 1'b1;
    run_fault("descriptor header with tlast", 1'b1, 1);

    build_job(2, d, 1);
    in_beats[in_pointer + 2][128] = 1'b0;
    run_fault("descriptors without tlast", 1'b1, 1);

    // Clear the type of the beat after a faulting last beat. That beat starts a packet of its
    // own, and random data would read as a CONFIG header one time in sixteen.
    build_job(2, d, 1);
    in_beats[in_pointer + 3] = {1'b1, 96'd0, 6'd0, 10'd0, 8'd1, 4'd0, PACKET_CONFIG};
    in_beats[in_pointer + 4][3:0] = 4'd0;
    run_fault("configuration in place of the index map", 1'b1, 1);

    // Use roots only, because with an empty map a supernode with rows below is a descriptor fault
    begin
      descriptor_model_t roots [];
      roots = new[2];
      roots[0] = '{n: 2, r: 0, parent: 0, offset: 0, first_column: 0};
      roots[1] = '{n: 4, r: 0, parent: 0, offset: 0, first_column: 2};
      build_job(2, roots, 0);
      in_beats[in_pointer + 3][128] = 1'b0;
      run_fault("empty index map without tlast", 1'b1, 1);
    end

    build_job(2, d, 1);
    in_beats[in_pointer + 5][14:8] = 7'd1;
    run_fault("panel index", 1'b1, 1);

    build_job(2, d, 1);
    in_beats[in_pointer + 6][128] = 1'b1;
    // clear the type of the beat after it
    in_beats[in_pointer + 7][3:0] = 4'd0;
    run_fault("panel tlast early", 1'b1, 1);

    build_job(2, d, 1);
    in_beats[in_pointer + 7][128] = 1'b0;
    run_fault("panel tlast missing", 1'b1, 1);

    $display("control_tb: descriptor faults");
    begin
      descriptor_model_t bad [];
      bad = new[2];
      bad[1] = '{n: 4, r: 0, parent: 0, offset: 0, first_column: 2};

      bad[0] = '{n: 0, r: 2, parent: 1, offset: 0, first_column: 0};
      build_job(2, bad, 1);
      run_fault("no pivots", 1'b1, 0);

      bad[0] = '{n: 33, r: 2, parent: 1, offset: 0, first_column: 0};
      build_job(2, bad, 1);
      run_fault("33 pivots", 1'b1, 0);

      bad[0] = '{n: 31, r: 57, parent: 1, offset: 0, first_column: 0};
      build_job(2, bad, 15);
      run_fault("front of 89", 1'b1, 0);

      bad[0] = '{n: 1, r: 63, parent: 1, offset: 0, first_column: 0};
      build_job(2, bad, 16);
      run_fault("63 rows below", 1'b1, 0);

      bad[0] = '{n: 2, r: 2, parent: 0, offset: 0, first_column: 0};
      build_job(2, bad, 1);
      run_fault("parent not after child", 1'b1, 0);

      bad[0] = '{n: 2, r: 2, parent: 2, offset: 0, first_column: 0};
      build_job(2, bad, 1);
      run_fault("parent past the window", 1'b1, 0);

      bad[0] = '{n: 2, r: 5, parent: 1, offset: 0, first_column: 0};
      build_job(2, bad, 1);
      run_fault("index map too short", 1'b1, 0);

      bad = new[4];
      bad[0] = '{n: 2, r: 2, parent: 3, offset: 0, first_column: 0};
      bad[1] = '{n: 2, r: 2, parent: 3, offset: 1, first_column: 2};
      bad[2] = '{n: 2, r: 2, parent: 3, offset: 2, first_column: 4};
      bad[3] = '{n: 6, r: 0, parent: 0, offset: 0, first_column: 6};
      build_job(4, bad, 3);
      run_fault("third update set", 1'b1, 0);
    end

    $display("control_tb: faults from the diagonal unit and the scatter");
    d = new[3];
    d[0] = '{n: 2, r: 2, parent: 1, offset: 0, first_column: 0};
    d[1] = '{n: 2, r: 2, parent: 2, offset: 1, first_column: 2};
    d[2] = '{n: 4, r: 0, parent: 0, offset: 0, first_column: 4};
    pivot_fault_at = 1;
    build_job(3, d, 2);
    packets_before = out_start_count;
    run_fault("pivot", 1'b1, 0);
    if (out_start_count - packets_before != 2) begin
      $display("ERROR pivot: %0d factor packets started, expected 2", out_start_count - packets_before);
      errors++;
    end
    pivot_fault_at = -1;
    scatter_fault_at = 2;
    build_job(3, d, 2);
    run_fault("scatter", 1'b1, 0);
    scatter_fault_at = -1;

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
