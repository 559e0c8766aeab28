// Supernode sequencer

module chol_sequencer
  import chol_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  output logic        in_hold,
  output logic        abort,
  output logic        panel_allow,
  output logic        desc_loading,
  output logic [6:0]  panel_index,
  output logic [5:0]  panel_pivots,
  output logic [6:0]  panel_rows,
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_count,
  input  logic [9:0]  cfg_map_words,
  input  logic        desc_valid,
  input  logic [6:0]  desc_index,
  input  logic [63:0] desc_data,
  input  logic        panel_done,
  input  logic        in_fault,

  output logic        upd_start,
  output logic        upd_set,
  output logic [6:0]  upd_rows_below,
  output logic [8:0]  upd_map_offset,
  output logic [5:0]  upd_parent_pivots,
  output logic [6:0]  upd_parent_rows,
  input  logic        upd_ready,
  input  logic        upd_done,
  input  logic        lanes_idle,
  input  logic        scatter_fault,

  output logic        fac_start,
  output logic        array_start,
  output logic [5:0]  fac_pivots,
  output logic [6:0]  fac_rows_below,
  output logic        fac_set,
  input  logic        diag_done,
  input  logic        pivot_fault,
  input  logic        solve_done,
  input  logic        array_done,
  output logic        out_start,
  output logic [6:0]  out_index,
  output logic [5:0]  out_pivots,
  output logic [6:0]  out_rows_below,
  output logic [10:0] out_first_column,
  input  logic        out_done,

  output bank_mode_t  bank_mode,
  output logic        clear_start,
  input  logic        clear_done,

  output logic        done,
  output logic        error
);

  // reset pipeline stage of this unit
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  typedef enum logic [3:0] {
    STATE_CLEAR_START   = 4'd0,
    STATE_CLEAR_WAIT    = 4'd1,
    STATE_IDLE          = 4'd2,
    STATE_LOAD          = 4'd3,
    STATE_READ          = 4'd4,
    STATE_FETCH         = 4'd5,
    STATE_SCATTER_PICK  = 4'd6,
    STATE_SCATTER_WAIT  = 4'd7,
    STATE_SETTLE_PANEL  = 4'd8,
    STATE_PANEL         = 4'd9,
    STATE_SETTLE_FACTOR = 4'd10,
    STATE_FACTOR        = 4'd11,
    STATE_ABORT         = 4'd12,
    STATE_DRAIN         = 4'd13
  } state_t;

  // cycles before lanes_idle is trusted after the last hand-off to the lanes
  localparam logic [3:0] SETTLE_CYCLES = 4'd4;

  // cycles for the lane and compute pipelines to empty after an abort
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  state_t      state;
  logic        hold_clear;
  logic [3:0]  wait_count;
  logic [7:0]  supernode_count;
  logic [9:0]  map_words;
  logic [6:0]  last_supernode;
  logic        loaded;

  // current supernode
  logic [6:0]  current;
  logic [5:0]  current_pivots;
  logic [6:0]  current_rows_below;
  logic [6:0]  current_parent;
  logic [8:0]  current_offset;
  logic [10:0] current_first_column;
  logic [6:0]  current_front;

  assign panel_index = current;
  assign panel_pivots = current_pivots;
  assign panel_rows = current_front;
  assign upd_parent_pivots = current_pivots;
  assign upd_parent_rows = current_front;
  assign fac_pivots = current_pivots;
  assign fac_rows_below = current_rows_below;
  assign out_index = current;
  assign out_pivots = current_pivots;
  assign out_rows_below = current_rows_below;
  assign out_first_column = current_first_column;

  // descriptor table
  logic        table_read;
  logic        table_write;
  logic [63:0] table_data;
  descriptor_t fetched;

  assign table_write = desc_valid && (state == STATE_LOAD);

  // The stream holds its next packet until every descriptor has passed its check, because a
  // descriptor fault is found only here, cycles after its beat was taken.
  assign desc_loading = (state == STATE_LOAD);
  assign table_read = (state == STATE_READ);
  assign fetched = table_data;

  chol_sram_table u_table (
    .clk     (clk),
    .enable  (table_write || table_read),
    .write   (table_write),
    .addr    (table_write ? desc_index : current),
    .wr_data (desc_data),
    .rd_data (table_data)
  );

  // check each descriptor as it is written
  descriptor_t incoming;
  logic [1:0]  check_busy;
  logic [6:0]  check_parent [2];
  logic [1:0]  check_keep;
  logic [1:0]  check_busy_next;
  logic [7:0]  incoming_front;
  logic [9:0]  incoming_map_end;
  logic        incoming_bad;
  logic        pending_bad;
  logic        desc_fault;

  assign incoming = desc_data;

  // fields that the checks and the phases do not use
  logic unused_fields;

  assign unused_fields = ^{incoming.unused, incoming.first_column, fetched.unused};
  assign incoming_front = {2'd0, padded_pivots(incoming.pivots)} + {1'b0, incoming.rows_below};
  assign incoming_map_end = {1'b0, incoming.map_offset} + {4'd0, 6'(({1'b0, incoming.rows_below} + 8'd3) >> 2)};

  always_comb begin
    incoming_bad = 1'b0;
    if ((incoming.pivots == 6'd0) || (incoming.pivots > 6'(MAX_PIVOTS))) begin
      incoming_bad = 1'b1;
    end
    if ((incoming_front > 8'(MAX_FRONT)) || (incoming.rows_below > 7'(MAX_BELOW))) begin
      incoming_bad = 1'b1;
    end
    if ((incoming.rows_below != 7'd0) && ((incoming.parent <= desc_index) || ({1'b0, incoming.parent} >= supernode_count))) begin
      incoming_bad = 1'b1;
    end
    if (incoming_map_end > map_words) begin
      incoming_bad = 1'b1;
    end
  end

  // drop waiting updates whose parent is this supernode, then claim a set
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      check_keep[k] = check_busy[k] && (check_parent[k] != desc_index);
    end
    check_busy_next = check_keep;
    pending_bad = 1'b0;
    if (incoming.rows_below != 7'd0) begin
      if (check_keep == 2'b11) begin
        pending_bad = 1'b1;
      end else if (incoming.parent != desc_index + 7'd1) begin
        if (!check_keep[0]) begin
          check_busy_next[0] = 1'b1;
        end else begin
          check_busy_next[1] = 1'b1;
        end
      end
    end
  end

  assign desc_fault = table_write && (incoming_bad || pending_bad);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_busy <= 2'b00;
    end else if (state == STATE_IDLE) begin
      check_busy <= 2'b00;
    end else if (table_write) begin
      check_busy <= check_busy_next;
    end
  end

  always_ff @(posedge clk) begin
    if (table_write && (incoming.rows_below != 7'd0) && (check_keep != 2'b11) && (incoming.parent != desc_index + 7'd1)) begin
      if (!check_keep[0]) begin
        check_parent[0] <= incoming.parent;
      end else begin
        check_parent[1] <= incoming.parent;
      end
    end
  end

  // update sets, one slot each
  logic [1:0]  set_busy;
  logic [6:0]  set_child [2];
  logic [6:0]  set_parent [2];
  logic [6:0]  set_rows_below [2];
  logic [8:0]  set_offset [2];
  logic [1:0]  set_due;
  logic        due_set;
  logic        free_set;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      set_due[k] = set_busy[k] && (set_parent[k] == current);
    end
  end

  assign due_set = set_due[1] && (!set_due[0] || (set_child[1] < set_child[0]));
  assign free_set = set_busy[0];

  // collect faults, which wait while a supernode clear runs
  logic fault_now;
  logic fault_pending;
  logic ignore_fault;
  logic abort_ready;

  assign fault_now = in_fault || pivot_fault || scatter_fault || desc_fault;
  assign ignore_fault = hold_clear || (state == STATE_ABORT) || (state == STATE_DRAIN);
  assign abort_ready = fault_pending && (state != STATE_CLEAR_START) && ((state != STATE_CLEAR_WAIT) || clear_done);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fault_pending <= 1'b0;
    end else begin
      fault_pending <= !ignore_fault && !abort_ready && (fault_pending || fault_now);
    end
  end

  // factor phase progress
  logic diag_seen;
  logic solve_seen;
  logic array_seen;
  logic out_seen;
  logic out_issued;
  logic out_due;
  logic factor_finished;

  assign out_due = !out_issued && diag_seen && ((current_rows_below == 7'd0) || solve_seen);
  assign factor_finished = out_issued && out_seen && ((current_rows_below == 7'd0) || array_seen);

  // phase control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_CLEAR_START;
      hold_clear <= 1'b1;
      wait_count <= 4'd0;
      in_hold <= 1'b1;
      abort <= 1'b0;
      panel_allow <= 1'b0;
      bank_mode <= BANK_MODE_CLEAR;
      clear_start <= 1'b0;
      upd_start <= 1'b0;
      upd_set <= 1'b0;
      upd_rows_below <= 7'd0;
      upd_map_offset <= 9'd0;
      fac_start <= 1'b0;
      array_start <= 1'b0;
      fac_set <= 1'b0;
      out_start <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      supernode_count <= 8'd0;
      map_words <= 10'd0;
      last_supernode <= 7'd0;
      loaded <= 1'b0;
      current <= 7'd0;
      current_pivots <= 6'd0;
      current_rows_below <= 7'd0;
      current_parent <= 7'd0;
      current_offset <= 9'd0;
      current_first_column <= 11'd0;
      current_front <= 7'd0;
      set_busy <= 2'b00;
      diag_seen <= 1'b0;
      solve_seen <= 1'b0;
      array_seen <= 1'b0;
      out_seen <= 1'b0;
      out_issued <= 1'b0;
    end else begin
      abort <= 1'b0;
      clear_start <= 1'b0;
      upd_start <= 1'b0;
      fac_start <= 1'b0;
      array_start <= 1'b0;
      out_start <= 1'b0;
      if (wait_count != 4'd0) begin
        wait_count <= wait_count - 4'd1;
      end

      if (abort_ready) begin
        // abandon the job and hold the stream until the banks are cleared
        state <= STATE_ABORT;
        abort <= 1'b1;
        in_hold <= 1'b1;
        panel_allow <= 1'b0;
        done <= 1'b0;
        error <= 1'b1;
        set_busy <= 2'b00;
      end else begin
        unique case (state)
          STATE_CLEAR_START: begin
            bank_mode <= BANK_MODE_CLEAR;
            clear_start <= 1'b1;
            state <= STATE_CLEAR_WAIT;
          end

          STATE_CLEAR_WAIT: begin
            if (clear_done) begin
              bank_mode <= BANK_MODE_LANES;
              if (hold_clear) begin
                hold_clear <= 1'b0;
                in_hold <= 1'b0;
                panel_allow <= 1'b1;
                state <= STATE_IDLE;
              end else if (current == last_supernode) begin
                done <= 1'b1;
                panel_allow <= 1'b1;
                state <= STATE_IDLE;
              end else begin
                current <= current + 7'd1;
                state <= STATE_READ;
              end
            end
          end

          STATE_IDLE: begin
            if (cfg_valid) begin
              done <= 1'b0;
              error <= 1'b0;
              panel_allow <= 1'b0;
              supernode_count <= cfg_count;
              map_words <= cfg_map_words;
              last_supernode <= 7'(cfg_count - 8'd1);
              loaded <= 1'b0;
              current <= 7'd0;
              state <= STATE_LOAD;
            end
          end

          STATE_LOAD: begin
            if (table_write && (desc_index == last_supernode)) begin
              loaded <= 1'b1;
            end
            if (loaded) begin
              state <= STATE_READ;
            end
          end

          STATE_READ: begin
            state <= STATE_FETCH;
          end

          STATE_FETCH: begin
            current_pivots <= fetched.pivots;
            current_rows_below <= fetched.rows_below;
            current_parent <= fetched.parent;
            current_offset <= fetched.map_offset;
            current_first_column <= fetched.first_column;
            current_front <= 7'(padded_pivots(fetched.pivots)) + fetched.rows_below;
            state <= STATE_SCATTER_PICK;
          end

          // Start the waiting children, lowest child first, each once the tile stage is ready. The
          // start is registered, so upd_ready still shows the old state in the cycle it arrives.
          STATE_SCATTER_PICK: begin
            if (set_due == 2'b00) begin
              wait_count <= SETTLE_CYCLES;
              state <= STATE_SETTLE_PANEL;
            end else if (upd_ready && !upd_start) begin
              upd_start <= 1'b1;
              upd_set <= due_set;
              upd_rows_below <= set_rows_below[due_set];
              upd_map_offset <= set_offset[due_set];
              set_busy[due_set] <= 1'b0;
              if (set_due != 2'b11) begin
                state <= STATE_SCATTER_WAIT;
              end
            end
          end

          // wait for every write of the children to land
          STATE_SCATTER_WAIT: begin
            if (upd_done) begin
              wait_count <= SETTLE_CYCLES;
              state <= STATE_SETTLE_PANEL;
            end
          end

          STATE_SETTLE_PANEL: begin
            if ((wait_count == 4'd0) && lanes_idle) begin
              panel_allow <= 1'b1;
              state <= STATE_PANEL;
            end
          end

          STATE_PANEL: begin
            if (panel_done) begin
              panel_allow <= 1'b0;
              wait_count <= SETTLE_CYCLES;
              state <= STATE_SETTLE_FACTOR;
            end
          end

          STATE_SETTLE_FACTOR: begin
            if ((wait_count == 4'd0) && lanes_idle) begin
              bank_mode <= BANK_MODE_COMPUTE;
              fac_start <= 1'b1;
              array_start <= (current_rows_below != 7'd0);
              fac_set <= free_set;
              if (current_rows_below != 7'd0) begin
                set_busy[free_set] <= 1'b1;
              end
              diag_seen <= 1'b0;
              solve_seen <= 1'b0;
              array_seen <= 1'b0;
              out_seen <= 1'b0;
              out_issued <= 1'b0;
              state <= STATE_FACTOR;
            end
          end

          STATE_FACTOR: begin
            diag_seen <= diag_seen || diag_done;
            solve_seen <= solve_seen || solve_done;
            array_seen <= array_seen || array_done;
            out_seen <= out_seen || out_done;
            if (out_due && !pivot_fault) begin
              out_start <= 1'b1;
              out_issued <= 1'b1;
            end
            if (factor_finished) begin
              bank_mode <= BANK_MODE_CLEAR;
              clear_start <= 1'b1;
              state <= STATE_CLEAR_WAIT;
            end
          end

          STATE_ABORT: begin
            wait_count <= DRAIN_CYCLES;
            state <= STATE_DRAIN;
          end

          STATE_DRAIN: begin
            if ((wait_count == 4'd0) && lanes_idle) begin
              hold_clear <= 1'b1;
              bank_mode <= BANK_MODE_CLEAR;
              clear_start <= 1'b1;
              state <= STATE_CLEAR_WAIT;
            end
          end

          default: begin
            state <= STATE_CLEAR_START;
          end
        endcase
      end
    end
  end

  // record the update set of this supernode
  always_ff @(posedge clk) begin
    if ((state == STATE_SETTLE_FACTOR) && (wait_count == 4'd0) && lanes_idle && !abort_ready
        && (current_rows_below != 7'd0)) begin
      set_child[free_set] <= current;
      set_parent[free_set] <= current_parent;
      set_rows_below[free_set] <= current_rows_below;
      set_offset[free_set] <= current_offset;
    end
  end

  // a third update set is never needed once the descriptors have passed
  always_ff @(posedge clk) begin
    if (reset_n && (state == STATE_SETTLE_FACTOR) && (current_rows_below != 7'd0)) begin
      assert (set_busy != 2'b11)
        else $error("no free update set for supernode %0d", current);
    end
  end

endmodule
