// Englewood-CHOL top

module chol
  import chol_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  output logic         done,
  output logic         error,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // reset synchronizer and first tree stage
  logic reset_sync_n;
  logic reset_n;

  chol_sync u_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (reset_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_n <= reset_sync_n;
  end

  // chains are stitched after placement
  assign scan_out = '0;

  // sequencer to stream in
  logic       in_hold;
  logic       abort;
  logic       panel_allow;
  logic       desc_loading;
  logic [6:0] panel_index;
  logic [5:0] panel_pivots;
  logic [6:0] panel_rows;
  logic       cfg_valid;
  logic [7:0] cfg_count;
  logic [9:0] cfg_map_words;
  logic       desc_valid;
  logic [6:0] desc_index;
  logic [63:0] desc_data;
  logic       panel_done;
  logic       in_fault;

  // stream in to scatter
  logic         map_wr_valid;
  logic [8:0]   map_wr_addr;
  logic [31:0]  map_wr_data;
  logic         pan_valid;
  logic         pan_ready;
  logic [5:0]   pan_column;
  logic [4:0]   pan_quad;
  logic [127:0] pan_data;
  logic [3:0]   pan_mask;

  // sequencer to scatter
  logic       upd_start;
  logic       upd_set;
  logic [6:0] upd_rows_below;
  logic [8:0] upd_map_offset;
  logic [5:0] upd_parent_pivots;
  logic [6:0] upd_parent_rows;
  logic       upd_ready;
  logic       upd_done;
  logic       lanes_idle;
  logic       scatter_fault;

  // sequencer to diagonal unit, array and stream out
  logic       fac_start;
  logic       array_start;
  logic [5:0] fac_pivots;
  logic [6:0] fac_rows_below;
  logic       fac_set;
  logic       diag_done;
  logic       pivot_fault;
  logic       solve_done;
  logic       array_done;
  logic       out_start;
  logic [6:0] out_index;
  logic [5:0] out_pivots;
  logic [6:0] out_rows_below;
  logic [10:0] out_first_column;
  logic       out_done;

  // bank mode and clear
  bank_mode_t bank_mode;
  logic       clear_start;
  logic       clear_done;

  // diagonal unit to array
  logic [5:0]  diag_cols_done;
  logic [4:0]  inv_pair;
  logic [63:0] inv_value;

  // compute-side bank port
  logic [READ_PORTS-1:0]         cmp_rd_req;
  logic [READ_PORTS-1:0][10:0]   cmp_rd_entry;
  logic [READ_PORTS-1:0]         cmp_rd_gnt;
  logic [READ_PORTS-1:0]         cmp_rd_valid;
  logic [READ_PORTS-1:0][63:0]   cmp_rd_data;
  logic [WRITE_PORTS-1:0]        cmp_wr_req;
  logic [WRITE_PORTS-1:0][10:0]  cmp_wr_entry;
  logic [WRITE_PORTS-1:0][63:0]  cmp_wr_data;
  logic [WRITE_PORTS-1:0][1:0]   cmp_wr_mask;
  logic [WRITE_PORTS-1:0]        cmp_wr_gnt;

  // update buffers
  logic         ub_wr_en;
  logic         ub_wr_set;
  logic [8:0]   ub_wr_tile;
  logic [127:0] ub_wr_data;
  logic         ub_rd_en;
  logic         ub_rd_set;
  logic [8:0]   ub_rd_tile;
  logic [127:0] ub_rd_data;

  chol_stream_in u_stream_in (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_enable    (scan_en),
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
    .rst_n              (reset_n),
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

  chol_diag u_diag (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_enable  (scan_en),
    .abort        (abort),
    .fac_start    (fac_start),
    .fac_pivots   (fac_pivots),
    .diag_done    (diag_done),
    .pivot_fault  (pivot_fault),
    .cols_done    (diag_cols_done),
    .inv_pair     (inv_pair),
    .inv_value    (inv_value),
    .rd_req       (cmp_rd_req[READ_DIAG]),
    .rd_entry     (cmp_rd_entry[READ_DIAG]),
    .rd_gnt       (cmp_rd_gnt[READ_DIAG]),
    .rd_valid     (cmp_rd_valid[READ_DIAG]),
    .rd_data      (cmp_rd_data[READ_DIAG]),
    .wr_req       (cmp_wr_req[WRITE_DIAG]),
    .wr_entry     (cmp_wr_entry[WRITE_DIAG]),
    .wr_data      (cmp_wr_data[WRITE_DIAG]),
    .wr_mask      (cmp_wr_mask[WRITE_DIAG]),
    .wr_gnt       (cmp_wr_gnt[WRITE_DIAG])
  );

  chol_array u_array (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_enable     (scan_en),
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
    .rd_req          (cmp_rd_req[READ_ARRAY_STRIP:READ_ARRAY_STREAM]),
    .rd_entry        (cmp_rd_entry[READ_ARRAY_STRIP:READ_ARRAY_STREAM]),
    .rd_gnt          (cmp_rd_gnt[READ_ARRAY_STRIP:READ_ARRAY_STREAM]),
    .rd_valid        (cmp_rd_valid[READ_ARRAY_STRIP:READ_ARRAY_STREAM]),
    .rd_data         (cmp_rd_data[READ_ARRAY_STRIP:READ_ARRAY_STREAM]),
    .wr_req          (cmp_wr_req[WRITE_ARRAY]),
    .wr_entry        (cmp_wr_entry[WRITE_ARRAY]),
    .wr_data         (cmp_wr_data[WRITE_ARRAY]),
    .wr_mask         (cmp_wr_mask[WRITE_ARRAY]),
    .wr_gnt          (cmp_wr_gnt[WRITE_ARRAY]),
    .ub_wr_en        (ub_wr_en),
    .ub_wr_set       (ub_wr_set),
    .ub_wr_tile      (ub_wr_tile),
    .ub_wr_data      (ub_wr_data)
  );

  chol_update_buffers u_update_buffers (
    .clk      (clk),
    .wr_en    (ub_wr_en),
    .wr_set   (ub_wr_set),
    .wr_tile  (ub_wr_tile),
    .wr_data  (ub_wr_data),
    .rd_en    (ub_rd_en),
    .rd_set   (ub_rd_set),
    .rd_tile  (ub_rd_tile),
    .rd_data  (ub_rd_data)
  );

  chol_stream_out u_stream_out (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_enable       (scan_en),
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
    .rd_req            (cmp_rd_req[READ_STREAM_OUT]),
    .rd_entry          (cmp_rd_entry[READ_STREAM_OUT]),
    .rd_gnt            (cmp_rd_gnt[READ_STREAM_OUT]),
    .rd_valid          (cmp_rd_valid[READ_STREAM_OUT]),
    .rd_data           (cmp_rd_data[READ_STREAM_OUT])
  );

  // BEGIN bank side: scatter lanes, bank arbiter, crossbar and banks

  // lane heads and issue
  logic [3:0]       lane_head_valid;
  logic [3:0]       lane_head_active;
  logic [3:0][3:0]  lane_head_bank;
  logic [3:0][6:0]  lane_head_row;
  logic [3:0]       lane_head_half;
  logic [3:0]       lane_pop;

  // lane operand select and pipeline state
  logic [3:0]       lane_operand_half;
  logic [3:0][11:0] lane_operand_forward;
  logic             lane_pipeline_busy;

  // lane bank reads and writes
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
    .rst_n              (reset_n),
    .test_enable        (scan_en),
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
    .rst_n            (reset_n),
    .test_enable      (scan_en),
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
    .rst_n             (reset_n),
    .test_enable       (scan_en),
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
  // END bank side

endmodule
