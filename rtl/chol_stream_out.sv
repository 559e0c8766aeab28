// Stream output

module chol_stream_out
  import chol_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  input  logic         out_start,
  input  logic [6:0]   out_index,
  input  logic [5:0]   out_pivots,
  input  logic [6:0]   out_rows_below,
  input  logic [10:0]  out_first_column,
  output logic         out_done,

  output logic         rd_req,
  output logic [10:0]  rd_entry,
  input  logic         rd_gnt,
  input  logic         rd_valid,
  input  logic [63:0]  rd_data
);

  // reset pipeline stage of this unit
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  typedef enum logic [1:0] {
    GEN_IDLE = 2'd0,
    GEN_BEAT = 2'd1,
    GEN_HIGH = 2'd2
  } gen_state_t;

  typedef struct packed {
    logic [2:0] repeats;
    logic       header;
    logic       need_low;
    logic       need_high;
    logic [3:0] mask;
    logic       last;
  } info_t;

  // beats that may be read ahead of the packer
  localparam int SLOTS = 4;

  // packet fields
  logic [6:0]  index;
  logic [5:0]  pivots;
  logic [6:0]  rows_below;
  logic [10:0] first_column;
  logic [6:0]  front;
  logic [5:0]  last_column;
  logic [4:0]  last_quad;
  logic [5:0]  last_pair;
  logic [6:0]  front_start;

  assign front_start = 7'(padded_pivots(out_pivots)) + out_rows_below;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      index <= 7'd0;
      pivots <= 6'd0;
      rows_below <= 7'd0;
      first_column <= 11'd0;
      front <= 7'd0;
      last_column <= 6'd0;
      last_quad <= 5'd0;
      last_pair <= 6'd0;
    end else if (out_start) begin
      index <= out_index;
      pivots <= out_pivots;
      rows_below <= out_rows_below;
      first_column <= out_first_column;
      front <= front_start;
      last_column <= out_pivots - 6'd1;
      last_quad <= 5'((front_start - 7'd1) >> 2);
      last_pair <= 6'((front_start - 7'd1) >> 1);
    end
  end

  // walk the beats and read the pairs that hold factor words
  gen_state_t gen_state;
  logic        header_pending;
  logic [5:0]  column;
  logic [4:0]  quad;
  logic [4:0]  beat_quad;
  logic [10:0] entry;
  logic [10:0] column_base;
  logic [4:0]  half_column;
  logic [5:0]  pair_low;
  logic [5:0]  pair_high;
  logic        need_low;
  logic        need_high;
  logic [3:0]  word_mask;
  logic        beat_last;
  logic        zero_run;
  logic [10:0] next_column_base;

  // skip the beats above the diagonal, which the packer sends as zeros
  assign zero_run = (quad == 5'd0) && (column[5:2] != 4'd0);
  assign beat_quad = zero_run ? {1'b0, column[5:2]} : quad;

  assign half_column = column[5:1];
  assign pair_low = {beat_quad, 1'b0};
  assign pair_high = {beat_quad, 1'b1};
  assign need_low = (pair_low >= {1'b0, half_column}) && (pair_low <= last_pair);
  assign need_high = (pair_high >= {1'b0, half_column}) && (pair_high <= last_pair);
  assign beat_last = (column == last_column) && (beat_quad == last_quad);
  assign next_column_base = column_base + 11'(PAIRS) - {6'd0, half_column};

  // zero words above the diagonal, the pad row and rows past m'
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [6:0] row;
      row = {beat_quad, 2'(l)};
      word_mask[l] = (row >= {1'b0, column}) && (row < front) && !(pivots[0] && (row == {1'b0, pivots}));
    end
  end

  // one beat slot per step, reads tagged with their slot and half
  logic [1:0] slot_write;
  logic [SLOTS-1:0] read_select;
  logic [2:0] slot_count;
  logic [1:0] issue_slot;
  logic       slot_room;
  logic       read_ok;
  logic       info_push;
  logic       issue;
  logic       issue_high;
  logic [1:0] issue_tag_slot;
  logic       advance;
  logic       slot_pop;
  info_t      info_in;

  assign slot_room = (slot_count != 3'(SLOTS));
  assign read_ok = !rd_req || rd_gnt;

  always_comb begin
    info_push = 1'b0;
    issue = 1'b0;
    issue_high = 1'b0;
    issue_tag_slot = slot_write;
    advance = 1'b0;
    info_in.repeats = zero_run ? 3'(column[5:2]) : 3'd0;
    info_in.header = header_pending;
    info_in.need_low = need_low;
    info_in.need_high = need_high;
    info_in.mask = word_mask;
    info_in.last = beat_last;
    unique case (gen_state)
      GEN_BEAT: begin
        if (slot_room && (read_ok || (!need_low && !need_high))) begin
          info_push = 1'b1;
          issue = need_low || need_high;
          issue_high = !need_low;
          advance = !(need_low && need_high);
        end
      end

      GEN_HIGH: begin
        issue_tag_slot = issue_slot;
        if (read_ok) begin
          issue = 1'b1;
          issue_high = 1'b1;
          advance = 1'b1;
        end
      end

      default: begin
      end
    endcase
  end

  // read request and its tag
  logic [2:0] request_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_req <= 1'b0;
      rd_entry <= 11'd0;
    end else if (issue) begin
      rd_req <= 1'b1;
      rd_entry <= entry;
    end else if (rd_gnt) begin
      rd_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_tag <= {issue_tag_slot, issue_high};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gen_state <= GEN_IDLE;
      header_pending <= 1'b0;
      column <= 6'd0;
      quad <= 5'd0;
      entry <= 11'd0;
      column_base <= 11'd0;
      issue_slot <= 2'd0;
    end else begin
      if (info_push) begin
        header_pending <= 1'b0;
      end
      if (issue) begin
        entry <= entry + 11'd1;
      end
      if (info_push) begin
        issue_slot <= slot_write;
      end

      unique case (gen_state)
        GEN_IDLE: begin
          if (out_start) begin
            header_pending <= 1'b1;
            column <= 6'd0;
            quad <= 5'd0;
            entry <= 11'd0;
            column_base <= 11'd0;
            gen_state <= GEN_BEAT;
          end
        end

        default: begin
          if (issue && !advance) begin
            quad <= beat_quad;
            gen_state <= GEN_HIGH;
          end else if (advance) begin
            gen_state <= GEN_BEAT;
            if (beat_quad == last_quad) begin
              quad <= 5'd0;
              column <= column + 6'd1;
              column_base <= next_column_base;
              entry <= next_column_base;
              if (column == last_column) begin
                gen_state <= GEN_IDLE;
              end
            end else begin
              quad <= beat_quad + 5'd1;
            end
          end
        end
      endcase
    end
  end

  // carry the tag to the read data, two cycles after the grant
  logic [1:0] tag_valid;
  logic [2:0] tag_pipe [2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_valid <= 2'b00;
    end else begin
      tag_valid <= {tag_valid[0], rd_req && rd_gnt};
    end
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= request_tag;
    tag_pipe[1] <= tag_pipe[0];
  end

  // beat slots
  info_t       slot_info [SLOTS];
  logic [63:0] slot_low [SLOTS];
  logic [63:0] slot_high [SLOTS];
  logic [SLOTS-1:0] filled_low;
  logic [SLOTS-1:0] filled_high;
  logic [1:0]  data_slot;
  logic        data_high;

  assign data_slot = tag_pipe[1][2:1];
  assign data_high = tag_pipe[1][0];

  always_ff @(posedge clk) begin
    if (info_push) begin
      slot_info[slot_write] <= info_in;
    end
    if (rd_valid && !data_high) begin
      slot_low[data_slot] <= rd_data;
    end
    if (rd_valid && data_high) begin
      slot_high[data_slot] <= rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_write <= 2'd0;
      read_select <= 4'b0001;
      slot_count <= 3'd0;
      filled_low <= '0;
      filled_high <= '0;
    end else begin
      if (info_push) begin
        slot_write <= slot_write + 2'd1;
      end
      if (slot_pop) begin
        read_select <= {read_select[SLOTS-2:0], read_select[SLOTS-1]};
      end
      slot_count <= slot_count + {2'd0, info_push} - {2'd0, slot_pop};
      for (int k = 0; k < SLOTS; k++) begin
        if (slot_pop && read_select[k]) begin
          filled_low[k] <= 1'b0;
          filled_high[k] <= 1'b0;
        end else if (rd_valid && (data_slot == 2'(k))) begin
          filled_low[k] <= filled_low[k] || !data_high;
          filled_high[k] <= filled_high[k] || data_high;
        end
      end
    end
  end

  // pack the header, then the zero beats, then the head beat once its reads are in
  info_t        head;
  logic         head_complete;
  logic         header_phase;
  logic         zero_phase;
  logic         header_sent;
  logic         pack;
  logic [2:0]   zero_count;
  logic [3:0]   head_mask;
  logic [127:0] source;
  logic [127:0] masked;
  logic [127:0] beat;
  logic         skid_valid;
  logic         skid_last;
  logic [127:0] skid_data;

  // select the head slot with a one-hot pointer to keep its fanout low
  always_comb begin
    head = '0;
    source = 128'd0;
    for (int k = 0; k < SLOTS; k++) begin
      if (read_select[k]) begin
        head = head | slot_info[k];
        source = source | {slot_high[k], slot_low[k]};
      end
    end
  end

  assign head_complete = (!head.need_low || |(filled_low & read_select)) && (!head.need_high || |(filled_high & read_select));
  assign header_phase = head.header && !header_sent;
  assign zero_phase = !header_phase && (zero_count != head.repeats);
  assign pack = (slot_count != 3'd0) && (header_phase || zero_phase || head_complete) && !skid_valid;
  assign slot_pop = pack && !header_phase && !zero_phase;
  assign head_mask = head.mask;

  for (genvar l = 0; l < 4; l++) begin : g_word
    assign masked[32 * l +: 32] = head_mask[l] ? source[32 * l +: 32] : 32'd0;
  end

  always_comb begin
    if (header_phase) begin
      beat = {64'd0, 21'd0, first_column, 4'd0, rows_below, pivots, index, 4'd0, PACKET_FACTOR};
    end else if (zero_phase) begin
      beat = 128'd0;
    end else begin
      beat = masked;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_sent <= 1'b0;
      zero_count <= 3'd0;
    end else if (slot_pop) begin
      header_sent <= 1'b0;
      zero_count <= 3'd0;
    end else if (pack && header_phase) begin
      header_sent <= 1'b1;
    end else if (pack) begin
      zero_count <= zero_count + 3'd1;
    end
  end

  // output skid buffer
  // The four control registers take m_axis_tready as their last select, with both choices formed
  // from registers, and the data register loads through a clock gate whose enable is the port
  // or an empty output. The port then passes one gate on its way to each of its registers.
  logic         fill;
  logic         fill_last;
  logic         next_last;
  logic         hold_last;
  logic         skid_keep;
  logic         output_load;
  logic         output_clk;

  assign fill = skid_valid || pack;
  assign fill_last = skid_valid ? skid_last : (slot_pop && head.last);

  // Keep the offered beat while it waits, or take the next one into an empty output. The last
  // flag is written as gates, not as multiplexers on its own output, because synthesis would
  // fold those into a load enable and put gates between the port and the select.
  assign next_last = (fill && fill_last) || (!fill && m_axis_tlast);
  assign hold_last = (m_axis_tvalid && m_axis_tlast) || (!m_axis_tvalid && next_last);

  // Park a packed beat in the skid register while the offered one waits. Its last flag loads
  // whether or not the port takes the offered beat, since it is read only while the skid is full.
  assign skid_keep = m_axis_tvalid && fill;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
      out_done <= 1'b0;
    end else begin
      m_axis_tvalid <= m_axis_tready ? fill : (m_axis_tvalid || fill);
      m_axis_tlast <= m_axis_tready ? next_last : hold_last;
      skid_valid <= m_axis_tready ? 1'b0 : skid_keep;
      if (m_axis_tvalid && pack) begin
        skid_last <= slot_pop && head.last;
      end
      out_done <= m_axis_tready ? (m_axis_tvalid && m_axis_tlast) : 1'b0;
    end
  end

  // load the data register without waiting for pack, because valid qualifies it
  assign output_load = m_axis_tready || !m_axis_tvalid;

  chol_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= skid_valid ? skid_data : beat;
  end

  // The skid register ignores m_axis_tready, which keeps the port off its enable.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= beat;
    end
  end

  // read data lands only in a slot that waits for it
  always_ff @(posedge clk) begin
    if (reset_n && rd_valid) begin
      assert (tag_valid[1] && !(read_select[data_slot] && slot_pop))
        else $error("stream out read data without a waiting slot");
    end
  end

endmodule
