// First-beat entry flags of the scheduler

module first_beat_proof
  import pcc_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES
)
(
  input  logic                                   clk,
  input  logic                                   core_rst_n,
  input  logic                                   desc_valid,
  input  logic [3:0]                             desc_slot,
  input  logic [7:0]                             desc_col,
  input  logic                                   desc_top,
  input  logic                                   desc_tile_start,
  input  block_config_t                          desc_config,
  input  logic                                   coder_admit,
  input  logic                                   coder_idle,
  input  logic                                   any_changed,
  input  logic [ENTRIES-1:0][PIXEL_BITS-1:0]     seed_entry,
  input  logic [ENTRIES-1:0]                     seed_valid,
  input  logic [ENTRIES-1:0][PIXEL_BITS-1:0]     entry_mean,
  input  logic [ENTRIES-1:0]                     entry_live,
  input  logic [LANES-1:0][PIXEL_BITS-1:0]       lane_pixel,
  input  logic [BEAT_PIXELS-1:0][PIXEL_BITS-1:0] row_pixels,
  input  logic [BEAT_PIXELS-1:0]                 row_escape
);

  localparam int SLOT_CYCLES = 64 / LANES;
  localparam int HALVES = BEAT_PIXELS / LANES;
  localparam int PHASE_BITS = $clog2(SLOT_CYCLES);
  localparam int STAGES = 7;

  // Hold scan_en low
  // With scan_en high every clock gate opens and the flops shift along the scan chains, which the RTL
  // does not model (Lovell-PCC interface, section Scan test).
  logic scan_en;
  assign scan_en = 1'b0;

  // Reset at the first edge
  // The engine clock is open while the core reset is asserted, so one edge reaches all three modules.
  // The reset is free after it.
  logic reset_done = 1'b0;
  logic rst_n;

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
  end
  assign rst_n = core_rst_n & reset_done;

  // Wire as the engine does
  // The engine clocks all three from one gated clock, so a free-running clock covers every trace of it.
  logic                                    seed_load;
  logic                                    seed_chain;
  logic                                    update;
  logic                                    live_update;
  logic                                    update_chain;
  logic [ENTRIES-1:0]                      distance_enable;
  logic                                    seed_view_load;
  logic                                    seed_view_chain;
  logic                                    seed_lane_stage;
  logic                                    seed_lane_first_row;
  logic                                    seed_stage;
  logic                                    seed_row;
  logic                                    seed_row_first;
  logic                                    seed_row_chain;
  logic                                    result_half;
  logic [1:0][ENTRIES-1:0]                 palette_valid;
  logic                                    append;
  logic                                    append_chain;
  logic [ENTRIES-1:0]                      append_select;
  logic [PIXEL_BITS-1:0]                   append_color;

  pcc_scheduler #(
    .LANES(LANES)
  ) scheduler (
    .clk                (clk),
    .core_rst_n         (rst_n),
    .scan_en            (scan_en),
    .desc_valid         (desc_valid),
    .desc_slot          (desc_slot),
    .desc_col           (desc_col),
    .desc_top           (desc_top),
    .desc_tile_start    (desc_tile_start),
    .desc_config        (desc_config),
    .coder_admit        (coder_admit),
    .coder_idle         (coder_idle),
    .palette_valid      (palette_valid),
    .seed_load          (seed_load),
    .seed_chain         (seed_chain),
    .update             (update),
    .live_update        (live_update),
    .update_chain       (update_chain),
    .distance_enable    (distance_enable),
    .any_changed        (any_changed),
    .seed_view_load     (seed_view_load),
    .seed_view_chain    (seed_view_chain),
    .seed_lane_stage    (seed_lane_stage),
    .seed_lane_first_row(seed_lane_first_row),
    .seed_stage         (seed_stage),
    .seed_row           (seed_row),
    .seed_row_first     (seed_row_first),
    .seed_row_chain     (seed_row_chain),
    .result_half        (result_half)
  );

  pcc_palette central (
    .clk          (clk),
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
    .valid        (palette_valid)
  );

  pcc_seeder #(
    .LANES(LANES)
  ) seeder (
    .clk            (clk),
    .core_rst_n     (rst_n),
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
    .pixel          (row_pixels),
    .candidate      (row_escape),
    .valid          (palette_valid),
    .append         (append),
    .append_chain   (append_chain),
    .append_select  (append_select),
    .append_color   (append_color)
  );

  // Take the scheduler's stages
  logic [PHASE_BITS-1:0]  phase;
  logic                   slot_chain;
  logic [ENTRIES-1:0]     pass_entries;
  logic [ENTRIES-1:0]     valid_source;
  logic [STAGES-1:0]      stage_valid;
  logic [STAGES-1:0]      stage_chain;
  logic [STAGES-1:0][1:0] stage_kind;
  logic [STAGES-1:0][2:0] stage_pass;
  logic [STAGES-1:0][2:0] stage_beat;
  logic [STAGES-1:0]      stage_half;
  logic [STAGES-1:0]      stage_first;
  logic [STAGES-1:0]      stage_last;

  assign phase = scheduler.phase;
  assign slot_chain = scheduler.slot_chain;
  assign pass_entries = scheduler.pass_entries;
  assign valid_source = scheduler.valid_source;

  assign {stage_valid[0], stage_chain[0], stage_kind[0], stage_pass[0], stage_beat[0], stage_half[0],
          stage_first[0], stage_last[0]} = scheduler.request;
  assign {stage_valid[1], stage_chain[1], stage_kind[1], stage_pass[1], stage_beat[1], stage_half[1],
          stage_first[1], stage_last[1]} = scheduler.waiting;
  assign {stage_valid[2], stage_chain[2], stage_kind[2], stage_pass[2], stage_beat[2], stage_half[2],
          stage_first[2], stage_last[2]} = scheduler.arrive;
  assign {stage_valid[3], stage_chain[3], stage_kind[3], stage_pass[3], stage_beat[3], stage_half[3],
          stage_first[3], stage_last[3]} = scheduler.operand;
  assign {stage_valid[4], stage_chain[4], stage_kind[4], stage_pass[4], stage_beat[4], stage_half[4],
          stage_first[4], stage_last[4]} = scheduler.distance;
  assign {stage_valid[5], stage_chain[5], stage_kind[5], stage_pass[5], stage_beat[5], stage_half[5],
          stage_first[5], stage_last[5]} = scheduler.selecting;
  assign {stage_valid[6], stage_chain[6], stage_kind[6], stage_pass[6], stage_beat[6], stage_half[6],
          stage_first[6], stage_last[6]} = scheduler.result;

  // Check the first beat
  // Stage 2 is the arrive stage. Its first beat takes its distance enables from pass_entries, which the
  // waiting stage registered from the same chain's palette flags one edge earlier.
  logic arrive_first;
  assign arrive_first = stage_valid[2] & stage_first[2];

  for (genvar k = 0; k < 2; k++) begin : g_chain
    always_comb begin
      if (reset_done && arrive_first && stage_chain[2] == 1'(k)) begin
        first_beat_flags: assert (palette_valid[k] == pass_entries);
      end
    end
  end

  always_comb begin
    if (reset_done && arrive_first) begin
      first_beat_second_beat: assert (stage_valid[1] && !stage_first[1] && stage_chain[1] == stage_chain[2]
                                      && stage_pass[1] == stage_pass[2]);
      first_beat_source: assert (valid_source == pass_entries);
    end
    if (reset_done && stage_valid[3] && stage_first[3]) begin
      first_beat_distance_enable: assert (distance_enable == pass_entries);
    end
  end

`ifdef FIRST_BEAT_INVARIANTS
`include "first_beat_invariants.svh"
`endif

  // Reach the checked cases
  // Each chain's seed pass and second refinement, which follows a drop. At eight lanes an append of
  // one chain can land on the edge that registers the other chain's entries.
`ifdef FIRST_BEAT_REACH
  for (genvar k = 0; k < 2; k++) begin : g_reach
    always_comb begin
      if (reset_done) begin
        reach_seed_pass: cover (arrive_first && stage_chain[2] == 1'(k) && stage_pass[2] == 3'd0);
        reach_refinement: cover (arrive_first && stage_chain[2] == 1'(k) && stage_pass[2] == 3'd2);
      end
    end
  end

  if (HALVES == 1) begin : g_reach_append
    always_comb begin
      if (reset_done) begin
        reach_append_edge: cover (stage_valid[1] && stage_first[1] && append && append_chain != stage_chain[1]);
      end
    end
  end
`endif

endmodule
