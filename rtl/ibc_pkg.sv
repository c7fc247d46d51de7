package ibc_pkg;

  // lanes of the difference array (48, 64 or 80)
  parameter int LANES = 80;
  parameter int SLICE_ROWS = LANES / 16;

  // area and picture
  parameter int AREA_WIDTH = 256;
  parameter int AREA_HEIGHT = 128;
  parameter int BANKS = 16;
  parameter int HISTORY_DEPTH = 16;
  parameter int LIST_DEPTH = 8;

  // field widths
  parameter int VX_BITS = 9;
  parameter int VY_BITS = 8;
  parameter int VECTOR_BITS = VX_BITS + VY_BITS;
  parameter int COST_BITS = 17;
  parameter int QUAD_COST_BITS = 15;
  parameter int BLOCK_SAD_BITS = 16;
  parameter int QUAD_SAD_BITS = 14;
  parameter int RESULT_BITS = 192;

endpackage
