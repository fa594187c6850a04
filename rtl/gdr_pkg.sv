// ============================================================================
// gdr_pkg.sv : engine parameters and broadcast encoding
// ============================================================================
package gdr_pkg;

  // ----------------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------------
  localparam int DOT_WIDTH    = 8;
  localparam int TOKENS       = 16;
  localparam int KEYS         = 128;
  localparam int VALUES       = 128;
  localparam int SLICES       = 8;
  localparam int SLICE_COLS   = VALUES / SLICES;
  localparam int BEAT_BITS    = 256;
  localparam int PIECE_BITS   = 64;
  localparam int CTRL_BITS    = 24;
  localparam int HEAD_BITS    = 16;
  localparam int CHUNK_BEATS  = 421;
  localparam int OUT_BEATS    = 128;
  localparam int STATE_WORDS  = 2048;
  localparam int SWAP_WINDOW  = 32;
  localparam int SWAP_IN_DEPTH = 8;
  localparam int BEAT_CYCLES   = 16 / DOT_WIDTH;
  localparam int SLICE_LATENCY = 24;
  localparam int SIDE_LATENCY  = 3;

  // ----------------------------------------------------------------------------
  // Arithmetic latencies
  // ----------------------------------------------------------------------------
  localparam int FP32_ADD_LATENCY     = 3;
  localparam int FP32_MUL_LATENCY     = 3;
  localparam int BF16_PRODUCT_LATENCY = 1;

  // ----------------------------------------------------------------------------
  // Broadcast control fields
  // ----------------------------------------------------------------------------
  localparam int CTRL_DOP_LSB   = 0;
  localparam int CTRL_CSTEP     = 3;
  localparam int CTRL_CSET      = 4;
  localparam int CTRL_ZERO      = 5;
  localparam int CTRL_SLOT      = 6;
  localparam int CTRL_DARG_LSB  = 7;
  localparam int CTRL_SOP_LSB   = 19;
  localparam int CTRL_SSLICE_LSB = 21;

  typedef enum logic [2:0] {
    DOP_NONE    = 3'd0,
    DOP_A_ROW   = 3'd1,
    DOP_T_ROW   = 3'd2,
    DOP_MQ_ROW  = 3'd3,
    DOP_KD_COL  = 3'd4,
    DOP_GAMMA_C = 3'd5,
    DOP_V_COL   = 3'd6,
    DOP_SWAP_IN = 3'd7
  } data_op_t;

  typedef enum logic [1:0] {
    SOP_NONE     = 2'd0,
    SOP_DRAIN    = 2'd1,
    SOP_SWAP_OUT = 2'd2,
    SOP_RESERVED = 2'd3
  } side_op_t;

  // ----------------------------------------------------------------------------
  // Swap stream header words
  // ----------------------------------------------------------------------------
  localparam logic [7:0] SWAP_KIND_STATE   = 8'h01;
  localparam logic [7:0] SWAP_KIND_REQUEST = 8'h02;

endpackage
