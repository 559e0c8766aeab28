// Englewood-CHOL package

// array size, 1 or 2, given as a define so that a testbench can build the other one
`ifndef CHOL_ARRAY_COLS
`define CHOL_ARRAY_COLS 1
`endif

package chol_pkg;

  // array size and operator latencies
  localparam int ARRAY_COLS = `CHOL_ARRAY_COLS;
  localparam int ARRAY_PES = 2 * ARRAY_COLS;
  localparam int FMA_LATENCY = 5;
  localparam int ADD_LATENCY = 2;

  // capacities
  localparam int MAX_PIVOTS = 32;
  localparam int MAX_FRONT = 88;
  localparam int MAX_BELOW = 62;
  localparam int MAX_SUPERNODES = 128;
  localparam int MAP_WORDS = 512;
  localparam int BANKS = 16;
  localparam int BANK_ROWS = 128;
  localparam int PAIRS = MAX_FRONT / 2;
  localparam int TILES_PER_SET = 512;

  // read and write requesters of the compute-side bank port
  localparam int READ_PORTS = 4;
  localparam int WRITE_PORTS = 2;
  localparam int READ_ARRAY_STREAM = 0;
  localparam int READ_ARRAY_STRIP = 1;
  localparam int READ_DIAG = 2;
  localparam int READ_STREAM_OUT = 3;
  localparam int WRITE_ARRAY = 0;
  localparam int WRITE_DIAG = 1;

  // packet types
  localparam logic [3:0] PACKET_CONFIG = 4'd1;
  localparam logic [3:0] PACKET_DESCRIPTORS = 4'd2;
  localparam logic [3:0] PACKET_INDEX_MAP = 4'd3;
  localparam logic [3:0] PACKET_PANEL = 4'd4;
  localparam logic [3:0] PACKET_FACTOR = 4'd5;

  // bank port modes
  typedef enum logic [1:0] {
    BANK_MODE_LANES = 2'd0,
    BANK_MODE_COMPUTE = 2'd1,
    BANK_MODE_CLEAR = 2'd2
  } bank_mode_t;

  // descriptor fields
  typedef struct packed {
    logic [23:0] unused;
    logic [10:0] first_column;
    logic [8:0] map_offset;
    logic [6:0] parent;
    logic [6:0] rows_below;
    logic [5:0] pivots;
  } descriptor_t;

  localparam logic [31:0] FP_CANONICAL_NAN = 32'h7fc0_0000;
  localparam logic [31:0] FP_ONE = 32'h3f80_0000;
  localparam logic [31:0] FP_HALF = 32'h3f00_0000;
  localparam logic [31:0] FP_THREE_HALVES = 32'h3fc0_0000;
  localparam logic [31:0] FP_NEGATIVE_ZERO = 32'h8000_0000;

  // first entry of frontal column j
  function automatic logic [10:0] column_offset(input logic [6:0] column);
    logic [10:0] half_column;
    logic [10:0] even_offset;
    half_column = {5'd0, column[6:1]};
    even_offset = 11'd88 * half_column - half_column * (half_column - 11'd1);
    if (column[0]) begin
      return even_offset + 11'd44 - half_column;
    end
    return even_offset;
  endfunction

  // linear entry of pair p in column j, bank is e[3:0] and row e[10:4]
  function automatic logic [10:0] entry_index(input logic [5:0] pair, input logic [6:0] column);
    return column_offset(column) + {5'd0, pair} - {5'd0, column[6:1]};
  endfunction

  // padded pivot count n'
  function automatic logic [5:0] padded_pivots(input logic [5:0] pivots);
    return pivots + {5'd0, pivots[0]};
  endfunction

endpackage
