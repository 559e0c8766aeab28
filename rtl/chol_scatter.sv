// Scatter lanes and tile address stage

module chol_scatter
  import chol_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            abort,

  input  logic            map_wr_valid,
  input  logic [8:0]      map_wr_addr,
  input  logic [31:0]     map_wr_data,

  input  logic            pan_valid,
  output logic            pan_ready,
  input  logic [5:0]      pan_column,
  input  logic [4:0]      pan_quad,
  input  logic [127:0]    pan_data,
  input  logic [3:0]      pan_mask,

  input  logic            upd_start,
  input  logic            upd_set,
  input  logic [6:0]      upd_rows_below,
  input  logic [8:0]      upd_map_offset,
  input  logic [5:0]      upd_parent_pivots,
  input  logic [6:0]      upd_parent_rows,
  output logic            upd_ready,
  output logic            upd_done,
  output logic            lanes_idle,
  output logic            scatter_fault,

  output logic            ub_rd_en,
  output logic            ub_rd_set,
  output logic [8:0]      ub_rd_tile,
  input  logic [127:0]    ub_rd_data,

  output logic [3:0]       head_valid,
  output logic [3:0]       head_active,
  output logic [3:0][3:0]  head_bank,
  output logic [3:0][6:0]  head_row,
  output logic [3:0]       head_half,
  input  logic [3:0]       lane_pop,
  input  logic [3:0]       operand_half,
  input  logic [3:0][11:0] operand_forward,
  input  logic             pipeline_busy,
  input  logic [3:0][63:0] lane_read_data,
  output logic [3:0][31:0] lane_write_data
);

  localparam int LANES = 4;
  localparam int QUEUE_DEPTH = 4;
  localparam int BASE_WIDTH = 11;

  // Tabulate the first entry of each column less its pair offset, so that an entry is one add.
  typedef logic [128*BASE_WIDTH-1:0] base_table_t;

  function automatic base_table_t make_base_table();
    base_table_t result;
    result = '0;
    for (int column = 0; column < MAX_FRONT; column++) begin
      result[column*BASE_WIDTH +: BASE_WIDTH] = column_offset(7'(column)) - 11'(column / 2);
    end
    return result;
  endfunction

  localparam base_table_t BASE_TABLE = make_base_table();

  typedef struct packed {
    logic       active;
    logic [3:0] bank;
    logic [6:0] row;
    logic       half;
    logic [31:0] addend;
  } lane_update_t;

  typedef struct packed {
    logic       active;
    logic [3:0] bank;
    logic [6:0] row;
    logic       half;
  } lane_head_t;

  typedef enum logic [1:0] {
    TILE_IDLE = 2'd0,
    TILE_ROW = 2'd1,
    TILE_READ = 2'd2,
    TILE_FINISH = 2'd3
  } tile_state_t;

  // hold the tile address stage state
  tile_state_t tile_state;
  logic [4:0]  tile_row;
  logic [4:0]  tile_column;
  logic [8:0]  tile_index;
  logic        child_set;
  logic [6:0]  child_rows;
  logic [5:0]  child_pairs;
  logic [8:0]  child_offset;
  logic [6:0]  parent_front;
  logic [6:0]  parent_pad_row;
  logic        parent_has_pad;

  // count the queue occupancy
  logic [2:0] queue_count [LANES];
  logic [1:0] read_pointer [LANES];
  logic [1:0] write_pointer;
  logic       push;
  logic       queues_empty;

  always_comb begin
    queues_empty = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      queues_empty = queues_empty && (queue_count[lane] == 3'd0);
    end
  end

  // track producer stages 1 and 2
  logic        stage1_valid;
  logic        stage1_panel;
  logic        stage1_row_read;
  logic        stage2_valid;
  logic        row_fault;

  // admit a group while every queue keeps a slot for it
  logic [1:0] groups_in_flight;
  logic       credit;

  always_comb begin
    groups_in_flight = {1'b0, stage1_valid && !stage1_row_read} + {1'b0, stage2_valid};
    credit = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if ((queue_count[lane] + {1'b0, groups_in_flight}) >= 3'(QUEUE_DEPTH)) begin
        credit = 1'b0;
      end
    end
  end

  // accept a panel beat or read a tile in stage 0
  logic       row_read;
  logic       tile_read;
  logic       panel_accept;
  logic       map_read;
  logic [8:0] map_read_address;

  assign pan_ready = (tile_state == TILE_IDLE) && credit;
  assign panel_accept = pan_valid && pan_ready;
  assign row_read = (tile_state == TILE_ROW) && !abort;
  assign tile_read = (tile_state == TILE_READ) && credit && !abort;
  assign map_read = row_read || tile_read;
  assign map_read_address = child_offset + {5'd0, row_read ? tile_row[4:1] : tile_column[4:1]};

  assign ub_rd_en = tile_read;
  assign ub_rd_set = child_set;
  assign ub_rd_tile = tile_index;

  // find the words of the tile inside the child's lower triangle
  logic [LANES-1:0] tile_active;
  logic             last_row_pair;

  always_comb begin
    last_row_pair = ({1'b0, tile_row, 1'b1} >= child_rows);
    tile_active[0] = 1'b1;
    tile_active[1] = (tile_row != tile_column);
    tile_active[2] = !last_row_pair;
    tile_active[3] = !last_row_pair;
  end

  // detect every queue and stage empty
  logic drained;

  assign drained = !stage1_valid && !stage2_valid && queues_empty && !pipeline_busy;

  // walk the tiles, one row word read ahead of each even tile row
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      tile_state <= TILE_IDLE;
      tile_row <= '0;
      tile_column <= '0;
      tile_index <= '0;
    end else begin
      case (tile_state)
        TILE_IDLE: begin
          if (upd_start && (upd_rows_below == 7'd0)) begin
            tile_state <= TILE_FINISH;
          end else if (upd_start) begin
            tile_state <= TILE_ROW;
          end
          if (upd_start) begin
            tile_row <= '0;
            tile_column <= '0;
            tile_index <= '0;
          end
        end
        TILE_ROW: begin
          tile_state <= TILE_READ;
        end
        TILE_READ: begin
          if (row_fault) begin
            tile_state <= TILE_IDLE;
          end else if (tile_read) begin
            tile_index <= tile_index + 9'd1;
            if (tile_column == tile_row) begin
              tile_column <= '0;
              tile_row <= tile_row + 5'd1;
              if ({1'b0, tile_row} + 6'd1 == child_pairs) begin
                tile_state <= TILE_FINISH;
              end else if (tile_row[0]) begin
                tile_state <= TILE_ROW;
              end
            end else begin
              tile_column <= tile_column + 5'd1;
            end
          end
        end
        default: begin
          if (upd_start && (upd_rows_below == 7'd0)) begin
            tile_state <= TILE_FINISH;
          end else if (upd_start) begin
            tile_state <= TILE_ROW;
          end else if (drained) begin
            tile_state <= TILE_IDLE;
          end
          if (upd_start) begin
            tile_row <= '0;
            tile_column <= '0;
            tile_index <= '0;
          end
        end
      endcase
    end
  end

  // Take the next child once every tile of the last one is read. Its updates may still be in the
  // queues and lanes, so a same-word update of the next child meets them there.
  logic child_start;

  assign upd_ready = (tile_state == TILE_IDLE) || (tile_state == TILE_FINISH);
  assign child_start = upd_start && upd_ready;

  // latch the child and parent shapes
  always_ff @(posedge clk) begin
    if (child_start) begin
      child_set <= upd_set;
      child_rows <= upd_rows_below;
      child_pairs <= 6'(({1'b0, upd_rows_below} + 8'd1) >> 1);
      child_offset <= upd_map_offset;
      parent_front <= upd_parent_rows;
      parent_pad_row <= {1'b0, upd_parent_pivots};
      parent_has_pad <= upd_parent_pivots[0];
    end
  end

  // report the end of the child once every write has landed
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      upd_done <= 1'b0;
      scatter_fault <= 1'b0;
    end else begin
      upd_done <= (tile_state == TILE_FINISH) && !upd_start && drained;
      scatter_fault <= row_fault;
    end
  end

  assign lanes_idle = (tile_state == TILE_IDLE) && drained && !panel_accept;

  // write and read the index map macros
  logic [1:0][31:0] map_rd_data;
  logic             map_macro;

  for (genvar macro = 0; macro < 2; macro++) begin : g_map
    logic       map_write;
    logic       map_enable;
    logic [7:0] map_addr;

    assign map_write = map_wr_valid && (map_wr_addr[8] == 1'(macro));
    assign map_enable = map_write || (map_read && (map_read_address[8] == 1'(macro)));
    assign map_addr = map_wr_valid ? map_wr_addr[7:0] : map_read_address[7:0];

    chol_sram_map u_sram (
      .clk     (clk),
      .enable  (map_enable),
      .write   (map_write),
      .addr    (map_addr),
      .wr_data (map_wr_data),
      .rd_data (map_rd_data[macro])
    );
  end

  // register the stage 1 controls
  logic             stage1_row_odd;
  logic             stage1_column_odd;
  logic [3:0]       stage1_row_word;
  logic [LANES-1:0] stage1_tile_active;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      stage1_valid <= 1'b0;
      stage1_panel <= 1'b0;
      stage1_row_read <= 1'b0;
    end else begin
      stage1_valid <= panel_accept || (tile_read && !row_fault);
      stage1_panel <= panel_accept;
      stage1_row_read <= row_read;
    end
  end

  always_ff @(posedge clk) begin
    map_macro <= map_read_address[8];
    stage1_row_odd <= tile_row[0];
    stage1_column_odd <= tile_column[0];
    stage1_row_word <= tile_row[4:1];
    stage1_tile_active <= tile_active;
  end

  // hold the panel beat
  logic         panel_clk;
  logic [5:0]   stage1_column;
  logic [4:0]   stage1_quad;
  logic [127:0] stage1_data;
  logic [3:0]   stage1_mask;

  chol_clock_gate u_panel_gate (
    .clk         (clk),
    .enable      (panel_accept),
    .test_enable (test_enable),
    .gated_clk   (panel_clk)
  );

  always_ff @(posedge panel_clk) begin
    stage1_column <= pan_column;
    stage1_quad <= pan_quad;
    stage1_data <= pan_data;
    stage1_mask <= pan_mask;
  end

  // check the row indices of the tile row pair just read
  logic [31:0]      map_word;
  logic [31:0]      row_word;
  logic [7:0]       last_index;
  logic [3:0]       index_bad;

  assign map_word = map_rd_data[map_macro];

  always_comb begin
    logic [7:0] previous;
    previous = last_index;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      logic [6:0] child_row;
      logic [7:0] value;
      child_row = {1'b0, stage1_row_word, 2'(byte_index)};
      value = map_word[8*byte_index +: 8];
      index_bad[byte_index] = (child_row < child_rows)
                              && ((value >= {1'b0, parent_front})
                                  || (parent_has_pad && (value == {1'b0, parent_pad_row}))
                                  || ((child_row != 7'd0) && (value <= previous)));
      previous = value;
    end
    row_fault = stage1_row_read && (|index_bad);
  end

  // keep the row word and its last index
  logic row_clk;

  chol_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (stage1_row_read),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_word <= map_word;
    last_index <= map_word[31:24];
  end

  // resolve each lane's parent column, pair and half
  logic [6:0]            row_index [2];
  logic [6:0]            base_column [2];
  logic [BASE_WIDTH-1:0] column_base [2];
  logic [BASE_WIDTH-1:0] lane_base [LANES];
  logic [5:0]            lane_pair [LANES];
  logic [LANES-1:0]      lane_half;
  logic [LANES-1:0]      lane_active;
  logic [31:0]           lane_addend [LANES];

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      row_index[side] = row_word[16*stage1_row_odd + 8*side +: 7];
      base_column[side] = stage1_panel ? {1'b0, stage1_column} : map_word[16*stage1_column_odd + 8*side +: 7];
      column_base[side] = BASE_TABLE[BASE_WIDTH*base_column[side] +: BASE_WIDTH];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic [6:0] parent_row;
      parent_row = row_index[lane / 2];
      lane_base[lane] = column_base[lane % 2];
      if (stage1_panel) begin
        lane_pair[lane] = {stage1_quad, 1'(lane / 2)};
        lane_half[lane] = 1'(lane % 2);
        lane_active[lane] = stage1_mask[lane];
        lane_addend[lane] = stage1_data[32*lane +: 32];
      end else begin
        lane_pair[lane] = parent_row[6:1];
        lane_half[lane] = parent_row[0];
        lane_active[lane] = stage1_tile_active[lane];
        lane_addend[lane] = ub_rd_data[32*lane +: 32];
      end
    end
  end

  // register stage 2, dropping empty groups
  logic                  stage2_clk;
  logic [LANES-1:0]      stage2_active;
  logic [BASE_WIDTH-1:0] stage2_base [LANES];
  logic [5:0]            stage2_pair [LANES];
  logic [LANES-1:0]      stage2_half;
  logic [31:0]           stage2_addend [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid && (|lane_active);
    end
  end

  chol_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_active <= lane_active;
    stage2_half <= lane_half;
    for (int lane = 0; lane < LANES; lane++) begin
      stage2_base[lane] <= lane_base[lane];
      stage2_pair[lane] <= lane_pair[lane];
      stage2_addend[lane] <= lane_addend[lane];
    end
  end

  // form the bank entry of each lane
  lane_update_t [LANES-1:0] resolved;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [10:0]  entry;
      lane_update_t update;
      entry = stage2_base[lane] + {5'd0, stage2_pair[lane]};
      update.active = stage2_active[lane];
      update.bank = entry[3:0];
      update.row = entry[10:4];
      update.half = stage2_half[lane];
      update.addend = stage2_addend[lane];
      resolved[lane] = update;
    end
  end

  assign push = stage2_valid && !abort;

  // write the four queues together at one slot
  lane_update_t [LANES-1:0] queue_slot [QUEUE_DEPTH];

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic                     slot_clk;
    lane_update_t [LANES-1:0] slot_data;

    chol_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 2'(slot))),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= resolved;
    end

    assign queue_slot[slot] = slot_data;
  end

  // Advance the read pointers and counts, and keep a flag of each queue's head beside its count.
  // Each takes the pop as its last select, for the same reason as the head below.
  logic [LANES-1:0] head_present;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      write_pointer <= '0;
      head_present <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        read_pointer[lane] <= '0;
        queue_count[lane] <= '0;
      end
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      for (int lane = 0; lane < LANES; lane++) begin
        read_pointer[lane] <= lane_pop[lane] ? (read_pointer[lane] + 2'd1) : read_pointer[lane];
        queue_count[lane] <= lane_pop[lane] ? (queue_count[lane] + {2'd0, push} - 3'd1) : (queue_count[lane] + {2'd0, push});
        head_present[lane] <= lane_pop[lane] ? ((queue_count[lane] > 3'd1) || push) : ((queue_count[lane] != 3'd0) || push);
      end
    end
  end

  // Keep each lane's oldest update in a head register, so that the issue stage starts from a
  // register and not from the slot multiplexer behind the read pointer. The head reloads when
  // the lane pops or while its queue is empty, from the next slot or from the group pushed now.
  // The pop is the last select, because it comes late from the arbiter. The hold is written as
  // gates, not as a multiplexer on the register's own output, because synthesis would fold that
  // into a load enable and put a gate between the pop and the select.
  logic [LANES-1:0] queue_empty;
  logic [LANES-1:0] queue_single;
  lane_head_t       head_update [LANES];
  lane_head_t       head_after_pop [LANES];
  lane_head_t       head_refill [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_update_t [LANES-1:0] following;
      lane_update_t             next_update;
      lane_update_t             pushed;
      following = queue_slot[2'(read_pointer[lane] + 2'd1)];
      pushed = resolved[lane];
      queue_empty[lane] = (queue_count[lane] == 3'd0);
      queue_single[lane] = (queue_count[lane] == 3'd1);
      next_update = queue_single[lane] ? pushed : following[lane];
      head_after_pop[lane] = {next_update.active, next_update.bank, next_update.row, next_update.half};
      head_refill[lane] = ({$bits(lane_head_t){queue_empty[lane]}} & {pushed.active, pushed.bank, pushed.row, pushed.half})
                          | ({$bits(lane_head_t){!queue_empty[lane]}} & head_update[lane]);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_update[lane] <= lane_pop[lane] ? head_after_pop[lane] : head_refill[lane];
    end
  end

  // present each lane's oldest update, its addend from the slot, which only the lane datapath reads
  logic [31:0] head_addend [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_update_t [LANES-1:0] oldest;
      oldest = queue_slot[read_pointer[lane]];
      head_valid[lane] = head_present[lane];
      head_active[lane] = head_update[lane].active;
      head_bank[lane] = head_update[lane].bank;
      head_row[lane] = head_update[lane].row;
      head_half[lane] = head_update[lane].half;
      head_addend[lane] = oldest[lane].addend;
    end
  end

  // clock the lane datapath only while the lanes hold work
  logic        lane_clk;
  logic        lane_enable;
  logic [31:0] addend_a [LANES];
  logic [31:0] addend_d [LANES];
  logic [31:0] operand_word [LANES];
  logic [31:0] operand_addend [LANES];
  logic [31:0] operand_next [LANES];
  logic [31:0] sum [LANES];
  logic [31:0] sum_b [LANES];
  logic [31:0] sum_l [LANES];

  assign lane_enable = !queues_empty || pipeline_busy;

  chol_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  // take the bank word, or the sum of the same word issued 3, 4 or 5 cycles earlier
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [63:0] read_data;
      logic [11:0] select;
      read_data = lane_read_data[lane];
      select = operand_forward[lane];
      if (select == 12'd0) begin
        operand_next[lane] = operand_half[lane] ? read_data[63:32] : read_data[31:0];
      end else begin
        operand_next[lane] = '0;
      end
      for (int source = 0; source < LANES; source++) begin
        operand_next[lane] = operand_next[lane]
                             | ({32{select[source]}} & sum[source])
                             | ({32{select[LANES + source]}} & sum_b[source])
                             | ({32{select[2*LANES + source]}} & sum_l[source]);
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      addend_a[lane] <= head_addend[lane];
      addend_d[lane] <= addend_a[lane];
      operand_addend[lane] <= addend_d[lane];
      operand_word[lane] <= operand_next[lane];
      sum_b[lane] <= sum[lane];
      sum_l[lane] <= sum_b[lane];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    chol_fp_add u_add (
      .clk    (lane_clk),
      .a      (operand_word[lane]),
      .c      (operand_addend[lane]),
      .result (sum[lane])
    );
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_write_data[lane] = sum[lane];
    end
  end

  // check the map and start handshakes
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(map_wr_valid && map_read))
        else $error("index map written during a scatter");
      assert (!(upd_start && !child_start))
        else $error("update start while the tile stage reads a child");
    end
  end

endmodule
