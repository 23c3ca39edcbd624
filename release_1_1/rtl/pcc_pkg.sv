// Lovell-PCC shared types

`ifndef PCC_LANES
`define PCC_LANES 8
`endif

package pcc_pkg;

  // Build size
  localparam int DEFAULT_LANES = `PCC_LANES;

  // Block geometry
  localparam int PIXEL_BITS = 30;
  localparam int COMPONENT_BITS = 10;
  localparam int BEAT_PIXELS = 8;
  localparam int BEAT_BITS = PIXEL_BITS * BEAT_PIXELS;
  localparam int BLOCK_ROWS = 8;
  localparam int ENTRIES = 8;
  localparam int SLOTS = 16;
  localparam int DISTANCE_BITS = 12;

  // Configuration snapshot carried by each block
  typedef struct packed {
    logic        escape_enable;
    logic        copy_above_enable;
    logic        cache_enable;
    logic        cache_clear;
    logic [11:0] seed_threshold;
    logic [11:0] escape_threshold;
    logic [3:0]  escape_shift;
    logic [2:0]  max_passes;
  } block_config_t;

  // Configuration sent from the register file to the core
  typedef struct packed {
    logic          enable;
    block_config_t block;
  } core_config_t;

endpackage
