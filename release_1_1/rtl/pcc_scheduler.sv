// Lovell-PCC pass scheduler

module pcc_scheduler
  import pcc_pkg::*;
#(
  parameter int LANES = DEFAULT_LANES
)
(
  input  logic                         clk,
  input  logic                         core_rst_n,
  input  logic                         scan_en,
  input  logic                         desc_valid,
  output logic                         desc_ready,
  input  logic [3:0]                   desc_slot,
  input  logic [7:0]                   desc_col,
  input  logic                         desc_top,
  input  logic                         desc_tile_start,
  input  block_config_t                desc_config,
  input  logic                         coder_admit,
  input  logic                         coder_idle,
  output logic                         block_start,
  output logic                         block_start_clear,
  output logic                         pbuf_rd_en,
  output logic [3:0]                   pbuf_rd_slot,
  output logic [2:0]                   pbuf_rd_beat,
  output logic                         slot_release,
  output logic [3:0]                   slot_release_id,
  output logic                         store_read,
  output logic [7:0]                   store_read_column,
  output logic                         store_read_ignore,
  output logic                         store_write,
  output logic [7:0]                   store_write_column,
  input  logic [1:0][ENTRIES-1:0]      palette_valid,
  output logic                         seed_load,
  output logic                         seed_chain,
  output logic                         update,
  output logic                         live_update,
  output logic                         update_chain,
  output logic                         input_valid,
  output logic                         input_half,
  output logic                         copy_chain,
  output logic [ENTRIES-1:0]           operand_enable,
  output logic [ENTRIES-1:0]           copy_enable,
  output logic [ENTRIES-1:0]           distance_enable,
  output logic                         operand_valid,
  output logic                         distance_valid,
  output logic [ENTRIES-1:0]           entry_valid,
  output logic [ENTRIES-1:0]           lane_entry_valid,
  output logic [DISTANCE_BITS-1:0]     threshold,
  output logic [1:0]                   history_shift,
  output logic                         select_chain,
  output logic                         compare_enable,
  output logic                         pass_start,
  input  logic                         any_changed,
  output logic [ENTRIES-1:0]           accumulate_enable,
  output logic                         accumulate_first,
  output logic                         divide_load,
  output logic                         divide_step,
  output logic                         seed_view_load,
  output logic                         seed_view_chain,
  output logic                         seed_lane_stage,
  output logic                         seed_lane_first_row,
  output logic                         seed_stage,
  output logic                         seed_row,
  output logic                         seed_row_first,
  output logic                         seed_row_chain,
  output logic                         result_load,
  output logic                         result_final,
  output logic                         result_first,
  output logic                         result_half,
  output logic                         result_row_done,
  output logic [2:0]                   result_row,
  output logic                         result_escape_enable,
  output logic                         res_block,
  output logic                         res_tile_start,
  output block_config_t                res_config,
  output logic                         engine_idle,
  output logic                         engine_enable
);

  localparam int SLOT_CYCLES = 64 / LANES;
  localparam int HALVES = BEAT_PIXELS / LANES;
  localparam int PHASE_BITS = $clog2(SLOT_CYCLES);

  // Pass numbers of a block: seed, four refinements, final
  localparam logic [2:0] PASS_SEED = 3'd0;
  localparam logic [2:0] PASS_LAST_REFINE = 3'd4;
  localparam logic [2:0] PASS_FINAL = 3'd5;

  typedef enum logic [1:0] {
    KIND_SEED,
    KIND_REFINE,
    KIND_FINAL
  } pass_kind_t;

  // One beat, or half a beat at four lanes, of a pass
  typedef struct packed {
    logic       valid;
    logic       chain;
    pass_kind_t kind;
    logic [2:0] pass;
    logic [2:0] beat;
    logic       half;
    logic       first;
    logic       last;
  } stage_t;

  function automatic pass_kind_t kind_of(input logic [2:0] pass);
    if (pass == PASS_SEED) begin
      return KIND_SEED;
    end
    if (pass == PASS_FINAL) begin
      return KIND_FINAL;
    end
    return KIND_REFINE;
  endfunction

  // Slot timing, counted at the read request
  logic [PHASE_BITS-1:0] phase;
  logic [PHASE_BITS-1:0] next_phase;
  logic                  slot_chain;
  logic                  next_slot_chain;

  // Block state of chains A and B
  logic [1:0]            busy;
  logic [1:0]            run;
  logic [1:0][2:0]       pass_number;
  logic [1:0]            settled;
  logic [1:0]            stored;
  logic [1:0][3:0]       chain_slot;
  logic [1:0][7:0]       chain_col;
  logic [1:0]            chain_tile_start;
  block_config_t [1:0]   chain_config;

  // Stages from the read request to the result rows
  stage_t                request_next;
  stage_t                request;
  stage_t                waiting;
  stage_t                arrive;
  stage_t                operand;
  stage_t                distance;
  stage_t                selecting;
  stage_t                result;
  logic [3:0]            request_slot;

  logic                  prepare;
  logic                  look_up;
  logic                  decide;
  logic                  next_chain;
  logic                  finishing;
  logic                  candidate_valid;
  logic [7:0]            candidate_col;
  logic                  candidate_top;
  logic                  candidate_clear;
  logic                  column_free;
  logic                  startable;
  logic                  other_busy;
  logic                  clear_blocked;
  logic                  start;
  logic                  start_chain;
  logic [ENTRIES-1:0]    valid_source;
  logic [ENTRIES-1:0]    pass_entries;
  logic [ENTRIES-1:0]    entry_active;
  logic [ENTRIES-1:0]    entry_select;
  logic                  changed;
  logic                  refine_end;
  logic                  last_refine;
  block_config_t         result_config;
  logic                  divide_chain;
  logic                  divide_store;
  logic [3:0]            divide_stage;
  logic                  active_clock;
  logic                  operand_setup_clock;
  logic                  select_setup_clock;

  // Advance the slot phase
  assign next_phase = phase + 1'b1;
  assign next_slot_chain = (phase == PHASE_BITS'(SLOT_CYCLES - 1)) ? ~slot_chain : slot_chain;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phase <= '0;
      slot_chain <= 1'b0;
    end else begin
      phase <= next_phase;
      slot_chain <= next_slot_chain;
    end
  end

  // Look at the head descriptor four cycles ahead of a slot, read its above palette three cycles
  // ahead and start it two cycles ahead. The ingress holds its head until it is taken, so the
  // early look sees the block that starts.
  assign prepare = phase == PHASE_BITS'(SLOT_CYCLES - 4);
  assign look_up = phase == PHASE_BITS'(SLOT_CYCLES - 3);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      decide <= 1'b0;
    end else begin
      decide <= look_up;
    end
  end
  assign next_chain = ~slot_chain;
  assign finishing = ~busy[next_chain] | (pass_number[next_chain] == PASS_FINAL);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      candidate_valid <= 1'b0;
    end else if (prepare) begin
      candidate_valid <= desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (prepare) begin
      candidate_col <= desc_col;
      candidate_top <= desc_top;
      candidate_clear <= desc_config.cache_clear;
    end
  end

  // Wait for an earlier block of the same column to store its palette. The stored flag only
  // rises, so a value one cycle old can only delay a start.
  assign column_free = ~(busy[slot_chain] & ~stored[slot_chain] & (chain_col[slot_chain] == candidate_col));

  always_ff @(posedge clk) begin
    if (look_up) begin
      startable <= store_read;
      other_busy <= busy[slot_chain];
    end
  end

  // Read the store only for a block that is likely to start, and start only a block that was read
  assign store_read = look_up & candidate_valid & finishing & column_free & coder_admit;
  assign store_read_column = candidate_col;
  assign store_read_ignore = candidate_top;

  assign clear_blocked = candidate_clear & (~coder_idle | other_busy);
  assign start = decide & startable & desc_valid & coder_admit & ~clear_blocked;
  assign desc_ready = start;

  for (genvar k = 0; k < 2; k++) begin : g_chain
    logic          deciding;
    logic          chain_clock;
    logic [3:0]    slot;
    logic [7:0]    column;
    logic          tile_start;
    block_config_t snapshot;

    assign deciding = decide & (next_chain == 1'(k));

    always_ff @(posedge clk) begin
      if (deciding) begin
        if (finishing) begin
          pass_number[k] <= PASS_SEED;
          settled[k] <= 1'b0;
          stored[k] <= 1'b0;
        end else begin
          pass_number[k] <= pass_number[k] + 1'b1;
        end
      end
      if (refine_end && result.chain == 1'(k) && last_refine) begin
        settled[k] <= 1'b1;
      end
      if (store_write && divide_chain == 1'(k)) begin
        stored[k] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        busy[k] <= 1'b0;
        run[k] <= 1'b0;
      end else if (deciding) begin
        if (finishing) begin
          busy[k] <= start;
          run[k] <= start;
        end else begin
          run[k] <= (pass_number[k] == PASS_LAST_REFINE) | ~settled[k];
        end
      end
    end

    // Capture the descriptor of a started block
    pcc_clock_gate chain_gate (
      .clk        (clk),
      .enable     (start & deciding),
      .test_enable(scan_en),
      .gated_clk  (chain_clock)
    );

    always_ff @(posedge chain_clock) begin
      slot <= desc_slot;
      column <= desc_col;
      tile_start <= desc_tile_start;
      snapshot <= desc_config;
    end

    assign chain_slot[k] = slot;
    assign chain_col[k] = column;
    assign chain_tile_start[k] = tile_start;
    assign chain_config[k] = snapshot;
  end

  // Start pulses, with the seed palette arriving alongside
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      block_start <= 1'b0;
      block_start_clear <= 1'b0;
    end else begin
      block_start <= start;
      block_start_clear <= start & desc_config.cache_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      start_chain <= next_chain;
    end
  end

  assign seed_load = block_start;
  assign seed_chain = start_chain;

  // Next request
  always_comb begin
    request_next.valid = run[next_slot_chain];
    request_next.chain = next_slot_chain;
    request_next.kind = kind_of(pass_number[next_slot_chain]);
    request_next.pass = pass_number[next_slot_chain];
    request_next.beat = 3'(next_phase / PHASE_BITS'(HALVES));
    request_next.half = (HALVES == 2) ? next_phase[0] : 1'b0;
    request_next.first = next_phase == '0;
    request_next.last = next_phase == PHASE_BITS'(SLOT_CYCLES - 1);
  end

  // Stage registers, reset on their valid bits only
  always_ff @(posedge clk) begin
    request <= request_next;
    waiting <= request;
    arrive <= waiting;
    operand <= arrive;
    distance <= operand;
    selecting <= distance;
    result <= selecting;
    request_slot <= chain_slot[next_slot_chain];
    if (!core_rst_n) begin
      request.valid <= 1'b0;
      waiting.valid <= 1'b0;
      arrive.valid <= 1'b0;
      operand.valid <= 1'b0;
      distance.valid <= 1'b0;
      selecting.valid <= 1'b0;
      result.valid <= 1'b0;
    end
  end

  // Pixel-buffer reads, one beat a request
  assign pbuf_rd_en = request.valid & ~request.half;
  assign pbuf_rd_slot = request_slot;
  assign pbuf_rd_beat = request.beat;

  // Release the slot after the final pass has read its last beat
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      slot_release <= 1'b0;
    end else begin
      slot_release <= request.valid & (request.kind == KIND_FINAL) & request.last;
    end
  end

  always_ff @(posedge clk) begin
    slot_release_id <= request_slot;
  end

  // Operand and copy enables per entry, one stage ahead of the arriving beat
  assign valid_source = palette_valid[waiting.chain];
  assign input_valid = arrive.valid;
  assign input_half = arrive.half;

  always_ff @(posedge clk) begin
    operand_enable <= {ENTRIES{waiting.valid}} & (waiting.first ? valid_source : pass_entries);
    copy_enable <= {ENTRIES{waiting.valid & waiting.first}} & valid_source;
  end

  always_ff @(posedge clk) begin
    if (waiting.valid && waiting.first) begin
      pass_entries <= valid_source;
      copy_chain <= waiting.chain;
    end
  end

  pcc_clock_gate active_gate (
    .clk        (clk),
    .enable     (arrive.valid & arrive.first),
    .test_enable(scan_en),
    .gated_clk  (active_clock)
  );

  always_ff @(posedge active_clock) begin
    entry_active <= pass_entries;
  end

  // Operand stage: distance enables, then masks and threshold for the argmin
  always_ff @(posedge clk) begin
    distance_enable <= {ENTRIES{arrive.valid}} & (arrive.first ? pass_entries : entry_active);
  end

  assign operand_valid = operand.valid;
  assign pass_start = operand.valid & operand.first;

  pcc_clock_gate operand_setup_gate (
    .clk        (clk),
    .enable     (pass_start),
    .test_enable(scan_en),
    .gated_clk  (operand_setup_clock)
  );

  always_ff @(posedge operand_setup_clock) begin
    entry_valid <= entry_active;
  end

  // The lanes load their own copies of the masks and the threshold on the same edge
  assign lane_entry_valid = entry_active;
  assign threshold = (operand.kind == KIND_SEED) ? chain_config[operand.chain].seed_threshold
                                                 : chain_config[operand.chain].escape_threshold;

  // Distance stage
  assign distance_valid = distance.valid;

  pcc_clock_gate select_setup_gate (
    .clk        (clk),
    .enable     (distance.valid & distance.first),
    .test_enable(scan_en),
    .gated_clk  (select_setup_clock)
  );

  always_ff @(posedge select_setup_clock) begin
    entry_select <= entry_valid;
  end

  // Header one cycle ahead of row 0 of the final pass
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      res_block <= 1'b0;
    end else begin
      res_block <= distance.valid & (distance.kind == KIND_FINAL) & (distance.beat == 3'd0)
                   & (distance.half == 1'(HALVES - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (distance.valid && distance.kind == KIND_FINAL && distance.first) begin
      res_tile_start <= chain_tile_start[distance.chain];
      res_config <= chain_config[distance.chain];
    end
  end

  // Select stage: index history, accumulation and result rows
  assign select_chain = selecting.chain;
  assign compare_enable = (selecting.kind == KIND_REFINE) & (selecting.pass != 3'd1);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      history_shift[k] <= distance.valid & (distance.kind == KIND_REFINE) & (distance.chain == 1'(k));
    end
    accumulate_enable <= {ENTRIES{distance.valid & (distance.kind == KIND_REFINE)}}
                         & ((distance.first ? entry_valid : entry_select) | {ENTRIES{distance.first}});
  end

  always_ff @(posedge clk) begin
    if (selecting.valid && selecting.kind == KIND_REFINE) begin
      changed <= (changed & ~selecting.first) | any_changed;
    end
  end

  assign accumulate_first = selecting.first;

  assign result_load = selecting.valid & (selecting.kind != KIND_REFINE);
  assign result_final = selecting.kind == KIND_FINAL;
  assign result_first = selecting.first;
  assign result_half = selecting.half;
  assign result_row = selecting.beat;
  assign result_row_done = selecting.valid & (selecting.kind == KIND_FINAL) & (selecting.half == 1'(HALVES - 1));
  assign result_escape_enable = chain_config[selecting.chain].escape_enable;

  // Seeder view of the block, then its rows in the lanes and in the result registers
  assign seed_view_load = distance.valid & (distance.kind == KIND_SEED) & distance.first;
  assign seed_view_chain = distance.chain;
  assign seed_lane_stage = selecting.valid & (selecting.kind == KIND_SEED);
  assign seed_lane_first_row = selecting.beat == 3'd0;

  // Result stage: seeder rows and the end of a refinement pass
  assign seed_stage = result.valid & (result.kind == KIND_SEED);
  assign seed_row = seed_stage & (result.half == 1'(HALVES - 1));
  assign seed_row_first = result.beat == 3'd0;
  assign seed_row_chain = result.chain;

  assign refine_end = result.valid & (result.kind == KIND_REFINE) & result.last;
  assign result_config = chain_config[result.chain];
  assign last_refine = (result.pass >= result_config.max_passes) | (result.pass == PASS_LAST_REFINE)
                       | ((result.pass != 3'd1) & ~changed);

  // Divider steps and the palette update
  assign divide_load = refine_end;
  assign divide_step = |divide_stage[2:0];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      divide_stage <= '0;
    end else begin
      divide_stage <= {divide_stage[2:0], refine_end};
    end
  end

  always_ff @(posedge clk) begin
    if (refine_end) begin
      divide_chain <= result.chain;
      divide_store <= last_refine;
    end
  end

  assign live_update = divide_stage[0];
  assign update = divide_stage[3];
  assign update_chain = divide_chain;
  assign store_write = divide_stage[3] & divide_store;
  assign store_write_column = chain_col[divide_chain];

  // Status and the engine clock enable
  assign engine_idle = ~busy[0] & ~busy[1];
  assign engine_enable = busy[0] | busy[1] | desc_valid | ~core_rst_n;

endmodule
