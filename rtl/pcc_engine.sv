// Lovell-PCC palette engine

module pcc_engine
  import pcc_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES
)
(
  input  logic                            clk,
  input  logic                            core_rst_n,
  input  logic                            scan_en,
  input  logic                            desc_valid,
  output logic                            desc_ready,
  input  logic [3:0]                      desc_slot,
  input  logic [7:0]                      desc_col,
  input  logic                            desc_top,
  input  logic                            desc_tile_start,
  input  block_config_t                   desc_config,
  output logic                            pbuf_rd_en,
  output logic [3:0]                      pbuf_rd_slot,
  output logic [2:0]                      pbuf_rd_beat,
  input  logic [BEAT_BITS-1:0]            pbuf_rd_data,
  output logic                            slot_release,
  output logic [3:0]                      slot_release_id,
  input  logic                            coder_admit,
  input  logic                            coder_idle,
  output logic                            block_start,
  output logic                            block_start_clear,
  output logic                            res_block,
  output logic [ENTRIES*PIXEL_BITS-1:0]   res_palette,
  output logic [ENTRIES-1:0]              res_palette_valid,
  output logic                            res_tile_start,
  output block_config_t                   res_config,
  output logic                            res_row_valid,
  output logic [2:0]                      res_row,
  output logic [BEAT_PIXELS*3-1:0]        res_index,
  output logic [BEAT_PIXELS-1:0]          res_escape,
  output logic [BEAT_BITS-1:0]            res_pixels,
  output logic                            engine_idle
);

  localparam int HALVES = BEAT_PIXELS / LANES;
  localparam int GROUPS = LANES / 4;
  localparam int DEPTH = 64 / LANES;
`ifdef PCC_AREA_RECOVERY
`ifndef PCC_COPY_LANES
`define PCC_COPY_LANES 4
`endif
  localparam int COPY_LANES = `PCC_COPY_LANES;
`endif

  logic                                      engine_clock;
  logic                                      engine_enable;

  // Scheduler controls
  logic                                      store_read;
  logic [7:0]                                store_read_column;
  logic                                      store_read_ignore;
  logic                                      store_write;
  logic [7:0]                                store_write_column;
  logic                                      seed_load;
  logic                                      seed_chain;
  logic                                      update;
  logic                                      live_update;
  logic                                      update_chain;
  logic                                      input_valid;
  logic                                      input_half;
  logic                                      copy_chain;
  logic [ENTRIES-1:0]                        operand_enable;
  logic [ENTRIES-1:0]                        copy_enable;
  logic [ENTRIES-1:0]                        distance_enable;
  logic                                      operand_valid;
  logic                                      distance_valid;
  logic [ENTRIES-1:0]                        entry_valid;
  logic [ENTRIES-1:0]                        lane_entry_valid;
  logic [DISTANCE_BITS-1:0]                  threshold;
  logic [1:0]                                history_shift;
  logic                                      select_chain;
  logic                                      compare_enable;
  logic                                      pass_start;
  logic                                      any_changed;
  logic [ENTRIES-1:0]                        accumulate_enable;
  logic                                      accumulate_first;
  logic                                      divide_load;
  logic                                      divide_step;
  logic                                      seed_view_load;
  logic                                      seed_view_chain;
  logic                                      seed_lane_stage;
  logic                                      seed_lane_first_row;
  logic                                      seed_stage;
  logic                                      seed_row;
  logic                                      seed_row_first;
  logic                                      seed_row_chain;
  logic                                      result_load;
  logic                                      result_final;
  logic                                      result_first;
  logic                                      result_half;
  logic                                      result_row_done;
  logic [2:0]                                result_row;
  logic                                      result_escape_enable;

  // Palettes
  logic [1:0][ENTRIES-1:0][PIXEL_BITS-1:0]   palette;
  logic [1:0][ENTRIES-1:0]                   palette_valid;
  logic [ENTRIES-1:0][PIXEL_BITS-1:0]        copy_source;
  logic [ENTRIES-1:0][PIXEL_BITS-1:0]        seed_entry;
  logic [ENTRIES-1:0]                        seed_valid;
  logic                                      append;
  logic                                      append_chain;
  logic [ENTRIES-1:0]                        append_select;
  logic [PIXEL_BITS-1:0]                     append_color;

  // Lanes
  logic [BEAT_PIXELS-1:0][PIXEL_BITS-1:0]    beat_pixel;
  logic [LANES-1:0][PIXEL_BITS-1:0]          lane_input;
  logic [LANES-1:0][ENTRIES-1:0][PIXEL_BITS-1:0] lane_copy;
  logic [LANES-1:0][ENTRIES-1:0]             lane_nearest;
  logic [LANES-1:0]                          lane_distant;
  logic [LANES-1:0][PIXEL_BITS-1:0]          lane_pixel;
  logic [LANES-1:0][2:0]                     lane_index;
  logic [LANES-1:0]                          lane_changed;

  // Sums and quotients
  logic [GROUPS-1:0][ENTRIES-1:0][2:0][12:0] partial_sum;
  logic [GROUPS-1:0][ENTRIES-1:0][2:0][12:0] partial_carry;
  logic [GROUPS-1:0][ENTRIES-1:0][2:0]       partial_count;
  logic [ENTRIES-1:0][2:0][16:0]             entry_sum;
  logic [ENTRIES-1:0][2:0][16:0]             entry_carry;
  logic [ENTRIES-1:0][6:0]                   entry_count;
  logic [ENTRIES-1:0][PIXEL_BITS-1:0]        entry_mean;
  logic [ENTRIES-1:0]                        entry_live;

  // Results
  logic [BEAT_PIXELS-1:0][2:0]               row_index;
  logic [BEAT_PIXELS-1:0]                    row_escape;
  logic [BEAT_PIXELS-1:0][PIXEL_BITS-1:0]    row_pixels;

  // Stop the whole engine while no block is in flight
  pcc_clock_gate engine_gate (
    .clk        (clk),
    .enable     (engine_enable),
    .test_enable(scan_en),
    .gated_clk  (engine_clock)
  );

  pcc_scheduler #(
    .LANES(LANES)
  ) scheduler (
    .clk                 (engine_clock),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_slot           (desc_slot),
    .desc_col            (desc_col),
    .desc_top            (desc_top),
    .desc_tile_start     (desc_tile_start),
    .desc_config         (desc_config),
    .coder_admit         (coder_admit),
    .coder_idle          (coder_idle),
    .block_start         (block_start),
    .block_start_clear   (block_start_clear),
    .pbuf_rd_en          (pbuf_rd_en),
    .pbuf_rd_slot        (pbuf_rd_slot),
    .pbuf_rd_beat        (pbuf_rd_beat),
    .slot_release        (slot_release),
    .slot_release_id     (slot_release_id),
    .store_read          (store_read),
    .store_read_column   (store_read_column),
    .store_read_ignore   (store_read_ignore),
    .store_write         (store_write),
    .store_write_column  (store_write_column),
    .palette_valid       (palette_valid),
    .seed_load           (seed_load),
    .seed_chain          (seed_chain),
    .update              (update),
    .live_update         (live_update),
    .update_chain        (update_chain),
    .input_valid         (input_valid),
    .input_half          (input_half),
    .copy_chain          (copy_chain),
    .operand_enable      (operand_enable),
    .copy_enable         (copy_enable),
    .distance_enable     (distance_enable),
    .operand_valid       (operand_valid),
    .distance_valid      (distance_valid),
    .entry_valid         (entry_valid),
    .lane_entry_valid    (lane_entry_valid),
    .threshold           (threshold),
    .history_shift       (history_shift),
    .select_chain        (select_chain),
    .compare_enable      (compare_enable),
    .pass_start          (pass_start),
    .any_changed         (any_changed),
    .accumulate_enable   (accumulate_enable),
    .accumulate_first    (accumulate_first),
    .divide_load         (divide_load),
    .divide_step         (divide_step),
    .seed_view_load      (seed_view_load),
    .seed_view_chain     (seed_view_chain),
    .seed_lane_stage     (seed_lane_stage),
    .seed_lane_first_row (seed_lane_first_row),
    .seed_stage          (seed_stage),
    .seed_row            (seed_row),
    .seed_row_first      (seed_row_first),
    .seed_row_chain      (seed_row_chain),
    .result_load         (result_load),
    .result_final        (result_final),
    .result_first        (result_first),
    .result_half         (result_half),
    .result_row_done     (result_row_done),
    .result_row          (result_row),
    .result_escape_enable(result_escape_enable),
    .res_block           (res_block),
    .res_tile_start      (res_tile_start),
    .res_config          (res_config),
    .engine_idle         (engine_idle),
    .engine_enable       (engine_enable)
  );

  // Above-row store
  pcc_above_store store (
    .clk         (clk),
    .engine_clock(engine_clock),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .read        (store_read),
    .read_column (store_read_column),
    .read_ignore (store_read_ignore),
    .write       (store_write),
    .write_column(store_write_column),
    .write_entry (entry_mean),
    .write_valid (entry_live),
    .seed_entry  (seed_entry),
    .seed_valid  (seed_valid)
  );

  // Central palettes and the seeder
  pcc_palette central (
    .clk          (engine_clock),
    .scan_en      (scan_en),
    .seed_load    (seed_load),
    .seed_chain   (seed_chain),
    .seed_entry   (seed_entry),
    .seed_valid   (seed_valid),
    .append       (append),
    .append_chain (append_chain),
    .append_select(append_select),
    .append_color (append_color),
    .update       (update),
    .live_update  (live_update),
    .update_chain (update_chain),
    .update_live  (entry_live),
    .update_entry (entry_mean),
    .palette      (palette),
    .valid        (palette_valid)
  );

  pcc_seeder #(
    .LANES(LANES)
  ) seeder (
    .clk            (engine_clock),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .view_load      (seed_view_load),
    .view_chain_next(seed_view_chain),
    .lane_stage     (seed_lane_stage),
    .lane_half      (result_half),
    .lane_first_row (seed_lane_first_row),
    .lane_pixel     (lane_pixel),
    .seed_stage     (seed_stage),
    .row            (seed_row),
    .row_first      (seed_row_first),
    .row_chain      (seed_row_chain),
    .pixel        (row_pixels),
    .candidate    (row_escape),
    .valid        (palette_valid),
    .append       (append),
    .append_chain (append_chain),
    .append_select(append_select),
    .append_color (append_color)
  );

  // Lane inputs. At four lanes the upper half of a beat waits one cycle in a hold register.
  assign beat_pixel = pbuf_rd_data;

  if (HALVES == 1) begin : g_full_beat
    assign lane_input = beat_pixel;
  end else begin : g_half_beat
    logic                             hold_clock;
    logic [LANES-1:0][PIXEL_BITS-1:0] upper_half;

    pcc_clock_gate hold_gate (
      .clk        (engine_clock),
      .enable     (input_valid & ~input_half),
      .test_enable(scan_en),
      .gated_clk  (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      for (int l = 0; l < LANES; l++) begin
        upper_half[l] <= beat_pixel[LANES + l];
      end
    end

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        lane_input[l] = input_half ? upper_half[l] : beat_pixel[l];
      end
    end
  end

  // Palette copies load from the block whose pass is about to start
  // With the area define, the lanes share copies in groups of COPY_LANES, each reading those of the group's
  // first lane.
  assign copy_source = palette[copy_chain];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    pcc_lane #(
`ifdef PCC_AREA_RECOVERY
      .OWN_COPY(l % COPY_LANES == 0),
`endif
      .DEPTH(DEPTH)
    ) lane (
      .clk            (engine_clock),
      .core_rst_n     (core_rst_n),
      .scan_en        (scan_en),
      .pixel_in       (lane_input[l]),
      .input_valid    (input_valid),
      .operand_enable (operand_enable),
      .copy_enable    (copy_enable),
      .palette        (copy_source),
`ifdef PCC_AREA_RECOVERY
      .shared_copy    (lane_copy[l - l % COPY_LANES]),
`endif
      .distance_enable(distance_enable),
      .operand_valid  (operand_valid),
      .distance_valid (distance_valid),
      .entry_valid    (lane_entry_valid),
      .threshold      (threshold),
      .history_shift  (history_shift),
      .select_chain   (select_chain),
      .compare_enable (compare_enable),
      .pass_start     (pass_start),
      .palette_copy   (lane_copy[l]),
      .nearest        (lane_nearest[l]),
      .distant            (lane_distant[l]),
      .pixel_out      (lane_pixel[l]),
      .index          (lane_index[l]),
      .changed        (lane_changed[l])
    );
  end

  assign any_changed = |lane_changed;

  // Partial sums of each group of four lanes
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    pcc_group_sum group (
      .nearest      (lane_nearest[g*4 +: 4]),
      .pixel        (lane_pixel[g*4 +: 4]),
      .partial_sum  (partial_sum[g]),
      .partial_carry(partial_carry[g]),
      .partial_count(partial_count[g])
    );
  end

  // Accumulators and dividers, one set per entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [GROUPS-1:0][2:0][12:0]        group_sum;
    logic [GROUPS-1:0][2:0][12:0]        group_carry;
    logic [GROUPS-1:0][2:0]              group_count;
    logic [2:0][COMPONENT_BITS-1:0]      mean;

    for (genvar g = 0; g < GROUPS; g++) begin : g_pick
      assign group_sum[g] = partial_sum[g][e];
      assign group_carry[g] = partial_carry[g][e];
      assign group_count[g] = partial_count[g][e];
    end

    pcc_accumulator #(
      .GROUPS(GROUPS)
    ) accumulator (
      .clk          (engine_clock),
      .scan_en      (scan_en),
      .enable       (accumulate_enable[e]),
      .first        (accumulate_first),
      .partial_sum  (group_sum),
      .partial_carry(group_carry),
      .partial_count(group_count),
      .sum          (entry_sum[e]),
      .carry        (entry_carry[e]),
      .count        (entry_count[e])
    );

    pcc_divider divider (
      .clk     (engine_clock),
      .scan_en (scan_en),
      .load    (divide_load),
      .step    (divide_step),
      .sum     (entry_sum[e]),
      .carry   (entry_carry[e]),
      .count   (entry_count[e]),
      .quotient(mean),
      .live    (entry_live[e])
    );

    assign entry_mean[e] = mean;
  end

  // Escape selector and result rows
  pcc_escape_selector #(
    .LANES(LANES)
  ) escape_selector (
    .clk          (engine_clock),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .load         (result_load),
    .final_pass   (result_final),
    .first        (result_first),
    .half         (result_half),
    .row_done     (result_row_done),
    .row          (result_row),
    .escape_enable(result_escape_enable),
    .distant          (lane_distant),
    .index        (lane_index),
    .pixel        (lane_pixel),
    .res_row_valid(res_row_valid),
    .res_row      (res_row),
    .res_index    (row_index),
    .res_escape   (row_escape),
    .res_pixels   (row_pixels)
  );

  assign res_index = row_index;
  assign res_escape = row_escape;
  assign res_pixels = row_pixels;

  // The final palette stands in lane 0's copies and the argmin masks during the final pass
  assign res_palette = lane_copy[0];
  assign res_palette_valid = entry_valid;

  // Reads on consecutive cycles alternate banks
  bank_alternation: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
    pbuf_rd_en && $past(pbuf_rd_en) |-> pbuf_rd_beat[0] != $past(pbuf_rd_beat[0]))
    else $error("pixel-buffer reads of consecutive cycles hit one bank");

endmodule
