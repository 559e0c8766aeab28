// Sequencer equivalence miter

module sequencer_miter
  import chol_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic [7:0]  cfg_count,
  input  logic [9:0]  cfg_map_words,
  input  logic        desc_valid,
  input  logic [6:0]  desc_index,
  input  logic [63:0] desc_data,
  input  logic        panel_done,
  input  logic        in_fault,
  input  logic        upd_ready,
  input  logic        upd_done,
  input  logic        lanes_idle,
  input  logic        scatter_fault,
  input  logic        diag_done,
  input  logic        pivot_fault,
  input  logic        solve_done,
  input  logic        array_done,
  input  logic        out_done
);

  // outputs of the real copy
  logic        f_in_hold;
  logic        f_abort;
  logic        f_panel_allow;
  logic        f_desc_loading;
  logic [6:0]  f_panel_index;
  logic [5:0]  f_panel_pivots;
  logic [6:0]  f_panel_rows;
  logic        f_upd_start;
  logic        f_upd_set;
  logic [6:0]  f_upd_rows_below;
  logic [8:0]  f_upd_map_offset;
  logic [5:0]  f_upd_parent_pivots;
  logic [6:0]  f_upd_parent_rows;
  logic        f_fac_start;
  logic        f_array_start;
  logic [5:0]  f_fac_pivots;
  logic [6:0]  f_fac_rows_below;
  logic        f_fac_set;
  logic        f_out_start;
  logic [6:0]  f_out_index;
  logic [5:0]  f_out_pivots;
  logic [6:0]  f_out_rows_below;
  logic [10:0] f_out_first_column;
  bank_mode_t  f_bank_mode;
  logic        f_clear_start;
  logic        f_done;
  logic        f_error;

  // outputs of the mutated copy
  logic        m_in_hold;
  logic        m_abort;
  logic        m_panel_allow;
  logic        m_desc_loading;
  logic [6:0]  m_panel_index;
  logic [5:0]  m_panel_pivots;
  logic [6:0]  m_panel_rows;
  logic        m_upd_start;
  logic        m_upd_set;
  logic [6:0]  m_upd_rows_below;
  logic [8:0]  m_upd_map_offset;
  logic [5:0]  m_upd_parent_pivots;
  logic [6:0]  m_upd_parent_rows;
  logic        m_fac_start;
  logic        m_array_start;
  logic [5:0]  m_fac_pivots;
  logic [6:0]  m_fac_rows_below;
  logic        m_fac_set;
  logic        m_out_start;
  logic [6:0]  m_out_index;
  logic [5:0]  m_out_pivots;
  logic [6:0]  m_out_rows_below;
  logic [10:0] m_out_first_column;
  bank_mode_t  m_bank_mode;
  logic        m_clear_start;
  logic        m_done;
  logic        m_error;

  logic clear_done;

  chol_sequencer u_frozen (
    .clk, .rst_n,
    .in_hold (f_in_hold), .abort (f_abort), .panel_allow (f_panel_allow), .desc_loading (f_desc_loading),
    .panel_index (f_panel_index), .panel_pivots (f_panel_pivots), .panel_rows (f_panel_rows),
    .cfg_valid, .cfg_count, .cfg_map_words, .desc_valid, .desc_index, .desc_data, .panel_done, .in_fault,
    .upd_start (f_upd_start), .upd_set (f_upd_set), .upd_rows_below (f_upd_rows_below),
    .upd_map_offset (f_upd_map_offset), .upd_parent_pivots (f_upd_parent_pivots),
    .upd_parent_rows (f_upd_parent_rows),
    .upd_ready, .upd_done, .lanes_idle, .scatter_fault,
    .fac_start (f_fac_start), .array_start (f_array_start), .fac_pivots (f_fac_pivots),
    .fac_rows_below (f_fac_rows_below), .fac_set (f_fac_set),
    .diag_done, .pivot_fault, .solve_done, .array_done,
    .out_start (f_out_start), .out_index (f_out_index), .out_pivots (f_out_pivots),
    .out_rows_below (f_out_rows_below), .out_first_column (f_out_first_column),
    .out_done,
    .bank_mode (f_bank_mode), .clear_start (f_clear_start), .clear_done,
    .done (f_done), .error (f_error)
  );

  chol_sequencer_mutant u_mutant (
    .clk, .rst_n,
    .in_hold (m_in_hold), .abort (m_abort), .panel_allow (m_panel_allow), .desc_loading (m_desc_loading),
    .panel_index (m_panel_index), .panel_pivots (m_panel_pivots), .panel_rows (m_panel_rows),
    .cfg_valid, .cfg_count, .cfg_map_words, .desc_valid, .desc_index, .desc_data, .panel_done, .in_fault,
    .upd_start (m_upd_start), .upd_set (m_upd_set), .upd_rows_below (m_upd_rows_below),
    .upd_map_offset (m_upd_map_offset), .upd_parent_pivots (m_upd_parent_pivots),
    .upd_parent_rows (m_upd_parent_rows),
    .upd_ready, .upd_done, .lanes_idle, .scatter_fault,
    .fac_start (m_fac_start), .array_start (m_array_start), .fac_pivots (m_fac_pivots),
    .fac_rows_below (m_fac_rows_below), .fac_set (m_fac_set),
    .diag_done, .pivot_fault, .solve_done, .array_done,
    .out_start (m_out_start), .out_index (m_out_index), .out_pivots (m_out_pivots),
    .out_rows_below (m_out_rows_below), .out_first_column (m_out_first_column),
    .out_done,
    .bank_mode (m_bank_mode), .clear_start (m_clear_start), .clear_done,
    .done (m_done), .error (m_error)
  );

  // The bank clear answers the real copy. Its clear_start, bank_mode and abort are compared
  // below, so both copies see the clear_done that the block would give them until one differs.
  chol_bank_crossbar u_bank_crossbar (
    .clk, .rst_n,
    .test_enable       (1'b0),
    .abort             (f_abort),
    .bank_mode         (f_bank_mode),
    .clear_start       (f_clear_start),
    .clear_done        (clear_done),
    .rd_req            ('0),
    .rd_entry          ('0),
    .rd_gnt            (),
    .rd_valid          (),
    .rd_data           (),
    .wr_req            ('0),
    .wr_entry          ('0),
    .wr_data           ('0),
    .wr_mask           ('0),
    .wr_gnt            (),
    .lane_read_owner   ('0),
    .lane_read_enable  ('0),
    .lane_read_bank    ('0),
    .lane_read_row     ('0),
    .lane_read_data    (),
    .lane_write_valid  ('0),
    .lane_write_bank   ('0),
    .lane_write_row    ('0),
    .lane_write_half   ('0),
    .lane_write_data   ('0)
  );

`ifdef ANY_START
  // Start both copies from any state, hold the reset for the minimum of 8 cycles, and compare
  // from the release on. Later resets are free.
  logic [3:0] start_cycles = 4'd0;

  always_ff @(posedge clk) begin
    if (start_cycles != 4'd8) begin
      start_cycles <= start_cycles + 4'd1;
    end
  end

  always_comb begin
    if (start_cycles != 4'd8) begin
      assume (!rst_n);
    end
  end
`else
  logic [3:0] start_cycles;

  assign start_cycles = 4'd8;
`endif

  // compare the copies in every cycle, valid or not
  always_comb begin
    if (start_cycles == 4'd8) begin
      assert ({f_in_hold, f_abort, f_panel_allow, f_desc_loading, f_panel_index, f_panel_pivots, f_panel_rows,
               f_upd_start, f_upd_set, f_upd_rows_below, f_upd_map_offset, f_upd_parent_pivots, f_upd_parent_rows,
               f_fac_start, f_array_start, f_fac_pivots, f_fac_rows_below, f_fac_set,
               f_out_start, f_out_index, f_out_pivots, f_out_rows_below, f_out_first_column,
               f_bank_mode, f_clear_start, f_done, f_error}
              == {m_in_hold, m_abort, m_panel_allow, m_desc_loading, m_panel_index, m_panel_pivots, m_panel_rows,
                  m_upd_start, m_upd_set, m_upd_rows_below, m_upd_map_offset, m_upd_parent_pivots, m_upd_parent_rows,
                  m_fac_start, m_array_start, m_fac_pivots, m_fac_rows_below, m_fac_set,
                  m_out_start, m_out_index, m_out_pivots, m_out_rows_below, m_out_first_column,
                  m_bank_mode, m_clear_start, m_done, m_error});
    end
  end

endmodule
