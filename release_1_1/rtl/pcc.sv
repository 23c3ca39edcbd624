// Lovell-PCC top

module pcc
  import pcc_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 pix_valid,
  output logic                 pix_ready,
  input  logic [BEAT_BITS-1:0] pix_data,
  input  logic                 pix_first,
  input  logic [7:0]           pix_col,
  input  logic                 pix_top,
  input  logic                 pix_tile_start,
  output logic                 syn_valid,
  input  logic                 syn_ready,
  output logic [63:0]          syn_data,
  output logic                 syn_first,
  output logic                 syn_last,
  input  logic                 reg_clk,
  input  logic                 reg_rst_n,
  input  logic                 reg_req,
  input  logic                 reg_write,
  input  logic [5:0]           reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [31:0]          reg_rdata,
  input  logic                 scan_en,
  input  logic                 scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]          scan_out
);

  logic                                core_rst_n;
  logic                                register_rst_n;
  logic                                config_request;
  core_config_t                        config_transfer;
  logic                                config_done;
  logic                                need_config;
  logic                                config_loaded;
  logic                                control_enable;
  block_config_t                       block_config;
  logic                                first_beat_taken;
  logic                                ingress_empty;
  logic                                status_idle;
  logic [7:0]                          dropped_gray;
  logic                                write_valid;
  logic [3:0]                          write_slot;
  logic [2:0]                          write_beat;
  logic [BEAT_BITS-1:0]                write_data;
  logic                                desc_valid;
  logic                                desc_ready;
  logic [3:0]                          desc_slot;
  logic [7:0]                          desc_col;
  logic                                desc_top;
  logic                                desc_tile_start;
  block_config_t                       desc_config;
  logic                                pbuf_rd_en;
  logic [3:0]                          pbuf_rd_slot;
  logic [2:0]                          pbuf_rd_beat;
  logic [BEAT_BITS-1:0]                pbuf_rd_data;
  logic                                slot_release;
  logic [3:0]                          slot_release_id;
  logic                                coder_admit;
  logic                                coder_idle;
  logic                                engine_idle;
  logic                                cache_ready;
  logic                                block_start;
  logic                                block_start_clear;
  logic                                res_block;
  logic [ENTRIES*PIXEL_BITS-1:0]       res_palette;
  logic [ENTRIES-1:0]                  res_palette_valid;
  logic                                res_tile_start;
  block_config_t                       res_config;
  logic                                res_row_valid;
  logic [2:0]                          res_row;
  logic [BEAT_PIXELS*3-1:0]            res_index;
  logic [BEAT_PIXELS-1:0]              res_escape;
  logic [BEAT_BITS-1:0]                res_pixels;

  // Scan chains are stitched at layout
  assign scan_out = '0;

  // Resets
  pcc_reset_sync u_core_reset (
    .clk      (clk),
    .raw_rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_n    (core_rst_n)
  );

  pcc_reset_sync u_register_reset (
    .clk      (reg_clk),
    .raw_rst_n(reg_rst_n),
    .scan_mode(scan_mode),
    .rst_n    (register_rst_n)
  );

  // Register file on reg_clk
  pcc_regfile #(
    .LANES(LANES)
  ) u_regfile (
    .reg_clk        (reg_clk),
    .reg_rst_n      (register_rst_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .config_request (config_request),
    .config_transfer(config_transfer),
    .config_done    (config_done),
    .need_config    (need_config),
    .core_rst_n     (core_rst_n),
    .status_idle    (status_idle),
    .dropped_gray   (dropped_gray)
  );

  // Configuration copy
  pcc_config_core u_config_core (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .config_request  (config_request),
    .cache_ready     (cache_ready),
    .config_transfer (config_transfer),
    .config_done     (config_done),
    .need_config     (need_config),
    .config_loaded   (config_loaded),
    .control_enable  (control_enable),
    .block_config    (block_config),
    .first_beat_taken(first_beat_taken),
    .ingress_empty   (ingress_empty),
    .coder_idle      (coder_idle & engine_idle),
    .status_idle     (status_idle)
  );

  // Ingress
  pcc_ingress u_ingress (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_data        (pix_data),
    .pix_first       (pix_first),
    .pix_col         (pix_col),
    .pix_top         (pix_top),
    .pix_tile_start  (pix_tile_start),
    .cache_ready     (cache_ready),
    .config_loaded   (config_loaded),
    .control_enable  (control_enable),
    .block_config    (block_config),
    .first_beat_taken(first_beat_taken),
    .write_valid     (write_valid),
    .write_slot      (write_slot),
    .write_beat      (write_beat),
    .write_data      (write_data),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_slot       (desc_slot),
    .desc_col        (desc_col),
    .desc_top        (desc_top),
    .desc_tile_start (desc_tile_start),
    .desc_config     (desc_config),
    .slot_release    (slot_release),
    .slot_release_id (slot_release_id),
    .ingress_empty   (ingress_empty),
    .dropped_gray    (dropped_gray)
  );

  // Pixel buffer
  pcc_pixel_buffer u_pixel_buffer (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .write_valid(write_valid),
    .write_slot (write_slot),
    .write_beat (write_beat),
    .write_data (write_data),
    .read_enable(pbuf_rd_en),
    .read_slot  (pbuf_rd_slot),
    .read_beat  (pbuf_rd_beat),
    .read_data  (pbuf_rd_data)
  );

  // Engine
  pcc_engine #(
    .LANES(LANES)
  ) u_engine (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_slot        (desc_slot),
    .desc_col         (desc_col),
    .desc_top         (desc_top),
    .desc_tile_start  (desc_tile_start),
    .desc_config      (desc_config),
    .pbuf_rd_en       (pbuf_rd_en),
    .pbuf_rd_slot     (pbuf_rd_slot),
    .pbuf_rd_beat     (pbuf_rd_beat),
    .pbuf_rd_data     (pbuf_rd_data),
    .slot_release     (slot_release),
    .slot_release_id  (slot_release_id),
    .coder_admit      (coder_admit),
    .coder_idle       (coder_idle),
    .block_start      (block_start),
    .block_start_clear(block_start_clear),
    .res_block        (res_block),
    .res_palette      (res_palette),
    .res_palette_valid(res_palette_valid),
    .res_tile_start   (res_tile_start),
    .res_config       (res_config),
    .res_row_valid    (res_row_valid),
    .res_row          (res_row),
    .res_index        (res_index),
    .res_escape       (res_escape),
    .res_pixels       (res_pixels),
    .engine_idle      (engine_idle)
  );

  // Coder
  pcc_coder u_coder (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .block_start      (block_start),
    .block_start_clear(block_start_clear),
    .res_block        (res_block),
    .res_palette      (res_palette),
    .res_palette_valid(res_palette_valid),
    .res_tile_start   (res_tile_start),
    .res_config       (res_config),
    .res_row_valid    (res_row_valid),
    .res_row          (res_row),
    .res_index        (res_index),
    .res_escape       (res_escape),
    .res_pixels       (res_pixels),
    .coder_admit      (coder_admit),
    .coder_idle       (coder_idle),
    .cache_ready      (cache_ready),
    .syn_valid        (syn_valid),
    .syn_ready        (syn_ready),
    .syn_data         (syn_data),
    .syn_first        (syn_first),
    .syn_last         (syn_last)
  );

endmodule
