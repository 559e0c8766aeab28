// Systolic array for the triangular solve and the update

module chol_array
  import chol_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             abort,

  input  logic             array_start,
  input  logic [5:0]       fac_pivots,
  input  logic [6:0]       fac_rows_below,
  input  logic             fac_set,
  output logic             solve_done,
  output logic             array_done,

  input  logic [5:0]       diag_cols_done,
  output logic [4:0]       inv_pair,
  input  logic [63:0]      inv_value,

  output logic [1:0]       rd_req,
  output logic [1:0][10:0] rd_entry,
  input  logic [1:0]       rd_gnt,
  input  logic [1:0]       rd_valid,
  input  logic [1:0][63:0] rd_data,
  output logic             wr_req,
  output logic [10:0]      wr_entry,
  output logic [63:0]      wr_data,
  output logic [1:0]       wr_mask,
  input  logic             wr_gnt,

  output logic             ub_wr_en,
  output logic             ub_wr_set,
  output logic [8:0]       ub_wr_tile,
  output logic [127:0]     ub_wr_data
);

  // Tiles of a group and slots of the ring. At 2 x 1 each column of a tile takes its own
  // slot, and the ring of six slots needs a loop stage in each PE.
  localparam int GROUP_TILES = (ARRAY_COLS == 2) ? FMA_LATENCY : (FMA_LATENCY + 1) / 2;
  localparam int SLOTS = GROUP_TILES * 2 / ARRAY_COLS;
  localparam int LOOP_STAGES = SLOTS - FMA_LATENCY;
  localparam logic [5:0] GROUP_SPAN = 6'(GROUP_TILES);
  // The 2 x 1 array takes a stream word every second cycle and has at most three results
  // of a group in flight, so its queues have half the entries.
  localparam int STREAM_DEPTH = (ARRAY_COLS == 2) ? 8 : 4;
  localparam int WRITE_DEPTH = (ARRAY_COLS == 2) ? 8 : 4;
  localparam int QUEUE_POINTER = (ARRAY_COLS == 2) ? 3 : 2;
  localparam int STRIP_WORDS = MAX_PIVOTS;
  localparam int CURSORS = (ARRAY_COLS == 2) ? 3 : 4;
  localparam int CURSOR_ISSUE = 0;
  localparam int CURSOR_STREAM = 1;
  localparam int CURSOR_INIT = 2;
  localparam int CURSOR_COLUMN = 3;
  localparam int COLUMN_DEPTH = 4;
  localparam logic [31:0] SIGN = 32'h8000_0000;

  // phases
  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_SOLVE = 2'd1;
  localparam logic [1:0] PHASE_UPDATE = 2'd2;

  // work of one PE column in one slot
  localparam logic [2:0] OP_IDLE = 3'd0;
  localparam logic [2:0] OP_ACCUMULATE = 3'd1;
  localparam logic [2:0] OP_PASS = 3'd2;
  localparam logic [2:0] OP_MULTIPLY = 3'd3;
  localparam logic [2:0] OP_NEIGHBOUR = 3'd4;

  // what leaves the pipeline with a result
  localparam logic [1:0] RESULT_NONE = 2'd0;
  localparam logic [1:0] RESULT_WRITE_EVEN = 2'd1;
  localparam logic [1:0] RESULT_WRITE_ODD = 2'd2;
  localparam logic [1:0] RESULT_TILE = 2'd3;

  // tiles run together, one per slot
  typedef struct packed {
    logic [GROUP_TILES-1:0][4:0] row;
    logic [GROUP_TILES-1:0][4:0] column;
    logic [2:0]                  count;
    logic                        first_column_done;
    logic                        last;
  } group_t;

  typedef struct packed {
    logic [5:0] row;
    logic [5:0] column;
  } group_start_t;

  // results on their way through the multiply-add pipeline
  typedef struct packed {
    logic [10:0] address;
    logic [1:0]  mask;
    logic        last;
    logic        odd;
  } result_tag_t;

  // port 1 tags: kind (strip or start value), strip slot or column, word or slot
  typedef struct packed {
    logic       start_value;
    logic       select;
    logic [4:0] index;
  } fill_tag_t;

  // write queue entry
  typedef struct packed {
    logic [10:0] entry;
    logic [63:0] data;
    logic [1:0]  mask;
    logic        last;
  } write_t;

  // first tile of the group after the one starting at start
  function automatic group_start_t group_after(input logic update, input group_start_t start,
                                               input logic [5:0] pairs_below);
    group_start_t after;
    logic [5:0]   first_span;
    logic [5:0]   second_span;
    logic [5:0]   offset;
    first_span = pairs_below - start.row;
    second_span = pairs_below - start.column - 6'd1;
    offset = GROUP_SPAN - first_span;
    if (first_span > GROUP_SPAN) begin
      after.row = start.row + GROUP_SPAN;
      after.column = start.column;
    end else if (!update) begin
      after.row = 6'd0;
      after.column = start.column + 6'd1;
    end else if (offset < second_span) begin
      after.row = start.column + 6'd1 + offset;
      after.column = start.column + 6'd1;
    end else begin
      after.row = start.column + 6'd2;
      after.column = start.column + 6'd2;
    end
    return after;
  endfunction

  // Tiles of a group. An update group may run into the next column but never needs a third
  // strip, so it ends early when the next column is shorter than the rest of the group.
  function automatic group_t form_group(input logic update, input group_start_t start,
                                        input logic [5:0] pairs_below, input logic [5:0] pivot_pairs);
    group_t              group;
    logic [5:0]          first_span;
    logic [5:0]          second_span;
    logic [5:0]          total;
    logic [5:0]          offset;
    logic [GROUP_TILES*5-1:0] rows;
    logic [GROUP_TILES*5-1:0] columns;
    first_span = pairs_below - start.row;
    second_span = update ? (pairs_below - start.column - 6'd1) : 6'd0;
    total = first_span + second_span;
    group.count = (total < GROUP_SPAN) ? total[2:0] : GROUP_SPAN[2:0];
    for (int i = 0; i < GROUP_TILES; i++) begin
      offset = 6'(i) - first_span;
      if (6'(i) < first_span) begin
        rows[5*i +: 5] = 5'(start.row + 6'(i));
        columns[5*i +: 5] = start.column[4:0];
      end else begin
        rows[5*i +: 5] = 5'(start.column + 6'd1 + offset);
        columns[5*i +: 5] = 5'(start.column + 6'd1);
      end
    end
    group.row = rows;
    group.column = columns;
    group.first_column_done = first_span <= GROUP_SPAN;
    if (update) begin
      group.last = (first_span <= GROUP_SPAN) && (GROUP_SPAN - first_span >= second_span)
                   && (start.column + 6'd2 >= pairs_below);
    end else begin
      group.last = (first_span <= GROUP_SPAN) && (start.column + 6'd1 == pivot_pairs);
    end
    return group;
  endfunction

  // update buffer entry of tile (a, b)
  function automatic logic [9:0] tile_index(input logic [4:0] row, input logic [4:0] column);
    logic [9:0] product;
    product = {5'd0, row} * ({5'd0, row} + 10'd1);
    return (product >> 1) + {5'd0, column};
  endfunction

  // step from entry (p, k) to entry (p, k + 1) of the skewed layout
  function automatic logic [10:0] next_column_base(input logic [10:0] base, input logic [5:0] column);
    return base + 11'd44 - {6'd0, column[5:1]} - {10'd0, column[0]};
  endfunction

  // ---------------------------------------------------------------- configuration and phase

  logic [5:0] pivots;
  logic [4:0] half_pivots;
  logic [5:0] pivot_pairs;
  logic [5:0] pairs_below;
  logic       rows_odd;
  logic       update_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pivots <= 6'd0;
      half_pivots <= 5'd0;
      pivot_pairs <= 6'd0;
      pairs_below <= 6'd0;
      rows_odd <= 1'b0;
      update_set <= 1'b0;
    end else if (array_start) begin
      pivots <= fac_pivots;
      half_pivots <= 5'((fac_pivots + 6'd1) >> 1);
      pivot_pairs <= (fac_pivots + 6'd1) >> 1;
      pairs_below <= 6'((fac_rows_below + 7'd1) >> 1);
      rows_odd <= fac_rows_below[0];
      update_set <= fac_set;
    end
  end

  logic [1:0] phase;
  logic       phase_start;
  logic       update;
  logic       active;
  logic       solve_finished;
  logic       update_finished;

  assign update = (phase == PHASE_UPDATE);
  assign active = (phase != PHASE_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      phase <= PHASE_IDLE;
      phase_start <= 1'b0;
      solve_done <= 1'b0;
      array_done <= 1'b0;
    end else begin
      phase_start <= 1'b0;
      solve_done <= 1'b0;
      array_done <= 1'b0;
      if (phase == PHASE_IDLE && array_start) begin
        phase <= PHASE_SOLVE;
        phase_start <= 1'b1;
      end
      if (solve_finished) begin
        phase <= PHASE_UPDATE;
        phase_start <= 1'b1;
        solve_done <= 1'b1;
      end
      if (update_finished) begin
        phase <= PHASE_IDLE;
        array_done <= 1'b1;
      end
    end
  end

  // slot whose turn it is, one a cycle
  logic [2:0] ring;

  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      ring <= 3'd0;
    end else begin
      ring <= (ring == 3'(SLOTS - 1)) ? 3'd0 : ring + 3'd1;
    end
  end

  // register the diagonal unit inputs
  logic [5:0]  cols_done;
  logic [63:0] inverse_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cols_done <= 6'd0;
    end else begin
      cols_done <= diag_cols_done;
    end
  end

  always_ff @(posedge clk) begin
    inverse_pair <= inv_value;
  end

  // ---------------------------------------------------------------- group cursors

  logic [CURSORS-1:0]   cursor_valid;
  logic [CURSORS-1:0]   cursor_finished;
  logic [CURSORS-1:0]   cursor_advance;
  group_t [CURSORS-1:0] cursor_group;

  // load the first group, then the next one on each advance
  for (genvar c = 0; c < CURSORS; c++) begin : g_cursor
    logic         valid;
    logic         finished;
    logic         load;
    group_t       group;
    group_start_t next;

    assign load = active && !phase_start && !finished && (!valid || cursor_advance[c]);

    always_ff @(posedge clk) begin
      if (!rst_n || abort || phase_start) begin
        valid <= 1'b0;
        finished <= 1'b0;
        next <= '0;
      end else if (load) begin
        if (valid && group.last) begin
          valid <= 1'b0;
          finished <= 1'b1;
        end else begin
          valid <= 1'b1;
          next <= group_after(update, next, pairs_below);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        group <= form_group(update, next, pairs_below, pivot_pairs);
      end
    end

    assign cursor_valid[c] = valid;
    assign cursor_finished[c] = finished;
    assign cursor_group[c] = group;
  end

  // ---------------------------------------------------------------- shared state

  // shared operand of the issuing tile and the reciprocals of its pair
  logic        strip_ready;
  logic [63:0] operand_strip_word;
  logic [63:0] operand_inverse;
  logic        strip_offer;
  logic [10:0] strip_offer_entry;
  fill_tag_t   strip_offer_tag;

  // start values of each slot and column, flag 2i + c
  logic [2*GROUP_TILES-1:0] start_valid;
  logic [2*GROUP_TILES-1:0] start_pending;
  logic [63:0]              start_word [GROUP_TILES][2];

  // operand stream queue
  logic [3:0]  stream_available;
  logic [3:0]  stream_credit;
  logic [QUEUE_POINTER-1:0] stream_write_pointer;
  logic [QUEUE_POINTER-1:0] stream_read_pointer;
  logic [63:0] stream_word [STREAM_DEPTH];

  // write queue
  logic [3:0] write_credit;
  logic [3:0] write_count;

  // solve columns already in the banks
  logic [4:0] written_pairs;
  logic [4:0] written_tiles;

  // start word address stage
  logic       start_stage_valid;
  logic       start_stage_free;
  logic       start_stage_move;
  logic [5:0] start_stage_pair;
  logic [6:0] start_stage_column;
  fill_tag_t  start_stage_tag;

  // port 1 fill
  logic        fill_valid;
  fill_tag_t   fill_tag;
  logic [63:0] fill_data;

  // ---------------------------------------------------------------- issue

  logic [5:0] cand_step;
  logic [2:0] cand_slot;
  logic       cand_phase;
  logic       cand_last_phase;
  logic [2:0] cand_ring;
  logic       cand_half;
  logic [SLOTS*ARRAY_COLS-1:0] alive;
  logic [GROUP_TILES*5-1:0]    issue_rows;
  logic [GROUP_TILES*5-1:0]    issue_columns;

  logic [4:0] issue_pair;
  logic [5:0] pair_column;
  logic       issue_second;
  logic [5:0] issue_steps;
  logic [4:0] cand_row;
  logic [4:0] cand_column;
  logic       cand_strip;
  logic [4:0] cand_word;
  logic       need_stream;
  logic       need_write;
  logic       issue_write;
  logic       start_ready;
  logic       issue_ok;
  logic       last_slot;
  logic       last_step;

  assign issue_pair = cursor_group[CURSOR_ISSUE].column[0];
  assign pair_column = {issue_pair, 1'b0};
  assign issue_second = update || ({issue_pair, 1'b1} < pivots);
  assign issue_steps = update ? pivots : (pair_column + (issue_second ? 6'd3 : 6'd1));

  assign issue_rows = cursor_group[CURSOR_ISSUE].row;
  assign issue_columns = cursor_group[CURSOR_ISSUE].column;
  assign cand_row = issue_rows[5*cand_slot +: 5];
  assign cand_column = issue_columns[5*cand_slot +: 5];

  assign cand_strip = update ? cand_column[0] : issue_pair[0];
  assign cand_word = (!update && cand_step == pair_column + 6'd1) ? pair_column[4:0] : cand_step[4:0];
  assign need_stream = update || (cand_step < pair_column);
  assign need_write = !update && ((cand_step == pair_column) || (issue_second && cand_step == pair_column + 6'd2));

  // At 2 x 1 a tile step issues its odd column first and its even column in the next slot,
  // so that the odd column's neighbour step finds the even result in the multiply-add's own
  // result register.
  if (ARRAY_COLS == 2) begin : g_issue_two
    assign cand_last_phase = 1'b1;
    assign cand_ring = cand_slot;
    assign cand_half = 1'b0;
    assign issue_write = need_write;
  end else begin : g_issue_one
    assign cand_last_phase = cand_phase;
    assign cand_ring = {cand_slot[1:0], cand_phase};
    assign cand_half = ~cand_phase;
    assign issue_write = need_write && (cand_half == (cand_step != pair_column));
  end

  logic [1:0] cand_start_valid;

  assign cand_start_valid = start_valid[2*cand_slot +: 2];
  assign start_ready = (cand_step != 6'd0) || (cand_start_valid[0] && (cand_start_valid[1] || !issue_second));

  assign issue_ok = active && !phase_start && cursor_valid[CURSOR_ISSUE] && (cand_ring == ring)
                    && (!need_stream || stream_available != 4'd0) && strip_ready && start_ready
                    && (!issue_write || write_credit != 4'd0);
  assign last_slot = (cand_slot + 3'd1 == cursor_group[CURSOR_ISSUE].count);
  assign last_step = (cand_step + 6'd1 == issue_steps);
  assign cursor_advance[CURSOR_ISSUE] = issue_ok && last_slot && last_step && cand_last_phase;

  // work of each column for the candidate
  logic [2:0] cand_op_even;
  logic [2:0] cand_op_odd;
  logic [1:0] cand_alive;
  logic [1:0] cand_result;
  logic [6:0] cand_result_column;
  logic       cand_result_last;

  always_comb begin
    cand_op_even = OP_IDLE;
    cand_op_odd = OP_IDLE;
    cand_alive = 2'b00;
    cand_result = RESULT_NONE;
    cand_result_column = 7'd0;
    cand_result_last = 1'b0;
    if (update) begin
      cand_op_even = OP_ACCUMULATE;
      cand_op_odd = OP_ACCUMULATE;
      cand_alive = last_step ? 2'b00 : 2'b11;
      cand_result = last_step ? RESULT_TILE : RESULT_NONE;
      cand_result_column = {2'd0, cand_column};
    end else if (cand_step < pair_column) begin
      cand_op_even = OP_ACCUMULATE;
      cand_op_odd = issue_second ? OP_ACCUMULATE : OP_IDLE;
      cand_alive = {issue_second, 1'b1};
    end else if (cand_step == pair_column) begin
      cand_op_even = OP_MULTIPLY;
      cand_op_odd = issue_second ? OP_PASS : OP_IDLE;
      cand_alive = {issue_second, issue_second};
      cand_result = RESULT_WRITE_EVEN;
      cand_result_column = {1'b0, pair_column};
      cand_result_last = !issue_second;
    end else if (cand_step == pair_column + 6'd1) begin
      cand_op_odd = OP_NEIGHBOUR;
      cand_alive = 2'b10;
    end else begin
      cand_op_odd = OP_MULTIPLY;
      cand_result = RESULT_WRITE_ODD;
      cand_result_column = {1'b0, pair_column + 6'd1};
      cand_result_last = 1'b1;
    end
  end

  // work of each PE column for the issuing slot
  logic [ARRAY_COLS-1:0][2:0] issue_op;
  logic [ARRAY_COLS-1:0]      issue_alive;
  logic [1:0]                 issue_result;

  if (ARRAY_COLS == 2) begin : g_work_two
    assign issue_op = {cand_op_odd, cand_op_even};
    assign issue_alive = cand_alive;
    assign issue_result = cand_result;
  end else begin : g_work_one
    assign issue_op = cand_half ? cand_op_odd : cand_op_even;
    assign issue_alive = cand_alive[cand_half];
    logic other_half;

    assign other_half = ((cand_result == RESULT_WRITE_EVEN) && cand_half) || ((cand_result == RESULT_WRITE_ODD) && !cand_half);
    assign issue_result = other_half ? RESULT_NONE : cand_result;
  end

  // advance the candidate
  always_ff @(posedge clk) begin
    if (!rst_n || abort || phase_start) begin
      cand_step <= 6'd0;
      cand_slot <= 3'd0;
      cand_phase <= 1'b0;
    end else if (issue_ok) begin
      cand_phase <= !cand_last_phase;
      if (cand_last_phase && !last_slot) begin
        cand_slot <= cand_slot + 3'd1;
      end
      if (cand_last_phase && last_slot) begin
        cand_slot <= 3'd0;
        cand_step <= last_step ? 6'd0 : cand_step + 6'd1;
      end
    end
  end

  // keep every running value alive until its slot issues again
  always_ff @(posedge clk) begin
    if (!rst_n || abort || phase_start) begin
      alive <= '0;
    end else if (issue_ok) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (cand_ring == 3'(slot)) begin
          alive[ARRAY_COLS*slot +: ARRAY_COLS] <= issue_alive;
        end
      end
    end
  end

  // ---------------------------------------------------------------- operand stage

  logic [ARRAY_COLS-1:0][2:0] operand_op;
  logic [2:0]      operand_slot;
  logic            operand_half;
  logic            operand_from_start;
  logic [4:0]      operand_word;
  logic            operand_strip;
  logic            operand_pop;
  logic [1:0]      operand_result;
  logic [4:0]      operand_row;
  logic [6:0]      operand_column;
  logic [1:0]      operand_mask;
  logic            operand_last;
  logic [ARRAY_COLS-1:0] ring_alive;
  logic [2:0]            ring_tile;
  logic                  ring_half;

  assign ring_alive = alive[ARRAY_COLS*ring +: ARRAY_COLS];
  assign ring_tile = (ARRAY_COLS == 2) ? ring : {1'b0, ring[2:1]};
  assign ring_half = ~ring[0];

  // A slot that cannot issue passes its running value through fma(-0, +0, x), which returns
  // every result word unchanged, so the value comes round again SLOTS cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      operand_op <= '0;
      operand_pop <= 1'b0;
      operand_result <= RESULT_NONE;
    end else if (issue_ok) begin
      operand_op <= issue_op;
      operand_pop <= need_stream && cand_last_phase;
      operand_result <= issue_result;
    end else begin
      for (int col = 0; col < ARRAY_COLS; col++) begin
        operand_op[col] <= ring_alive[col] ? OP_PASS : OP_IDLE;
      end
      operand_pop <= 1'b0;
      operand_result <= RESULT_NONE;
    end
  end

  always_ff @(posedge clk) begin
    operand_slot <= ring_tile;
    operand_half <= ring_half;
    operand_from_start <= issue_ok && (cand_step == 6'd0);
    operand_word <= cand_word;
    operand_strip <= cand_strip;
    operand_row <= cand_row;
    operand_column <= cand_result_column;
    operand_mask <= (rows_odd && ({1'b0, cand_row} == pairs_below - 6'd1)) ? 2'b01 : 2'b11;
    operand_last <= cand_result_last;
  end

  // read the stream and start words of the slot
  logic [63:0]           operand_stream_word;
  logic [1:0][63:0]      operand_start_word;

  assign operand_stream_word = stream_word[stream_read_pointer];

  assign operand_start_word[0] = start_word[operand_slot][0];
  assign operand_start_word[1] = start_word[operand_slot][1];

  // Form the operands of each PE. The multiply and the neighbour step swap their factors,
  // which leaves the exact product and so the rounded result of the specified order unchanged.
  logic [1:0][ARRAY_COLS-1:0][31:0] pe_result;

  for (genvar row = 0; row < 2; row++) begin : g_row
    for (genvar col = 0; col < ARRAY_COLS; col++) begin : g_col
      logic        half;
      logic [31:0] a_next;
      logic [31:0] b_next;
      logic [31:0] c_next;
      logic        b_own;
      logic        b_neighbour;
      logic        c_own;
      logic        enable;

      assign half = (ARRAY_COLS == 2) ? 1'(col) : operand_half;

      always_comb begin
        a_next = 32'd0;
        b_next = 32'd0;
        c_next = operand_start_word[half][32*row +: 32];
        b_own = 1'b0;
        b_neighbour = 1'b0;
        c_own = 1'b0;
        enable = (operand_op[col] != OP_IDLE);
        case (operand_op[col])
          OP_ACCUMULATE: begin
            a_next = operand_stream_word[32*row +: 32] ^ SIGN;
            b_next = operand_strip_word[32*half +: 32];
            c_own = !operand_from_start;
          end
          OP_PASS: begin
            a_next = FP_NEGATIVE_ZERO;
            c_own = !operand_from_start;
          end
          OP_MULTIPLY: begin
            a_next = operand_inverse[32*half +: 32];
            b_next = operand_start_word[half][32*row +: 32];
            c_next = FP_NEGATIVE_ZERO;
            b_own = !operand_from_start;
          end
          OP_NEIGHBOUR: begin
            a_next = operand_strip_word[63:32] ^ SIGN;
            b_neighbour = 1'b1;
            c_own = 1'b1;
          end
          default: begin
          end
        endcase
      end

      chol_pe #(
        .LOOP_STAGES      (LOOP_STAGES)
      ) u_pe (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_enable      (test_enable),
        .enable           (enable),
        .a_next           (a_next),
        .b_next           (b_next),
        .c_next           (c_next),
        .b_own_next       (b_own),
        .b_neighbour_next (b_neighbour),
        .c_own_next       (c_own),
        .neighbour_result (pe_result[row][0]),
        .result           (pe_result[row][col])
      );
    end
  end

  // ---------------------------------------------------------------- result tags

  // six stages from the operand stage to the result register
  logic [6:1][1:0]    result_kind;
  result_tag_t [6:1]  result_tag;
  result_tag_t        operand_tag;
  logic               pipe_busy;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      result_kind <= '0;
    end else begin
      result_kind <= {result_kind[5:1], operand_result};
    end
  end

  assign operand_tag.address = (operand_result == RESULT_TILE) ? {1'b0, tile_index(operand_row, operand_column[4:0])}
                                                                : entry_index(6'(half_pivots) + {1'b0, operand_row}, operand_column);
  assign operand_tag.mask = operand_mask;
  assign operand_tag.last = operand_last;
  assign operand_tag.odd = (ARRAY_COLS == 1) && operand_half;

  always_ff @(posedge clk) begin
    result_tag <= {result_tag[5:1], operand_tag};
  end

  assign pipe_busy = (operand_result != RESULT_NONE) || (result_kind != '0);

  // ---------------------------------------------------------------- update buffer writes

  logic tile_done;
  logic tile_gated_clk;

  assign tile_done = (result_kind[6] == RESULT_TILE) && !result_tag[6].odd;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      ub_wr_en <= 1'b0;
    end else begin
      ub_wr_en <= tile_done;
    end
  end

  chol_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (tile_done),
    .test_enable (test_enable),
    .gated_clk   (tile_gated_clk)
  );

  always_ff @(posedge tile_gated_clk) begin
    ub_wr_set <= update_set;
    ub_wr_tile <= result_tag[6].address[8:0];
  end

  if (ARRAY_COLS == 2) begin : g_tile_two
    always_ff @(posedge tile_gated_clk) begin
      ub_wr_data <= {pe_result[1][1], pe_result[1][0], pe_result[0][1], pe_result[0][0]};
    end
  end else begin : g_tile_one
    logic        odd_done;
    logic        odd_gated_clk;
    logic [63:0] even_words;
    logic [63:0] odd_words;

    // take the odd column a cycle ahead of the even one, which writes the tile
    assign odd_done = (result_kind[6] == RESULT_TILE) && result_tag[6].odd;

    chol_clock_gate u_odd_gate (
      .clk         (clk),
      .enable      (odd_done),
      .test_enable (test_enable),
      .gated_clk   (odd_gated_clk)
    );

    always_ff @(posedge odd_gated_clk) begin
      odd_words <= {pe_result[1][0], pe_result[0][0]};
    end

    always_ff @(posedge tile_gated_clk) begin
      even_words <= {pe_result[1][0], pe_result[0][0]};
    end

    assign ub_wr_data = {odd_words[63:32], even_words[63:32], odd_words[31:0], even_words[31:0]};
  end

  // ---------------------------------------------------------------- bank writes

  logic       write_push;
  logic       write_pop;
  write_t     write_in;
  write_t     write_head;
  write_t     write_queue [WRITE_DEPTH];
  logic [QUEUE_POINTER-1:0] write_in_pointer;
  logic [QUEUE_POINTER-1:0] write_out_pointer;
  logic       write_edge_last;

  assign write_push = (result_kind[6] == RESULT_WRITE_EVEN) || (result_kind[6] == RESULT_WRITE_ODD);
  assign write_in.entry = result_tag[6].address;
  assign write_in.mask = result_tag[6].mask;
  assign write_in.last = result_tag[6].last;
  assign write_in.data = (result_kind[6] == RESULT_WRITE_ODD)
                         ? {pe_result[1][ARRAY_COLS-1], pe_result[0][ARRAY_COLS-1]}
                         : {pe_result[1][0], pe_result[0][0]};
  assign write_head = write_queue[write_out_pointer];
  assign write_pop = (write_count != 4'd0) && (!wr_req || wr_gnt);

  for (genvar w = 0; w < WRITE_DEPTH; w++) begin : g_write_queue
    logic   gated_clk;
    write_t stored;

    chol_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_push && write_in_pointer == QUEUE_POINTER'(w)),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= write_in;
    end

    assign write_queue[w] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort || phase_start) begin
      write_in_pointer <= '0;
      write_out_pointer <= '0;
      write_count <= 4'd0;
    end else begin
      if (write_push) begin
        write_in_pointer <= write_in_pointer + 1'b1;
      end
      if (write_pop) begin
        write_out_pointer <= write_out_pointer + 1'b1;
      end
      write_count <= write_count + {3'd0, write_push} - {3'd0, write_pop};
    end
  end

  // load the write port register
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      wr_req <= 1'b0;
    end else if (!wr_req || wr_gnt) begin
      wr_req <= (write_count != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (write_pop) begin
      wr_entry <= write_head.entry;
      wr_data <= write_head.data;
      wr_mask <= write_head.mask;
      write_edge_last <= write_head.last;
    end
  end

  // count finished solve tiles, pair by pair
  always_ff @(posedge clk) begin
    if (!rst_n || abort || phase_start) begin
      written_pairs <= 5'd0;
      written_tiles <= 5'd0;
    end else if (wr_req && wr_gnt && write_edge_last) begin
      if ({1'b0, written_tiles} + 6'd1 == pairs_below) begin
        written_pairs <= written_pairs + 5'd1;
        written_tiles <= 5'd0;
      end else begin
        written_tiles <= written_tiles + 5'd1;
      end
    end
  end

  // reserve a queue place when a multiply issues
  always_ff @(posedge clk) begin
    if (!rst_n || abort || phase_start) begin
      write_credit <= 4'(WRITE_DEPTH);
    end else begin
      write_credit <= write_credit + {3'd0, write_pop} - {3'd0, issue_ok && issue_write};
    end
  end

  // ---------------------------------------------------------------- phase ends

  assign solve_finished = (phase == PHASE_SOLVE) && !phase_start && cursor_finished[CURSOR_ISSUE] && !pipe_busy
                          && (write_count == 4'd0) && !wr_req;
  assign update_finished = update && !phase_start && cursor_finished[CURSOR_ISSUE] && !pipe_busy && !ub_wr_en;

  // ---------------------------------------------------------------- read port queues

  // each port has its edge register and one spare place, so an offer never waits on a grant
  logic [1:0]        offer_valid;
  logic [1:0][10:0]  offer_entry;
  logic              stream_offer_valid;
  logic [10:0]       stream_offer_entry;
  logic              fill_offer_valid;
  logic [10:0]       fill_offer_entry;
  fill_tag_t         fill_offer_tag;
  logic [1:0]        offer_accept;
  logic [1:0]        spare_valid;
  fill_tag_t         spare_tag;
  fill_tag_t         request_tag;
  fill_tag_t         return_tag;
  logic [1:0]        arrive_valid;
  fill_tag_t         arrive_tag;

  assign offer_valid = {fill_offer_valid, stream_offer_valid};
  assign offer_entry = {fill_offer_entry, stream_offer_entry};
  assign offer_accept = offer_valid & ~spare_valid;

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic        request;
    logic [10:0] entry;
    logic        spare;
    logic [10:0] spare_entry;
    logic        returning;
    logic        arriving;

    always_ff @(posedge clk) begin
      if (!rst_n || abort) begin
        request <= 1'b0;
        spare <= 1'b0;
        returning <= 1'b0;
        arriving <= 1'b0;
      end else begin
        if (!request || rd_gnt[p]) begin
          request <= spare || offer_accept[p];
          spare <= spare && offer_accept[p];
        end else begin
          spare <= spare || offer_accept[p];
        end
        returning <= request && rd_gnt[p];
        arriving <= returning;
      end
    end

    always_ff @(posedge clk) begin
      if (!request || rd_gnt[p]) begin
        entry <= spare ? spare_entry : offer_entry[p];
      end
      if (offer_accept[p]) begin
        spare_entry <= offer_entry[p];
      end
    end

    assign rd_req[p] = request;
    assign rd_entry[p] = entry;
    assign spare_valid[p] = spare;
    assign arrive_valid[p] = arriving;
  end

  // tags of port 1 follow its requests
  always_ff @(posedge clk) begin
    if (!rd_req[1] || rd_gnt[1]) begin
      request_tag <= spare_valid[1] ? spare_tag : fill_offer_tag;
    end
    if (offer_accept[1]) begin
      spare_tag <= fill_offer_tag;
    end
    return_tag <= request_tag;
    arrive_tag <= return_tag;
  end

  // stream data goes straight into its queue at the edge, strip and start data through a register
  logic stream_push;

  assign stream_push = arrive_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= arrive_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    fill_tag <= arrive_tag;
    fill_data <= rd_data[1];
  end

  // ---------------------------------------------------------------- operand stream

  for (genvar w = 0; w < STREAM_DEPTH; w++) begin : g_stream_queue
    logic        gated_clk;
    logic [63:0] stored;

    chol_clock_gate u_gate (
      .clk         (clk),
      .enable      (stream_push && stream_write_pointer == QUEUE_POINTER'(w)),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= rd_data[0];
    end

    assign stream_word[w] = stored;
  end

  logic       stream_claim;
  logic       stream_offer;

  assign stream_claim = issue_ok && need_stream && cand_last_phase;

  always_ff @(posedge clk) begin
    if (!rst_n || abort || phase_start) begin
      stream_write_pointer <= '0;
      stream_read_pointer <= '0;
      stream_available <= 4'd0;
      stream_credit <= 4'(STREAM_DEPTH);
    end else begin
      if (stream_push) begin
        stream_write_pointer <= stream_write_pointer + 1'b1;
      end
      if (operand_pop) begin
        stream_read_pointer <= stream_read_pointer + 1'b1;
      end
      stream_available <= stream_available + {3'd0, stream_push} - {3'd0, stream_claim};
      stream_credit <= stream_credit + {3'd0, stream_claim} - {3'd0, stream_offer};
    end
  end

  // walk entry (a, k) of every slot, k outer
  logic [5:0] stream_step;
  logic [2:0] stream_slot;
  logic [10:0] stream_base;
  logic [5:0] stream_steps;
  logic [4:0] stream_row;
  logic       stream_ready;
  logic       stream_skip;
  logic       stream_free;
  logic       stream_last_slot;
  logic       stream_last_step;

  assign stream_steps = update ? pivots : {cursor_group[CURSOR_STREAM].column[0], 1'b0};

  logic [GROUP_TILES*5-1:0] stream_rows;

  assign stream_rows = cursor_group[CURSOR_STREAM].row;
  assign stream_row = stream_rows[5*stream_slot +: 5];

  // A solve read of column k waits until the write of tile (a, k / 2) was granted at least a
  // cycle earlier, so it never meets that write in one cycle.
  assign stream_ready = update || (stream_step[5:1] < written_pairs)
                        || ((stream_step[5:1] == written_pairs) && (stream_row < written_tiles));
  assign stream_free = !offer_valid[0] || offer_accept[0];
  assign stream_skip = cursor_valid[CURSOR_STREAM] && (stream_steps == 6'd0);
  assign stream_offer = cursor_valid[CURSOR_STREAM] && !stream_skip && stream_free && (stream_credit != 4'd0)
                        && stream_ready;
  assign stream_last_slot = (stream_slot + 3'd1 == cursor_group[CURSOR_STREAM].count);
  assign stream_last_step = (stream_step + 6'd1 == stream_steps);
  assign cursor_advance[CURSOR_STREAM] = stream_skip || (stream_offer && stream_last_slot && stream_last_step);

  always_ff @(posedge clk) begin
    if (!rst_n || abort || phase_start) begin
      stream_step <= 6'd0;
      stream_slot <= 3'd0;
      stream_base <= 11'd0;
      stream_offer_valid <= 1'b0;
    end else begin
      if (stream_offer) begin
        if (!stream_last_slot) begin
          stream_slot <= stream_slot + 3'd1;
        end else if (!stream_last_step) begin
          stream_slot <= 3'd0;
          stream_step <= stream_step + 6'd1;
          stream_base <= next_column_base(stream_base, stream_step);
        end else begin
          stream_slot <= 3'd0;
          stream_step <= 6'd0;
          stream_base <= 11'd0;
        end
      end
      if (stream_free) begin
        stream_offer_valid <= stream_offer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_offer) begin
      stream_offer_entry <= stream_base + {6'd0, half_pivots} + {6'd0, stream_row};
    end
  end

  // ---------------------------------------------------------------- strip loader

  logic strip_free;

  assign strip_free = !offer_valid[1] || offer_accept[1];

  if (ARRAY_COLS == 2) begin : g_strip_two
    logic [1:0][5:0] strip_column;
    logic [1:0][5:0] strip_count;
    logic [1:0]      strip_complete;
    logic [63:0]     strip_word [2][STRIP_WORDS];
    logic [63:0]     inverse_store [2];

    logic       loader_active;
    logic [5:0] loader_column;
    logic [5:0] loader_word;
    logic [5:0] loader_words;
    logic [10:0] loader_base;
    logic [5:0] loader_pair;
    logic       loader_slot;
    logic [5:0] loader_columns;
    logic [5:0] loader_needed;
    logic       loader_begin;
    logic       loader_offer;
    logic       loader_behind;
    logic       strip_fill;
    logic       strip_last_fill;

    assign loader_columns = update ? pairs_below : pivot_pairs;
    assign loader_needed = ({loader_column[4:0], 1'b0} + 6'd2 < pivots) ? {loader_column[4:0], 1'b0} + 6'd2 : pivots;

    // A strip slot is reused once the issue side has moved past the column it holds. In the
    // update the next column may load behind the last group of that column, word by word.
    always_comb begin
      loader_begin = 1'b0;
      if (active && !phase_start && !loader_active && loader_column < loader_columns) begin
        if (update) begin
          loader_begin = (loader_column < 6'd2) || cursor_finished[CURSOR_ISSUE]
                         || (cursor_valid[CURSOR_ISSUE] && ({1'b0, cursor_group[CURSOR_ISSUE].column[0]} + 6'd2 > loader_column))
                         || (cursor_valid[CURSOR_ISSUE] && ({1'b0, cursor_group[CURSOR_ISSUE].column[0]} + 6'd2 == loader_column)
                             && cursor_group[CURSOR_ISSUE].first_column_done);
        end else begin
          loader_begin = (cols_done >= loader_needed)
                         && ((loader_column < 6'd2) || cursor_finished[CURSOR_ISSUE]
                             || (cursor_valid[CURSOR_ISSUE] && ({1'b0, cursor_group[CURSOR_ISSUE].column[0]} + 6'd1 >= loader_column)));
        end
      end
    end

    assign loader_behind = update && cursor_valid[CURSOR_ISSUE] && !cursor_finished[CURSOR_ISSUE]
                           && ({1'b0, cursor_group[CURSOR_ISSUE].column[0]} + 6'd2 == loader_column) && (cand_step <= loader_word);
    assign loader_offer = loader_active && (loader_word < loader_words) && !loader_behind && strip_free && !start_stage_valid;
    assign strip_fill = fill_valid && !fill_tag.start_value;
    assign strip_last_fill = strip_fill && ((fill_tag.select ? strip_count[1] : strip_count[0]) + 6'd1 == loader_words);

    always_ff @(posedge clk) begin
      if (!rst_n || abort || phase_start) begin
        loader_active <= 1'b0;
        loader_column <= 6'd0;
        loader_word <= 6'd0;
        inv_pair <= 5'd0;
      end else begin
        if (loader_begin) begin
          loader_active <= 1'b1;
          loader_word <= 6'd0;
          inv_pair <= loader_column[4:0];
        end
        if (loader_offer) begin
          loader_word <= loader_word + 6'd1;
        end
        if (strip_last_fill) begin
          loader_active <= 1'b0;
          loader_column <= loader_column + 6'd1;
        end
      end
    end

    // column held by each strip slot and its words so far, empty after a phase starts
    for (genvar s = 0; s < 2; s++) begin : g_strip_state
      logic [5:0] column;
      logic [5:0] count;
      logic       complete;

      always_ff @(posedge clk) begin
        if (!rst_n || abort || phase_start) begin
          column <= 6'h3f;
          count <= 6'd0;
          complete <= 1'b0;
        end else if (loader_begin && loader_column[0] == 1'(s)) begin
          column <= loader_column;
          count <= 6'd0;
          complete <= 1'b0;
        end else if (strip_fill && fill_tag.select == 1'(s)) begin
          count <= count + 6'd1;
          complete <= strip_last_fill;
        end
      end

      assign strip_column[s] = column;
      assign strip_count[s] = count;
      assign strip_complete[s] = complete;
    end

    always_ff @(posedge clk) begin
      if (loader_begin) begin
        loader_words <= update ? pivots : {loader_column[4:0], 1'b1};
        loader_pair <= update ? 6'(half_pivots) + loader_column : loader_column;
        loader_slot <= loader_column[0];
        loader_base <= 11'd0;
      end else if (loader_offer) begin
        loader_base <= next_column_base(loader_base, loader_word);
      end
    end

    // Capture the inverses when the last strip word arrives. By then inv_pair has held the pair
    // for at least four cycles.
    for (genvar s = 0; s < 2; s++) begin : g_inverse
      logic        gated_clk;
      logic [63:0] stored;

      chol_clock_gate u_gate (
        .clk         (clk),
        .enable      (strip_last_fill && !update && fill_tag.select == 1'(s)),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= inverse_pair;
      end

      assign inverse_store[s] = stored;
    end

    // store the strip words
    for (genvar s = 0; s < 2; s++) begin : g_strip
      for (genvar w = 0; w < STRIP_WORDS; w++) begin : g_word
        logic        gated_clk;
        logic [63:0] stored;

        chol_clock_gate u_gate (
          .clk         (clk),
          .enable      (strip_fill && fill_tag.select == 1'(s) && fill_tag.index == 5'(w)),
          .test_enable (test_enable),
          .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          stored <= fill_data;
        end

        assign strip_word[s][w] = stored;
      end
    end

    // A strip slot that already loads the column two ahead still holds the words this group
    // has not passed, because the loader stays behind the issue step.
    logic [5:0] cand_strip_column;
    logic [5:0] cand_strip_count;
    logic       cand_strip_complete;

    assign cand_strip_column = cand_strip ? strip_column[1] : strip_column[0];
    assign cand_strip_count = cand_strip ? strip_count[1] : strip_count[0];
    assign cand_strip_complete = cand_strip ? strip_complete[1] : strip_complete[0];

    always_comb begin
      if (update) begin
        strip_ready = ((cand_strip_column == {1'b0, cand_column}) && (cand_strip_count > {1'b0, cand_word}))
                      || (cand_strip_column == {1'b0, cand_column} + 6'd2);
      end else begin
        strip_ready = (cand_strip_column == {1'b0, issue_pair}) && cand_strip_complete;
      end
    end

    assign operand_strip_word = strip_word[operand_strip][operand_word];
    assign operand_inverse = inverse_store[operand_strip];

    // offer the next strip word to port 1
    assign strip_offer = loader_offer;
    assign strip_offer_entry = loader_base + {5'd0, loader_pair};
    assign strip_offer_tag.start_value = 1'b0;
    assign strip_offer_tag.select = loader_slot;
    assign strip_offer_tag.index = loader_word[4:0];

  end else begin : g_column_one
    // Read the column words again for every group, one or two a step in issue order, because
    // the stream port is busy only every second cycle at 2 x 1 and port 1 has room for them.
    group_t      column_group;
    logic [5:0]  column_step;
    logic        column_second;
    logic [10:0] column_base;
    logic [5:0]  column_steps;
    logic [5:0]  column_pair;
    logic [5:0]  column_needed;
    logic        column_spans;
    logic        column_ready;
    logic        column_skip;
    logic        column_offer;
    logic        column_last_word;
    logic        column_last_step;

    assign column_group = cursor_group[CURSOR_COLUMN];
    assign column_spans = update && (column_group.column[column_group.count - 3'd1] != column_group.column[0]);
    assign column_needed = ({column_group.column[0], 1'b0} + 6'd2 < pivots) ? {column_group.column[0], 1'b0} + 6'd2 : pivots;
    assign column_ready = update || (cols_done >= column_needed);

    // A solve group reads words 0 to 2j of pair j, the last one only for the neighbour step.
    always_comb begin
      if (update) begin
        column_steps = pivots;
      end else if ({column_group.column[0], 1'b1} < pivots) begin
        column_steps = {column_group.column[0], 1'b1};
      end else begin
        column_steps = {column_group.column[0], 1'b0};
      end
    end

    logic [2:0]  column_available;
    logic [2:0]  column_credit;
    logic [1:0]  column_write_pointer;
    logic [1:0]  column_read_pointer;
    logic [1:0]  column_claim;
    logic [1:0]  operand_column_pop;
    logic        operand_column_second;
    logic        column_push;
    logic [63:0] column_word [COLUMN_DEPTH];

    assign column_skip = cursor_valid[CURSOR_COLUMN] && (column_steps == 6'd0);
    assign column_offer = cursor_valid[CURSOR_COLUMN] && !column_skip && column_ready && strip_free
                          && !start_stage_valid && (column_credit != 3'd0);
    assign column_last_word = !column_spans || column_second;
    assign column_last_step = (column_step + 6'd1 == column_steps);
    assign cursor_advance[CURSOR_COLUMN] = column_skip || (column_offer && column_last_word && column_last_step);

    always_ff @(posedge clk) begin
      if (!rst_n || abort || phase_start) begin
        column_step <= 6'd0;
        column_second <= 1'b0;
        column_base <= 11'd0;
      end else if (column_offer) begin
        column_second <= !column_last_word;
        if (column_last_word && !column_last_step) begin
          column_step <= column_step + 6'd1;
          column_base <= next_column_base(column_base, column_step);
        end
        if (column_last_word && column_last_step) begin
          column_step <= 6'd0;
          column_base <= 11'd0;
        end
      end
    end

    assign column_pair = update ? 6'(half_pivots) + {1'b0, column_group.column[0]} + {5'd0, column_second}
                                : {1'b0, column_group.column[0]};
    assign strip_offer = column_offer;
    assign strip_offer_entry = column_base + {5'd0, column_pair};
    assign strip_offer_tag = '0;

    // claim the words of a step at its last issue
    logic cand_second_column;
    logic step_uses_word;
    logic issue_spans;
    logic inverse_ready;

    assign cand_second_column = update && (cand_column != issue_columns[4:0]);
    assign step_uses_word = update || (cand_step < pair_column) || (issue_second && cand_step == pair_column + 6'd1);
    assign issue_spans = update && (cursor_group[CURSOR_ISSUE].column[cursor_group[CURSOR_ISSUE].count - 3'd1]
                                    != issue_columns[4:0]);
    assign column_claim = (issue_ok && cand_last_phase && last_slot && step_uses_word) ? {issue_spans, !issue_spans}
                                                                                      : 2'd0;
    assign strip_ready = inverse_ready && (!step_uses_word || column_available > {2'd0, cand_second_column});

    always_ff @(posedge clk) begin
      if (!rst_n || abort) begin
        operand_column_pop <= 2'd0;
      end else begin
        operand_column_pop <= column_claim;
      end
    end

    always_ff @(posedge clk) begin
      operand_column_second <= cand_second_column;
    end

    // queue the column words
    assign column_push = fill_valid && !fill_tag.start_value;

    for (genvar w = 0; w < COLUMN_DEPTH; w++) begin : g_column_queue
      logic        gated_clk;
      logic [63:0] stored;

      chol_clock_gate u_gate (
        .clk         (clk),
        .enable      (column_push && column_write_pointer == 2'(w)),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= fill_data;
      end

      assign column_word[w] = stored;
    end

    always_ff @(posedge clk) begin
      if (!rst_n || abort || phase_start) begin
        column_write_pointer <= 2'd0;
        column_read_pointer <= 2'd0;
        column_available <= 3'd0;
        column_credit <= 3'(COLUMN_DEPTH);
      end else begin
        if (column_push) begin
          column_write_pointer <= column_write_pointer + 2'd1;
        end
        column_read_pointer <= column_read_pointer + operand_column_pop;
        column_available <= column_available + {2'd0, column_push} - {1'b0, column_claim};
        column_credit <= column_credit + {1'b0, column_claim} - {2'd0, column_offer};
      end
    end

    assign operand_strip_word = column_word[column_read_pointer + {1'b0, operand_column_second}];

    // Point the diagonal unit at the issuing pair and use its reciprocals straight from the
    // input register, once the pair has held for three cycles with both its columns done.
    logic [5:0] issue_needed;
    logic [1:0] inverse_wait;

    assign issue_needed = ({issue_pair, 1'b0} + 6'd2 < pivots) ? {issue_pair, 1'b0} + 6'd2 : pivots;

    always_ff @(posedge clk) begin
      if (!rst_n || abort || phase_start) begin
        inv_pair <= 5'd0;
        inverse_wait <= 2'd0;
      end else if (!update) begin
        inv_pair <= issue_pair;
        if (inv_pair != issue_pair || cols_done < issue_needed) begin
          inverse_wait <= 2'd0;
        end else if (inverse_wait != 2'd3) begin
          inverse_wait <= inverse_wait + 2'd1;
        end
      end
    end

    assign inverse_ready = update || (inverse_wait == 2'd3);
    assign operand_inverse = inverse_pair;

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(column_push && column_available > 3'(COLUMN_DEPTH - 1)))
          else $error("array column queue overflow");
      end
    end
  end

  // ---------------------------------------------------------------- start value loader

  logic [2:0] start_slot;
  logic       start_column;
  logic [4:0] start_row;
  logic [4:0] start_group_column;
  logic       start_second;
  logic       start_skip_slot;
  logic       start_skip_column;
  logic       start_offer;
  logic       start_busy;
  logic       start_last;
  logic       start_fill;
  logic [6:0] start_frontal_column;

  assign start_second = update || ({cursor_group[CURSOR_INIT].column[0], 1'b1} < pivots);

  logic [GROUP_TILES*5-1:0] start_rows;
  logic [GROUP_TILES*5-1:0] start_columns;
  logic [3:0]         start_flag;
  logic [3:0]         fill_flag;

  assign start_rows = cursor_group[CURSOR_INIT].row;
  assign start_columns = cursor_group[CURSOR_INIT].column;
  assign start_row = start_rows[5*start_slot +: 5];
  assign start_group_column = start_columns[5*start_slot +: 5];
  assign start_flag = {start_slot, start_column};
  assign fill_flag = {fill_tag.index[2:0], fill_tag.select};
  assign start_busy = start_valid[start_flag] || start_pending[start_flag];

  assign start_frontal_column = update ? ({1'b0, pivots + {5'd0, pivots[0]}} + {1'b0, start_group_column, 1'b0}
                                          + {6'd0, start_column})
                                       : {1'b0, start_group_column, start_column};
  assign start_skip_column = cursor_valid[CURSOR_INIT] && start_column && !start_second;
  assign start_offer = cursor_valid[CURSOR_INIT] && !start_skip_column && !start_busy && start_stage_free;
  assign start_skip_slot = start_skip_column || start_offer;
  assign start_last = (start_slot + 3'd1 == cursor_group[CURSOR_INIT].count);
  assign cursor_advance[CURSOR_INIT] = start_skip_slot && start_column && start_last;
  assign start_fill = fill_valid && fill_tag.start_value;

  always_ff @(posedge clk) begin
    if (!rst_n || abort || phase_start) begin
      start_slot <= 3'd0;
      start_column <= 1'b0;
    end else if (start_skip_slot) begin
      start_column <= !start_column;
      if (start_column) begin
        start_slot <= start_last ? 3'd0 : start_slot + 3'd1;
      end
    end
  end

  // a start word is pending from its request to its arrival, then valid until its slot issues
  for (genvar f = 0; f < 2 * GROUP_TILES; f++) begin : g_start_flag
    logic valid;
    logic pending;

    always_ff @(posedge clk) begin
      if (!rst_n || abort || phase_start) begin
        valid <= 1'b0;
        pending <= 1'b0;
      end else begin
        if (start_offer && start_flag == 4'(f)) begin
          pending <= 1'b1;
        end
        if (start_fill && fill_flag == 4'(f)) begin
          pending <= 1'b0;
          valid <= 1'b1;
        end
        if (issue_ok && cand_last_phase && cand_step == 6'd0 && cand_slot == 3'(f / 2)) begin
          valid <= 1'b0;
        end
      end
    end

    assign start_valid[f] = valid;
    assign start_pending[f] = pending;
  end

  // Hold the address of a start word for a cycle, then form its entry. Start words go ahead
  // of strip words, because a group needs all of them at its first step.
  assign start_stage_move = start_stage_valid && strip_free;
  assign start_stage_free = !start_stage_valid || start_stage_move;

  always_ff @(posedge clk) begin
    if (!rst_n || abort || phase_start) begin
      start_stage_valid <= 1'b0;
    end else if (start_stage_free) begin
      start_stage_valid <= start_offer;
    end
  end

  always_ff @(posedge clk) begin
    if (start_offer) begin
      start_stage_pair <= 6'(half_pivots) + {1'b0, start_row};
      start_stage_column <= start_frontal_column;
      start_stage_tag.start_value <= 1'b1;
      start_stage_tag.select <= start_column;
      start_stage_tag.index <= {2'd0, start_slot};
    end
  end

  // offer one read to port 1
  always_ff @(posedge clk) begin
    if (!rst_n || abort || phase_start) begin
      fill_offer_valid <= 1'b0;
    end else if (strip_free) begin
      fill_offer_valid <= strip_offer || start_stage_move;
    end
  end

  always_ff @(posedge clk) begin
    if (strip_offer) begin
      fill_offer_entry <= strip_offer_entry;
      fill_offer_tag <= strip_offer_tag;
    end else if (start_stage_move) begin
      fill_offer_entry <= entry_index(start_stage_pair, start_stage_column);
      fill_offer_tag <= start_stage_tag;
    end
  end

  // store the start words
  for (genvar i = 0; i < GROUP_TILES; i++) begin : g_start
    for (genvar c = 0; c < 2; c++) begin : g_column
      logic        gated_clk;
      logic [63:0] stored;

      chol_clock_gate u_gate (
        .clk         (clk),
        .enable      (start_fill && fill_tag.index == 5'(i) && fill_tag.select == 1'(c)),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= fill_data;
      end

      assign start_word[i][c] = stored;
    end
  end

  // ---------------------------------------------------------------- checks

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((arrive_valid & ~rd_valid) == 2'b00)
        else $error("array read data missing two cycles after the grant");
      assert (!(stream_push && stream_available > 4'(STREAM_DEPTH - 1)))
        else $error("array operand queue overflow");
      assert (!(write_push && write_count > 4'(WRITE_DEPTH - 1)))
        else $error("array write queue overflow");
    end
  end

  // Stop at any other size. A 2 x 3 tile takes one and a half update-buffer entries, and the
  // buffers have no write mask.
  if (ARRAY_COLS != 1 && ARRAY_COLS != 2) begin : g_size_check
    $fatal(1, "ARRAY_COLS must be 1 or 2: a 2 x %0d tile does not pack into four-word update-buffer entries",
           ARRAY_COLS);
  end

endmodule
