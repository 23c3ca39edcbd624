// Pixel-stream ingress

module pcc_ingress
  import pcc_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  // Pixel stream
  input  logic                 pix_valid,
  output logic                 pix_ready,
  input  logic [BEAT_BITS-1:0] pix_data,
  input  logic                 pix_first,
  input  logic [7:0]           pix_col,
  input  logic                 pix_top,
  input  logic                 pix_tile_start,

  // Admission
  input  logic                 cache_ready,
  input  logic                 config_loaded,
  input  logic                 control_enable,
  input  block_config_t        block_config,
  output logic                 first_beat_taken,

  // Beat writes into the pixel buffer
  output logic                 write_valid,
  output logic [3:0]           write_slot,
  output logic [2:0]           write_beat,
  output logic [BEAT_BITS-1:0] write_data,

  // Descriptors towards the engine
  output logic                 desc_valid,
  input  logic                 desc_ready,
  output logic [3:0]           desc_slot,
  output logic [7:0]           desc_col,
  output logic                 desc_top,
  output logic                 desc_tile_start,
  output block_config_t        desc_config,
  input  logic                 slot_release,
  input  logic [3:0]           slot_release_id,

  // Status
  output logic                 ingress_empty,
  output logic [7:0]           dropped_gray
);

  typedef enum logic [1:0] {
    FRAME_SEARCH,
    FRAME_BLOCK,
    FRAME_COMPLETE,
    FRAME_SKIP
  } frame_state_t;

  typedef struct packed {
    logic [7:0]    col;
    logic          top;
    logic          tile_start;
    block_config_t block;
  } descriptor_t;

  frame_state_t         frame_state;
  frame_state_t         frame_state_next;
  logic [2:0]           beat_count;
  logic [2:0]           beat_count_next;
  logic                 ready_register;
  logic                 accept;
  logic                 beat_clk;
  logic                 beat_valid;
  logic                 beat_first;
  logic [7:0]           beat_col;
  logic                 beat_top;
  logic                 beat_tile_start;
  logic [BEAT_BITS-1:0] beat_data;
  logic                 start_block;
  logic                 cut_block;
  logic                 new_slot;
  logic                 continue_block;
  logic                 complete_block;
  logic                 discard_run;
  logic [4:0]           fill_pointer;
  logic [4:0]           fill_pointer_next;
  logic [4:0]           offer_pointer;
  logic [4:0]           offer_pointer_next;
  logic                 take;
  logic                 offer_clk;
  logic                 fill_clear;
  logic                 descriptor_written;
  logic                 offer_moved;
  logic [4:0]           release_pointer;
  logic [4:0]           occupied;
  logic                 all_slots_used;
  logic                 last_slot_taken;
  logic                 start_allowed;
  logic                 ready_next;
  logic [7:0]           dropped_count;
  logic [7:0]           dropped_count_next;
  logic [SLOTS-1:0]     descriptor_clk;
  descriptor_t          descriptor [SLOTS];
  descriptor_t          fill_descriptor;
  descriptor_t          offered;

  // Capture accepted beats at the pins
  assign pix_ready = ready_register & core_rst_n;
  assign accept = pix_valid & pix_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  pcc_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_first <= pix_first;
    beat_col <= pix_col;
    beat_top <= pix_top;
    beat_tile_start <= pix_tile_start;
    beat_data <= pix_data;
  end

  // Frame the beat held at the pins
  assign start_block = beat_valid & beat_first;
  assign cut_block = start_block & (frame_state == FRAME_BLOCK);
  assign new_slot = start_block & (frame_state != FRAME_BLOCK);
  assign continue_block = beat_valid & ~beat_first & (frame_state == FRAME_BLOCK);
  assign complete_block = continue_block & (beat_count == 3'd7);
  assign discard_run = beat_valid & ~beat_first & (frame_state == FRAME_COMPLETE);

  always_comb begin
    frame_state_next = frame_state;
    beat_count_next = beat_count;
    if (start_block) begin
      frame_state_next = FRAME_BLOCK;
      beat_count_next = 3'd1;
    end else if (complete_block) begin
      frame_state_next = FRAME_COMPLETE;
    end else if (continue_block) begin
      beat_count_next = beat_count + 3'd1;
    end else if (discard_run) begin
      frame_state_next = FRAME_SKIP;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      frame_state <= FRAME_SEARCH;
    end else begin
      frame_state <= frame_state_next;
    end
  end

  always_ff @(posedge clk) begin
    beat_count <= beat_count_next;
  end

  // Write the beat into the slot being filled
  assign write_valid = start_block | continue_block;
  assign write_slot = fill_pointer[3:0];
  assign write_beat = beat_first ? 3'd0 : beat_count;
  assign write_data = beat_data;
  assign first_beat_taken = start_block;

  // Count framing errors in Gray code for the register clock
  // The count holds at 255: the Gray code stops at 8'h80, still one bit a step from 254.
  assign dropped_count_next = dropped_count + 8'd1;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      dropped_count <= 8'd0;
      dropped_gray <= 8'd0;
    end else if ((cut_block || discard_run) && dropped_count != 8'hff) begin
      dropped_count <= dropped_count_next;
      dropped_gray <= dropped_count_next ^ (dropped_count_next >> 1);
    end
  end

  // Slot ring: filled, offered, released
  assign fill_pointer_next = fill_pointer + {4'd0, complete_block};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fill_pointer <= 5'd0;
      offer_pointer <= 5'd0;
      release_pointer <= 5'd0;
    end else begin
      fill_pointer <= fill_pointer_next;
      offer_pointer <= offer_pointer_next;
      release_pointer <= release_pointer + {4'd0, slot_release};
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n && slot_release) begin
      assert (slot_release_id == release_pointer[3:0] && release_pointer != offer_pointer)
      else $error("slot %0d released out of order", slot_release_id);
    end
  end

  // Slots in use, the block being filled included
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      occupied <= 5'd0;
    end else if (new_slot && !slot_release) begin
      occupied <= occupied + 5'd1;
    end else if (!new_slot && slot_release) begin
      occupied <= occupied - 5'd1;
    end
  end

  // Decide ready before the beat now on the ports has been framed. While a
  // block lacks only its last beat and no new block may start, ready is
  // high only in cycles that follow a cycle without ready, so at most that
  // last beat can arrive before the boundary holds the stream.
  assign all_slots_used = (occupied == 5'd16) & ~slot_release;
  assign last_slot_taken = (occupied == 5'd15) & new_slot & ~slot_release;
  assign start_allowed = control_enable & ~all_slots_used & ~last_slot_taken;

  always_comb begin
    if (frame_state_next != FRAME_BLOCK) begin
      ready_next = start_allowed;
    end else if (beat_count_next == 3'd7) begin
      ready_next = start_allowed | ~ready_register;
    end else begin
      ready_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= ready_next & cache_ready & config_loaded;
    end
  end

  // Snapshot the descriptor on the first beat. A block that cuts another
  // inherits its cache clear, since the cut block is never coded.
  always_comb begin
    fill_descriptor.col = beat_col;
    fill_descriptor.top = beat_top;
    fill_descriptor.tile_start = beat_tile_start;
    fill_descriptor.block = block_config;
    fill_descriptor.block.cache_clear = block_config.cache_clear | (cut_block & fill_clear);
  end

  always_ff @(posedge clk) begin
    if (start_block) begin
      fill_clear <= fill_descriptor.block.cache_clear;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_descriptor
    descriptor_t stored;

    pcc_clock_gate u_descriptor_gate (
      .clk        (clk),
      .enable     (start_block & (fill_pointer[3:0] == slot[3:0])),
      .test_enable(scan_en),
      .gated_clk  (descriptor_clk[slot])
    );

    always_ff @(posedge descriptor_clk[slot]) begin
      stored <= fill_descriptor;
    end

    assign descriptor[slot] = stored;
  end

  // Offer the oldest complete block from registers. A block is offered one
  // cycle after its last beat is framed, so that a beat still waiting in
  // the pixel-buffer skid has been written before the engine can read it.
  // The offer drops for one cycle after each take while the head reloads,
  // which keeps the engine's handshake out of the descriptor multiplexer.
  assign take = desc_valid & desc_ready;
  assign offer_pointer_next = offer_pointer + {4'd0, take};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      desc_valid <= 1'b0;
      offer_moved <= 1'b0;
      descriptor_written <= 1'b0;
    end else begin
      desc_valid <= ~take & (offer_pointer_next != fill_pointer);
      offer_moved <= take;
      descriptor_written <= start_block;
    end
  end

  pcc_clock_gate u_offer_gate (
    .clk        (clk),
    .enable     (offer_moved | descriptor_written),
    .test_enable(scan_en),
    .gated_clk  (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    offered <= descriptor[offer_pointer[3:0]];
  end

  assign desc_slot = offer_pointer[3:0];
  assign desc_col = offered.col;
  assign desc_top = offered.top;
  assign desc_tile_start = offered.tile_start;
  assign desc_config = offered.block;

  assign ingress_empty = ~beat_valid & (occupied == 5'd0);

endmodule
