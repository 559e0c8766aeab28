// Stream input

module chol_stream_in
  import chol_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  input  logic         in_hold,
  input  logic         abort,
  input  logic         panel_allow,
  input  logic         desc_loading,
  input  logic [6:0]   panel_index,
  input  logic [5:0]   panel_pivots,
  input  logic [6:0]   panel_rows,
  output logic         cfg_valid,
  output logic [7:0]   cfg_count,
  output logic [9:0]   cfg_map_words,
  output logic         desc_valid,
  output logic [6:0]   desc_index,
  output logic [63:0]  desc_data,
  output logic         panel_done,
  output logic         in_fault,

  output logic         map_wr_valid,
  output logic [8:0]   map_wr_addr,
  output logic [31:0]  map_wr_data,
  output logic         pan_valid,
  input  logic         pan_ready,
  output logic [5:0]   pan_column,
  output logic [4:0]   pan_quad,
  output logic [127:0] pan_data,
  output logic [3:0]   pan_mask
);

  // reset pipeline stage of this unit
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  typedef enum logic [2:0] {
    STATE_HUNT         = 3'd0,
    STATE_FAULT        = 3'd1,
    STATE_DESC_HEADER  = 3'd2,
    STATE_DESC_DATA    = 3'd3,
    STATE_MAP_HEADER   = 3'd4,
    STATE_MAP_DATA     = 3'd5,
    STATE_PANEL_HEADER = 3'd6,
    STATE_PANEL_DATA   = 3'd7
  } state_t;

  typedef enum logic [1:0] {
    KIND_DESC  = 2'd0,
    KIND_MAP   = 2'd1,
    KIND_PANEL = 2'd2
  } kind_t;

  typedef struct packed {
    kind_t        kind;
    logic [8:0]   base;
    logic [1:0]   last_word;
    logic [5:0]   column;
    logic [4:0]   quad;
    logic [3:0]   mask;
    logic         final_beat;
    logic [127:0] data;
  } entry_t;

  localparam int QUEUE_DEPTH = 3;

  // port register
  logic         port_clk;
  logic         port_valid;
  logic         port_last;
  logic [127:0] port_data;

  chol_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (s_axis_tready),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= s_axis_tdata;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      port_last <= 1'b0;
    end else begin
      port_valid <= s_axis_tvalid && s_axis_tready;
      port_last <= s_axis_tlast;
    end
  end

  // header fields
  logic [3:0] header_type;
  logic [7:0] header_count;
  logic [9:0] header_map_words;
  logic [6:0] header_index;
  logic       config_bad;

  assign header_type = port_data[3:0];
  assign header_count = port_data[15:8];
  assign header_map_words = port_data[25:16];
  assign header_index = port_data[14:8];
  assign config_bad = (header_count == 8'd0) || (header_count > 8'd128) || (header_map_words > 10'd512) || !port_last;

  // framing state
  state_t     state;
  state_t     state_next;
  logic       hunt_start;
  logic       hunt_start_next;
  logic       allow_used;
  logic       allow_used_next;
  logic [6:0] beat;
  logic [6:0] beat_next;
  logic [5:0] column;
  logic [5:0] column_next;
  logic [4:0] quad;
  logic [4:0] quad_next;

  // job and panel sizes
  logic [5:0] desc_last_beat;
  logic       desc_odd;
  logic [6:0] map_last_beat;
  logic [1:0] map_last_word;
  logic       map_empty;
  logic [6:0] last_supernode;
  logic [5:0] pivots;
  logic [6:0] rows;
  logic [5:0] last_column;
  logic [4:0] last_quad;
  logic       final_panel;
  logic [5:0] last_column_next;
  logic [4:0] last_quad_next;

  // beat classification
  logic       at_start;
  logic       config_seen;
  logic       panel_header_seen;
  logic       push;
  logic       fault;
  logic       desc_last;
  logic       map_last;
  logic       panel_last_beat;
  logic [3:0] word_mask;
  entry_t     push_entry;

  assign at_start = (state == STATE_DESC_HEADER) || (state == STATE_MAP_HEADER) || (state == STATE_PANEL_HEADER)
                 || (((state == STATE_HUNT) || (state == STATE_FAULT)) && hunt_start);
  assign desc_last = (beat[5:0] == desc_last_beat);
  assign map_last = (beat == map_last_beat);
  assign panel_last_beat = (column == last_column) && (quad == last_quad);

  // mask off words above the diagonal, the pad row and rows past m'
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [6:0] row;
      row = {quad, 2'(l)};
      word_mask[l] = (row >= {1'b0, column}) && (row < rows) && !(pivots[0] && (row == {1'b0, pivots}));
    end
  end

  // fill the queue entry
  always_comb begin
    push_entry.data = port_data;
    push_entry.column = column;
    push_entry.quad = quad;
    push_entry.mask = word_mask;
    push_entry.final_beat = panel_last_beat;
    if (state == STATE_DESC_DATA) begin
      push_entry.kind = KIND_DESC;
      push_entry.base = {2'd0, beat[5:0], 1'b0};
      push_entry.last_word = (desc_last && desc_odd) ? 2'd0 : 2'd1;
    end else if (state == STATE_MAP_DATA) begin
      push_entry.kind = KIND_MAP;
      push_entry.base = {beat, 2'd0};
      push_entry.last_word = map_last ? map_last_word : 2'd3;
    end else begin
      push_entry.kind = KIND_PANEL;
      push_entry.base = 9'd0;
      push_entry.last_word = 2'd0;
    end
  end

  // classify the beat in the port register
  always_comb begin
    state_next = state;
    hunt_start_next = hunt_start;
    beat_next = beat;
    column_next = column;
    quad_next = quad;
    config_seen = 1'b0;
    panel_header_seen = 1'b0;
    push = 1'b0;
    fault = 1'b0;
    if (abort || in_hold) begin
      state_next = STATE_HUNT;
      hunt_start_next = port_valid ? port_last : at_start;
    end else if (port_valid) begin
      unique case (state)
        STATE_HUNT: begin
          hunt_start_next = port_last;
          if (hunt_start && (header_type == PACKET_CONFIG)) begin
            config_seen = 1'b1;
            if (config_bad) begin
              fault = 1'b1;
            end else begin
              state_next = STATE_DESC_HEADER;
            end
          end
        end
        STATE_FAULT: begin
          hunt_start_next = port_last;
        end
        STATE_DESC_HEADER: begin
          if ((header_type != PACKET_DESCRIPTORS) || port_last) begin
            fault = 1'b1;
          end else begin
            state_next = STATE_DESC_DATA;
            beat_next = 7'd0;
          end
        end
        STATE_DESC_DATA: begin
          if (port_last != desc_last) begin
            fault = 1'b1;
          end else begin
            push = 1'b1;
            beat_next = beat + 7'd1;
            if (desc_last) begin
              state_next = STATE_MAP_HEADER;
            end
          end
        end
        STATE_MAP_HEADER: begin
          if ((header_type != PACKET_INDEX_MAP) || (port_last != map_empty)) begin
            fault = 1'b1;
          end else begin
            if (map_empty) begin
              state_next = STATE_PANEL_HEADER;
            end else begin
              state_next = STATE_MAP_DATA;
            end
            beat_next = 7'd0;
          end
        end
        STATE_MAP_DATA: begin
          if (port_last != map_last) begin
            fault = 1'b1;
          end else begin
            push = 1'b1;
            beat_next = beat + 7'd1;
            if (map_last) begin
              state_next = STATE_PANEL_HEADER;
            end
          end
        end
        STATE_PANEL_HEADER: begin
          panel_header_seen = 1'b1;
          if ((header_type != PACKET_PANEL) || (header_index != panel_index) || port_last) begin
            fault = 1'b1;
          end else begin
            state_next = STATE_PANEL_DATA;
            column_next = 6'd0;
            quad_next = 5'd0;
          end
        end
        STATE_PANEL_DATA: begin
          if (port_last != panel_last_beat) begin
            fault = 1'b1;
          end else begin
            push = 1'b1;
            if (quad == last_quad) begin
              quad_next = 5'd0;
              column_next = column + 6'd1;
            end else begin
              quad_next = quad + 5'd1;
            end
            if (panel_last_beat && final_panel) begin
              state_next = STATE_HUNT;
              hunt_start_next = 1'b1;
            end else if (panel_last_beat) begin
              state_next = STATE_PANEL_HEADER;
            end
          end
        end
        default: begin
          state_next = STATE_HUNT;
        end
      endcase
      if (fault) begin
        state_next = STATE_FAULT;
        hunt_start_next = port_last;
      end
    end
  end

  // hold a gated header until the sequencer has seen the previous one
  assign allow_used_next = config_seen || panel_header_seen || (allow_used && panel_allow);

  assign last_column_next = panel_header_seen ? (panel_pivots - 6'd1) : last_column;
  assign last_quad_next = panel_header_seen ? 5'((panel_rows - 7'd1) >> 2) : last_quad;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_HUNT;
      hunt_start <= 1'b1;
      allow_used <= 1'b0;
      beat <= 7'd0;
      column <= 6'd0;
      quad <= 5'd0;
      in_fault <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_count <= 8'd0;
      cfg_map_words <= 10'd0;
      desc_last_beat <= 6'd0;
      desc_odd <= 1'b0;
      map_last_beat <= 7'd0;
      map_last_word <= 2'd0;
      map_empty <= 1'b0;
      last_supernode <= 7'd0;
      pivots <= 6'd0;
      rows <= 7'd0;
      last_column <= 6'd0;
      last_quad <= 5'd0;
      final_panel <= 1'b0;
    end else begin
      state <= state_next;
      hunt_start <= hunt_start_next;
      allow_used <= allow_used_next;
      beat <= beat_next;
      column <= column_next;
      quad <= quad_next;
      in_fault <= fault;
      cfg_valid <= config_seen;
      last_column <= last_column_next;
      last_quad <= last_quad_next;

      // latch the job sizes from a configuration header
      if (config_seen) begin
        cfg_count <= header_count;
        cfg_map_words <= header_map_words;
        desc_last_beat <= 6'((header_count - 8'd1) >> 1);
        desc_odd <= header_count[0];
        map_last_beat <= 7'((header_map_words - 10'd1) >> 2);
        map_last_word <= 2'(header_map_words - 10'd1);
        map_empty <= (header_map_words == 10'd0);
        last_supernode <= 7'(header_count - 8'd1);
      end

      // latch the panel size from the sequencer
      if (panel_header_seen) begin
        pivots <= panel_pivots;
        rows <= panel_rows;
        final_panel <= (panel_index == last_supernode);
      end
    end
  end

  // beat queue
  entry_t     queue [QUEUE_DEPTH];
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       pop;
  logic       flush;
  entry_t     head;

  assign flush = fault || abort;
  assign head = queue[read_ptr];
  assign count_next = flush ? 2'd0 : (count + {1'b0, push} - {1'b0, pop});

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic slot_clk;

    chol_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push && (write_ptr == 2'(slot))),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    entry_t stored;

    always_ff @(posedge slot_clk) begin
      stored <= push_entry;
    end

    assign queue[slot] = stored;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 2'd0;
    end else begin
      count <= count_next;
      if (flush) begin
        write_ptr <= 2'd0;
        read_ptr <= 2'd0;
      end else begin
        if (push) begin
          write_ptr <= (write_ptr == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : write_ptr + 2'd1;
        end
        if (pop) begin
          read_ptr <= (read_ptr == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : read_ptr + 2'd1;
        end
      end
    end
  end

  // take a beat only when the queue can absorb every beat that may follow it
  logic next_at_start;
  logic next_gated;
  logic follow_gated;
  logic header_risk;
  logic gate_open;
  logic room;

  assign next_at_start = (state_next == STATE_DESC_HEADER) || (state_next == STATE_MAP_HEADER)
                      || (state_next == STATE_PANEL_HEADER) || ((state_next == STATE_HUNT) && hunt_start_next);
  assign next_gated = (state_next == STATE_PANEL_HEADER) || (state_next == STATE_HUNT);

  always_comb begin
    unique case (state_next)
      STATE_HUNT:       follow_gated = 1'b1;
      STATE_MAP_HEADER: follow_gated = map_empty;
      STATE_MAP_DATA:   follow_gated = (beat_next == map_last_beat);
      STATE_PANEL_DATA: follow_gated = (column_next == last_column_next) && (quad_next == last_quad_next);
      default:          follow_gated = 1'b0;
    endcase
  end

  assign header_risk = (next_at_start && next_gated) || (s_axis_tready && follow_gated);
  assign gate_open = panel_allow && !allow_used_next;
  assign room = ({1'b0, count_next} + {2'd0, s_axis_tready}) <= 3'(QUEUE_DEPTH - 1);

  // Take no beat at the edge after a packet's last beat, because that beat is classified only
  // then, and no beat after the DESCRIPTORS packet until the sequencer has checked every
  // descriptor. A fault found on either must stop the stream before the next packet is taken.
  logic last_taken;
  logic desc_wait;

  assign last_taken = s_axis_tvalid && s_axis_tready && s_axis_tlast;
  assign desc_wait = desc_loading && (state_next == STATE_MAP_HEADER);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= !in_hold && !abort && (state_next != STATE_FAULT) && !last_taken && !desc_wait && room
                    && (gate_open || !header_risk);
    end
  end

  // write descriptors and map words one per cycle, hand panel beats to the lanes
  logic [1:0] word;
  logic       issue_desc;
  logic       issue_map;
  logic       load_pan;
  logic       pan_final;
  logic       desc_clk;
  logic       map_clk;
  logic       pan_clk;

  assign issue_desc = (count != 2'd0) && (head.kind == KIND_DESC) && !flush;
  assign issue_map = (count != 2'd0) && (head.kind == KIND_MAP) && !flush;
  assign load_pan = (count != 2'd0) && (head.kind == KIND_PANEL) && (!pan_valid || pan_ready) && !flush;
  assign pop = ((issue_desc || issue_map) && (word == head.last_word)) || load_pan;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word <= 2'd0;
      desc_valid <= 1'b0;
      map_wr_valid <= 1'b0;
      pan_valid <= 1'b0;
      panel_done <= 1'b0;
    end else begin
      desc_valid <= issue_desc;
      map_wr_valid <= issue_map;
      panel_done <= pan_valid && pan_ready && pan_final && !flush;
      if (flush || pop) begin
        word <= 2'd0;
      end else if (issue_desc || issue_map) begin
        word <= word + 2'd1;
      end
      if (flush) begin
        pan_valid <= 1'b0;
      end else if (load_pan) begin
        pan_valid <= 1'b1;
      end else if (pan_ready) begin
        pan_valid <= 1'b0;
      end
    end
  end

  chol_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (issue_desc),
    .test_enable (test_enable),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_index <= head.base[6:0] + {5'd0, word};
    desc_data <= word[0] ? head.data[127:64] : head.data[63:0];
  end

  chol_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (issue_map),
    .test_enable (test_enable),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    map_wr_addr <= head.base + {7'd0, word};
    unique case (word)
      2'd0: map_wr_data <= head.data[31:0];
      2'd1: map_wr_data <= head.data[63:32];
      2'd2: map_wr_data <= head.data[95:64];
      default: map_wr_data <= head.data[127:96];
    endcase
  end

  chol_clock_gate u_pan_gate (
    .clk         (clk),
    .enable      (load_pan),
    .test_enable (test_enable),
    .gated_clk   (pan_clk)
  );

  always_ff @(posedge pan_clk) begin
    pan_column <= head.column;
    pan_quad <= head.quad;
    pan_mask <= head.mask;
    pan_data <= head.data;
    pan_final <= head.final_beat;
  end

endmodule
