// Lovell-PCC coder

module pcc_coder
  import pcc_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          scan_en,

  // Engine
  input  logic                          block_start,
  input  logic                          block_start_clear,
  input  logic                          res_block,
  input  logic [ENTRIES*PIXEL_BITS-1:0] res_palette,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENTRIES-1:0]            res_palette_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          res_tile_start,
  input  block_config_t                 res_config,
  input  logic                          res_row_valid,
  input  logic [2:0]                    res_row,
  input  logic [BEAT_PIXELS*3-1:0]      res_index,
  input  logic [BEAT_PIXELS-1:0]        res_escape,
  input  logic [BEAT_BITS-1:0]          res_pixels,
  output logic                          coder_admit,
  output logic                          coder_idle,
  output logic                          cache_ready,

  // Syntax stream
  output logic                          syn_valid,
  input  logic                          syn_ready,
  output logic [63:0]                   syn_data,
  output logic                          syn_first,
  output logic                          syn_last
);

  // Limit open blocks to the side FIFO of block ends
  localparam logic [3:0] OPEN_LIMIT = 4'd8;

  logic mapper_busy;
  logic escape_busy;
  logic [3:0] open_blocks;
  logic       sweep_request;
  logic [3:0] kept_open;
  logic [3:0] next_open;

  // Stop the coder clock while no block is open and no unit has work. The
  // enable comes from a register on the free clock because the gate sits early
  // in the clock tree. A block start is counted on the free clock and opens the
  // gate from the next cycle on.
  logic coder_clk;
  logic coder_enable;
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      coder_enable <= 1'b1;
    end else begin
      coder_enable <= kept_open != 4'd0 || block_start || mapper_busy || escape_busy;
    end
  end
  pcc_clock_gate u_coder_gate (
    .clk        (clk),
    .enable     (coder_enable),
    .test_enable(scan_en),
    .gated_clk  (coder_clk)
  );

  // Track the state of both buffers
  logic       block_pointer;
  logic       row_pointer;
  logic [1:0] loaded;
  logic [1:0] full;
  logic [1:0] mapped;
  logic [1:0] escaped;
  logic       map_write;
  logic       map_write_buffer;
  logic       escapes_done;
  logic       escapes_done_buffer;
  logic       release_valid;
  logic       release_buffer;
  logic       row_written;
  logic       row_last;

  always_ff @(posedge coder_clk) begin
    if (!core_rst_n) begin
      block_pointer <= 1'b0;
      row_pointer <= 1'b0;
      loaded <= '0;
      full <= '0;
      mapped <= '0;
      escaped <= '0;
    end else begin
      if (res_block) begin
        block_pointer <= !block_pointer;
      end
      if (row_last) begin
        row_pointer <= !row_pointer;
      end
      for (int b = 0; b < 2; b++) begin
        if (res_block && block_pointer == b[0]) begin
          loaded[b] <= 1'b1;
        end else if (release_valid && release_buffer == b[0]) begin
          loaded[b] <= 1'b0;
        end
        if (row_last && row_pointer == b[0]) begin
          full[b] <= 1'b1;
        end else if (release_valid && release_buffer == b[0]) begin
          full[b] <= 1'b0;
        end
        if (map_write && map_write_buffer == b[0]) begin
          mapped[b] <= 1'b1;
        end else if (release_valid && release_buffer == b[0]) begin
          mapped[b] <= 1'b0;
        end
        if (escapes_done && escapes_done_buffer == b[0]) begin
          escaped[b] <= 1'b1;
        end else if (release_valid && release_buffer == b[0]) begin
          escaped[b] <= 1'b0;
        end
      end
    end
  end

  // Hold the results of two blocks
  logic                     entry_buffer;
  logic [2:0]               entry_index;
  logic [PIXEL_BITS-1:0]    entry_color;
  logic                     block_buffer;
  logic [ENTRIES-1:0]       block_used;
  logic                     block_tile_start;
  logic                     block_escapes;
  logic [31:0]              map_reuse;
  logic [ENTRIES*3-1:0]     map_coded;
  logic [ENTRIES-1:0]       map_new;
  logic [3:0]               map_size;
  logic [2:0]               map_index_bits;
  logic                     hit_write;
  logic                     hit_write_buffer;
  logic [2:0]               hit_write_slot;
  logic                     slot_buffer;
  logic [2:0]               slot_index;
  logic [PIXEL_BITS-1:0]    slot_color;
  logic [3:0]               slot_count;
  logic [3:0]               slot_shift;
  logic                     slot_cache_enable;
  logic                     read_row_buffer;
  logic [2:0]               read_row_number;
  logic [BEAT_PIXELS*3-1:0] read_row_index;
  logic [BEAT_PIXELS-1:0]   read_row_escape;
  logic [2:0]               read_row_index_bits;
  logic                     read_row_copy_above;
  logic                     read_order_buffer;
  logic [ENTRIES*3-1:0]     read_order_coded;
  logic [3:0]               read_order_size;
  logic                     escape_pair_buffer;
  logic [1:0]               escape_pair_index;
  logic [2*PIXEL_BITS-1:0]  escape_pair_pixels;
  logic [1:0]               escape_pair_hits;
  logic [1:0]               escape_pair_present;
  logic [3:0]               escape_pair_shift;
  logic                     entry_pair_buffer;
  logic [1:0]               entry_pair_index;
  logic [2*PIXEL_BITS-1:0]  entry_pair_colors;
  logic [1:0]               entry_pair_new;
  logic                     header_buffer;
  logic [15:0]              header_fields;
  logic [31:0]              header_reuse;

  pcc_result_buffer u_buffer (
    .clk                (coder_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .load_valid         (res_block),
    .load_buffer        (block_pointer),
    .load_palette       (res_palette),
    .load_tile_start    (res_tile_start),
    .load_config        (res_config),
    .row_valid          (res_row_valid),
    .row_number         (res_row),
    .row_index          (res_index),
    .row_escape         (res_escape),
    .row_pixels         (res_pixels),
    .row_buffer         (row_pointer),
    .row_written        (row_written),
    .row_last           (row_last),
    .map_write          (map_write),
    .map_write_buffer   (map_write_buffer),
    .map_reuse          (map_reuse),
    .map_coded          (map_coded),
    .map_new            (map_new),
    .map_size           (map_size),
    .map_index_bits     (map_index_bits),
    .hit_write          (hit_write),
    .hit_write_buffer   (hit_write_buffer),
    .hit_write_slot     (hit_write_slot),
    .entry_buffer       (entry_buffer),
    .entry_index        (entry_index),
    .entry_color        (entry_color),
    .block_buffer       (block_buffer),
    .block_used         (block_used),
    .block_tile_start   (block_tile_start),
    .block_escapes      (block_escapes),
    .slot_buffer        (slot_buffer),
    .slot_index         (slot_index),
    .slot_color         (slot_color),
    .slot_count         (slot_count),
    .slot_shift         (slot_shift),
    .slot_cache_enable  (slot_cache_enable),
    .read_row_buffer    (read_row_buffer),
    .read_row_number    (read_row_number),
    .read_row_index     (read_row_index),
    .read_row_escape    (read_row_escape),
    .read_row_index_bits(read_row_index_bits),
    .read_row_copy_above(read_row_copy_above),
    .read_order_buffer  (read_order_buffer),
    .read_order_coded   (read_order_coded),
    .read_order_size    (read_order_size),
    .escape_pair_buffer (escape_pair_buffer),
    .escape_pair_index  (escape_pair_index),
    .escape_pair_pixels (escape_pair_pixels),
    .escape_pair_hits   (escape_pair_hits),
    .escape_pair_present(escape_pair_present),
    .escape_pair_shift  (escape_pair_shift),
    .entry_pair_buffer  (entry_pair_buffer),
    .entry_pair_index   (entry_pair_index),
    .entry_pair_colors  (entry_pair_colors),
    .entry_pair_new     (entry_pair_new),
    .header_buffer      (header_buffer),
    .header_fields      (header_fields),
    .header_reuse       (header_reuse)
  );

  // Map the palette to coded order
  pcc_palette_mapper u_mapper (
    .clk             (coder_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .buffer_loaded   (loaded),
    .buffer_full     (full),
    .buffer_mapped   (mapped),
    .entry_buffer    (entry_buffer),
    .entry_index     (entry_index),
    .entry_color     (entry_color),
    .block_buffer    (block_buffer),
    .block_used      (block_used),
    .block_tile_start(block_tile_start),
    .block_escapes   (block_escapes),
    .map_write       (map_write),
    .map_write_buffer(map_write_buffer),
    .map_reuse       (map_reuse),
    .map_coded       (map_coded),
    .map_new         (map_new),
    .map_size        (map_size),
    .map_index_bits  (map_index_bits),
    .busy            (mapper_busy)
  );

  // Look up the escapes
  logic sweeping;
  pcc_escape_coder u_escape (
    .sram_clk           (clk),
    .clk                (coder_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .sweep_start        (sweep_request),
    .buffer_full        (full),
    .buffer_escaped     (escaped),
    .slot_buffer        (slot_buffer),
    .slot_index         (slot_index),
    .slot_color         (slot_color),
    .slot_count         (slot_count),
    .slot_shift         (slot_shift),
    .slot_cache_enable  (slot_cache_enable),
    .hit_write          (hit_write),
    .hit_write_buffer   (hit_write_buffer),
    .hit_write_slot     (hit_write_slot),
    .escapes_done       (escapes_done),
    .escapes_done_buffer(escapes_done_buffer),
    .sweeping           (sweeping),
    .cache_ready        (cache_ready),
    .busy               (escape_busy)
  );

  // Sequence the block syntax
  logic        chunk_valid;
  logic [61:0] chunk;
  logic [5:0]  chunk_length;
  logic        chunk_flush;
  pcc_chunk_sequencer u_sequencer (
    .clk                (coder_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .buffer_mapped      (mapped),
    .buffer_escaped     (escaped),
    .release_valid      (release_valid),
    .release_buffer     (release_buffer),
    .read_row_buffer    (read_row_buffer),
    .read_row_number    (read_row_number),
    .read_row_index     (read_row_index),
    .read_row_escape    (read_row_escape),
    .read_row_index_bits(read_row_index_bits),
    .read_row_copy_above(read_row_copy_above),
    .read_order_buffer  (read_order_buffer),
    .read_order_coded   (read_order_coded),
    .read_order_size    (read_order_size),
    .escape_pair_buffer (escape_pair_buffer),
    .escape_pair_index  (escape_pair_index),
    .escape_pair_pixels (escape_pair_pixels),
    .escape_pair_hits   (escape_pair_hits),
    .escape_pair_present(escape_pair_present),
    .escape_pair_shift  (escape_pair_shift),
    .entry_pair_buffer  (entry_pair_buffer),
    .entry_pair_index   (entry_pair_index),
    .entry_pair_colors  (entry_pair_colors),
    .entry_pair_new     (entry_pair_new),
    .header_buffer      (header_buffer),
    .header_fields      (header_fields),
    .header_reuse       (header_reuse),
    .chunk_valid        (chunk_valid),
    .chunk              (chunk),
    .chunk_length       (chunk_length),
    .chunk_flush        (chunk_flush)
  );

  // Pack chunks into words
  logic        word_valid;
  logic [63:0] word;
  logic        word_last;
  pcc_packer u_packer (
    .clk         (coder_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .chunk_valid (chunk_valid),
    .chunk       (chunk),
    .chunk_length(chunk_length),
    .chunk_flush (chunk_flush),
    .word_valid  (word_valid),
    .word        (word),
    .word_last   (word_last)
  );

  logic [8:0] free_words;
  logic       block_sent;
  pcc_output_fifo u_fifo (
    .free_clk  (clk),
    .clk       (coder_clk),
    .core_rst_n(core_rst_n),
    .scan_en   (scan_en),
    .word_valid(word_valid),
    .word      (word),
    .word_last (word_last),
    .free_words(free_words),
    .block_sent(block_sent),
    .syn_valid (syn_valid),
    .syn_ready (syn_ready),
    .syn_data  (syn_data),
    .syn_first (syn_first),
    .syn_last  (syn_last)
  );

  // Admit a block while the FIFO has 16 words for every unpacked block plus
  // one, and a word more for the one that may go in this cycle. Work out the
  // next state with and without a block start, which arrives late, and pick
  // one at the end.
  logic [3:0] unpacked_blocks;
  logic       block_packed;
  logic [3:0] kept_unpacked;
  logic [3:0] next_unpacked;
  logic [1:0] admit_after;
  logic [1:0] idle_after;
  logic       admit_allowed;
  assign block_packed = word_valid && word_last;
  assign kept_open = open_blocks - {3'd0, block_sent};
  assign kept_unpacked = unpacked_blocks - {3'd0, block_packed};
  assign admit_allowed = !sweeping && !sweep_request;
  always_comb begin
    for (int started = 0; started < 2; started++) begin
      logic [3:0] open_count;
      logic [3:0] unpacked_count;
      logic [8:0] needed_words;
      open_count = kept_open + 4'(started);
      unpacked_count = kept_unpacked + 4'(started);
      needed_words = {unpacked_count + 4'd1, 4'd0} + 9'd1;
      admit_after[started] = admit_allowed && open_count < OPEN_LIMIT && free_words >= needed_words;
      idle_after[started] = open_count == 4'd0;
    end
  end
  assign next_open = kept_open + {3'd0, block_start};
  assign next_unpacked = kept_unpacked + {3'd0, block_start};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      open_blocks <= '0;
      unpacked_blocks <= '0;
      sweep_request <= 1'b0;
      coder_admit <= 1'b0;
      coder_idle <= 1'b1;
    end else begin
      open_blocks <= next_open;
      unpacked_blocks <= next_unpacked;
      sweep_request <= block_start && block_start_clear;
      coder_admit <= admit_after[block_start] && !(block_start && block_start_clear);
      coder_idle <= idle_after[block_start];
    end
  end

  // Check the contract with the engine
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!res_block || !loaded[block_pointer] || (release_valid && release_buffer == block_pointer));
      assert (!row_written || loaded[row_pointer]);
      assert (!block_start || coder_admit);
      assert (!(block_start && block_start_clear) || coder_idle);
      assert (!row_written || !full[row_pointer]);
      assert (!block_start || open_blocks < OPEN_LIMIT);
      assert (coder_enable || !word_valid);
    end
  end

endmodule
