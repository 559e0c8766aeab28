// Stream input equivalence miter

module stream_in_miter
  import chol_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic         in_hold,
  input  logic         abort,
  input  logic         panel_allow,
  input  logic         desc_loading,
  input  logic [6:0]   panel_index,
  input  logic [5:0]   panel_pivots,
  input  logic [6:0]   panel_rows,
  input  logic         pan_ready
);

  // collect every output of both copies
  localparam int WIDTH = 1 + 1 + 8 + 10 + 1 + 7 + 64 + 1 + 1 + 1 + 9 + 32 + 1 + 6 + 5 + 128 + 4;
  logic [WIDTH-1:0] frozen_outputs;
  logic [WIDTH-1:0] mutant_outputs;

  chol_stream_in u_frozen (
    .clk, .rst_n, .test_enable, .s_axis_tdata, .s_axis_tvalid, .s_axis_tlast,
    .s_axis_tready (frozen_outputs[0]),
    .in_hold, .abort, .panel_allow, .desc_loading, .panel_index, .panel_pivots, .panel_rows,
    .cfg_valid     (frozen_outputs[1]),
    .cfg_count     (frozen_outputs[9:2]),
    .cfg_map_words (frozen_outputs[19:10]),
    .desc_valid    (frozen_outputs[20]),
    .desc_index    (frozen_outputs[27:21]),
    .desc_data     (frozen_outputs[91:28]),
    .panel_done    (frozen_outputs[92]),
    .in_fault      (frozen_outputs[93]),
    .map_wr_valid  (frozen_outputs[94]),
    .map_wr_addr   (frozen_outputs[103:95]),
    .map_wr_data   (frozen_outputs[135:104]),
    .pan_valid     (frozen_outputs[136]),
    .pan_ready,
    .pan_column    (frozen_outputs[142:137]),
    .pan_quad      (frozen_outputs[147:143]),
    .pan_data      (frozen_outputs[275:148]),
    .pan_mask      (frozen_outputs[279:276])
  );

  chol_stream_in_mutant u_mutant (
    .clk, .rst_n, .test_enable, .s_axis_tdata, .s_axis_tvalid, .s_axis_tlast,
    .s_axis_tready (mutant_outputs[0]),
    .in_hold, .abort, .panel_allow, .desc_loading, .panel_index, .panel_pivots, .panel_rows,
    .cfg_valid     (mutant_outputs[1]),
    .cfg_count     (mutant_outputs[9:2]),
    .cfg_map_words (mutant_outputs[19:10]),
    .desc_valid    (mutant_outputs[20]),
    .desc_index    (mutant_outputs[27:21]),
    .desc_data     (mutant_outputs[91:28]),
    .panel_done    (mutant_outputs[92]),
    .in_fault      (mutant_outputs[93]),
    .map_wr_valid  (mutant_outputs[94]),
    .map_wr_addr   (mutant_outputs[103:95]),
    .map_wr_data   (mutant_outputs[135:104]),
    .pan_valid     (mutant_outputs[136]),
    .pan_ready,
    .pan_column    (mutant_outputs[142:137]),
    .pan_quad      (mutant_outputs[147:143]),
    .pan_data      (mutant_outputs[275:148]),
    .pan_mask      (mutant_outputs[279:276])
  );

  // compare the copies in every cycle, valid or not
  always_comb begin
    assert (frozen_outputs == mutant_outputs);
  end

endmodule
