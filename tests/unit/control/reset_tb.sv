// Control unit reset check, four-state

module reset_tb;
  import chol_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // stream inputs idle, data unknown
  logic [127:0] s_axis_tdata = 'x;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'bx;
  logic         m_axis_tready = 1'b1;

  // inputs from the units that are not present
  logic         pan_ready = 1'b1;
  logic         upd_ready = 1'b1;
  logic         upd_done = 1'b0;
  logic         lanes_idle = 1'b1;
  logic         scatter_fault = 1'b0;
  logic         diag_done = 1'b0;
  logic         pivot_fault = 1'b0;
  logic         solve_done = 1'b0;
  logic         array_done = 1'b0;
  logic         clear_done = 1'b0;
  logic         rd_gnt = 1'b0;
  logic         rd_valid = 1'b0;
  logic [63:0]  rd_data = 'x;

  logic [127:0] m_axis_tdata;
  logic         s_axis_tready;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         in_hold;
  logic         abort;
  logic         panel_allow;
  logic         desc_loading;
  logic [6:0]   panel_index;
  logic [5:0]   panel_pivots;
  logic [6:0]   panel_rows;
  logic         cfg_valid;
  logic [7:0]   cfg_count;
  logic [9:0]   cfg_map_words;
  logic         desc_valid;
  logic [6:0]   desc_index;
  logic [63:0]  desc_data;
  logic         panel_done;
  logic         in_fault;
  logic         map_wr_valid;
  logic [8:0]   map_wr_addr;
  logic [31:0]  map_wr_data;
  logic         pan_valid;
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
  logic         fac_start;
  logic         array_start;
  logic [5:0]   fac_pivots;
  logic [6:0]   fac_rows_below;
  logic         fac_set;
  logic         out_start;
  logic [6:0]   out_index;
  logic [5:0]   out_pivots;
  logic [6:0]   out_rows_below;
  logic [10:0]  out_first_column;
  logic         out_done;
  bank_mode_t   bank_mode;
  logic         clear_start;
  logic         done;
  logic         error;
  logic         rd_req;
  logic [10:0]  rd_entry;

  chol_stream_in u_stream_in (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .s_axis_tdata (s_axis_tdata), .s_axis_tvalid (s_axis_tvalid), .s_axis_tlast (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .in_hold (in_hold), .abort (abort), .panel_allow (panel_allow), .desc_loading (desc_loading), .panel_index (panel_index),
    .panel_pivots (panel_pivots), .panel_rows (panel_rows),
    .cfg_valid (cfg_valid), .cfg_count (cfg_count), .cfg_map_words (cfg_map_words),
    .desc_valid (desc_valid), .desc_index (desc_index), .desc_data (desc_data),
    .panel_done (panel_done), .in_fault (in_fault),
    .map_wr_valid (map_wr_valid), .map_wr_addr (map_wr_addr), .map_wr_data (map_wr_data),
    .pan_valid (pan_valid), .pan_ready (pan_ready), .pan_column (pan_column), .pan_quad (pan_quad),
    .pan_data (pan_data), .pan_mask (pan_mask)
  );

  chol_sequencer u_sequencer (
    .clk (clk), .rst_n (rst_n),
    .in_hold (in_hold), .abort (abort), .panel_allow (panel_allow), .desc_loading (desc_loading), .panel_index (panel_index),
    .panel_pivots (panel_pivots), .panel_rows (panel_rows),
    .cfg_valid (cfg_valid), .cfg_count (cfg_count), .cfg_map_words (cfg_map_words),
    .desc_valid (desc_valid), .desc_index (desc_index), .desc_data (desc_data),
    .panel_done (panel_done), .in_fault (in_fault),
    .upd_start (upd_start), .upd_set (upd_set), .upd_rows_below (upd_rows_below),
    .upd_map_offset (upd_map_offset), .upd_parent_pivots (upd_parent_pivots), .upd_parent_rows (upd_parent_rows),
    .upd_ready (upd_ready), .upd_done (upd_done), .lanes_idle (lanes_idle), .scatter_fault (scatter_fault),
    .fac_start (fac_start), .array_start (array_start), .fac_pivots (fac_pivots),
    .fac_rows_below (fac_rows_below), .fac_set (fac_set),
    .diag_done (diag_done), .pivot_fault (pivot_fault), .solve_done (solve_done), .array_done (array_done),
    .out_start (out_start), .out_index (out_index), .out_pivots (out_pivots), .out_rows_below (out_rows_below),
    .out_first_column (out_first_column), .out_done (out_done),
    .bank_mode (bank_mode), .clear_start (clear_start), .clear_done (clear_done),
    .done (done), .error (error)
  );

  chol_stream_out u_stream_out (
    .clk (clk), .rst_n (rst_n), .test_enable (1'b0),
    .m_axis_tdata (m_axis_tdata), .m_axis_tvalid (m_axis_tvalid), .m_axis_tlast (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .out_start (out_start), .out_index (out_index), .out_pivots (out_pivots), .out_rows_below (out_rows_below),
    .out_first_column (out_first_column), .out_done (out_done),
    .rd_req (rd_req), .rd_entry (rd_entry), .rd_gnt (rd_gnt), .rd_valid (rd_valid), .rd_data (rd_data)
  );

  // every control output of the three units
  logic [27:0] control;

  assign control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, done, error, in_hold, abort, panel_allow,
                    cfg_valid, desc_valid, panel_done, in_fault, map_wr_valid, pan_valid, upd_start, fac_start,
                    array_start, out_start, out_done, bank_mode, clear_start, rd_req, upd_set, fac_set,
                    cfg_count[0], cfg_map_words[0], panel_index[0]};

  int errors = 0;

  initial begin
    $display("reset_tb: reset for 8 cycles");
    repeat (8) @(posedge clk);
    #0.1;
    if ($isunknown(control)) begin
      $display("ERROR: control output unknown in reset: %b", control);
      errors++;
    end
    rst_n = 1'b1;
    $display("reset_tb: 300 cycles after reset, with a clear that ends");
    for (int i = 0; i < 300; i++) begin
      @(posedge clk);
      #0.1;
      clear_done = (i == 140);
      if ($isunknown(control)) begin
        $display("ERROR: control output unknown %0d cycles after reset: %b", i, control);
        errors++;
        break;
      end
    end
    if (in_hold || !panel_allow || !s_axis_tready) begin
      $display("ERROR: stream not ready after the reset clear");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
